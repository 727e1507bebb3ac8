#!/usr/bin/env python3
"""Writes the outline and pins of a LEF abstract, without its obstructions, as the reference that
later abstracts are compared with (scripts/compare_lef_pins.py)."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the release")
    parser.add_argument("--release", required=True, help="release name for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = re.search(r"^MACRO (\S+)\s*$.*?^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"abstract_reference: {args.lef} has no MACRO")
    body = re.sub(r"^  OBS\s*$.*?^  END\s*$\n", "", macro.group(0), flags=re.M | re.S)
    if "  OBS" in body:
        sys.exit("abstract_reference: the obstructions were not removed")
    header = text[: macro.start()]
    header = "\n".join(line for line in header.splitlines() if not line.startswith("#"))
    with open(args.out, "w") as out:
        out.write(f"# outline and pins of the abstract of release {args.release}, without obstructions,\n")
        out.write(f"# written by scripts/abstract_reference.py\n")
        out.write(header.strip() + "\n\n" + body + "\nEND LIBRARY\n")


if __name__ == "__main__":
    main()
