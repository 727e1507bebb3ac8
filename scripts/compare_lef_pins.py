#!/usr/bin/env python3
"""Pins of a LEF abstract against those of the released one: the same names in the same order, each
with the same direction, use, layers and shapes, and the same outline."""
import argparse
import re
import sys


def read_abstract(path):
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(2), re.M | re.S):
        name, body = match.groups()
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        pins.append((name, lines))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return macro.group(1), size.groups() if size else None, pins


def layers(lines):
    return [line.split()[1] for line in lines if line.startswith("LAYER ")]


def placed_shapes(lines):
    """Each shape with its layer, in any order."""
    found, layer = [], None
    for line in lines:
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith(("RECT ", "POLYGON ")):
            found.append(f"{layer} {line}")
    return found


def shapes(lines):
    return [line for line in lines if not line.startswith(("DIRECTION ", "USE "))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--released", required=True, help="abstract of the released layout")
    parser.add_argument("--supply-superset", action="store_true",
                        help="supply pins may add shapes, but keep every released one")
    args = parser.parse_args()

    failures = []
    try:
        macro, size, pins = read_abstract(args.lef)
        released_macro, released_size, released_pins = read_abstract(args.released)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    if macro != released_macro:
        failures.append(f"the macro is {macro}, the released one {released_macro}")
    if size != released_size:
        failures.append(f"the outline is {size}, the released one {released_size}")
    names = [name for name, _ in pins]
    released_names = [name for name, _ in released_pins]
    missing = [name for name in released_names if name not in names]
    extra = [name for name in names if name not in released_names]
    if missing:
        failures.append(f"{len(missing)} released pins are missing, first {' '.join(missing[:8])}")
    if extra:
        failures.append(f"{len(extra)} pins are not in the released abstract, first {' '.join(extra[:8])}")
    common = [name for name in names if name in released_names]
    released_common = [name for name in released_names if name in names]
    if common != released_common:
        position = next(index for index, (got, want) in enumerate(zip(common, released_common)) if got != want)
        failures.append(f"the pins are in another order: {common[position]} stands where the released abstract has "
                        f"{released_common[position]} (position {position + 1})")

    # each pin against the released pin of its name
    released_by_name = dict(released_pins)
    counts = {"direction": 0, "layer": 0, "shape": 0, "supply shape": 0}
    added = {}
    for name, lines in pins:
        if name not in released_by_name:
            continue
        released_lines = released_by_name[name]
        head = [line for line in lines if line.startswith(("DIRECTION ", "USE "))]
        released_head = [line for line in released_lines if line.startswith(("DIRECTION ", "USE "))]
        if head != released_head:
            counts["direction"] += 1
            if counts["direction"] <= 5:
                failures.append(f"{name} is {' '.join(head)}, released {' '.join(released_head)}")
        elif args.supply_superset and ("USE POWER ;" in head or "USE GROUND ;" in head):
            missing_shapes = set(placed_shapes(released_lines)) - set(placed_shapes(lines))
            if missing_shapes:
                counts["supply shape"] += 1
                failures.append(f"{name} lacks {len(missing_shapes)} released shapes, first {sorted(missing_shapes)[0]}")
            else:
                added[name] = len(set(placed_shapes(lines)) - set(placed_shapes(released_lines)))
        elif layers(lines) != layers(released_lines):
            counts["layer"] += 1
            if counts["layer"] <= 5:
                failures.append(f"{name} is on {' '.join(layers(lines))}, released on {' '.join(layers(released_lines))}")
        elif shapes(lines) != shapes(released_lines):
            counts["shape"] += 1
            if counts["shape"] <= 5:
                failures.append(f"the shapes of {name} differ from the released ones")
    for kind, count in counts.items():
        if count:
            failures.append(f"{count} pins differ in {kind} from the released abstract")

    shape_count = sum(sum(line.startswith(("RECT ", "POLYGON ")) for line in lines) for _, lines in pins)
    print(f"{args.lef}: {len(pins)} pins with {shape_count} shapes, released {args.released}: {len(released_pins)} pins")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    for name, count in added.items():
        print(f"{name} keeps every released shape and adds {count}")
    print(f"PASS the pins of {args.lef} match the released abstract in name, order, direction, layer and shape")


if __name__ == "__main__":
    main()
