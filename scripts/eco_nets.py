#!/usr/bin/env python3
"""Nets of a gate-level netlist by function, from random simulation between registers."""

import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Patterns fall into eight groups by index, each with its own share of ones,
# so that wide decodes (an address equal to a constant) are hit often.
GROUPS = 8
ONES = [(6, False), (4, False), (2, False), (1, False), (1, True), (2, True), (4, True), (6, True)]
GROUP_MASKS = [sum(1 << bit for bit in range(group, WIDTH, GROUPS)) for group in range(GROUPS)]


def biased_bits(generator):
    """A random pattern word whose bits are one with the share of their group."""
    value = 0
    for mask, (words, dense) in zip(GROUP_MASKS, ONES):
        part = generator.getrandbits(WIDTH)
        for _ in range(words - 1):
            part = part | generator.getrandbits(WIDTH) if dense else part & generator.getrandbits(WIDTH)
        value |= part & mask
    return value


def read_liberty(paths):
    """Output functions and input pins of every combinational cell; sequential cells by name."""
    functions = {}
    sequential = set()
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) or \
                    "clock_gating_integrated_cell" in body or re.search(r"is_macro_cell\s*:\s*true", body):
                sequential.add(name)
                continue
            outputs = {}
            pins = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if direction and direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest)
                    if function:
                        outputs[pin.group(1)] = function.group(1)
                elif direction and direction.group(1) == "input":
                    pins.append(pin.group(1))
            if outputs:
                functions[name] = {pin: compile_function(function) for pin, function in outputs.items()}
                inputs[name] = pins
            else:
                sequential.add(name)
    return functions, sequential, inputs


def compile_function(text):
    """A Liberty function as a Python expression over the pin values in v."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return compile(f"({expression}) & MASK", text, "eval")


def read_netlist(path):
    """Ports and instances of a flat netlist, with each instance's pin connections."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    for declaration in re.finditer(r"\binput\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", text):
        names = [name.strip() for name in declaration.group(4).split(",")]
        for name in names:
            name = name.lstrip("\\")
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name] = (master, connections)
    return inputs, instances


class Circuit:
    """Random values on every register output, macro output and input; all else computed."""

    def __init__(self, netlist, libs, seed=1):
        self.read = None
        self.functions, self.sequential, self.cell_inputs = read_liberty(libs)
        self.ports, self.instances = read_netlist(netlist)
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            if master in self.functions:
                for pin in self.functions[master]:
                    net = connections.get(pin)
                    if net:
                        self.driver[net] = (name, pin)
        self.random = random.Random(seed)
        self.values = {}
        self.registers = {}
        for name, (master, connections) in self.instances.items():
            if master in self.sequential and "QN" in connections:
                self.registers[name.split("$")[0]] = (name, connections)

    def value(self, net):
        """The net's value, computing its fan-in cone on the way."""
        if self.read is not None:
            self.read.add(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = biased_bits(self.random)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            missing = [connections[input_pin] for input_pin in self.cell_inputs[master]
                       if connections.get(input_pin) and connections[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.values[connections[input_pin]] if connections.get(input_pin) else 0
                      for input_pin in self.cell_inputs[master]}
            self.values[current] = eval(self.functions[master][pin], {"MASK": MASK}, {"v": values})
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The free nets (register outputs, inputs, macro outputs) in the net's fan-in cone."""
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current not in self.driver:
                self.supports[current] = frozenset() if current.startswith("1'") else frozenset([current])
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            inputs = [connections[input_pin] for input_pin in self.cell_inputs[master] if connections.get(input_pin)]
            missing = [net for net in inputs if net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[net] for net in inputs))
            stack.pop()
        return self.supports[net]

    def register(self, name):
        """Q of a register by its RTL name (the QN net inverted)."""
        if name not in self.registers:
            raise KeyError(f"no register {name}")
        instance, connections = self.registers[name]
        return ~self.value(connections["QN"]) & MASK

    def port(self, name):
        if name not in self.ports:
            raise KeyError(f"no input port {name}")
        return self.value(name)

    def all_nets(self):
        for net in self.driver:
            self.value(net)
        return self.values


def evaluate(circuit, expression):
    scope = {"reg": circuit.register, "port": circuit.port, "net": circuit.value, "MASK": MASK,
             "eq": lambda bits, value: equal(circuit, bits, value)}
    return eval(expression, scope) & MASK


def equal(circuit, bits, value):
    """All the named register bits against a constant, least significant first."""
    result = MASK
    for index, name in enumerate(bits):
        bit = circuit.register(name)
        result &= bit if (value >> index) & 1 else ~bit & MASK
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--find", nargs="+", required=True, metavar="NAME=EXPRESSION")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    circuit = Circuit(arguments.netlist, arguments.libs, arguments.seed)
    values = circuit.all_nets()
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    for item in arguments.find:
        name, expression = item.split("=", 1)
        target = evaluate(circuit, expression)
        true = by_value.get(target, [])
        inverted = by_value.get(~target & MASK, [])
        print(f"{name}: {len(true)} nets, {len(inverted)} inverted")
        for net in true[:12]:
            print(f"  +{net} <- {circuit.driver.get(net, ('free', ''))}")
        for net in inverted[:12]:
            print(f"  -{net} <- {circuit.driver.get(net, ('free', ''))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
