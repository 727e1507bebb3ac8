#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


# change of parenthesis depth over a line, skipping escaped characters and quoted strings
def depth_change(line):
    change = 0
    quoted = False
    escaped = False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == '"':
            quoted = not quoted
        elif not quoted and char == "(":
            change += 1
        elif not quoted and char == ")":
            change -= 1
    return change


def main():
    parser = argparse.ArgumentParser(description="SDF copy without the timing checks of the named instances")
    parser.add_argument("--sdf", required=True, help="SDF of the whole block")
    parser.add_argument("--instance", action="append", required=True,
                        help="instance name pattern, as in the netlist without escapes; may repeat")
    parser.add_argument("--list", required=True, help="file for the instances whose checks were dropped")
    parser.add_argument("-o", "--output", required=True, help="filtered SDF")
    args = parser.parse_args()

    matched = {pattern: [] for pattern in args.instance}
    depth = 0
    instance = None
    dropping = False
    with open(args.sdf) as source, open(args.output, "w") as output:
        for line in source:
            stripped = line.strip()

            # depth 2 is inside a CELL, where INSTANCE and TIMINGCHECK sit
            if depth == 2 and stripped.startswith("(INSTANCE"):
                found = re.match(r"\(INSTANCE\s*(.*?)\s*\)$", stripped)
                instance = re.sub(r"\\(.)", r"\1", found.group(1)) if found else None
            if depth == 2 and stripped.startswith("(TIMINGCHECK") and instance:
                hits = [p for p in args.instance if fnmatch.fnmatchcase(instance, p)]
                for pattern in hits:
                    matched[pattern].append(instance)
                dropping = bool(hits)

            change = depth_change(line)
            if not dropping:
                output.write(line)
            depth += change
            if dropping and depth <= 2:
                dropping = False
            if depth < 2:
                instance = None

    if depth != 0:
        sys.exit(f"sdf_drop_checks: {args.sdf} ends at depth {depth}")
    names = sorted({name for hits in matched.values() for name in hits})
    with open(args.list, "w") as listing:
        for name in names:
            listing.write(name + "\n")
    for pattern, hits in matched.items():
        print(f"sdf_drop_checks: {pattern}: {len(hits)} instances")
    empty = [pattern for pattern, hits in matched.items() if not hits]
    if empty:
        sys.exit(f"sdf_drop_checks: no checked instance matches {' '.join(empty)}")


if __name__ == "__main__":
    main()
