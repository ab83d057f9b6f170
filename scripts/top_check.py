#!/usr/bin/env python3
"""Hold the placed mfa_top to its floorplan and scan targets.

Reads the placed DEF, the scan chains that the flow wrote and the expanded
pin order, and prints one line for each check. Exits 1 if any fails.
"""

import argparse
import re
import sys
from collections import defaultdict

SLICE = "mfa_slice"
SLICES_PER_ROW = 4
MAX_CHANNEL_UM = 12.0
# The south strip grew from 48 to 56 um for the nets that cross it, and the
# planned height with it.
OUTLINE_UM = (432.0, 260.0)
OUTLINE_TOLERANCE = 0.05
CENTRE_TOLERANCE_UM = 2.0
CHAINS = 36
APB_CLOCK = "apb_pclk"
MAX_CHAIN = 400
PIN_LAYERS = {"south": {"M5", "M7"}, "west": {"M4", "M6"}}
CLOCK_INPUTS = ("CLK", "A")
CLOCK_OUTPUTS = ("GCLK", "Y")


def read_def(path):
    """Units, die, components, pins and the nets' pins of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
    return units, die, components, pins, nets


def slice_size(lef):
    text = open(lef).read()
    macro = text[text.index(f"MACRO {SLICE}"):]
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro).groups()
    return float(width), float(height)


def unescape(name):
    return name.replace("\\", "")


def check_slices(die, components, report):
    slices = sorted((c["y"], c["x"], name, c) for name, c in components.items() if c["master"] == SLICE)
    report("slices", len(slices) == 2 * SLICES_PER_ROW, f"{len(slices)} instances of {SLICE}")
    if len(slices) != 2 * SLICES_PER_ROW:
        return
    orientations = {c["orient"] for *_, c in slices}
    report("slice orientation", orientations == {"N"}, f"orientations {sorted(orientations)}")
    fixed = all(c["status"] in ("FIXED", "FIRM") for *_, c in slices)
    report("slice status", fixed, "all fixed" if fixed else "some slices may move")

    rows = [slices[:SLICES_PER_ROW], slices[SLICES_PER_ROW:]]
    ys = [{round(y, 3) for y, *_ in row} for row in rows]
    report("slice rows", all(len(y) == 1 for y in ys), f"row origins {ys}")
    return rows


def check_channels(rows, slice_size, report):
    width, height = slice_size
    gaps = []
    for row in rows:
        xs = sorted(x for _, x, *_ in row)
        gaps += [b - a - width for a, b in zip(xs, xs[1:])]
    row_gap = rows[1][0][0] - rows[0][0][0] - height
    worst = max(gaps + [row_gap])
    report("channels", worst <= MAX_CHANNEL_UM,
           f"column channels {min(gaps):.2f} to {max(gaps):.2f} um, row channel {row_gap:.2f} um, "
           f"at most {MAX_CHANNEL_UM}")
    return row_gap


def check_outline(die, rows, report):
    width, height = die[2] - die[0], die[3] - die[1]
    close = (abs(width / OUTLINE_UM[0] - 1) <= OUTLINE_TOLERANCE
             and abs(height / OUTLINE_UM[1] - 1) <= OUTLINE_TOLERANCE)
    report("outline", close, f"die {width:.3f} x {height:.3f} um, planned {OUTLINE_UM[0]} x {OUTLINE_UM[1]} "
           f"within {OUTLINE_TOLERANCE:.0%}")
    south = rows[0][0][0] - die[1]
    west = min(x for _, x, *_ in rows[0]) - die[0]
    report("strips", 52.0 <= south <= 60.0 and 14.0 <= west <= 18.0,
           f"south strip {south:.2f} um, west strip {west:.2f} um")


def check_pins(die, pins, order, report):
    missing = [name for _, name in order if name not in pins or pins[name]["x"] is None]
    report("pins placed", not missing, f"{len(missing)} ports unplaced" + (f", such as {missing[0]}" if missing else ""))
    unlisted = [name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in dict((n, e) for e, n in order)]
    report("pin order covers the ports", not unlisted,
           f"{len(unlisted)} ports outside the order" + (f", such as {unlisted[0]}" if unlisted else ""))
    if missing:
        return
    for edge, key, wall in (("south", "x", die[1]), ("west", "y", die[0])):
        names = [name for e, name in order if e == edge]
        across = "y" if key == "x" else "x"
        off_edge = [n for n in names if abs(pins[n][across] - wall) > 1.0]
        report(f"{edge} edge", not off_edge,
               f"{len(names)} ports" + (f", {len(off_edge)} off the edge such as {off_edge[0]}" if off_edge else ""))
        positions = [pins[n][key] for n in names]
        out_of_order = sum(1 for a, b in zip(positions, positions[1:]) if b <= a)
        report(f"{edge} order", out_of_order == 0, f"{out_of_order} ports out of the specified order")
        layers = {pins[n]["layer"] for n in names}
        report(f"{edge} layers", layers <= PIN_LAYERS[edge], f"pins on {sorted(layers)}")
    centre = (die[0] + die[2]) / 2
    for name in ("clk", "rst_n"):
        offset = pins[name]["x"] - centre
        report(f"{name} at the centre", abs(offset) <= CENTRE_TOLERANCE_UM, f"{offset:+.2f} um from the middle")


def clock_roots(components, pins, nets):
    """Clock port behind each scan flop's clock pin, through buffers and gates."""
    driver_of = {}
    loads_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            key = (unescape(inst), pin)
            loads_of[key] = net
            if pin in CLOCK_OUTPUTS or pin == "QN":
                driver_of[net] = key
    port_nets = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_nets[net] = pin

    def root(inst):
        net = loads_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_nets:
                return port_nets[net]
            driver = driver_of.get(net)
            if driver is None:
                return None
            source = None
            for pin in CLOCK_INPUTS:
                if (driver[0], pin) in loads_of:
                    source = loads_of[(driver[0], pin)]
                    break
            net = source
        return None
    return root


