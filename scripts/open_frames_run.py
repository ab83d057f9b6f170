#!/usr/bin/env python3
"""Run the workload with other defaults of mfa_slice's OPEN_FRAMES (4 and 12 unless given)."""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATTERN = re.compile(r"(parameter\s+int\s+OPEN_FRAMES\s*=\s*)(\d+)")


# The bench may not override parameters, so each value gets its own copy of rtl/
# with only the default changed, and its own bench build.
def make_copy(value):
    folder = os.path.join(ROOT, "build", "bench", "open_frames", str(value), "rtl")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), folder)
    path = os.path.join(folder, "mfa_slice.sv")
    with open(path) as handle:
        text = handle.read()
    text, changed = PATTERN.subn(lambda match: match.group(1) + str(value), text, count=1)
    if changed != 1:
        raise SystemExit("mfa_slice.sv has no OPEN_FRAMES default to change")
    with open(path, "w") as handle:
        handle.write(text)
    return folder


def main():
    values = [int(word) for word in sys.argv[1:]] or [4, 12]
    rows = []
    for value in values:
        folder = make_copy(value)
        name = "open_frames_%d" % value
        status = subprocess.call([sys.executable, os.path.join("scripts", "run_bench.py"), "--rtl", folder,
                                  "--name", name, "--only", "test=workload"], cwd=ROOT)
        figures = {}
        log = os.path.join(ROOT, "build", "bench", name, "logs", "test=workload.log")
        if os.path.exists(log):
            with open(log) as handle:
                for line in handle:
                    if line.startswith("FIGURE "):
                        words = line.split()
                        figures[words[1]] = words[2]
        rows.append((value, status == 0, figures))

    print()
    print("OPEN_FRAMES  run   arrivals_per_cycle  copies_per_cycle  elig_to_copy_cycles")
    for value, ok, figures in rows:
        print("%11d  %-4s  %18s  %16s  %19s" % (value, "pass" if ok else "FAIL",
                                              figures.get("arrivals_per_cycle", "-"),
                                              figures.get("copies_per_cycle", "-"),
                                              figures.get("elig_to_copy_cycles", "-")))
    return 0 if all(ok for _, ok, _ in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
