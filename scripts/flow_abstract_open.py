#!/usr/bin/env python3
"""Open a strip along the south edge in one layer of a LEF abstract's obstructions, so that its pins there can be reached."""
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--height", type=float, required=True, help="microns above the south edge")
    args = parser.parse_args()

    text = args.lef.read_text()
    start, end = text.index("\n  OBS\n"), text.index("\n  END\nEND ")
    lines = text[start:end].split("\n")
    layer, opened = None, 0
    for index, line in enumerate(lines):
        if match := re.match(r"\s*LAYER (\S+) ;", line):
            layer = match.group(1)
        elif layer == args.layer and (match := re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)):
            x0, y0, x1, y1 = map(float, match.group(2, 3, 4, 5))
            if y0 < args.height < y1:
                lines[index] = f"{match.group(1)}{x0:g} {args.height:g} {x1:g} {y1:g}{match.group(6)}"
                opened += 1
    if not opened:
        raise SystemExit(f"flow_abstract_open: no {args.layer} obstruction reaches below {args.height} um")
    args.lef.write_text(text[:start] + "\n".join(lines) + text[end:])


if __name__ == "__main__":
    main()
