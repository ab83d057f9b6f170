#!/usr/bin/env python3
"""Write a mode's SDC as one file without its set_driving_cell lines, for timing views.

Files that the SDC sources from the project are inlined, and others, such as
the sign-off helper, are sourced as before.
"""
import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
DRIVER = re.compile(r"^\s*set_driving_cell\b")


def inline(path, out, seen):
    if path in seen:
        sys.exit(f"flow_views_sdc: {path} sources itself")
    seen = seen | {path}
    for line in path.read_text().splitlines():
        if DRIVER.match(line):
            if line.rstrip().endswith("\\"):
                sys.exit(f"flow_views_sdc: {path}: a set_driving_cell line goes on")
            continue
        match = SOURCE.match(line)
        if match and pathlib.Path(match.group(1)).is_file() and not pathlib.Path(match.group(1)).is_absolute():
            inline(pathlib.Path(match.group(1)), out, seen)
            continue
        out.append(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    lines = [f"# {args.sdc} without the ports' driving cells, for the timing views"]
    inline(args.sdc, lines, set())
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
