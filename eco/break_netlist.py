#!/usr/bin/env python3
"""Copy an ECO netlist with the B2 input of the first taken AOI22 or OAI22 moved to the net of the second."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.changes).read()
    inputs = re.findall(r"^connect (spare_\S+_(?:oai22|aoi22)_\d+) (B2) (\S+)$", text, re.M)
    if len(inputs) < 2:
        sys.exit("break_netlist: the change list has fewer than two select cells")
    inst, pin, net = inputs[0]
    other = next(name for cell, cell_pin, name in inputs[1:] if name != net)
    netlist = open(args.netlist).read()
    pattern = re.compile(r"(^\s*\w+\s+%s\s*\((?:[^;]*?))\.%s\(%s\)" % (re.escape(inst), pin, re.escape(net)), re.M | re.S)
    netlist, count = pattern.subn(lambda m: f"{m.group(1)}.{pin}({other})", netlist)
    if count != 1:
        sys.exit(f"break_netlist: found {inst} pin {pin} on {net} {count} times")
    with open(args.output, "w") as target:
        target.write(netlist)
    print(f"break_netlist: {inst}/{pin} moved from {net} to {other}")


if __name__ == "__main__":
    main()
