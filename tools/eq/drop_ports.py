#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""
import argparse
import re
import sys


def drop_ports(text, top, names):
    if not names:
        return text
    header = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    head = text[:header.start(2)] + kept + text[header.end(2):header.end()]

    for name in names:
        body, count = re.subn(r"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name),
                              lambda m: m.group(1) + "wire" + m.group(2).replace("wire ", "", 1) + name + ";",
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name} in {top}")
    return head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
