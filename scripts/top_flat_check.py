#!/usr/bin/env python3
"""Fail the flat timing where a report is missing or a slack is negative."""

import pathlib
import sys

FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def main():
    failed = False
    print(f"{'report':<12} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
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
        slacks = [float(values[figure]) for figure in FIGURES]
        bad = slacks[0] < 0 or slacks[2] < 0
        failed |= bad
        print(f"{path.stem:<12} " + " ".join(f"{slack:>10.1f}" for slack in slacks) + ("  FAIL" if bad else ""))
    if failed:
        sys.exit("top_flat_check: flat timing fails")
    print("flat timing met")


if __name__ == "__main__":
    main()
