#!/usr/bin/env python3
"""Write the slice's port budgets as a table, from its SDC as evaluated on the routed slice."""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

import port_budget_check

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)(?: -add_delay)?"
                   r"(?: -reference_pin \[get_pins \{(.+?)\}\])? \[get_ports \{(.+?)\}\]$")


def read_delays(path):
    """{port: {(direction, side): value}} and the reference pins of an evaluated SDC"""
    delays = collections.defaultdict(dict)
    references = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            raise ValueError(f"{path}: unread port delay {line!r}")
        direction, value, _, side, reference, port = match.groups()
        delays[port][(direction, side)] = float(value)
        references.add(reference or "-")
    if not delays:
        raise ValueError(f"{path} has no port delays")
    return delays, references


def members(patterns, ports):
    """Ports of a group, whose bus patterns match every bit as in port_budget_check.py"""
    def matches(port, pattern):
        return fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(port.split("[")[0], pattern.split("[")[0])
    return sorted((port for port in ports if any(matches(port, pattern) for pattern in patterns)),
                  key=lambda port: (port.split("[")[0], int(re.search(r"\[(\d+)\]", port).group(1)) if "[" in port else 0))


def span(ports):
    """Port bits as buses, such as arr_data[0:63]"""
    buses = collections.OrderedDict()
    for port in ports:
        base, _, bit = port.partition("[")
        buses.setdefault(base, []).append(int(bit.rstrip("]")) if bit else None)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(base)
        else:
            parts.append(f"{base}[{min(bits)}:{max(bits)}]" if len(bits) == max(bits) - min(bits) + 1 else
                         f"{base}[{','.join(map(str, bits))}]")
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--common", required=True, help="the slice's common SDC, which holds the budgets")
    parser.add_argument("--mode", nargs="+", action="append", metavar="MODE SDC", required=True,
                        help="a mode and its evaluated SDC at each corner")
    parser.add_argument("--pins", required=True, help="the slice's pin order, for the ports without a delay")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Groups and budgets as port_budget_check.py reads them, which every port
    # delay of the evaluated SDCs must equal
    text = pathlib.Path(args.common).read_text()
    groups = port_budget_check.read_groups(text)
    budgets = port_budget_check.read_budgets(text, groups)
    modes = collections.OrderedDict()
    references = collections.OrderedDict()
    try:
        for mode, *paths in args.mode:
            if not paths:
                sys.exit(f"handoff_budgets: mode {mode} has no SDC")
            readings = [read_delays(path) for path in paths]
            for path, (delays, pins) in zip(paths, readings):
                if delays != readings[0][0]:
                    sys.exit(f"handoff_budgets: {path} has other port delays than {paths[0]}")
                corner = re.search(r"\.(\w+)\.sdc$", str(path))
                references.setdefault(corner.group(1) if corner else path, set()).update(pins)
            modes[mode] = readings[0]
    except ValueError as error:
        sys.exit(f"handoff_budgets: {error}")

    faults = []
    rows = []
    first = next(iter(modes))
    ports = set(modes[first][0])
    grouped = set()
    table = [(name, direction, patterns, late, early)
             for direction in ("input", "output") for name, patterns, late, early in budgets[direction]]
    table += [(name, "input" if name.endswith("inputs") else "output", groups[name], None, None)
              for name in groups if name.startswith("scan_")]
    for name, direction, patterns, late, early in table:
        bits = members(patterns, ports)
        if not bits:
            faults.append(f"group {name} matches no port with a delay")
            continue
        grouped.update(bits)
        for mode, (delays, _) in modes.items():
            values = {(delays[port].get((direction, "max")), delays[port].get((direction, "min"))) for port in bits}
            if len(values) != 1:
                faults.append(f"{mode}: the ports of {name} have differing delays {sorted(values, key=str)}")
                continue
            evaluated = values.pop()
            if late is not None and evaluated != (late, early):
                faults.append(f"{mode}: {name} reads {evaluated}, not the budget {(late, early)} of {args.common}")
            rows.append((name, direction, mode, len(bits), evaluated[0], evaluated[1], span(bits)))
    faults += [f"port {port} has a delay but no budget group" for port in sorted(ports - grouped)]
    if faults:
        sys.exit("handoff_budgets:\n  " + "\n  ".join(faults[:20]))

    # Groups whose budget is the same in every mode take one row
    merged = collections.OrderedDict()
    for name, direction, mode, count, late, early, bits in rows:
        merged.setdefault((name, direction, count, late, early, bits), []).append(mode)
    lines = [
        "# mfa_slice port budgets in ps, against the slice's mean register clock arrival",
        f"# Generated from {args.common} as evaluated on the routed mfa_slice in {', '.join(modes)} at each corner",
        "# by make handoff (scripts/handoff_budgets.py). Inputs give their latest (late) and earliest (early) arrival",
        "# after the clock edge, outputs the top's path from the port to its register, longest (late) and shortest (early).",
        "# Reference pins: " + "; ".join(f"{corner} {' '.join(sorted(pins))}" for corner, pins in references.items()),
        f"# {'group':<16} {'dir':<6} {'modes':<15} {'ports':>5} {'late':>8} {'early':>8}  ports",
    ]
    for (name, direction, count, late, early, bits), mode_list in merged.items():
        label = "all" if len(mode_list) == len(modes) else ",".join(mode_list)
        lines.append(f"  {name:<16} {direction:<6} {label:<15} {count:>5} {late:>8.1f} {early:>8.1f}  {bits}")
    unbudgeted = sorted(set(read_pins(args.pins)) - ports)
    lines.append(f"# Ports without a delay: {' '.join(unbudgeted) or 'none'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_budgets: {len(merged)} rows for {len(ports)} ports")


def read_pins(path):
    """Ports of the level's pin order"""
    names = [line.split()[2] for line in pathlib.Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"handoff_budgets: {path} lists no pins")
    return names


if __name__ == "__main__":
    main()
