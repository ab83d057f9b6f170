#!/usr/bin/env python3
"""Count the cells of a structural netlist by kind and threshold voltage."""
import argparse
import collections
import pathlib
import re

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--max-slvt-pct", type=float, default=None,
                        help="fail when SLVT cells exceed this share")
    args = parser.parse_args()

    cells = collections.Counter()
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[^\s(]+)\s*\(", args.netlist.read_text(), re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[master] += 1

    # Fill, decap and tap cells carry no logic and stay out of the shares
    flavours = collections.Counter()
    kinds = collections.Counter()
    for master, count in cells.items():
        match = re.match(r"(\w+?)_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            kinds["macro" if master.startswith("fakeram") else "other"] += count
            continue
        base = match.group(1)
        if base.startswith(("TAPCELL", "FILLER", "DECAP")):
            kinds["tap" if base.startswith("TAPCELL") else "fill or decap"] += count
            continue
        flavours[FLAVOURS[match.group(2)]] += count
        if base.startswith(("DFF", "SDF", "ASYNC")):
            kinds["flop"] += count
        elif base.startswith("ICG"):
            kinds["clock gate"] += count
        elif base.startswith(("BUF", "INV", "HB")):
            kinds["buffer or inverter"] += count
        elif base.startswith("TIE"):
            kinds["tie"] += count
        else:
            kinds["logic"] += count

    standard = sum(flavours.values())
    print(f"cells {sum(cells.values())}")
    print(f"standard_cells {standard}")
    for kind, count in sorted(kinds.items()):
        print(f"{kind.replace(' ', '_')} {count}")
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[flavour] / max(1, sum(flavours.values()))
        print(f"{flavour.lower()}_cells {flavours[flavour]} {share:.1f}%")
    slvt = 100.0 * flavours["SLVT"] / max(1, sum(flavours.values()))
    if args.max_slvt_pct is not None and slvt > args.max_slvt_pct:
        raise SystemExit(f"synth_cell_report: SLVT is {slvt:.1f}% of the cells, over {args.max_slvt_pct}%")


if __name__ == "__main__":
    main()
