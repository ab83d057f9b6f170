#!/usr/bin/env python3
"""Draw a small picture of a finished layout from its GDS.

Shows the routing layers M2 to M7, the slice outlines and the SRAMs, and
leaves out the M8 and M9 supply mesh, which would cover the rest. The kit's
SRAM cells are empty in GDS, so each is drawn as a box of its LEF size in the
picture only. Runs in a Python that has the klayout module.
"""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers with their GDS numbers, colours and dither patterns, drawn in order
LAYERS = [
    ("M2", 20, 0xC8C8C8, 2),
    ("M3", 30, 0x8FA8E0, 2),
    ("M4", 40, 0x5CB85C, 2),
    ("M5", 50, 0xE0A040, 2),
    ("M6", 60, 0xB070D0, 2),
    ("M7", 70, 0xE04040, 2),
]
OUTLINE = (235, 0)
MACRO = (1000, 0)
MARK = (1001, 0)
MARK_SIZE_UM = 2.5


def macro_sizes(lefs):
    """{macro: (width, height)} from the SIZE statements of LEF files"""
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                               lef.read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def cell_places(def_path, names):
    """Lower-left corners in um of the named components of a DEF"""
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wanted = set(names)
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        plain = name.replace("\\", "")
        if plain in wanted:
            places[plain] = (int(x) / units, int(y) / units)
    missing = wanted - set(places)
    if missing:
        sys.exit(f"layout_picture: {len(missing)} marked cells are not placed in {def_path}, such as {sorted(missing)[0]}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="*", default=[], help="LEFs of the SRAMs")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--top-layer", default="M7", help="highest routing layer drawn, M6 for a slice")
    parser.add_argument("--max-bytes", type=int, default=400000)
    parser.add_argument("--mark-def", type=pathlib.Path, help="DEF that places the marked cells")
    parser.add_argument("--mark-cells", type=pathlib.Path, help="file of cell names to mark, one a line")
    args = parser.parse_args()
    if not args.gds.is_file():
        sys.exit(f"layout_picture: {args.gds} is missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(str(args.gds), True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if layout.cells() < 2:
        sys.exit("layout_picture: the GDS holds no placed cells")

    # SRAM boxes
    sizes = macro_sizes(args.lef)
    macro_layer = layout.layer(*MACRO)
    drawn = 0
    for cell in layout.each_cell():
        if cell.name in sizes and cell.bbox().empty():
            width, height = sizes[cell.name]
            cell.shapes(macro_layer).insert(db.DBox(0, 0, width, height))
            drawn += 1
    if args.lef and not drawn:
        sys.exit("layout_picture: no SRAM cell of the LEFs is in the GDS")

    # Marked cells, such as an ECO's, as boxes large enough to see
    extra = []
    if args.mark_cells:
        names = [line.strip() for line in args.mark_cells.read_text().splitlines() if line.strip()]
        mark_layer = layout.layer(*MARK)
        for x, y in cell_places(args.mark_def, names).values():
            top.shapes(mark_layer).insert(db.DBox(x, y, x + MARK_SIZE_UM, y + MARK_SIZE_UM))
        extra = [("marked", MARK[0], 0x000000, 0)]

    view.clear_layers()
    layers = LAYERS[:[name for name, *_ in LAYERS].index(args.top_layer) + 1]
    for name, number, colour, dither in layers + [("outline", OUTLINE[0], 0x000000, 1),
                                                   ("SRAM", MACRO[0], 0x2040A0, 0)] + extra:
        if layout.find_layer(number, 0) is None:
            sys.exit(f"layout_picture: {name} ({number}/0) is not in the GDS")
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.width = 2 if name in ("outline", "SRAM") else 0
        view.insert_layer(view.end_layers(), props)

    view.max_hier_levels = 3
    view.min_hier_levels = 0
    view.set_config("cell-box-visible", "false")
    view.zoom_box(top.dbbox())
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(str(args.out), args.width, height)
    size = args.out.stat().st_size
    if size > args.max_bytes:
        args.out.unlink()
        sys.exit(f"layout_picture: {args.out} is {size} bytes, over {args.max_bytes}")
    print(f"{args.out}: {args.width} x {height}, {size} bytes, {drawn} SRAM cells drawn")


if __name__ == "__main__":
    main()
