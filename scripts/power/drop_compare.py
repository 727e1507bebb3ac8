#!/usr/bin/env python3
"""Static VDD drop of two sign-off runs side by side: each run's worst node, the cells and current
around it on both layouts, the rail that feeds it, and the clock tree cells beside the core's edges."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY_V = 0.7
WINDOWS_UM = (2.5, 5.0, 10.0)


def fail(message):
    print(f"drop_compare: {message}", file=sys.stderr)
    sys.exit(1)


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


class Run:
    def __init__(self, label, folder, locked):
        self.label = label
        folder = Path(folder)
        log = (folder / "ir/VDD.log").read_text()
        match = re.search(r"Worstcase IR drop: (\S+) V", log)
        percent = re.search(r"Percentage drop\s*: (\S+) %", log)
        average = re.search(r"Average IR drop\s*: (\S+) V", log)
        if not match or not percent or not average:
            fail(f"{label}: no drop in ir/VDD.log")
        self.worst_mv = float(match.group(1)) * 1e3
        self.percent = float(percent.group(1))
        self.average_mv = float(average.group(1)) * 1e3

        # current of each instance at the supply, with the locked power of the register files added
        self.cell = {}
        self.current = {}
        with open(folder / "power/instances.tsv") as table:
            next(table)
            for line in table:
                instance, cell, _, _, _, total = line.rstrip("\n").split("\t")
                watts = float(total) + locked.get(cell, 0.0)
                self.cell[instance] = cell
                self.current[instance] = watts / SUPPLY_V

        self.nodes = []
        with open(folder / "ir/VDD.voltage.csv") as table:
            rows = csv.reader(table)
            next(rows)
            for instance, _, _, x, y, volts in rows:
                self.nodes.append((instance.replace("\\", ""), float(x), float(y), float(volts)))
        self.place = {}
        for instance, x, y, _ in self.nodes:
            self.place.setdefault(instance, (x, y))
        self.worst = min(self.nodes, key=lambda node: node[3])

        # vias from the M2 rails up to the M5 straps, with the current that each carries
        self.taps = defaultdict(float)
        with open(folder / "ir/VDD.current.csv") as table:
            rows = csv.reader(table)
            next(rows)
            for layer0, x0, y0, layer1, x1, y1, amps in rows:
                if layer0 == "M2" and layer1 == "M3":
                    self.taps[(round(float(x1), 3), round(float(y0), 3))] += float(amps)
        self.strap_x = sorted({x for x, _ in self.taps})

    def window(self, x, y, half):
        total = defaultdict(float)
        for instance, (ix, iy) in self.place.items():
            if abs(ix - x) <= half and abs(iy - y) <= half and instance in self.current:
                total[kind_of(instance, self.cell[instance])] += self.current[instance]
        return total

    def rail(self, y, x_low, x_high):
        cells = []
        for instance, (ix, iy) in self.place.items():
            if abs(iy - y) < 1e-3 and x_low <= ix <= x_high and self.current.get(instance, 0.0) > 0.0:
                cells.append((self.current[instance], instance, self.cell[instance], ix))
        return sorted(cells, reverse=True)

    def volts_at(self, x, y):
        best = min((node for node in self.nodes if abs(node[2] - y) < 1e-3), key=lambda node: abs(node[1] - x))
        return best[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs=2, metavar="LABEL=FOLDER", help="two sign-off output folders, older first")
    parser.add_argument("--locked", nargs="+", default=["fakeregfile_64x64=3.53", "fakeregfile_128x64=4.71"],
                        help="power added to each macro instance by the limits, in mW")
    parser.add_argument("--title", required=True, help="first line of the output, after the command")
    args = parser.parse_args()
    locked = {}
    for entry in args.locked:
        cell, milliwatts = entry.split("=")
        locked[cell] = float(milliwatts) * 1e-3
    runs = []
    for entry in args.runs:
        label, folder = entry.split("=", 1)
        runs.append(Run(label, folder, locked))

    out = [f"# python3 scripts/power/drop_compare.py {args.title}", ""]
    out.append("layout  drop %  worst mV  mean mV  worst node (instance at the node, x, y in um, V)")
    for run in runs:
        instance, x, y, volts = run.worst
        out.append(f"{run.label:6s}  {run.percent:6.2f}  {run.worst_mv:8.2f}  {run.average_mv:7.2f}  "
                   f"{instance} at ({x:.3f}, {y:.3f}), {volts:.6f} V")
    out.append("")

    for run in runs:
        _, wx, wy, _ = run.worst
        out.append(f"cells within 3 um of {run.label}'s worst node, heaviest first (uA)")
        near = [(run.current[i], i, run.cell[i], ix, iy) for i, (ix, iy) in run.place.items()
                if abs(ix - wx) <= 3.0 and abs(iy - wy) <= 3.0 and run.current.get(i, 0.0) > 1e-7]
        for amps, instance, cell, ix, iy in sorted(near, reverse=True)[:6]:
            out.append(f"  {instance:42s} {cell:22s} ({ix:7.3f}, {iy:7.3f})  {amps * 1e6:6.2f}")
        out.append("")

    out.append("current drawn in a square window around each worst node, both layouts (uA)")
    out.append("around       half-width um  layout  total    clock tree  clock gates  flops   logic")
    for centre in runs:
        _, wx, wy, _ = centre.worst
        for half in WINDOWS_UM:
            for run in runs:
                total = run.window(wx, wy, half)
                out.append(f"{centre.label + ' worst':12s} {half:13.1f}  {run.label:6s}  {sum(total.values()) * 1e6:7.2f}  "
                           f"{total['clock tree'] * 1e6:10.2f}  {total['clock gate'] * 1e6:11.2f}  "
                           f"{total['flop or latch'] * 1e6:6.2f}  {total['logic and buffers'] * 1e6:6.2f}")
    out.append("")

    # the rail of each worst node, from the core's edge to the first strap tap
    for centre in runs:
        _, wx, wy, _ = centre.worst
        inner = [x for x in centre.strap_x if x > wx]
        outer = [x for x in centre.strap_x if x < wx]
        strap = min(inner) if wx < 97.0 else max(outer)
        low, high = sorted((wx - 1.0 if wx < 97.0 else strap, strap if wx < 97.0 else wx + 1.0))
        out.append(f"rail at y = {wy:.2f} um between the core's edge and the strap tap at x = {strap:.2f} um "
                   f"({abs(strap - wx):.2f} um from {centre.label}'s worst node)")
        out.append("layout  tap uA  tap V      worst end V  rail drop mV  cells on the rail end (uA, x um)")
        for run in runs:
            tap_amps = run.taps.get((round(strap, 3), round(wy, 3)), 0.0)
            end = run.volts_at(wx, wy)
            tap_volts = run.volts_at(strap, wy)
            heavy = run.rail(wy, low, high)
            listed = ", ".join(f"{instance} {cell.split('_')[0]} {amps * 1e6:.1f} at {ix:.2f}"
                               for amps, instance, cell, ix in heavy[:3])
            out.append(f"{run.label:6s}  {tap_amps * 1e6:6.1f}  {tap_volts:.6f}  {end:.6f}     "
                       f"{(tap_volts - end) * 1e3:6.2f}        {sum(a for a, *_ in heavy) * 1e6:.1f} in all; {listed}")
        out.append("")

    out.append("VDD strap taps (M2 to M3 vias) at x um: " + ", ".join(f"{x:.2f}" for x in runs[-1].strap_x))
    for run in runs:
        if run.strap_x != runs[-1].strap_x:
            out.append(f"{run.label}'s taps differ: " + ", ".join(f"{x:.2f}" for x in run.strap_x))
    out.append("")

    out.append("clock tree cells beyond the outermost strap taps (x under the first or over the last), heaviest first")
    for run in runs:
        first, last = run.strap_x[0], run.strap_x[-1]
        edge = [(run.current[i], i, run.cell[i], ix, iy) for i, (ix, iy) in run.place.items()
                if kind_of(i, run.cell.get(i, "")) in ("clock tree", "clock gate") and (ix < first or ix > last)]
        out.append(f"{run.label}: {len(edge)} cells")
        for amps, instance, cell, ix, iy in sorted(edge, reverse=True)[:5]:
            out.append(f"  {instance:28s} {cell:22s} ({ix:7.3f}, {iy:7.3f})  {amps * 1e6:6.2f} uA  "
                       f"{run.volts_at(ix, iy):.6f} V")
    out.append("")

    out.append("clock tree and gates by cell (count, total uA, largest single uA)")
    for run in runs:
        cells = defaultdict(list)
        for instance, cell in run.cell.items():
            if kind_of(instance, cell) in ("clock tree", "clock gate"):
                cells[cell].append(run.current[instance])
        listed = "; ".join(f"{cell.split('_')[0]} {len(values)}, {sum(values) * 1e6:.0f}, {max(values) * 1e6:.1f}"
                           for cell, values in sorted(cells.items()))
        out.append(f"{run.label:6s}  {listed}")
    out.append("")

    out.append("lowest node at a register-file clock gate or macro clock buffer (cells on a macro clock pin net)")
    for run in runs:
        gates = [i for i, cell in run.cell.items() if re.match(r"u_(pool|q\d)\..*u_cg_(read|write)", i) or
                 i.startswith("macro_clock")]
        if not gates:
            out.append(f"{run.label:6s}  none found")
            continue
        lowest = min(((volts, instance) for instance, _, _, volts in run.nodes if instance in set(gates)),
                     default=None)
        if lowest is None:
            out.append(f"{run.label:6s}  {len(gates)} cells, none in the voltage table")
            continue
        out.append(f"{run.label:6s}  {len(gates)} cells, {sum(run.current[g] for g in gates) * 1e6:.0f} uA in all, "
                   f"lowest {lowest[0]:.6f} V at {lowest[1]} ({run.cell[lowest[1]]})")
    print("\n".join(out))


if __name__ == "__main__":
    main()
