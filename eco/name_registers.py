#!/usr/bin/env python3
"""Copy an ECO netlist with each taken spare flop named after the RTL register that it stands for."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="change list with '# register SPARE NAME' lines")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    pairs = re.findall(r"^#\s*register\s+(\S+)\s+(\S+)\s*$", open(args.changes).read(), re.M)
    if not pairs:
        sys.exit(f"name_registers: {args.changes} names no register")
    text = open(args.netlist).read()
    for spare, name in pairs:
        text, count = re.subn(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(spare), lambda m: f"{m.group(1)}\\{name} {m.group(2)}",
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"name_registers: {spare} is declared {count} times in {args.netlist}")
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
