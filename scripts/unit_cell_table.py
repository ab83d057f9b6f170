#!/usr/bin/env python3
"""Roll a by-module cell report up to the units of one level.

Reads the report that synthesis writes with the hierarchy kept, counts each
module's own cells and those of its submodules, and prints the cells of every
unit that the level's top module instantiates, with their share.
"""

import argparse
import pathlib
import re
import sys


def read_modules(text):
    """{module: (own cells, {submodule: count})}"""
    modules = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name, _, body = block.partition(" ===")
        own = 0
        subs = {}
        in_subs = False
        for line in body.splitlines():
            fields = line.split()
            if len(fields) >= 3 and fields[1] == "-" and fields[2] == "submodules":
                in_subs = True
                continue
            if in_subs and len(fields) == 3 and fields[1] == "-":
                subs[fields[2]] = int(fields[0])
                continue
            if len(fields) == 3 and fields[0].isdigit() and re.match(r"^\w+_ASAP7_75t_\w+$|^fakeram\w*$", fields[2]):
                own += int(fields[0])
        modules[name.strip().lstrip("\\")] = (own, subs)
    if not modules:
        raise SystemExit("unit_cell_table: no module in the report")
    return modules


def total(modules, name, boxes):
    if name in boxes:
        return 0
    if name not in modules:
        raise SystemExit(f"unit_cell_table: module {name} is not in the report")
    own, subs = modules[name]
    return own + sum(count * total(modules, sub, boxes) for sub, count in subs.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--expand", nargs="*", default=[], help="units whose own units are listed too")
    args = parser.parse_args()

    modules = read_modules(args.report.read_text())
    own, subs = modules[args.top]
    level = total(modules, args.top, set(args.blackbox))
    rows = [(total(modules, sub, set(args.blackbox)) * count, sub, count) for sub, count in subs.items()
            if sub not in args.blackbox]
    rows.append((own, f"{args.top} (own cells)", 1))
    print(f"{'unit':<32} {'instances':>9} {'cells':>8} {'share':>6}")
    for cells, name, count in sorted(rows, reverse=True):
        print(f"{name:<32} {count:>9} {cells:>8} {100.0 * cells / level:>5.1f}%")
    print(f"{'total':<32} {'':>9} {level:>8}")
    for unit in args.expand:
        if unit not in modules:
            sys.exit(f"unit_cell_table: unit {unit} is not in the report")
        own, subs = modules[unit]
        print(f"\n{unit}")
        parts = [(total(modules, sub, set(args.blackbox)) * count, sub, count) for sub, count in subs.items()]
        parts.append((own, "own cells", 1))
        for cells, name, count in sorted(parts, reverse=True):
            print(f"  {name:<30} {count:>9} {cells:>8} {100.0 * cells / level:>5.1f}%")
    if sum(row[0] for row in rows) != level:
        sys.exit("unit_cell_table: the units do not add up to the level")


if __name__ == "__main__":
    main()
