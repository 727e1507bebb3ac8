#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--empty", default="", help="cells that have no layout and stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = db.Layout()
    for path in args.gds:
        cells.read(path)

    # LEF paths are given in full, since the technology file's own count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_layouts = [cells]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # every LEF macro placed in the design takes its layout from the cell GDS; those allowed to
    # have none are left as empty cells, and any other stops the merge
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    empty = re.compile(args.empty) if args.empty else None
    missing = []
    emptied = 0
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name not in macros or cells.has_cell(cell.name):
            continue
        if empty and empty.fullmatch(cell.name):
            cell.clear()
            emptied += 1
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, first {missing[:10]}")

    # port shapes are written on the pin datatype only; they are copied to the drawing datatype,
    # so that each port's label sits on metal that its wire reaches
    pins = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            pins[index] = layout.layer(info.layer, 0)
    copied = 0
    for source, target in pins.items():
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    layout.write(args.out)
    print(f"merge_gds: {args.out}, top cell {top.name}, {top.child_instances()} instances, {emptied} empty macros, {copied} port shapes on the drawing layers")


if __name__ == "__main__":
    main()
