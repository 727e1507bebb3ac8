#!/usr/bin/env python3
import re
import sys


class ParseError(Exception):
    pass


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")


def section(text, title, path):
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            body = []
            for following, next_line in zip(lines[index + 2:], lines[index + 3:] + [""]):
                if following.strip() and re.fullmatch(r"[-=~]{3,}", next_line.strip()) and len(next_line.strip()) >= len(following.strip()):
                    break
                body.append(following)
            return body
    raise ParseError(f"{path} has no section {title}")


def list_table(lines, path):
    start = next((index for index, line in enumerate(lines) if line.strip().startswith(".. list-table::")), None)
    if start is None:
        raise ParseError(f"{path}: no list-table")
    rows = []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            continue
        if not line.startswith(" "):
            break
        if stripped.startswith("* -"):
            rows.append([stripped[3:].strip()])
        elif stripped.startswith("-") and rows:
            rows[-1].append(stripped[1:].strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
        else:
            raise ParseError(f"{path}: unexpected line in the list-table: {stripped}")
    return rows


def time_ps(text):
    match = re.fullmatch(r"([0-9.]+)\s*(ps|ns)", text)
    if not match:
        return None
    return float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


def ports(path):
    """Ports in the order of the module header: dicts of name, direction, width, clock, budget_ps, period_ps."""
    text = read(path)
    body = section(text, "Ports", path)
    joined = " ".join(line.strip() for line in body)
    channels = re.search(r"N is the channel number, (\d+) to (\d+)", joined)
    if not channels:
        raise ParseError(f"{path}: the Ports section does not give the channel numbers")
    numbers = range(int(channels.group(1)), int(channels.group(2)) + 1)
    rows = list_table(body, path)
    if not rows or [cell.lower() for cell in rows[0][:5]] != ["port", "dir", "width", "clock", "budget"]:
        raise ParseError(f"{path}: the port table does not start with Port, Dir, Width, Clock, Budget")
    table = []
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise ParseError(f"{path}: port row {row[0]!r} has {len(row)} cells, not {len(rows[0])}")
        name, direction, width, clock, budget, meaning = row[:6]
        if direction not in ("in", "out") or not width.isdigit() or not re.fullmatch(r"[a-zN_]+", name):
            raise ParseError(f"{path}: cannot read the port row {row}")
        names = [name.replace("N", str(number)) for number in numbers] if "N" in name else [name]
        period = re.search(r"([0-9.]+ ns) \(", meaning)
        for each in names:
            table.append({
                "name": each,
                "direction": "input" if direction == "in" else "output",
                "width": int(width),
                "clock": clock,
                "budget_ps": time_ps(budget),
                "period_ps": time_ps(period.group(1)) if period else None,
            })
    names = [port["name"] for port in table]
    if len(names) != len(set(names)):
        raise ParseError(f"{path}: a port is listed twice")
    return table


def pin_plan(path):
    """Edges, order and layers of the pins in the integration notes."""
    text = read(path)
    body = section(text, "Pins", path)
    joined = re.sub(r"\s+", " ", " ".join(line.strip() for line in body))
    north = re.search(r"North edge, from west to east, on (M\d+):", joined)
    west = re.search(r"West edge, from north to south, on (M\d+)[^:]*: (.+?) \((\d+) pins\)", joined)
    alternate = re.search(r"on an edge shorter than ([0-9.]+) um the pins alternate between (M\d+) and (M\d+)", joined)
    north_count = re.search(r"The ([0-9,]+) north pins", joined)
    if not (north and west and alternate and north_count):
        raise ParseError(f"{path}: the Pins section does not give both edges, their layers and counts")
    groups = []
    start = next((index for index, line in enumerate(body) if line.startswith("North edge")), None)
    rules = [index for index, line in enumerate(body) if index > start and re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        raise ParseError(f"{path}: no table of the north pins")
    for line in body[rules[1] + 1:rules[2]]:
        match = re.fullmatch(r"(.+?)\s+(\d+)", line.strip())
        if not match:
            raise ParseError(f"{path}: cannot read the north pin row {line.strip()!r}")
        groups.append(([name.strip() for name in match.group(1).split(",")], int(match.group(2))))
    return {
        "north": groups,
        "north_layer": north.group(1),
        "north_count": int(north_count.group(1).replace(",", "")),
        "west": [name.strip() for name in west.group(2).split(",")],
        "west_layer": west.group(1),
        "west_count": int(west.group(3)),
        "short_edge_um": float(alternate.group(1)),
        "alternate_layers": [alternate.group(2), alternate.group(3)],
    }


def bits(port):
    if port["width"] == 1:
        return [port["name"]]
    return [f"{port['name']}[{index}]" for index in range(port["width"])]


def port_group(port):
    """Group of a port for the timing comparison, or None for clocks, resets and scan."""
    name = port["name"]
    if port["budget_ps"] is None or port["clock"] not in ("clk", "ring_clk"):
        return None
    side = "in" if port["direction"] == "input" else "out"
    for prefix in ("req0", "req1", "req2", "req3", "crd", "flit", "ring"):
        if name.startswith(prefix + "_"):
            return f"{prefix}_{side}"
    return None


if __name__ == "__main__":
    # one line a clock and a port for the timing check; a dash where a port has no budget or group
    try:
        table = ports(sys.argv[1])
    except ParseError as error:
        sys.exit(f"FAIL {error}")
    for port in table:
        if port["period_ps"]:
            print(f"clock {port['name']} {port['period_ps']:g}")
    for port in table:
        budget = "-" if port["budget_ps"] is None else f"{port['budget_ps']:g}"
        print(f"port {port['name']} {port['direction']} {port['width']} {port['clock'].replace(', ', ',') or '-'} {budget} {port_group(port) or '-'}")
