#!/usr/bin/env python3
"""Metal-only fix from spare cells: picks a spare for each gate and a net for each signal."""

import argparse
import hashlib
import random
import re
import sys

import eco_nets

CLOCK_NET = re.compile(r"^clknet_")
SPREAD_NETS = 4
ROUNDS = 4
MAX_PROOF_INPUTS = 22

# Word i holds bit i of the pattern index, so that a word of patterns counts
# through every combination of up to PATTERN_BITS inputs
PATTERN_BITS = eco_nets.WIDTH.bit_length() - 1
COUNTING = [sum(1 << index for index in range(eco_nets.WIDTH) if (index >> bit) & 1) for bit in range(PATTERN_BITS)]


def read_def(path):
    """Placed instances (name, master, x, y in um) and the nets of a DEF."""
    positions = {}
    units = 1000.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    positions[name] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    return positions


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                elif current and len(words) >= 4 and words[0] == "SIZE":
                    sizes[current] = (float(words[1]), float(words[3]))
    return sizes


def read_spares(path):
    spares = {}
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if header is None:
                header = words
                continue
            row = dict(zip(header, words))
            spares[row["instance"]] = (row["cell"], float(row["centre_x_um"]), float(row["centre_y_um"]),
                                       row["tie_nets"].split(","))
    return spares


