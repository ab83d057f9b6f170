#!/usr/bin/env python3
# A test gate is a cell other than a buffer or inverter (BUFx*, INVx*, CKINVDCx*, HB*) that has, on an input
# off the path, a net computed only from scan_mode, scan_en and registers named bist_*. Every functional path
# into addr_in, ce_in or we_in and out of rd_out must pass at least one, and no path into or out of a macro
# pin, the loop from rd_out to wd_in included, may pass more than one.

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34")
INPUT_GROUPS = {"addr": "addr_in", "ce": "ce_in", "we": "we_in", "wd": "wd_in"}
MUXED_GROUPS = ("addr", "ce", "we", "rd")
BUFFER_CELL = re.compile(r"^(BUFx\w+|INVx\w+|CKINVDCx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
TEST_PORTS = ("scan_mode", "scan_en", "scan_in", "scan_out")
TEST_REGISTER = r"(^|[./])bist_"
TEST_PINS = ("SE", "SI")


class NetlistError(Exception):
    pass


def kit_liberty():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    names = [
        "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
        "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
        "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
        "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
        "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    ] + [name + ".lib" for name in MACROS]
    return [os.path.join(folder, name) for name in names]


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|pg_pin|ff|latch|statetable)\s*\(\s*\"?([^\",)]*)")
    attribute = re.compile(r"^\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*\"?(\w+)")
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        pin = None
                    elif kind in ("pin", "bus") and cell is not None:
                        pin = name.strip()
                    elif kind == "pg_pin":
                        pin = None
                    elif cell is not None:
                        cell.sequential = True
                    continue
                found = attribute.match(line)
                if not found or cell is None:
                    continue
                key, value = found.groups()
                if key == "clock_gating_integrated_cell":
                    cell.sequential = True
                elif pin is None:
                    continue
                elif key == "direction":
                    cell.pins[pin] = value
                elif key == "clock" and value == "true":
                    cell.clocks.add(pin)
                    cell.sequential = True
    return cells


# Verilog tokens and modules

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
        kind = found.lastgroup
        value = found.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = found.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def take_name(self):
        token = self.peek()
        if token[0] != "name":
            self.fail(f"expected a name, found '{token[1]}'")
        self.index += 1
        return token[1]

    def take_number(self):
        token = self.peek()
        if token[0] != "number" or "'" in token[1]:
            self.fail(f"expected a number, found '{token[1]}'")
        self.index += 1
        return int(token[1])

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected 'module', found '{self.peek()[1]}'")
            module = self.parse_module()
            modules[module.name] = module
        return modules

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return (high, low)

    def parse_module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            width = None
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    direction = self.take()
                    while self.peek()[1] in ("wire", "logic", "reg", "signed"):
                        self.take()
                    width = self.parse_range()
                name = self.take_name()
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    module.ranges[name] = width
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.parse_item(module)
        self.take("endmodule")
        return module

    def parse_item(self, module):
        word = self.peek()[1]
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"):
            self.take()
            while self.peek()[1] in ("wire", "logic", "reg", "signed"):
                self.take()
            width = self.parse_range()
            while True:
                name = self.take_name()
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if width is not None or name not in module.ranges:
                    module.ranges[name] = width
                if word in ("supply0", "supply1"):
                    module.assigns.append(([("ref", name, None)], [("const", word[-1])]))
                if self.peek()[1] == "=":
                    self.take("=")
                    module.assigns.append(([("ref", name, None)], self.parse_expression(module)))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            while True:
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                module.assigns.append((left, right))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif self.peek()[0] == "name" and word not in ("always", "initial", "specify", "function", "task",
                                                        "generate", "defparam", "parameter", "localparam"):
            self.parse_instance(module)
        else:
            self.fail(f"'{word}' has no place in a gate-level netlist")

    def parse_instance(self, module):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        while True:
            name = self.take_name()
            if self.peek()[1] == "[":
                self.fail(f"instance array {name} is not supported")
            self.take("(")
            connections = {}
            position = 0
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take_name()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.parse_expression(module)
                    self.take(")")
                else:
                    pin = position
                    bits = self.parse_expression(module)
                connections[pin] = bits
                position += 1
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((cell, name, connections))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    # Terms are ("ref", name, select) or ("const", value), most significant first, and are expanded
    # to bits once every declaration of the module has been read
    def parse_expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.take_number()
                self.take("{")
                inner = self.parse_expression(module)
                while self.peek()[1] == ",":
                    self.take(",")
                    inner += self.parse_expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            terms = self.parse_expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                terms += self.parse_expression(module)
            self.take("}")
            return terms
        if token[0] == "number":
            return self.constant(self.take())
        name = self.take_name()
        if self.peek()[1] != "[":
            return [("ref", name, None)]
        self.take("[")
        high = self.take_number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_number()
            self.take("]")
            return [("ref", name, (high, low))]
        self.take("]")
        return [("ref", name, high)]

    def constant(self, text):
        text = text.replace(" ", "").replace("_", "")
        if "'" not in text:
            value = int(text)
            return [("const", str((value >> bit) & 1)) for bit in range(31, -1, -1)]
        size, rest = text.split("'")
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].lower()
        width = int(size) if size else 32
        per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
        if per_digit is None:
            value = int(digits)
            bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        else:
            bits = []
            for digit in digits:
                if digit in "xz?":
                    bits += ["x" if digit == "x" else "z"] * per_digit
                else:
                    bits += list(format(int(digit, 16), f"0{per_digit}b"))
            bits = bits[-width:]
            bits = [bits[0] if bits and bits[0] in "xz" else "0"] * (width - len(bits)) + bits
        return [("const", bit) for bit in bits]


