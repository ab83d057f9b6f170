"""Port arcs of a block's Liberty timing view, and their values at a slew and load."""

import bisect
import pathlib
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+')

# Timing types of the view and what flat timing measures for each
KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "output",
    "combinational": "through",
}
IGNORED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """The library group of a Liberty file"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def fail(message):
        raise ValueError(f"Liberty: {message} at token {position} ({' '.join(tokens[position:position + 6])})")

    def values():
        nonlocal position
        items = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                items.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return items

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                fail(f"group {group.kind} is not closed")
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            position += 1
            if tokens[position] == ":":
                position += 1
                value = tokens[position].strip('"')
                position += 1
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif tokens[position] == "(":
                position += 1
                items = values()
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, items)))
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(items)
            else:
                fail(f"unexpected {tokens[position]!r} after {name}")

    if tokens[:2] != ["library", "("]:
        fail("no library group")
    position = 2
    names = values()
    if tokens[position] != "{":
        fail("library group has no body")
    position += 1
    return body(Group("library", names))


def numbers(items):
    return [float(value) for item in items for value in item.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        self.axes = []
        self.variables = []
        for index in (1, 2):
            key = f"index_{index}"
            source = group.complex.get(key) or (template.complex.get(key) if template else None)
            if source:
                self.axes.append(numbers(source[0]))
                self.variables.append(template.attributes.get(f"variable_{index}") if template else None)
        rows = group.complex.get("values")
        if not rows:
            raise ValueError(f"Liberty: table {group.kind} has no values")
        flat = numbers(rows[0])
        if len(self.axes) == 2:
            width = len(self.axes[1])
            if len(flat) != len(self.axes[0]) * width:
                raise ValueError(f"Liberty: table {group.kind} has {len(flat)} values for a "
                                 f"{len(self.axes[0])} x {width} template")
            self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.axes[0]))]
        elif len(self.axes) == 1:
            if len(flat) != len(self.axes[0]):
                raise ValueError(f"Liberty: table {group.kind} has {len(flat)} values for {len(self.axes[0])} points")
            self.values = [flat]
        else:
            self.values = [flat[:1]]

    def at(self, point):
        """Value at the named variables, linear between and beyond the table's points"""
        coordinates = [point[variable] for variable in self.variables]
        if not coordinates:
            return self.values[0][0]
        if len(coordinates) == 1:
            return interpolate(self.axes[0], self.values[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def arcs(library):
    """[(port, direction, capacitance, related, kind, side, {edge: Table})] of the library's one cell"""
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"Liberty: expected one cell, found {len(cells)}")
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    found = []
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        port = pin.names[0]
        direction = pin.attributes.get("direction")
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in IGNORED:
                continue
            if timing_type not in KINDS:
                raise ValueError(f"Liberty: {port} has an arc of type {timing_type}, which the check cannot measure")
            kind = KINDS[timing_type]
            if kind in ("setup", "hold"):
                side = "max" if kind == "setup" else "min"
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            else:
                side = "min" if "sdf_cond" in timing.attributes else "max"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            tables = {}
            for edge, name in names.items():
                groups = timing.find(name)
                if groups:
                    tables[edge] = Table(groups[0], templates)
            if not tables:
                raise ValueError(f"Liberty: the {timing_type} arc of {port} has no table")
            found.append((port, direction, capacitance, timing.attributes.get("related_pin"), kind, side, tables))
    if not found:
        raise ValueError("Liberty: the cell has no port arcs")
    return found


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ValueError(f"Liberty: {path} is missing")
    return parse(path.read_text())
