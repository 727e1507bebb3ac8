#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a flat netlist or a DEF."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, a flat netlist has one")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    return [master for master, _ in instance.findall(text) if master not in keywords]


def count(masters):
    counts = collections.Counter()
    for master in masters:
        match = CELL.search(master)
        if not match:
            counts["other"] += 1
            continue
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        counts["cells"] += 1
        counts[VT_NAMES[match.group(1)]] += 1
        if master.startswith(("BUF", "HB")):
            counts["buffers"] += 1
        if master.startswith(("DFF", "SDF")):
            counts["flops"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as source:
            text = source.read()
        masters = def_masters(text) if re.search(r"^DESIGN\s", text, re.M) else verilog_masters(text)
    except (OSError, ValueError) as error:
        print(f"slvt_share: {args.design}: {error}", file=sys.stderr)
        return 2
    counts = count(masters)
    if counts["cells"] == 0:
        print(f"slvt_share: {args.design}: no standard cells found", file=sys.stderr)
        return 2

    share = 100.0 * counts["SLVT"] / counts["cells"]
    print(f"design          {args.design}")
    print(f"cells           {counts['cells']}")
    print(f"buffers         {counts['buffers']}")
    print(f"without buffers {counts['cells'] - counts['buffers']}")
    print(f"flops           {counts['flops']}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{vt:<15} {counts[vt]}")
    print(f"other instances {counts['other']}")
    print(f"taps and fill   {counts['physical']}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt share      {share:.2f}% (limit {args.limit:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
