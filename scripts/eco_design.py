#!/usr/bin/env python3
"""Design description of a patched copy: its RTL and testbench paths point into the copy."""
import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design")
parser.add_argument("--prefix", required=True, help="folder of the copy, from the project root")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.design))
prefix = arguments.prefix.rstrip("/")


def moved(path):
    return f"{prefix}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
