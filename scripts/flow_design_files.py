#!/usr/bin/env python3
"""Print the RTL files of a design description, one a line."""
import json
import sys

for path in json.load(open(sys.argv[1]))["files"]:
    print(path)