def check_chains(path, components, pins, nets, report):
    chains = []
    for line in open(path):
        if line.startswith("chain"):
            chains.append([])
        elif line.strip():
            chains[-1].append(unescape(line.strip()))
    report("chain count", len(chains) == CHAINS, f"{len(chains)} chains")
    longest = max(len(chain) for chain in chains)
    report("chain length", longest <= MAX_CHAIN,
           f"longest {longest} flops, at most {MAX_CHAIN}; {sum(map(len, chains))} flops in all")
    root = clock_roots({unescape(k): v for k, v in components.items()}, pins, nets)
    mixed = []
    count = defaultdict(int)
    for index, chain in enumerate(chains):
        roots = {root(inst) for inst in chain}
        if len(roots) != 1 or None in roots:
            mixed.append((index, sorted(map(str, roots))))
        else:
            count[roots.pop()] += 1
    shares = ", ".join(f"{name} {number}" for name, number in sorted(count.items()))
    report("one clock a chain", not mixed,
           f"chains by clock: {shares}" if not mixed else f"chain {mixed[0][0]} has {mixed[0][1]}")
    first = {root(inst) for inst in chains[0]}
    report("apb_pclk chain on port 0", first == {APB_CLOCK},
           f"chain 0 shifts on {sorted(map(str, first))}, as the shift constraints expect {APB_CLOCK}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()

    failures = []

    def report(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            failures.append(name)

    _, die, components, pins, nets = read_def(args.def_file)
    order = [tuple(line.split()) for line in open(args.pin_order) if line.strip()]
    rows = check_slices(die, components, report)
    if rows:
        check_outline(die, rows, report)
        check_channels(rows, slice_size(args.slice_lef), report)
    check_pins(die, pins, order, report)
    check_chains(args.chains, components, pins, nets, report)
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