def expand(module, terms):
    # Bits as (name, index) or ("const", value), most significant first
    bits = []
    for term in terms:
        if term[0] == "const":
            bits.append(term)
            continue
        _, name, select = term
        if select is None:
            select = module.ranges.get(name)
        if select is None:
            bits.append((name, None))
        elif isinstance(select, int):
            bits.append((name, select))
        else:
            high, low = select
            step = -1 if high >= low else 1
            bits += [(name, index) for index in range(high, low + step, step)]
    return bits


def read_verilog(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"no netlist {path}")
        with open(path) as text:
            parsed = Parser(tokenize(text.read(), path), path).parse()
        for name, module in parsed.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    if not modules:
        raise NetlistError("no module in the netlist")
    return modules


# Flat design

class Design:
    def __init__(self):
        self.parent = []
        self.names = []
        self.constant = {}
        self.cells = []
        self.ports = {}

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            keep, drop = sorted((first, second))
            self.parent[drop] = keep


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def top_module(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        return top
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops))}: name it with --top")
    return tops[0]


def flatten(modules, top, library):
    design = Design()
    constants = {value: design.new_net(f"1'b{value}") for value in "01xz"}
    for value, net in constants.items():
        design.constant[net] = value

    def elaborate(module, prefix, depth):
        if depth > 64:
            raise NetlistError(f"hierarchy under {prefix} is too deep")
        nets = {}

        def net_of(bit):
            if bit[0] == "const":
                return constants[bit[1]]
            key = bit_name(*bit)
            if key not in nets:
                nets[key] = design.new_net(prefix + key)
            return nets[key]

        for left, right in module.assigns:
            left = expand(module, left)
            right = expand(module, right)
            if len(left) != len(right):
                right = ([("const", "0")] * (len(left) - len(right)) + right)[-len(left):]
            for target, source in zip(left, right):
                design.join(net_of(target), net_of(source))
        port_nets = {}
        for port in module.ports:
            port_nets[port] = [net_of(bit) for bit in expand(module, [("ref", port, None)])]
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                inner = elaborate(child, path + "/", depth + 1)
                for pin, terms in connections.items():
                    bits = expand(module, terms)
                    if isinstance(pin, int):
                        if pin >= len(child.ports):
                            raise NetlistError(f"{path}: too many connections for {cell}")
                        pin = child.ports[pin]
                    if pin not in inner:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    if bits and len(bits) != len(inner[pin]):
                        raise NetlistError(f"{path}: port {pin} of {cell} has {len(inner[pin])} bits, "
                                           f"connected to {len(bits)}")
                    for outer, net in zip(bits, inner[pin]):
                        design.join(net_of(outer), net)
                continue
            kind = library.get(cell) or library.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))
            if kind is None and not connections:
                continue
            if kind is None:
                raise NetlistError(f"{path}: no definition of {cell} in the netlist or the libraries")
            pins = {}
            for pin, terms in connections.items():
                bits = expand(module, terms)
                if isinstance(pin, int):
                    raise NetlistError(f"{path}: connections by position to the cell {cell}")
                if pin not in kind.pins:
                    raise NetlistError(f"{path}: {cell} has no pin {pin}")
                width = len(bits)
                for offset, bit in enumerate(bits):
                    key = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    pins[key] = net_of(bit)
            design.cells.append((path, cell, kind, pins))
        return port_nets

    module = modules[top]
    outer = elaborate(module, "", 0)
    for port in module.ports:
        direction = module.directions.get(port)
        if direction not in ("input", "output"):
            raise NetlistError(f"port {port} of {top} has no direction")
        bits = expand(module, [("ref", port, None)])
        for bit, net in zip(bits, outer[port]):
            design.ports[bit_name(*bit)] = (port, direction, net)
    return design


