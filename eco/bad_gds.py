#!/usr/bin/env python3
"""Copies of a GDS with one cell moved by a site and one cell swapped for another drive strength."""
import argparse

import klayout.db as db

SITE_UM = 0.054


def first_instance(top, cell_name):
    for inst in top.each_inst():
        if inst.cell.name == cell_name:
            return inst
    raise SystemExit(f"bad_gds: no instance of {cell_name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--resized", required=True)
    parser.add_argument("--cell", default="NAND2x1_ASAP7_75t_R", help="cell whose first instance moves")
    parser.add_argument("--small", default="INVx1_ASAP7_75t_R", help="cell whose first instance is swapped")
    parser.add_argument("--large", default="INVx2_ASAP7_75t_R", help="the cell it is swapped for")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.released)
    top = layout.top_cell()
    inst = first_instance(top, args.cell)
    before = inst.dcplx_trans.disp
    inst.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))
    layout.write(args.moved)
    print(f"moved: {args.cell} at {before.x:.3f} {before.y:.3f} um by {SITE_UM} um")

    layout = db.Layout()
    layout.read(args.released)
    top = layout.top_cell()
    large = layout.cell(args.large)
    if large is None:
        raise SystemExit(f"bad_gds: no cell {args.large}")
    inst = first_instance(top, args.small)
    place = inst.dcplx_trans.disp
    inst.cell_index = large.cell_index()
    layout.write(args.resized)
    print(f"resized: {args.small} at {place.x:.3f} {place.y:.3f} um swapped for {args.large}")


if __name__ == "__main__":
    main()