def read_fix(path):
    fix = {"signals": {}, "gates": [], "repeats": [], "rewires": [], "checks": [], "flops": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            kind = words[0]
            if kind == "signal":
                fix["signals"][words[1]] = (words[2], " ".join(words[3:]))
            elif kind in ("gate", "reuse", "flop"):
                name, cell = words[1], words[2]
                pins = dict(word.split("=", 1) for word in words[3:])
                entry = {"name": name, "kind": kind, "cell": cell, "pins": pins}
                fix["gates"].append(entry)
            elif kind == "repeat":
                fix["repeats"].append({"from": words[1], "to": words[2], "cells": words[3:]})
            elif kind == "rewire":
                fix["rewires"].append((words[1], words[2], words[3]))
            elif kind == "check":
                fix["checks"].append(words[1])
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
    return fix


def register_bits(circuit, bus, width):
    return [f"{bus}[{index}]" for index in range(width)]


def signal_value(circuit, kind, reference):
    """The signal's value over the random states, and the one net it must be (or None)."""
    inverted = reference.startswith("~")
    reference = reference.lstrip("~")
    fixed = None
    if kind == "port":
        value = circuit.port(reference)
    elif kind == "reg":
        value = circuit.register(reference)
    elif kind in ("pin", "like"):
        instance, pin = reference.rsplit("/", 1)
        net = circuit.instances[instance][1][pin]
        value = circuit.value(net)
        fixed = net if kind == "pin" else None
    elif kind == "decode":
        bus, width, number = reference.split()
        inverted = inverted or number.startswith("~")
        value = eco_nets.equal(circuit, register_bits(circuit, bus, int(width)), int(number.lstrip("~")))
    elif kind == "expr":
        text = re.sub(r"eq\(([\w.\[\]]+),\s*(\d+),\s*(\d+)\)",
                      lambda m: f"eq({register_bits(circuit, m.group(1), int(m.group(2)))!r}, {m.group(3)})",
                      reference)
        text = re.sub(r"reg\(([\w.\[\]]+)\)", r"reg('\1')", text)
        text = re.sub(r"port\(([\w.\[\]]+)\)", r"port('\1')", text)
        value = eco_nets.evaluate(circuit, text)
    else:
        raise SystemExit(f"unknown signal kind {kind}")
    if inverted:
        value = ~value & eco_nets.MASK
    return value, fixed


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the start layout")
    parser.add_argument("--fix", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--chains", required=True, help="chain record of the start layout")
    parser.add_argument("--clock", default="clk", help="clock port of the new register")
    parser.add_argument("--segment-um", type=float, required=True, help="longest wire between repeaters")
    parser.add_argument("--out", required=True, help="ECO table")
    parser.add_argument("--chains-out", required=True, help="chain record with the new flop")
    arguments = parser.parse_args()

    fix = read_fix(arguments.fix)
    circuit = eco_nets.Circuit(arguments.netlist, arguments.libs, seed=1)
    positions = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    spares = read_spares(arguments.spares)

    def centre(instance):
        master, x, y = positions[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    # Same values on both netlists for every register and port, by name, in
    # rounds of independent patterns
    def seeded(name, salt):
        digest = hashlib.sha256(f"{salt} {name}".encode()).digest()
        return eco_nets.biased_bits(random.Random(int.from_bytes(digest, "little")))

    def preset(target, salt):
        for name, (instance, connections) in target.registers.items():
            target.values[connections["QN"]] = ~seeded(name, salt) & eco_nets.MASK
        for port in target.ports:
            target.values[port] = seeded("port " + port, salt)

    rounds = [circuit] + [eco_nets.Circuit(arguments.netlist, arguments.libs, seed=1 + salt)
                          for salt in range(1, ROUNDS)]
    by_value = []
    for salt, layout in enumerate(rounds):
        preset(layout, salt)
        found = {}
        for net, value in layout.all_nets().items():
            if CLOCK_NET.match(net) or net.startswith("spare_"):
                continue
            found.setdefault(value, set()).add(net)
        by_value.append(found)

    loads = {}
    for name, (master, connections) in circuit.instances.items():
        for pin, net in connections.items():
            if pin not in circuit.functions.get(master, {}) and pin != "QN":
                loads.setdefault(net, []).append((name, pin))

    def net_tap(net, point):
        """The cell on the net nearest the point, where a new branch would tap it."""
        places = [net_place(net)] + [centre(name) for name, pin in loads.get(net, []) if name in positions]
        return min(places, key=lambda place: distance(place, point))

    def net_reach(net, point):
        return distance(net_tap(net, point), point)

    def net_place(net):
        """Where a net's driver stands (its first load for a port)."""
        if net in circuit.driver:
            return centre(circuit.driver[net][0])
        for name, (instance, connections) in circuit.registers.items():
            if connections.get("QN") == net:
                return centre(instance)
        users = loads.get(net, [])
        if users:
            return centre(users[0][0])
        raise SystemExit(f"net {net} has neither driver nor load in the layout")

    # A candidate net must equal the signal on every state of their inputs:
    # both are simulated over all combinations of the free nets that either
    # cone reads, and a net with too many of them is not taken.
    prover = eco_nets.Circuit(arguments.netlist, arguments.libs, seed=1)

    def proven(kind, reference, net):
        prover.values = {}
        prover.read = set()
        signal_value(prover, kind, reference)
        inputs = set().union(*(prover.support(read) for read in prover.read))
        prover.read = None
        inputs = sorted(inputs | prover.support(net))
        if len(inputs) > MAX_PROOF_INPUTS:
            return False
        for start in range(0, 1 << len(inputs), eco_nets.WIDTH):
            prover.values = {}
            for index, free in enumerate(inputs):
                if index < PATTERN_BITS:
                    prover.values[free] = COUNTING[index]
                else:
                    prover.values[free] = eco_nets.MASK if (start >> index) & 1 else 0
            target = signal_value(prover, kind, reference)[0]
            if prover.value(net) != target:
                return False
        return True

    # Candidate nets of each existing signal
    candidates = {}
    for name, (kind, reference) in fix["signals"].items():
        if kind == "pin":
            nets = [signal_value(circuit, kind, reference)[1]]
        else:
            matching = [found.get(signal_value(layout, kind, reference)[0], set())
                        for layout, found in zip(rounds, by_value)]
            nets = [net for net in sorted(set.intersection(*matching)) if proven(kind, reference, net)]
        if kind == "port" and reference.lstrip("~") in circuit.ports and not reference.startswith("~"):
            nets = [net for net in nets if net != reference] or nets
        if not nets:
            raise SystemExit(f"signal {name}: no net of the layout has its function")
        candidates[name] = nets

    # Where each gate should stand: the mean of the cells that it joins,
    # repeated so that gates between gates settle between their fixed ends
    gates = {gate["name"]: gate for gate in fix["gates"]}
    outputs = {}
    for gate in fix["gates"]:
        for pin, signal in gate["pins"].items():
            if pin in ("Y", "QN"):
                outputs[signal] = gate["name"]
    for repeat in fix["repeats"]:
        outputs[repeat["to"]] = ("repeat", repeat["from"])
    place = {}
    for gate in fix["gates"]:
        if gate["kind"] == "reuse":
            place[gate["name"]] = centre(gate["cell"])
    for round_index in range(300):
        for gate in fix["gates"]:
            if gate["kind"] == "reuse":
                continue
            points = []
            for pin, signal in gate["pins"].items():
                if signal in candidates:
                    # A signal with copies all over, such as a reset, draws no gate
                    if len(candidates[signal]) > SPREAD_NETS:
                        continue
                    here = place.get(gate["name"])
                    if here is None:
                        points.append(net_place(candidates[signal][0]))
                    else:
                        nearest = min(candidates[signal], key=lambda net: net_reach(net, here))
                        points.append(net_tap(nearest, here))
                    continue
                for other in fix["gates"]:
                    if other is not gate and other["name"] in place and signal in other["pins"].values():
                        points.append(place[other["name"]])
                for instance, rewired_pin, rewired_signal in fix["rewires"]:
                    if rewired_signal == signal:
                        points.append(centre(instance))
            if points:
                place[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Spares by nearness: scarce types and fixed ends first
    free = dict(spares)
    chosen = {}

    def take(cell, point):
        options = [(distance((x, y), point), name) for name, (master, x, y, ties) in free.items()
                   if master.startswith(cell + "_")]
        if not options:
            raise SystemExit(f"no free spare {cell} is left")
        best = min(options)[1]
        del free[best]
        return best

    order = sorted((gate for gate in fix["gates"] if gate["kind"] != "reuse"),
                   key=lambda gate: (gate["kind"] != "flop", gate["name"]))
    for gate in order:
        chosen[gate["name"]] = take(gate["cell"], place[gate["name"]])
    for gate in fix["gates"]:
        if gate["kind"] == "reuse":
            chosen[gate["name"]] = gate["cell"]

    def spot(gate_name):
        instance = chosen[gate_name]
        if instance in spares:
            return spares[instance][1:3]
        return centre(instance)

    # Repeaters on each long net, the next one as far along as the segment allows
    repeaters = {}
    for repeat in fix["repeats"]:
        source = spot(outputs[repeat["from"]])
        sinks = [spot(gate["name"]) for gate in fix["gates"] if repeat["to"] in
                 [signal for pin, signal in gate["pins"].items() if pin not in ("Y", "QN")]]
        target = sinks[0]
        chain = []
        here = source
        while distance(here, target) > arguments.segment_um:
            options = [(distance((x, y), target), name) for name, (master, x, y, ties) in free.items()
                       if any(master.startswith(cell + "_") for cell in repeat["cells"])
                       and distance((x, y), here) <= arguments.segment_um
                       and distance((x, y), target) < distance(here, target)]
            if not options:
                raise SystemExit(f"repeat {repeat['from']}: no free buffer within {arguments.segment_um} um of "
                                 f"({here[0]:.1f}, {here[1]:.1f})")
            best = min(options)[1]
            del free[best]
            chain.append(best)
            here = spares[best][1:3]
        repeaters[repeat["from"]] = (chain, repeat["to"])

    # Nets: each existing signal takes its candidate nearest the gate's spare
    rows = []

    def signal_net(signal, point):
        if signal in candidates:
            return min(candidates[signal], key=lambda net: net_reach(net, point))
        return f"eco3_{signal}"

    connections = {}
    for gate in fix["gates"]:
        instance = chosen[gate["name"]]
        point = spot(gate["name"])
        pins = {}
        for pin, signal in gate["pins"].items():
            pins[pin] = signal_net(signal, point)
        connections[gate["name"]] = pins
    for source, (chain, target) in repeaters.items():
        previous = f"eco3_{source}"
        for index, instance in enumerate(chain):
            output = f"eco3_{source}_{index + 1}" if index + 1 < len(chain) else f"eco3_{target}"
            connections[f"{source}_repeater_{index + 1}"] = {"A": previous, "Y": output}
            chosen[f"{source}_repeater_{index + 1}"] = instance
            previous = output
        if not chain:
            raise SystemExit(f"repeat {source}: the net is short enough to need no repeater; drop the line")

    # Clock leaf, scan enable and chain place of the flop
    chains = eco_nets_chain_record(arguments.chains)
    chain_of = {}
    for index, (length, names) in chains.items():
        for position, name in enumerate(names):
            chain_of[name] = (index, position)
    # Registers on the ungated clk tree
    root_of = {}
    for instance in chain_of:
        if instance in circuit.instances:
            clock = circuit.instances[instance][1].get("CLK", "")
            if clock not in root_of:
                root_of[clock] = clock_root(circuit, clock)
    on_clk = {instance for instance in chain_of if instance in circuit.instances
              and CLOCK_NET.match(circuit.instances[instance][1].get("CLK", ""))
              and root_of[circuit.instances[instance][1]["CLK"]] == arguments.clock}
    for gate in fix["gates"]:
        if gate["kind"] != "flop":
            continue
        unit = gate["pins"].get("unit", "")
        point = spot(gate["name"])
        neighbours = [(distance(centre(instance), point), instance) for instance in on_clk
                      if instance.startswith(unit)]
        if not neighbours:
            raise SystemExit(f"flop {gate['name']}: no chained register of {unit} in the layout")
        neighbour = min(neighbours)[1]
        neighbour_pins = circuit.instances[neighbour][1]
        index, position = chain_of[neighbour]
        pins = connections[gate["name"]]
        pins.pop("unit", None)

        # The clock of the nearest register of clk, which its leaf drives nearby
        clocked = [(distance(centre(instance), point), instance) for instance in on_clk]
        pins["CLK"] = circuit.instances[min(clocked)[1]][1]["CLK"]
        pins["SE"] = neighbour_pins["SE"]
        pins["SI"] = neighbour_pins["SI"]
        fix["rewires"].append((neighbour, "SI", gate["pins"]["QN"]))
        length, names = chains[index]
        names.insert(names.index(neighbour), chosen[gate["name"]])
        chains[index] = (length + 1, names)
        if length + 1 > 400:
            raise SystemExit(f"chain {index} would hold {length + 1} flops")
        rows.append(("stitch", chosen[gate["name"]], "SDFHx1", f"chain {index} before {neighbour}",
                     f"{distance(centre(neighbour), point):.1f}"))

    # Check: the changed registers' next states against the reference netlist
    patched = eco_nets.Circuit(arguments.netlist, arguments.libs, seed=1)
    for name, pins in connections.items():
        instance = chosen[name]
        master = spares[instance][0] if instance in spares else patched.instances[instance][0]
        patched.instances[instance] = (master, dict(pins))
    for instance, pin, signal in fix["rewires"]:
        master, pins = patched.instances[instance]
        pins = dict(pins)
        pins[pin] = signal_net(signal, centre(instance)) if signal in candidates else f"eco3_{signal}"
        patched.instances[instance] = (master, pins)
    patched.driver = {}
    for name, (master, pins) in patched.instances.items():
        if master in patched.functions:
            for pin in patched.functions[master]:
                if pins.get(pin):
                    patched.driver[pin and pins[pin]] = (name, pin)
    patched.registers = {}
    for name, (master, pins) in patched.instances.items():
        if master in patched.sequential and "QN" in pins:
            key = name.split("$")[0]
            for gate in fix["gates"]:
                if gate["kind"] == "flop" and chosen[gate["name"]] == name:
                    key = gate["pins"]["unit"] + gate["name"]
            patched.registers[key] = (name, pins)
    failures = 0
    reference = eco_nets.Circuit(arguments.reference, arguments.libs, seed=2)
    differing = dict.fromkeys(fix["checks"], 0)
    # Fresh patterns, none of which chose a net
    for salt in range(ROUNDS, 2 * ROUNDS):
        for target in (patched, reference):
            target.values = {}
            preset(target, salt)
        for register in fix["checks"]:
            mine = patched.value(patched.registers[register][1]["D"])
            theirs = reference.value(reference.registers[register][1]["D"])
            differing[register] += bin(mine ^ theirs).count("1")
    for register, count in differing.items():
        print(f"check {register}: {count} of {ROUNDS * eco_nets.WIDTH} random states differ from the reference")
        failures += count != 0

    # Table: one row per pin of every used spare and every rewired pin
    with open(arguments.out, "w") as out:
        out.write("# Release 1.3 ECO table, generated by scripts/eco_spare_fix.py from flow/mfa_top_eco3/fix.txt\n")
        out.write("# and the routed 1.2 top; distance_um is from the cell to the farthest cell that it joins on the net\n# (for a net of the start layout, its nearest cell)\n")
        out.write("role\tinstance\tcell\tpin\tnet\tdistance_um\n")
        for name, pins in connections.items():
            instance = chosen[name]
            master = spares[instance][0] if instance in spares else circuit.instances[instance][0]
            point = spot(name) if name in gates else spares[instance][1:3]
            for pin, net in sorted(pins.items()):
                others = []
                for other_name, other_pins in connections.items():
                    if other_name != name and net in other_pins.values():
                        other = chosen[other_name]
                        others.append(spares[other][1:3] if other in spares else centre(other))
                if net in circuit.driver or net in loads:
                    others.append(net_tap(net, point))
                for instance_name, rewired_pin, signal in fix["rewires"]:
                    if signal_net(signal, centre(instance_name)) == net:
                        others.append(centre(instance_name))
                far = max((distance(point, other) for other in others), default=0.0)
                out.write(f"{name}\t{instance}\t{master}\t{pin}\t{net}\t{far:.1f}\n")
        for instance, pin, signal in fix["rewires"]:
            net = signal_net(signal, centre(instance))
            out.write(f"rewire\t{instance}\t{circuit.instances[instance][0]}\t{pin}\t{net}\t-\n")
        for row in rows:
            out.write("\t".join(row[:2]) + f"\t{row[2]}\t-\t{row[3]}\t{row[4]}\n")
    with open(arguments.chains_out, "w") as out:
        for index in sorted(chains):
            length, names = chains[index]
            out.write(f"chain {index} {length}\n")
            for name in names:
                out.write(f"  {name}\n")
    print(f"spares used: {len([name for name in chosen.values() if name in spares])}, "
          f"repeaters: {sum(len(chain) for chain, target in repeaters.values())}")
    return 1 if failures else 0


def clock_root(circuit, net):
    """The net at the root of a clock net, back through buffers and inverters (a clock gate ends it)."""
    for step in range(100):
        if net not in circuit.driver:
            break
        name, pin = circuit.driver[net]
        master, connections = circuit.instances[name]
        inputs = [connections[input_pin] for input_pin in circuit.cell_inputs[master] if connections.get(input_pin)]
        net = inputs[0]
    return net


def eco_nets_chain_record(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 3:
                current = int(words[1])
                chains[current] = (int(words[2]), [])
            elif current is not None and len(words) == 1:
                chains[current][1].append(words[0].replace("\\", ""))
            else:
                raise SystemExit(f"{path}: cannot read '{line.strip()}'")
    return chains


if __name__ == "__main__":
    sys.exit(main())
