#!/usr/bin/env python3
import argparse
import re
import sys

from interface_table import ParseError, bits, pin_plan, ports, read

EDGE_TOLERANCE = 0.0005


def lef_pins(path):
    text = read(path)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ParseError(f"{path}: no MACRO")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(2), re.M)
    if not size:
        raise ParseError(f"{path}: the macro has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(2), re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *map(float, words[1:5])))
        if not direction or not shapes:
            raise ParseError(f"{path}: pin {name} has no direction or no shape")
        pins[name] = {"direction": direction.group(1).lower(), "shapes": shapes}
    if not pins:
        raise ParseError(f"{path}: no signal pins")
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def pin_edge(shapes, width, height):
    edges = set()
    for _, left, bottom, right, top in shapes:
        if abs(top - height) < EDGE_TOLERANCE:
            edges.add("north")
        if abs(bottom) < EDGE_TOLERANCE:
            edges.add("south")
        if abs(left) < EDGE_TOLERANCE:
            edges.add("west")
        if abs(right - width) < EDGE_TOLERANCE:
            edges.add("east")
    return edges


TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}]*?)\s*;|\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;', re.S)


def liberty_pins(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    stack = []
    types = {}
    cells = {}
    for token in TOKEN.finditer(text):
        group, argument, close, key, value = token.groups()
        if group:
            stack.append({"kind": group, "name": argument.strip().strip('"'), "attributes": {}, "children": []})
        elif close:
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
            done = stack.pop()
            if done["kind"] == "type":
                types[done["name"]] = done["attributes"]
            elif done["kind"] == "cell":
                cells[done["name"]] = done
            elif stack:
                stack[-1]["children"].append(done)
        elif key and stack:
            stack[-1]["attributes"][key] = value.strip().strip('"')
    if stack:
        raise ParseError(f"{path}: unbalanced braces")
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, not one")
    name, cell = next(iter(cells.items()))
    found = {}
    for child in cell["children"]:
        if child["kind"] == "pin":
            found[child["name"]] = {"direction": child["attributes"].get("direction"), "width": 1}
        elif child["kind"] == "bus":
            kind = types.get(child["attributes"].get("bus_type"))
            if kind is None:
                raise ParseError(f"{path}: bus {child['name']} has no type")
            width, high, low = (int(kind.get(key, -1)) for key in ("bit_width", "bit_from", "bit_to"))
            members = {member["name"]: member["attributes"].get("direction", child["attributes"].get("direction"))
                       for member in child["children"] if member["kind"] == "pin"}
            expected = {f"{child['name']}[{index}]" for index in range(min(high, low), max(high, low) + 1)}
            found[child["name"]] = {
                "direction": child["attributes"].get("direction"),
                "width": width,
                "range": (high, low),
                "members": set(members) == expected and len(expected) == width,
                "member_directions": set(members.values()),
            }
    return name, found


def expected_order(table, plan, failures):
    by_name = {port["name"]: port for port in table}
    north_names = [name for names, _ in plan["north"] for name in names]
    north_ports = [port["name"] for port in table if port["name"] in north_names]
    if sorted(north_ports) != sorted(north_names):
        failures.append("the north groups of the integration notes are not ports of the interface: "
                        + ", ".join(sorted(set(north_names) ^ set(north_ports))))
        return None, None
    # the interface lists each field for all channels before the next field, the edge takes a channel at a time
    for names, count in plan["north"]:
        interface_order = [port["name"] for port in table if port["name"] in names]
        if names != interface_order:
            failures.append(f"the north group {', '.join(names)} is not in the interface's order {', '.join(interface_order)}")
        pins = sum(by_name[name]["width"] for name in names)
        if pins != count:
            failures.append(f"the north group {', '.join(names)} has {pins} pins, the integration notes say {count}")
    group_starts = [names[0] for names, _ in plan["north"]]
    if group_starts != [name for name in north_ports if name in group_starts]:
        failures.append("the north groups are not in the interface's order")
    unknown = [name for name in plan["west"] if name not in by_name]
    if unknown:
        failures.append(f"the west edge names ports the interface lacks: {', '.join(unknown)}")
        return None, None
    placed = north_names + plan["west"]
    if sorted(placed) != sorted(by_name) or len(placed) != len(set(placed)):
        failures.append("the two edges do not hold every port of the interface exactly once: "
                        + ", ".join(sorted(set(by_name) ^ set(placed))))
    north = [bit for name in north_names for bit in bits(by_name[name])]
    west = [bit for name in plan["west"] if name in by_name for bit in bits(by_name[name])]
    if len(north) != plan["north_count"]:
        failures.append(f"{len(north)} north pins, the integration notes say {plan['north_count']}")
    if len(west) != plan["west_count"]:
        failures.append(f"{len(west)} west pins, the integration notes say {plan['west_count']}")
    return north, west


def check_lef(path, table, plan, north, west, failures):
    macro, width, height, pins = lef_pins(path)
    if macro != "iarb":
        failures.append(f"{path}: the macro is {macro}, not iarb")
    by_bit = {bit: port for port in table for bit in bits(port)}
    missing = sorted(set(by_bit) - set(pins))
    extra = sorted(set(pins) - set(by_bit))
    if missing:
        failures.append(f"{path}: {len(missing)} pins missing, first {' '.join(missing[:8])}")
    if extra:
        failures.append(f"{path}: {len(extra)} pins the interface lacks, first {' '.join(extra[:8])}")
    for bit, pin in pins.items():
        if bit in by_bit and pin["direction"] != by_bit[bit]["direction"]:
            failures.append(f"{path}: {bit} is {pin['direction']}, the interface says {by_bit[bit]['direction']}")

    # edges and layers
    north_layers = [plan["north_layer"]]
    if width < plan["short_edge_um"]:
        north_layers = plan["alternate_layers"]
    placed = {"north": [], "west": []}
    for bit, pin in pins.items():
        edges = pin_edge(pin["shapes"], width, height)
        expected_edge = "north" if bit in north else "west" if bit in west else None
        if edges != {expected_edge}:
            failures.append(f"{path}: {bit} is on the {' and '.join(sorted(edges)) or 'no'} edge, not the {expected_edge}")
            continue
        if expected_edge == "north":
            layers = {shape[0] for shape in pin["shapes"]}
            centre = min((left + right) / 2 for _, left, _, right, _ in pin["shapes"])
            placed["north"].append((centre, bit, layers))
        else:
            layers = {shape[0] for shape in pin["shapes"]}
            centre = max((bottom + top) / 2 for _, _, bottom, _, top in pin["shapes"])
            placed["west"].append((-centre, bit, layers))
    for edge, expected, layer_cycle in (("north", north, north_layers), ("west", west, [plan["west_layer"]])):
        ordered = sorted(placed[edge])
        names = [bit for _, bit, _ in ordered]
        if names != [bit for bit in expected if bit in names]:
            wrong = next(index for index, (got, want) in enumerate(zip(names, [bit for bit in expected if bit in names])) if got != want)
            failures.append(f"{path}: the {edge} edge holds {names[wrong]} where {[bit for bit in expected if bit in names][wrong]} belongs "
                            f"(position {wrong + 1})")
        for index, (_, bit, layers) in enumerate(ordered):
            want = layer_cycle[index % len(layer_cycle)]
            if layers != {want}:
                failures.append(f"{path}: {bit} is on {' '.join(sorted(layers))}, not {want}")
    return len(pins), width, north_layers


def check_liberty(path, table, failures):
    cell, found = liberty_pins(path)
    if cell != "iarb":
        failures.append(f"{path}: the cell is {cell}, not iarb")
    by_name = {port["name"]: port for port in table}
    for name in sorted(set(by_name) - set(found)):
        failures.append(f"{path}: no pin or bus {name}")
    for name in sorted(set(found) - set(by_name)):
        failures.append(f"{path}: {name} is not a port of the interface")
    for name, pin in found.items():
        port = by_name.get(name)
        if port is None:
            continue
        if pin["direction"] != port["direction"]:
            failures.append(f"{path}: {name} is {pin['direction']}, the interface says {port['direction']}")
        if pin["width"] != port["width"]:
            failures.append(f"{path}: {name} is {pin['width']} bits wide, the interface says {port['width']}")
        elif port["width"] > 1:
            if pin["range"] != (port["width"] - 1, 0):
                failures.append(f"{path}: {name} runs [{pin['range'][0]}:{pin['range'][1]}], not [{port['width'] - 1}:0]")
            if not pin["members"]:
                failures.append(f"{path}: the bits of {name} are not exactly {name}[{port['width'] - 1}:0]")
            if pin["member_directions"] - {port["direction"]}:
                failures.append(f"{path}: bits of {name} differ in direction from the interface")
    return len(found)


parser = argparse.ArgumentParser(description="pins of the LEF abstract and Liberty models against the interface")
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--integration", default="doc/integration.rst")
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
options = parser.parse_args()

failures = []
try:
    table = ports(options.interface)
    plan = pin_plan(options.integration)
    north, west = expected_order(table, plan, failures)
    if north is None:
        raise ParseError("no pin order to compare against")
    count, width, north_layers = check_lef(options.lef, table, plan, north, west, failures)
    print(f"{options.lef}: {count} pins, north {len(north)} on {'/'.join(north_layers)} "
          f"(edge {width:g} um), west {len(west)} on {plan['west_layer']}")
    for liberty in options.liberty:
        print(f"{liberty}: {check_liberty(liberty, table, failures)} pins and buses")
except ParseError as error:
    failures.append(str(error))

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"PASS pins of {options.lef} and {len(options.liberty)} Liberty models match the interface")
