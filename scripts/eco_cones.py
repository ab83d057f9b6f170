#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, for a functional ECO."""

import argparse
import fnmatch
import gzip
import re
import sys


def read_liberty_pins(paths):
    """Pin directions and a sequential flag of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*\"?(\w+)", body):
                pins[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins.setdefault(bus.group(1), bus.group(2))
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or bool(re.search(r"is_macro_cell\s*:\s*true", body))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def tokens(text):
    """Verilog tokens: escaped identifiers lose the backslash and keep their brackets."""
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
    for match in pattern.finditer(text):
        if match.group(1) is not None:
            yield ("id", match.group(1))
        elif match.group(2) is not None:
            yield ("id", match.group(2))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        elif match.group(4) is not None:
            yield ("num", match.group(4))
        else:
            yield ("sym", match.group(5))


def read_netlist(path, module):
    """Ports and instances of one module of a flat gate-level netlist."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
    stream = list(tokens(text))
    position = 0
    ports = {}
    instances = {}
    in_module = False
    while position < len(stream):
        kind, value = stream[position]
        if kind == "id" and value == "module":
            in_module = stream[position + 1][1] == module
            while stream[position] != ("sym", ";"):
                position += 1
            position += 1
            continue
        if kind == "id" and value == "endmodule":
            in_module = False
            position += 1
            continue
        if not in_module:
            position += 1
            continue
        if kind == "id" and value in ("input", "output", "inout", "wire"):
            statement = []
            position += 1
            while stream[position] != ("sym", ";"):
                statement.append(stream[position])
                position += 1
            position += 1
            if value == "wire":
                continue
            width = None
            if statement and statement[0] == ("sym", "["):
                width = (int(statement[1][1]), int(statement[3][1]))
                statement = statement[5:]
            for name_kind, name in statement:
                if name_kind != "id":
                    continue
                if width is None:
                    ports[name] = value
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = value
            continue
        if kind == "id" and value == "assign":
            raise SystemExit(f"{path}: assign statements are not handled")
        if kind == "id":
            master = value
            name = stream[position + 1][1]
            position += 2
            if stream[position] != ("sym", "("):
                raise SystemExit(f"{path}: unexpected token after instance {name}")
            depth = 0
            connections = {}
            pin = None
            expression = []
            while True:
                token = stream[position]
                position += 1
                if token == ("sym", "("):
                    depth += 1
                    if depth == 2:
                        expression = []
                    continue
                if token == ("sym", ")"):
                    depth -= 1
                    if depth == 1:
                        nets = net_names(expression, path, name)
                        if len(nets) == 1:
                            connections[pin] = nets[0]
                        else:
                            for index, net in enumerate(reversed(nets)):
                                connections[f"{pin}[{index}]"] = net
                    if depth == 0:
                        break
                    continue
                if depth == 1 and token == ("sym", "."):
                    pin = stream[position][1]
                    position += 1
                    continue
                if depth == 2:
                    expression.append(token)
            if stream[position] != ("sym", ";"):
                raise SystemExit(f"{path}: missing ; after instance {name}")
            position += 1
            instances[name] = (master, connections)
            continue
        position += 1
    return ports, instances


def net_names(expression, path, instance):
    """Nets of a connection, most significant first; None for a constant or an open pin."""
    if expression and expression[0] == ("sym", "{") and expression[-1] == ("sym", "}"):
        parts = []
        current = []
        for token in expression[1:-1]:
            if token == ("sym", ","):
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        return [single_net(part, path, instance) for part in parts]
    return [single_net(expression, path, instance)]


def single_net(expression, path, instance):
    if not expression or (len(expression) == 1 and expression[0][0] == "const"):
        return None
    if len(expression) == 1 and expression[0][0] == "id":
        return expression[0][1]
    if len(expression) == 4 and expression[0][0] == "id" and expression[1] == ("sym", "[") \
            and expression[3] == ("sym", "]"):
        return f"{expression[0][1]}[{expression[2][1]}]"
    raise SystemExit(f"{path}: connection of {instance} is not a net: {expression}")


def pin_direction(library, master, pin):
    pins = library[master]["pins"]
    if pin in pins:
        return pins[pin]
    bus = pin.split("[")[0]
    if bus in pins:
        return pins[bus]
    raise SystemExit(f"{master} has no pin {pin} in its Liberty view")


def tcl_word(text):
    if any(character in text for character in "{}\\ \t\n"):
        raise SystemExit(f"name not representable as a Tcl word: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="register instance patterns whose data input cones are taken")
    parser.add_argument("--pin", default="D", help="the registers' data pin")
    parser.add_argument("--macros", nargs="*", default=[],
                        help="cell patterns taken as leaves, such as hardened blocks and SRAMs")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl file of cells, nets and endpoints")
    arguments = parser.parse_args()

    library = read_liberty_pins(arguments.libs)
    ports, instances = read_netlist(arguments.netlist, arguments.top)

    # Driver of each net
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in library:
            raise SystemExit(f"{arguments.netlist}: no Liberty view of {master}")
        for pin, net in connections.items():
            if net is None:
                continue
            if pin_direction(library, master, pin) == "output":
                if net in drivers:
                    raise SystemExit(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)

    endpoints = sorted(name for name in instances
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers))
    for pattern in arguments.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in endpoints):
            raise SystemExit(f"no register matches {pattern}")

    # Backward trace through combinational cells
    cone = {}
    leaves = {}
    pending = []
    for name in endpoints:
        master, connections = instances[name]
        if not library[master]["sequential"]:
            raise SystemExit(f"{name} is not a register")
        pending.append(connections[arguments.pin])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            raise SystemExit(f"net {net} has no driver")
        driver, pin = drivers[net]
        if driver == "port":
            leaves[net] = f"port:{pin}"
            continue
        master, connections = instances[driver]
        # Cells that the RTL instantiates keep their names in the layout, so
        # they are taken as they stand, like registers and macros.
        named = not re.fullmatch(r"_\d+_", driver)
        if named or library[master]["sequential"] or \
                any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.macros):
            leaves[net] = f"pin:{driver}:{pin}"
            continue
        cone[driver] = (master, connections)
        for input_pin, input_net in connections.items():
            if input_net is not None and pin_direction(library, master, input_pin) == "input":
                pending.append(input_net)

    # New names: cells and nets inside the cone get the prefix
    net_ids = {}
    def reference(net):
        if net in leaves:
            return leaves[net]
        if net not in net_ids:
            net_ids[net] = f"{arguments.prefix}_net_{len(net_ids)}"
        return f"net:{net_ids[net]}"

    lines = [f"# Generated by scripts/eco_cones.py from {arguments.netlist}; do not edit",
             f"# {len(endpoints)} registers, {len(cone)} cells, {len(leaves)} leaves"]
    lines.append("set eco_cells {")
    for index, name in enumerate(sorted(cone)):
        master, connections = cone[name]
        pins = " ".join(f"{pin} {tcl_word(reference(net))}" for pin, net in sorted(connections.items())
                        if net is not None)
        lines.append(f"  {{{arguments.prefix}_{index} {master} {tcl_word(name)} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for name in endpoints:
        net = instances[name][1][arguments.pin]
        lines.append(f"  {{{tcl_word(name)} {arguments.pin} {tcl_word(reference(net))}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(endpoints)} registers, {len(cone)} cells, {len(leaves)} leaves")


if __name__ == "__main__":
    sys.exit(main())
