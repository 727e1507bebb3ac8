#!/usr/bin/env python3
"""Copy of a flat netlist whose reset synchronizer lacks its second stage, the first driving its loads."""
import argparse
import re
import sys


def instance_statement(text, prefix, pin):
    # tie cells beside a flop take its name with a suffix, so the flop is the one that has the pin
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(prefix) + r"\$\S*\s*\(.*?\);\n", re.M | re.S)
    matches = [match for match in pattern.finditer(text) if f".{pin}(" in match.group(0)]
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} instances named {prefix}$... with a pin {pin}, expected one")
    return matches[0]


def output_net(statement, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)", statement)
    if not match:
        raise ValueError(f"no net on pin {pin} of {statement.split('(')[0].strip()}")
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--stage", required=True, help="first stage, the instance name without its $ suffix")
    parser.add_argument("--second", required=True, help="second stage, the instance name without its $ suffix")
    parser.add_argument("--pin", default="QN", help="output pin of both stages")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
        first_net = output_net(instance_statement(text, args.stage, args.pin).group(0), args.pin)
        second = instance_statement(text, args.second, args.pin)
        second_net = output_net(second.group(0), args.pin)
    except (OSError, ValueError) as error:
        print(f"reset_cone_case: {error}", file=sys.stderr)
        return 2

    # the second stage goes, and each pin that it drove takes the first stage's net
    text = text[:second.start()] + text[second.end():]
    name = re.escape(second_net.lstrip("\\"))
    text = re.sub(r"^\s*wire\s+\\?" + name + r"\s*;\n", "", text, count=1, flags=re.M)
    loads = re.compile(r"(?<=[({,\s])\\?" + name + r"(?=[\s)},])")
    replacement = first_net + " " if first_net.startswith("\\") else first_net
    text, count = loads.subn(lambda _: replacement, text)
    if count == 0:
        print(f"reset_cone_case: {second_net} has no loads", file=sys.stderr)
        return 2
    with open(args.output, "w") as output:
        output.write(text)
    print(f"removed {second.group(0).split('(')[0].strip()}; its {count} loads of {second_net} now take {first_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
