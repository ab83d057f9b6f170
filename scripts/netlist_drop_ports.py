#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top turned into wires."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--top", help="module whose ports go; default the last module")
    args = parser.parse_args()

    text = args.netlist.read_text()
    modules = list(re.finditer(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
    if not modules:
        sys.exit(f"netlist_drop_ports: no module in {args.netlist}")
    header = next((m for m in modules if m.group(1) == args.top), None) if args.top else modules[-1]
    if header is None:
        sys.exit(f"netlist_drop_ports: no module {args.top}")

    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"netlist_drop_ports: no port {' '.join(missing)} on {header.group(1)}")
    kept = [name for name in names if name not in args.ports]
    new_header = f"module {header.group(1)} ({', '.join(kept)});"

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"netlist_drop_ports: {port} is not declared once as an output")

    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
