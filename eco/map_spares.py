#!/usr/bin/env python3
"""Write an ECO change list from a gate-level description of the change, on the spares nearest the logic it joins."""
import argparse
import re
import sys

KINDS = ("inv", "buf", "nand2", "nor2", "aoi22", "oai22", "xor2", "flop", "icg")
OUTPUTS = ("Y", "QN", "GCLK")


def def_name(word):
    return word.replace("\\", "")


def read_def(path, wanted_nets):
    """Placements of every component, islands of spares, and the pins of the wanted nets."""
    places = {}
    pins = {}
    section = None
    pending = ""
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[def_name(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if re.match(r"\s*-\s", line):
                    pending = line
                elif pending:
                    pending += line
                if pending and (";" in line or "+ ROUTED" in line or "+ USE" in line):
                    name = def_name(pending.split()[1])
                    if name in wanted_nets:
                        pins[name] = [(def_name(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pending)]
                    pending = ""
    return places, pins


def parse_logic(path):
    gates = []
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 3 and words[1] in KINDS:
            terms = dict(word.split("=", 1) for word in words[2:])
            gates.append((words[1], terms))
        elif words[0] == "move" and len(words) == 4:
            moves.append(tuple(words[1:]))
        elif words[0] == "register" and len(words) == 2 and gates and gates[-1][0] == "flop":
            gates[-1][1]["register"] = words[1]
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return gates, moves


def take_per_gate(gates, moves, places, pins, islands, free, new_nets):
    """Each gate in order on the nearest island with a free spare of its kind."""
    centres = {}
    for island, members in islands.items():
        centres[island] = (sum(m[3] for m in members) / len(members), sum(m[4] for m in members) / len(members))
    driven = {}
    fed = {}
    for inst, pin, net in moves:
        fed.setdefault(net, []).append(places[inst][1:])
    takes = []
    distance = {}
    for kind, terms in gates:
        points = []
        for pin, net in terms.items():
            if pin in OUTPUTS:
                points += fed.get(net, [])
            elif pin == "CLK":
                continue
            elif net in driven:
                points.append(driven[net])
            elif net in pins:
                points += [places[inst][1:] for inst, cell_pin in pins[net] if cell_pin in OUTPUTS and inst in places]
        if not points:
            sys.exit(f"map_spares: nothing placed is joined by the {kind} that drives {terms}")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        ranked = sorted(centres, key=lambda island: abs(centres[island][0] - x) + abs(centres[island][1] - y))
        for island in ranked:
            found = [member for member in free[island] if member[0] == kind]
            if found:
                free[island].remove(found[0])
                name = found[0][2]
                takes.append((name, island, terms))
                distance[name] = (abs(centres[island][0] - x) + abs(centres[island][1] - y)) / 1000.0
                for pin, net in terms.items():
                    if pin in OUTPUTS:
                        driven[net] = centres[island]
                break
        else:
            sys.exit(f"map_spares: no free {kind} spare")
    return takes, distance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="released routed DEF")
    parser.add_argument("--logic", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance in um from the logic's centre")
    parser.add_argument("--per-gate", action="store_true",
                        help="take each gate's spare nearest the drivers of its inputs and the cells that it feeds")
    args = parser.parse_args()

    gates, moves = parse_logic(args.logic)
    new_nets = []
    registers = {}
    for kind, terms in gates:
        if "register" in terms:
            registers[id(terms)] = terms.pop("register")
    for kind, terms in gates:
        for pin, net in terms.items():
            if pin in OUTPUTS and net not in new_nets:
                new_nets.append(net)
    old_nets = set()
    for kind, terms in gates:
        old_nets.update(net for net in terms.values() if net not in new_nets and "/" not in net)
    places, pins = read_def(args.def_file, old_nets)

    # the logic's centre: every cell on the nets that the new gates read, and the moved pins' cells
    cells = {inst for inst, pin, net in moves}
    for kind, terms in gates:
        for net in terms.values():
            if net in new_nets:
                continue
            if "/" in net:
                cells.add(net.rsplit("/", 1)[0])
            elif net not in pins:
                sys.exit(f"map_spares: net {net} is not in {args.def_file}")
            elif len(pins[net]) <= 40:
                cells.update(inst for inst, pin in pins[net] if inst != "PIN")
    missing = sorted(cell for cell in cells if cell not in places)
    if missing:
        sys.exit(f"map_spares: cells not in the DEF: {missing[:5]}")
    centre_x = sum(places[cell][1] for cell in cells) / len(cells)
    centre_y = sum(places[cell][2] for cell in cells) / len(cells)

    # free spares of each kind, island by island from the nearest
    islands = {}
    for name, (master, x, y) in places.items():
        match = re.fullmatch(r"(spare_i\d+)_([a-z0-9]+)_(\d+)", name)
        if match:
            islands.setdefault(match.group(1), []).append((match.group(2), int(match.group(3)), name, x, y))
    distance = {}
    for island, members in islands.items():
        x = sum(member[3] for member in members) / len(members)
        y = sum(member[4] for member in members) / len(members)
        distance[island] = (abs(x - centre_x) + abs(y - centre_y)) / 1000.0
    order = sorted(islands, key=lambda island: distance[island])
    free = {island: sorted(member[:3] for member in islands[island]) for island in order}

    takes = []
    if args.per_gate:
        takes, distance = take_per_gate(gates, moves, places, pins, islands, free, new_nets)
    else:
        for kind, terms in gates:
            for island in order:
                found = [member for member in free[island] if member[0] == kind]
                if found:
                    free[island].remove(found[0])
                    takes.append((found[0][2], island, terms))
                    break
            else:
                sys.exit(f"map_spares: no free {kind} spare")
    far = [(name, distance[name if args.per_gate else island]) for name, island, terms in takes
           if distance[name if args.per_gate else island] > args.reach]
    if far:
        sys.exit(f"map_spares: spares beyond {args.reach} um: {far}")

    lines = [f"# written by eco/map_spares.py from {args.logic} on {args.def_file}"]
    if args.per_gate:
        lines.append("# each gate on the island nearest the drivers of its inputs and the cells that it feeds")
    else:
        lines.append(f"# centre of the logic joined: {centre_x / 1000.0:.1f} {centre_y / 1000.0:.1f} um")
    for name, island, terms in takes:
        where = f"{distance[name]:.1f} um from its logic" if args.per_gate else f"{distance[island]:.1f} um from the centre"
        lines.append(f"take {name}  # island {island}, {where}")
    for name, island, terms in takes:
        if id(terms) in registers:
            lines.append(f"# register {name} {registers[id(terms)]}")
    for net in new_nets:
        lines.append(f"net {net}")
    for name, island, terms in takes:
        for pin, net in terms.items():
            lines.append(f"connect {name} {pin} {net}")
    for inst, pin, net in moves:
        lines.append(f"connect {inst} {pin} {net}")
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("#", "take"))))


if __name__ == "__main__":
    main()
