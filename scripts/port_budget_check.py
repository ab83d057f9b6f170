#!/usr/bin/env python3
"""Hold the slice's port budgets against what flat timing of the chip measures.

Reads the per-pin figures that flow/flat/budget.tcl writes at the slow and the
fast corner, and the budgets of the slice's SDC. A port fails where the top
delivers an input later, or asks for an output earlier, than the slice was
built for, or where hold is tighter than the early budget.
"""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys


def read_groups(sdc_text):
    """Port patterns of each 'set NAME [get_ports {...}]' group."""
    groups = {}
    for name, braced, bare in re.findall(r"^set (\w+) \[get_ports (?:\{(.*?)\}|(\S+))\]", sdc_text, re.M | re.S):
        groups[name] = (braced or bare).split()
    return groups


def read_budgets(sdc_text, groups):
    """{direction: [(patterns, late, early)]} from the two budget loops."""
    budgets = {}
    loops = re.findall(r"foreach \{ports late early\} \[list \\\n(.*?)\] \{\n\s*(set_(input|output)_delay)",
                       sdc_text, re.S)
    for rows, _, direction in loops:
        for line in rows.splitlines():
            line = line.strip().rstrip("\\").strip()
            if not line:
                continue
            match = re.fullmatch(r"\$(\w+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)", line)
            if not match or match.group(1) not in groups:
                raise SystemExit(f"port_budget_check: unreadable budget line {line!r}")
            budgets.setdefault(direction, []).append(
                (match.group(1), groups[match.group(1)], float(match.group(2)), float(match.group(3))))
    if set(budgets) != {"input", "output"}:
        raise SystemExit("port_budget_check: the SDC has no input and output budget loops")
    return budgets


def read_figures(path):
    """{(slice, port): (direction, [four figures or None])}"""
    figures = {}
    if not path.is_file():
        raise SystemExit(f"port_budget_check: {path} is missing")
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            raise SystemExit(f"port_budget_check: unreadable line in {path}: {line!r}")
        values = [None if value == "-" else float(value) for value in fields[3:]]
        figures[(fields[0], fields[1])] = (fields[2], values)
    if not figures:
        raise SystemExit(f"port_budget_check: {path} has no figures")
    return figures


def group_of(port, entries):
    base = port.split("[")[0]
    for entry in entries:
        for pattern in entry[1]:
            if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern.split("[")[0]):
                return entry
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--slow", type=pathlib.Path, required=True)
    parser.add_argument("--fast", type=pathlib.Path, required=True)
    parser.add_argument("--skip", nargs="*", default=["clk", "scan_en", "scan_mode", "scan_in", "scan_out"])
    args = parser.parse_args()

    text = args.sdc.read_text()
    budgets = read_budgets(text, read_groups(text))
    slow = read_figures(args.slow)
    fast = read_figures(args.fast)

    # Worst figure of each group: late from the slow corner, early from both
    worst = collections.OrderedDict()
    failures = []
    unbudgeted = set()
    for key, (direction, values) in slow.items():
        port = key[1]
        if port.split("[")[0] in args.skip:
            continue
        entry = group_of(port, budgets[direction])
        if entry is None:
            if any(value is not None for value in values):
                unbudgeted.add(port.split("[")[0])
            continue
        name, _, late_budget, early_budget = entry
        offset = 0 if direction == "input" else 2
        late = values[offset]
        earlies = [values[offset + 1]]
        if key in fast:
            earlies.append(fast[key][1][offset + 1])
        earlies = [value for value in earlies if value is not None]
        early = min(earlies) if earlies else None
        record = worst.setdefault(name, [direction, late_budget, early_budget, None, None, None, None])
        if late is not None and (record[3] is None or late > record[3]):
            record[3], record[4] = late, "/".join(key)
        if early is not None and (record[5] is None or early < record[5]):
            record[5], record[6] = early, "/".join(key)
        if late is not None and late > late_budget:
            failures.append(f"{'/'.join(key)} late {late:.1f} ps over its budget of {late_budget:.0f}")
        if early is not None and early < early_budget:
            failures.append(f"{'/'.join(key)} early {early:.1f} ps under its budget of {early_budget:.0f}")

    print(f"{'group':<18} {'dir':<6} {'late':>7} {'budget':>7} {'early':>7} {'budget':>7}  worst late pin")
    for name, (direction, late_budget, early_budget, late, late_pin, early, _) in worst.items():
        show = lambda value: "-" if value is None else f"{value:.1f}"
        print(f"{name:<18} {direction:<6} {show(late):>7} {late_budget:>7.0f} {show(early):>7} {early_budget:>7.0f}  {late_pin or '-'}")
    missing = [name for entries in budgets.values() for name, *_ in entries if name not in worst]
    if missing:
        failures.append(f"budget groups with no timed pin: {missing}")
    if unbudgeted:
        failures.append(f"timed ports with no budget: {sorted(unbudgeted)}")
    for failure in failures[:20]:
        print("FAIL", failure)
    if failures:
        sys.exit(f"port_budget_check: {len(failures)} port budgets broken")
    print("port budgets hold on every slice port")


if __name__ == "__main__":
    main()
