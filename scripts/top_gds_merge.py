#!/usr/bin/env python3
"""Merge the slice's GDS into the top's, where each slice is an empty cell."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's GDS, the slice cell empty")
    parser.add_argument("--slice", required=True, help="the slice's final GDS")
    parser.add_argument("--cell", required=True, help="name of the slice cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The slice is read first. Reading the top after it with SkipNewCell keeps
    # the slice's cells, the kit's cells among them, wherever a name is in
    # both files, so the top's empty slice cell takes the slice's layout.
    layout = db.Layout()
    layout.read(args.slice)
    slice_cell = layout.cell(args.cell)
    if slice_cell is None or slice_cell.is_empty():
        sys.exit(f"top_gds_merge: {args.slice} has no layout for {args.cell}")
    slice_box = slice_cell.bbox()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(args.top, options)

    tops = [cell for cell in layout.top_cells() if cell.name != args.cell]
    if len(tops) != 1:
        sys.exit(f"top_gds_merge: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]
    references = sum(1 for inst in top.each_inst() if inst.cell.name == args.cell)
    if references == 0:
        sys.exit(f"top_gds_merge: {top.name} has no reference to {args.cell}")
    if slice_cell.bbox() != slice_box:
        sys.exit(f"top_gds_merge: {args.cell} changed in the merge")

    layout.write(args.out)
    print(f"{top.name}: {references} references to {args.cell}, "
          f"{slice_box.width() * layout.dbu:.3f} x {slice_box.height() * layout.dbu:.3f} um each, "
          f"top box {top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")


if __name__ == "__main__":
    main()