# Graph of drivers and loads

class Graph:
    def __init__(self, design, test_register, test_ports):
        self.design = design
        find = design.find
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        self.comb = []
        test_pattern = re.compile(test_register)
        self.test_sources = set()
        self.functional_sources = set()
        self.test_sinks = set()
        self.output_ports = {}
        self.test_register_count = 0

        def drive(net, what):
            net = find(net)
            if net in self.driver:
                raise NetlistError(f"net {design.names[net]} has two drivers: {self.describe(net)} "
                                   f"and {what[1]}")
            self.driver[net] = what

        for net, value in design.constant.items():
            self.driver[find(net)] = ("const", value)
        for key, (port, direction, net) in design.ports.items():
            if direction == "input":
                drive(net, ("port", key))
                if port in test_ports:
                    self.test_sources.add(find(net))
                else:
                    self.functional_sources.add(find(net))
            else:
                self.output_ports[key] = find(net)
                if port in test_ports:
                    self.test_sinks.add(find(net))

        for index, (path, cell, kind, pins) in enumerate(design.cells):
            inputs = []
            outputs = []
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = kind.pins.get(base)
                if direction == "output":
                    outputs.append((pin, find(net)))
                elif direction == "input":
                    inputs.append((pin, find(net)))
                else:
                    raise NetlistError(f"{path}: pin {pin} of {cell} is {direction}")
            if kind.sequential or kind.name in MACROS:
                is_test = bool(test_pattern.search(path)) and kind.name not in MACROS
                self.test_register_count += is_test
                for pin, net in outputs:
                    drive(net, ("seq", f"{path}/{pin}", index))
                    (self.test_sources if is_test else self.functional_sources).add(net)
                for pin, net in inputs:
                    clock = pin.split("[")[0] in kind.clocks
                    sink = is_test or pin in TEST_PINS
                    self.loads[net].append(("seq", index, pin, clock, sink))
                self.kind[index] = "seq"
                continue
            if BUFFER_CELL.match(cell):
                directions = sorted(kind.pins.values())
                if directions != ["input", "output"]:
                    raise NetlistError(f"{cell} is named as a buffer but has the pins {', '.join(kind.pins)}")
                self.kind[index] = "wire"
            else:
                self.kind[index] = "gate"
            if not outputs:
                continue
            for pin, net in outputs:
                drive(net, ("comb", f"{path}/{pin}", index))
            for pin, net in inputs:
                self.loads[net].append(("comb", index, pin, False, False))
            self.comb.append((index, inputs, outputs))
        self.comb_inputs = {index: inputs for index, inputs, _ in self.comb}
        self.comb_outputs = {index: outputs for index, _, outputs in self.comb}
        self.order()
        self.classify()

    def describe(self, net):
        what = self.driver.get(net)
        return what[1] if what else "nothing"

    def order(self):
        # Topological order of the combinational cells; what is left over sits on a loop
        waiting = {}
        users = defaultdict(list)
        for position, (index, inputs, outputs) in enumerate(self.comb):
            pending = {net for _, net in inputs if self.driver.get(net, ("none",))[0] == "comb"}
            waiting[position] = len(pending)
            for net in pending:
                users[net].append(position)
        ready = [position for position, count in waiting.items() if count == 0]
        sequence = []
        while ready:
            position = ready.pop()
            sequence.append(position)
            for _, net in self.comb[position][2]:
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(sequence) != len(self.comb):
            stuck = [self.design.cells[self.comb[p][0]][0] for p, count in waiting.items() if count > 0]
            raise NetlistError(f"combinational loop through {', '.join(stuck[:5])}")
        self.sequence = [self.comb[position] for position in sequence]
        self.position = {entry[0]: order for order, entry in enumerate(self.sequence)}

    def classify(self):
        # Support of each net: functional sources, test sources, or constants only
        # An undriven input counts as functional, and every net behind it as floating
        self.undriven = {net for net in self.loads if net not in self.driver}
        self.functional = set(self.functional_sources) | self.undriven
        self.test = set(self.test_sources)
        self.floating = set(self.undriven)
        for index, inputs, outputs in self.sequence:
            has_functional = any(net in self.functional for _, net in inputs)
            has_test = any(net in self.test for _, net in inputs)
            floating = any(net in self.floating for _, net in inputs)
            for _, net in outputs:
                if has_functional:
                    self.functional.add(net)
                if has_test:
                    self.test.add(net)
                if floating:
                    self.floating.add(net)

    def test_control(self, net):
        return net in self.test and net not in self.functional

    def step(self, index, inputs, pin):
        if self.kind[index] == "wire":
            return 0
        return int(any(self.test_control(net) for other, net in inputs if other != pin))


