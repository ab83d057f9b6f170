#!/usr/bin/env python3
"""Write the GDS cases of the hand-off's GDS check: a top with two blocks, and its faults."""

import pathlib
import sys

import klayout.db as db


def write(path, placed=2, filled=True, extra_top=False):
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(19, 0)
    block = layout.create_cell("blk")
    if filled:
        block.shapes(metal).insert(db.Box(0, 0, 10000, 8000))
    top = layout.create_cell("top")
    top.shapes(metal).insert(db.Box(0, 0, 30000, 500))
    for number in range(placed):
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(1000 + 15000 * number, 1000)))
    if extra_top:
        layout.create_cell("stray").shapes(metal).insert(db.Box(0, 0, 100, 100))
    layout.write(str(path))


folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "good.gds")
write(folder / "empty.gds", filled=False)
write(folder / "one.gds", placed=1)
write(folder / "stray.gds", extra_top=True)
