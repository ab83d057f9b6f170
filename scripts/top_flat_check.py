#!/usr/bin/env python3
"""Fail the flat timing where a report is missing, a slack is negative or a
clock pin's slew is over its limit."""

import argparse
import pathlib
import sys

FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "clock_slew_max_ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=pathlib.Path)
    parser.add_argument("--max-clock-slew-ps", type=float, required=True)
    args = parser.parse_args()

    failed = False
    print(f"{'report':<12} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'clock slew':>10}  worst clock pin")
    for path in args.reports:
        if not path.is_file():
            print(f"{path.stem:<12} missing")
            failed = True
            continue
        values = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip())
        missing = [figure for figure in FIGURES if figure not in values]
        if missing:
            print(f"{path.stem:<12} lacks {', '.join(missing)}")
            failed = True
            continue
        try:
            figures = [float(values[figure].split()[0]) for figure in FIGURES]
        except ValueError as error:
            print(f"{path.stem:<12} unreadable figure: {error}")
            failed = True
            continue
        worst_pin = values["clock_slew_max_ps"].split()[1:2] or ["?"]
        bad = figures[0] < 0 or figures[2] < 0 or figures[4] > args.max_clock_slew_ps
        failed |= bad
        print(f"{path.stem:<12} " + " ".join(f"{figure:>10.1f}" for figure in figures)
              + f"  {worst_pin[0]}" + ("  FAIL" if bad else ""))
    if failed:
        sys.exit("top_flat_check: flat timing fails")
    print(f"flat timing met, every clock pin's slew within {args.max_clock_slew_ps:.0f} ps")


if __name__ == "__main__":
    main()
