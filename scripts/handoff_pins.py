#!/usr/bin/env python3
"""Write a level's pin order, edge by edge, with each pin's layer and position in the routed DEF."""

import argparse
import pathlib
import sys

import handoff_layout as layout
import top_pin_order

# Along each edge, in the direction that the pin order runs
RUNS = {"south": 0, "north": 0, "west": 1, "east": 1}
EDGES = ("south", "west", "north", "east")


def placed_pins(routed):
    """{port: (edge, layer, x, y)} of the signal pins, at their shapes' centres"""
    pins = {}
    for name, pin in routed["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise layout.LayoutError(f"pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        edge = layout.edge_of(box, routed["die"])
        if edge is None:
            raise layout.LayoutError(f"pin {name} is not on one edge of the die")
        pins[name] = (edge, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, pin["direction"])
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", help="interface specification whose Pin order section the DEF must follow; "
                        "without it the order is read off the DEF")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        pins = placed_pins(layout.read_def(args.def_file))
    except layout.LayoutError as error:
        sys.exit(f"handoff_pins: {args.def_file}: {error}")

    faults = []
    if args.interface:
        order = top_pin_order.pin_order(args.interface)
        source = f"the Pin order section of {args.interface} and the routed DEF"
        listed = {name for _, name in order}
        faults += [f"{name} is in the DEF but not in the pin order" for name in sorted(set(pins) - listed)]
        faults += [f"{name} is in the pin order but not in the DEF" for name in sorted(listed - set(pins))]
        faults += [f"{name} is on the {pins[name][0]} edge, not the {edge}"
                   for edge, name in order if name in pins and pins[name][0] != edge]
    else:
        order = sorted(((pin[0], name) for name, pin in pins.items()),
                       key=lambda item: (EDGES.index(item[0]), pins[item[1]][2 + RUNS[item[0]]]))
        source = "the routed DEF"
    for edge in EDGES:
        positions = [(name, pins[name][2 + RUNS[edge]]) for pin_edge, name in order if pin_edge == edge and name in pins]
        for (before, first), (name, second) in zip(positions, positions[1:]):
            if second <= first:
                faults.append(f"{name} stands at {second:.3f} um, not beyond {before} at {first:.3f} um")
    if faults:
        sys.exit("handoff_pins: the DEF breaks the pin order:\n  " + "\n  ".join(faults[:20]))

    runs = {"south": "west to east along the south edge", "west": "south to north along the west edge",
            "north": "west to east along the north edge", "east": "south to north along the east edge"}
    edges = [edge for edge in EDGES if any(pin_edge == edge for pin_edge, _ in order)]
    lines = [
        f"# {args.level} pin order, {' and '.join(runs[edge] for edge in edges)}",
        f"# Generated from {source} by make handoff (scripts/handoff_pins.py).",
        "# Positions are the pin shapes' centres in um.",
        f"# {'number':>6} {'edge':<6} {'port':<24} {'dir':<6} {'layer':<5} {'x':>9} {'y':>9}",
    ]
    for number, (edge, name) in enumerate(order, 1):
        _, layer, x, y, direction = pins[name]
        lines.append(f"{number:>8} {edge:<6} {name:<24} {(direction or '-').lower():<6} {layer:<5} {x:>9.3f} {y:>9.3f}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_pins: {len(order)} pins of {args.level} in order")


if __name__ == "__main__":
    main()
