#!/usr/bin/env python3
"""Turn a mode's constraints, as written out on the routed level, into the hand-off SDC."""

import argparse
import pathlib
import re
import sys

# Lines of the writer's own header, which names the tool and the libraries
WRITER_HEADER = re.compile(r"^# (generated-by:|libraries:|Created by write_sdc)|^#{20,}$")
DRIVER = re.compile(r"^\s*set_driving_cell\b")
PORT_DELAY = re.compile(r"^\s*set_(input|output)_delay\b")

# Anything that would make the file depend on another file or on a session
OUTSIDE = re.compile(r"^\s*(source|read_sdc|package|load|open)\b|\binfo\s+script\b|\[\s*file\s|\$::|\benv\(")


def standalone_faults(lines):
    """Lines through which the SDC would reach outside itself"""
    return [f"line {number}: {line.strip()}" for number, line in enumerate(lines, 1)
            if not line.lstrip().startswith("#") and OUTSIDE.search(line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("written", type=pathlib.Path, help="the SDC as written out on the routed level")
    parser.add_argument("--project-sdc", required=True, help="the project SDC that was read")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--views", type=pathlib.Path, help="a copy without driving cells, for timing views")
    parser.add_argument("--bare", type=pathlib.Path, help="a copy without driving cells and port delays")
    args = parser.parse_args()

    if not args.written.is_file():
        sys.exit(f"handoff_sdc: {args.written} is missing")
    # The written file already carries every number that the project's SDC
    # computed, so the copy only takes a header of its own.
    body = [line for line in args.written.read_text().splitlines() if not WRITER_HEADER.match(line)]
    if not any(line.startswith("create_clock") for line in body):
        sys.exit(f"handoff_sdc: {args.written} creates no clock")
    faults = standalone_faults(body)
    if faults:
        sys.exit("handoff_sdc: the written SDC still reaches outside itself:\n  " + "\n  ".join(faults[:10]))

    header = [
        f"# {args.level} constraints in {args.mode} mode at the {args.corner} corner, as read on the routed {args.level}",
        f"# Generated from {args.project_sdc} by make handoff (flow/handoff/sdc.tcl, scripts/handoff_sdc.py).",
        f"# Port delays refer to the register clock pin nearest the mean clock arrival at {args.corner}.",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(header + body) + "\n")

    if args.views:
        views = [line for line in body if not DRIVER.match(line)]
        args.views.write_text("\n".join(header[:1] + ["# Without driving cells, for timing views"] + views) + "\n")
    if args.bare:
        bare = [line for line in body if not DRIVER.match(line) and not PORT_DELAY.match(line)]
        args.bare.write_text("\n".join(header[:1] + ["# Without driving cells and port delays"] + bare) + "\n")


if __name__ == "__main__":
    main()