# Counting
# A functional path starts at a port, register or macro output that is not a test control, and ends at
# a port, a macro input or a register data pin; scan_out, SE, SI and registers named bist_* are test
# ends and close no functional path.

def count_backward(graph):
    # For each functional net: (least, most) test gates on a path from a functional source
    counts = {}
    worst = {}
    for net in graph.functional_sources:
        counts[net] = (0, 0)
    for net in graph.undriven:
        counts[net] = (0, 0)
    for index, inputs, outputs in graph.sequence:
        least = None
        most = None
        through = None
        for pin, net in inputs:
            if net not in counts:
                continue
            step = graph.step(index, inputs, pin)
            low, high = counts[net]
            least = low + step if least is None else min(least, low + step)
            if most is None or high + step > most:
                most = high + step
                through = net
        if least is None:
            continue
        for _, net in outputs:
            counts[net] = (least, most)
            worst[net] = (index, through)
    return counts, worst


def count_forward(graph):
    # For each net: (least, most) test gates on a path to a functional end point
    counts = {}
    worst = {}
    for net, entries in graph.loads.items():
        for entry in entries:
            if entry[0] == "seq" and not entry[3] and not entry[4]:
                counts[net] = (0, 0)
    for net in graph.output_ports.values():
        if net not in graph.test_sinks:
            counts[net] = (0, 0)
    for index, inputs, outputs in reversed(graph.sequence):
        reached = [net for _, net in outputs if net in counts]
        if not reached:
            continue
        low = min(counts[net][0] for net in reached)
        best = max(reached, key=lambda net: counts[net][1])
        high = counts[best][1]
        for pin, net in inputs:
            step = graph.step(index, inputs, pin)
            value = (low + step, high + step)
            if net in counts:
                old = counts[net]
                if value[1] > old[1]:
                    worst[net] = (index, best)
                value = (min(old[0], value[0]), max(old[1], value[1]))
            else:
                worst[net] = (index, best)
            counts[net] = value
    return counts, worst


