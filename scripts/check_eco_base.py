#!/usr/bin/env python3
"""Check that an ECO layout keeps every layer below the first metal of the released layout."""
import argparse
import os
import sys
import time

import klayout.db as db

# ASAP7 layers under M1, as the kit's layer map names them; the metals M1 to M9, the vias V1 to V9
# and their pin and label datatypes are the ECO's to change
BASE_LAYERS = {
    (1, 0): "well",
    (1, 251): "well pin",
    (2, 0): "fin",
    (3, 251): "P_SUB pin",
    (7, 0): "gate",
    (10, 0): "GCut",
    (11, 0): "active",
    (12, 0): "Nselect",
    (13, 0): "Pselect",
    (16, 0): "LIG",
    (17, 0): "LISD",
    (18, 0): "V0",
    (31, 0): "placement regions of the DEF",
    (88, 0): "SDT",
    (97, 0): "SLVT",
    (98, 0): "LVT",
    (100, 0): "cell boundary",
    (235, 0): "die area",
}
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}


def read(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise OSError(f"{path} is missing or not readable")
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        raise OSError(f"{path} has no single top cell")
    return layout


def region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return None
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    start = time.time()
    lines = []
    failures = []

    try:
        released = read(args.released)
        eco = read(args.eco)
    except (OSError, RuntimeError) as error:
        print(f"FAIL cannot read a layout: {error}")
        sys.exit(1)
    if released.dbu != eco.dbu:
        failures.append(f"database units differ: {released.dbu} and {eco.dbu}")

    # a layer of either file that is neither listed nor a metal is a fault, so that no base layer goes unchecked
    for name, layout in (("released", released), ("ECO", eco)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key not in BASE_LAYERS and info.layer not in METAL_LAYERS:
                failures.append(f"layer {key[0]}/{key[1]} of the {name} layout is neither a listed base layer nor a metal")

    lines.append(f"{'layer':>8} {'name':<30} {'shapes':>10} {'eco':>10} {'merged':>10} {'eco':>10} {'xor':>7}")
    for key, name in BASE_LAYERS.items():
        before = region(released, key)
        after = region(eco, key)
        label = f"{key[0]}/{key[1]}"
        if before is None:
            failures.append(f"layer {label} ({name}) is not in the released layout")
            continue
        if after is None:
            failures.append(f"layer {label} ({name}) is in one layout only")
            continue
        shapes = (before.count(), after.count())
        before.merge()
        after.merge()
        differ = (before ^ after).count()
        lines.append(f"{label:>8} {name:<30} {shapes[0]:>10} {shapes[1]:>10} {before.count():>10} {after.count():>10} {differ:>7}")
        if differ:
            failures.append(f"layer {label} ({name}) differs: {differ} shapes of the XOR")

    lines.append(f"{time.time() - start:.1f} s")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text + "\n" + "".join(f"FAIL {failure}\n" for failure in failures))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {len(BASE_LAYERS)} layers below M1 hold the same shapes")


if __name__ == "__main__":
    main()
