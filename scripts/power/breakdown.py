#!/usr/bin/env python3
"""Power of one sign-off run by unit, cell kind and register-file pin, from its report and instance table."""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def clock_pin_energy(lib_text):
    """Rise plus fall energy of each clock pin of a register-file view, in pJ."""
    energy = {}
    for pin in ("rclk", "wclk"):
        match = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, lib_text, re.S)
        if not match:
            fail(f"no pin {pin} in the macro view")
        values = [float(v) for v in re.findall(r'values \("([0-9.]+)', match.group(1))]
        if len(values) != 2:
            fail(f"pin {pin} has {len(values)} power tables, not a rise and a fall")
        energy[pin] = sum(values)
    return energy


def kind_of(instance, cell):
    if cell.startswith("fakeregfile"):
        return "register file"
    if cell.startswith("ICG"):
        return "clock gate"
    if instance.startswith(("clkbuf", "clkload", "macro_clock")):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flop or latch"
    if cell.startswith(("TAP", "FILLER", "DECAP", "TIE")):
        return "tap, fill, tie"
    return "logic and buffers"


def unit_of(instance):
    if "." in instance:
        return instance.split(".")[0]
    if instance.startswith(("clkbuf", "clkload", "macro_clock")):
        return "clock tree"
    if instance.startswith("spare_"):
        return "spares"
    return "flat names (logic, ports, repeaters, repair)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--locked", nargs="+", default=["fakeregfile_64x64=3.53", "fakeregfile_128x64=4.71"],
                        help="power added to each macro instance by the limits, in mW")
    args = parser.parse_args()
    run = Path(args.run)
    for need in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (run / need).is_file():
            fail(f"{run / need} is missing")
    figures = json.load(open(run / "report.json")).get("figures", {})
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "leakage_power_mw", "workload_ns"):
        if name not in figures:
            fail(f"report.json has no figure {name}")
    locked = {}
    for entry in args.locked:
        cell, value = entry.split("=")
        locked[cell] = float(value)

    rows = list(csv.DictReader(open(run / "power/instances.tsv"), delimiter="\t"))
    if not rows:
        fail("the instance table is empty")
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    macros = []
    for row in rows:
        total = float(row["total_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        kind = kind_of(row["instance"], row["cell"])
        if kind == "tap, fill, tie" and total == 0.0:
            continue
        if kind == "register file":
            macros.append(row)
        for table, key in ((units, unit_of(row["instance"])), (kinds, kind)):
            table[key][0] += 1
            table[key][1] += total
            table[key][2] += leakage
    if len(macros) != 16:
        fail(f"{len(macros)} register files in the instance table, not 16")

    # clock pin activity of each macro, from the workload's annotation
    activity = {}
    for line in open(run / "activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    libs = {}
    for path in sorted((run / "power").glob("macro*.lib")):
        text = path.read_text()
        name = re.search(r"cell\(\s*(\w+)\s*\)", text).group(1)
        libs[name] = clock_pin_energy(text)

    out = []
    total = figures["power_mw"]
    out.append(f"power {total:.2f} mW over a workload of {figures['workload_ns']:.1f} ns")
    out.append("")
    out.append("split                          mW      share")
    liberty = sum(float(m["total_w"]) for m in macros) * 1e3
    added = sum(locked[m["cell"]] for m in macros)
    split = [
        ("register files, Liberty", liberty),
        ("register files, locked part", added),
        ("clock tree and gates", figures["clock_power_mw"]),
        ("sequential", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
    ]
    for name, value in split:
        out.append(f"{name:28s} {value:8.2f} {100 * value / total:8.1f}%")
    out.append(f"{'leakage (inside the above)':28s} {figures['leakage_power_mw']:8.2f} {100 * figures['leakage_power_mw'] / total:8.1f}%")
    if abs(sum(v for _, v in split) - total) > 0.05 * total:
        fail("the split does not add up to the total")
    out.append("")
    out.append("register file                          clock   wclk     rclk     pins mW  Liberty mW  locked mW")
    clock_total = 0.0
    for macro in sorted(macros, key=lambda m: m["instance"]):
        name = macro["instance"]
        energy = libs.get(macro["cell"])
        if energy is None:
            fail(f"no view of {macro['cell']} in the run")
        pins = 0.0
        rates = []
        for pin in ("wclk", "rclk"):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            density = activity[key][0]
            rates.append(density / 2e9)
            pins += density / 2 * energy[pin] * 1e-12 * 1e3
        clock_total += pins
        out.append(f"{name:38s} {rates[0]:6.1%} {rates[1]:8.1%} {pins:10.2f} {float(macro['total_w']) * 1e3:10.2f} {locked[macro['cell']]:10.2f}")
    out.append(f"{'clock pins of all 16 files':38s} {'':6s} {'':8s} {clock_total:10.2f} {liberty:10.2f} {added:10.2f}")
    out.append("(clock and rclk/wclk columns: edges per cycle of the 1 GHz clock, from the workload's activity)")
    out.append("")
    out.append("unit                                   cells        mW   leakage mW")
    for name, (count, value, leak) in sorted(units.items(), key=lambda item: -item[1][1]):
        out.append(f"{name:38s} {count:6d} {value:9.3f} {leak:10.4f}")
    out.append("")
    out.append("cell kind                              cells        mW   leakage mW")
    for name, (count, value, leak) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        out.append(f"{name:38s} {count:6d} {value:9.3f} {leak:10.4f}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