def count_loop(graph, reads, writes):
    # Most test gates from any of the reads to each of the writes, over the cells that the reads reach
    reached_cells = set()
    frontier = list(reads)
    seen = set(reads)
    while frontier:
        net = frontier.pop()
        for entry in graph.loads.get(net, ()):
            if entry[0] != "comb" or entry[1] in reached_cells:
                continue
            reached_cells.add(entry[1])
            for _, output in graph.comb_outputs[entry[1]]:
                if output not in seen:
                    seen.add(output)
                    frontier.append(output)
    counts = {net: 0 for net in reads}
    worst = {}
    for index in sorted(reached_cells, key=graph.position.get):
        inputs = graph.comb_inputs[index]
        high = None
        through = None
        for pin, net in inputs:
            if net in counts:
                value = counts[net] + graph.step(index, inputs, pin)
                if high is None or value > high:
                    high = value
                    through = net
        for _, net in graph.comb_outputs[index]:
            counts[net] = high
            worst[net] = (index, through)
    return {net: counts[net] for net in writes if net in counts and net not in reads}, worst


def trace(graph, worst, net, backward):
    steps = []
    seen = set()
    while net in worst and net not in seen:
        seen.add(net)
        index, following = worst[net]
        path, cell = graph.design.cells[index][:2]
        mark = " (test gate)" if graph.kind[index] == "gate" and any(
            graph.test_control(other) for _, other in graph.comb_inputs[index]) else ""
        steps.append(f"{path} {cell}{mark}")
        net = following
    if backward:
        steps.append(graph.describe(net))
        steps.reverse()
    else:
        ends = [graph.design.cells[entry[1]][0] + "/" + entry[2] for entry in graph.loads.get(net, ())
                if entry[0] == "seq" and not entry[3] and not entry[4]]
        ends += [key for key, port_net in graph.output_ports.items() if port_net == net]
        steps.append(ends[0] if ends else graph.design.names[net])
    return steps


