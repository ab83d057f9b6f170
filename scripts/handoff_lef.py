#!/usr/bin/env python3
"""Finish the top's LEF abstract for the chip: signal pins open, supply straps as pins."""

import argparse
import pathlib
import re
import sys

import handoff_layout as layout

SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_USES = {"POWER", "GROUND"}


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect(box, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in box)} ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", type=pathlib.Path, help="the abstract as written")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        abstract = layout.read_lef(args.lef)
        routed = layout.read_def(args.def_file, SUPPLY_LAYERS)
    except layout.LayoutError as error:
        sys.exit(f"handoff_lef: {error}")
    used = routed["signal_layers"] & set(SUPPLY_LAYERS)
    if used:
        sys.exit(f"handoff_lef: signal wiring on {sorted(used)}, so their blockage must stay")
    text = args.lef.read_text()

    # Supply pins
    # M8 and M9 hold nothing but the grid, so their blockage goes and the
    # grid's straps become the shapes of the supply pins.
    supplies = [name for name, pin in abstract["pins"].items() if pin["use"] in SUPPLY_USES]
    if not supplies:
        sys.exit("handoff_lef: the abstract has no supply pin")
    for name in supplies:
        stripes = routed["stripes"].get(name)
        if not stripes:
            sys.exit(f"handoff_lef: the DEF has no {'/'.join(SUPPLY_LAYERS)} strap of {name}")
        lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {abstract['pins'][name]['use']} ;", "    PORT"]
        for layer in SUPPLY_LAYERS:
            boxes = sorted(box for stripe_layer, box in stripes if stripe_layer == layer)
            if boxes:
                lines.append(f"      LAYER {layer} ;")
                lines += [rect(box, "        ") for box in boxes]
        lines += ["    END", f"  END {name}", ""]
        text, count = re.subn(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", "\n".join(lines),
                              text, count=1, flags=re.M | re.S)
        if count != 1:
            sys.exit(f"handoff_lef: pin {name} not found in {args.lef}")

    # Blockages less the signal pins
    # The abstract blocks every layer in use over the whole die. The pins are
    # cut out of it, and the chip reaches each from outside the die edge.
    die = (0.0, 0.0) + abstract["size"]
    holes = {}
    for pin in abstract["pins"].values():
        if pin["use"] not in SUPPLY_USES:
            for layer, box in pin["shapes"]:
                holes.setdefault(layer, []).append(box)
    layers = []
    for layer, box in abstract["obstructions"]:
        if layer not in layers:
            layers.append(layer)
    lines = ["  OBS"]
    for layer in layers:
        if layer in SUPPLY_LAYERS:
            continue
        boxes = [box for shape_layer, box in abstract["obstructions"] if shape_layer == layer]
        if layer in holes:
            if boxes != [die]:
                sys.exit(f"handoff_lef: the {layer} blockage does not cover the die in one rectangle")
            boxes = layout.subtract(die, holes[layer])
        lines.append(f"    LAYER {layer} ;")
        lines += [rect(box, "     ") for box in boxes]
    lines += ["  END", ""]
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(lines), text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"handoff_lef: no blockage found in {args.lef}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"handoff_lef: {len(abstract['pins']) - len(supplies)} signal pins open on "
          f"{sorted(holes)}, supply straps on {list(SUPPLY_LAYERS)}")


if __name__ == "__main__":
    main()
