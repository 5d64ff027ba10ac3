#!/usr/bin/env python3
# ============================================================================
# mask_fault.py
# GDS copy with one metal or one placement fault
# ============================================================================
"""Usage: scripts/mask_fault.py GDS OUT (--drop LAYER/DATATYPE | --move CELL --by UM)

--drop removes the first shape of the top cell on a layer. --move shifts
the first instance of CELL in the top cell by UM in x."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop", metavar="LAYER/DATATYPE")
    fault.add_argument("--move", metavar="CELL")
    parser.add_argument("--by", type=float, default=0.054, metavar="UM")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    if args.drop:
        layer, _, datatype = args.drop.partition("/")
        index = layout.find_layer(int(layer), int(datatype))
        shapes = top.shapes(index) if index is not None else None
        if shapes is None or shapes.is_empty():
            sys.exit(f"mask_fault: the top cell has no shape on {args.drop}")
        shape = next(iter(shapes.each()))
        box = shape.dbbox()
        shapes.erase(shape)
        print(f"mask_fault: removed a shape on {args.drop} at {box}")
    else:
        instance = next((instance for instance in top.each_inst() if instance.cell.name == args.move), None)
        if instance is None:
            sys.exit(f"mask_fault: the top cell holds no {args.move}")
        before = instance.dcplx_trans
        instance.transform(db.DTrans(args.by, 0))
        print(f"mask_fault: moved {args.move} at {before.disp} by {args.by:g} um in x")

    # No time stamps, so the copy differs from its source in the fault alone.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
