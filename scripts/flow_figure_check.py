#!/usr/bin/env python3
"""Hold figures of a stage (name value lines) to bounds given as name=value, name<=value or name>=value."""
import pathlib
import re
import sys


def main():
    figures = {}
    for line in pathlib.Path(sys.argv[1]).read_text().splitlines():
        parts = line.split()
        if len(parts) >= 2:
            figures[parts[0]] = parts[1]
    failures = []
    for bound in sys.argv[2:]:
        name, operator, value = re.fullmatch(r"(\w+)(<=|>=|=)(-?[\d.]+)", bound).groups()
        if name not in figures:
            failures.append(f"{name} is missing")
            continue
        figure, limit = float(figures[name]), float(value)
        held = {"=": figure == limit, "<=": figure <= limit, ">=": figure >= limit}[operator]
        if not held:
            failures.append(f"{name} is {figure:g}, not {operator} {limit:g}")
    for failure in failures:
        print(f"{sys.argv[1]}: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
