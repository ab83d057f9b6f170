#!/usr/bin/env python3
"""Fail a layout stage whose log shows a constraint that matched nothing."""
import pathlib
import re
import sys

# OpenSTA's warnings for an object query or exception that found nothing
PATTERNS = [
    re.compile(r"WARNING STA-\d+\].* not found\."),
    re.compile(r"WARNING STA-\d+\].* does nothing"),
    re.compile(r"WARNING STA-\d+\].* matched nothing"),
]


def main():
    log = pathlib.Path(sys.argv[1])
    hits = [line for line in log.read_text(errors="replace").splitlines()
            if any(pattern.search(line) for pattern in PATTERNS)]
    for line in hits[:20]:
        print(f"{log}: {line}")
    if hits:
        sys.exit(f"flow_log_check: {len(hits)} constraint lines matched nothing")


if __name__ == "__main__":
    main()