def check(args):
    library = read_liberty(args.liberty or kit_liberty())
    modules = read_verilog(args.netlist)
    top = top_module(modules, args.top)
    design = flatten(modules, top, library)
    graph = Graph(design, args.test_register, set(args.test_port))

    macros = [(index, cell) for index, cell in enumerate(design.cells) if cell[1] in MACROS]
    problems = []
    if not macros:
        raise NetlistError(f"no instance of {', '.join(MACROS)} under {top}")
    present = {port for port, _, _ in design.ports.values()}
    for port in ("scan_mode", "scan_en"):
        if port not in present:
            problems.append(f"{top} has no port {port}")
    if graph.test_register_count == 0:
        problems.append(f"no register matches the test pattern '{args.test_register}'")
    if not any(graph.test_control(net) for net in graph.test):
        problems.append("no test-control net found")

    # A register fed only by test controls but not named as one would carry a test control unseen
    unmarked = sorted({graph.design.cells[entry[1]][0] for net in graph.test if graph.test_control(net)
                       for entry in graph.loads.get(net, ()) if entry[0] == "seq" and not entry[3]
                       and not entry[4] and graph.design.cells[entry[1]][1] not in MACROS})

    backward, backward_worst = count_backward(graph)
    forward, forward_worst = count_forward(graph)

    print(f"one-gate check of {top}: {len(design.cells)} cells, {len(macros)} macro(s), "
          f"{graph.test_register_count} test register(s)")
    if unmarked:
        print(f"note: {len(unmarked)} register(s) fed only by test controls are not named as test controls, "
              f"such as {', '.join(unmarked[:3])}")
    wide = max(len(cell[0]) for _, cell in macros)
    print(f"{'macro':{wide}} {'cell':16} {'group':5} {'bits':>4} {'traced':>6} {'least':>5} {'most':>4}  result")
    for index, (path, cell, kind, pins) in macros:
        groups = {}
        for group, pin in INPUT_GROUPS.items():
            groups[group] = [(key, net) for key, net in pins.items() if key.split("[")[0] == pin]
        groups["rd"] = [(key, net) for key, net in pins.items() if key.split("[")[0] == "rd_out"]
        for group in ("addr", "ce", "we", "wd", "rd"):
            bits = groups[group]
            table = forward if group == "rd" else backward
            values = [(key, net, table[net]) for key, net in bits if net in table]
            floating = [key for key, net in bits if group != "rd" and net in graph.floating]
            direction = "from" if group == "rd" else "into"
            least = min((value[0] for _, _, value in values), default=None)
            most = max((value[1] for _, _, value in values), default=None)
            failure = None
            detail = []
            if not bits:
                failure = "not connected"
            elif floating:
                failure = f"{floating[0]} has an undriven net in its fan-in"
            elif not values:
                failure = "no functional path"
            elif most > 1:
                key, net, _ = max(values, key=lambda entry: entry[2][1])
                failure = f"{most} test gates on a path {direction} {key}"
                detail = trace(graph, forward_worst if group == "rd" else backward_worst, net, group != "rd")
            elif group in MUXED_GROUPS and least < 1:
                key, net, _ = min(values, key=lambda entry: entry[2][0])
                failure = f"a functional path {direction} {key} has no test gate"
            if failure:
                problems.append(f"{path} {group}: {failure}" + "".join(f"\n      {step}" for step in detail))
            print(f"{path:{wide}} {cell:16} {group:5} {len(bits):4} {len(values):6} "
                  f"{'-' if least is None else least:>5} {'-' if most is None else most:>4}  "
                  f"{'FAIL: ' + failure if failure else 'pass'}")

        reads = [net for key, net in pins.items() if key.startswith("rd_out")]
        write_pins = [key for key in pins if key.startswith("wd_in")]
        writes = {pins[key]: key for key in write_pins}
        loop, loop_worst = count_loop(graph, reads, writes)
        failure = None
        if loop:
            most = max(loop.values())
            if most > 1:
                net = max(loop, key=loop.get)
                failure = f"{most} test gates from rd_out to {writes[net]}"
                steps = trace(graph, loop_worst, net, True) + [f"{path}/{writes[net]}"]
                problems.append(f"{path} loop: {failure}" + "".join(f"\n      {step}" for step in steps))
        print(f"{path:{wide}} {cell:16} {'loop':5} {len(write_pins):4} {len(loop):6} {'-':>5} "
              f"{max(loop.values()) if loop else '-':>4}  {'FAIL: ' + failure if failure else 'pass'}")

    if problems:
        print(f"FAIL: {len(problems)} violation{'s' if len(problems) > 1 else ''}")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print("PASS: at most one test gate on every functional path of every macro pin")
    return 0


def main():
    parser = argparse.ArgumentParser(description="One-gate limit on the SRAM paths of a gate-level netlist")
    parser.add_argument("netlist", nargs="+", help="gate-level Verilog files")
    parser.add_argument("--top", help="top module, by default the one that no other instantiates")
    parser.add_argument("--liberty", action="append", help="Liberty file for pin directions (repeatable)")
    parser.add_argument("--test-register", default=TEST_REGISTER,
                        help="regular expression on register instance paths that are test controls")
    parser.add_argument("--test-port", action="append", default=list(TEST_PORTS),
                        help="port that carries test control (repeatable)")
    args = parser.parse_args()
    try:
        return check(args)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
