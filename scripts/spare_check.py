#!/usr/bin/env python3
"""Hold the spare-cell clusters of a routed layout to their cluster file, their tie-offs and their reach."""

import argparse
import collections
import re
import sys

SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")
ROUTED_SECTIONS = ("SPECIALNETS", "NETS")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
TIE_CLASSES = {"TIELOW", "TIEHIGH"}
UNJUDGED_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
SHOWN_FAILURES = 20
FAR = 1 << 62


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def open_text(path):
    try:
        return open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None


# LEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None:
                    # PROPERTYDEFINITIONS also has lines that start with MACRO, but they end in ';'
                    if key == "MACRO" and len(words) == 2 and ";" not in line:
                        macro_name = words[1]
                        macro = macros[macro_name] = {"class": [], "size": None, "pins": {}}
                    continue
                if pin is not None:
                    if key in ("DIRECTION", "USE") and len(words) > 1:
                        pin[key.lower()] = words[1]
                    elif key == "END" and words[1:] == [pin_name]:
                        pin = None
                    continue
                if key == "CLASS":
                    macro["class"] = words[1:]
                elif key == "SIZE":
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path} line {number}: cannot read SIZE of {macro_name}") from None
                elif key == "PIN" and len(words) > 1:
                    # A pin without DIRECTION is an input, as the router takes it
                    pin_name = words[1]
                    pin = macro["pins"][pin_name] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key == "END" and words[1:] == [macro_name]:
                    macro = None
        if macro is not None:
            raise Unreadable(f"{path}: MACRO {macro_name} has no END")
    return macros


def pin_roles(macro):
    inputs, outputs = [], []
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        (inputs if pin["direction"] == "INPUT" else outputs).append(name)
    return inputs, outputs


# Cluster file

def read_cluster(path, macros):
    contents = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or not words[1].isdigit() or int(words[1]) < 1 or words[0] in contents:
                raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
            if words[0] not in macros:
                raise Unreadable(f"{path} line {number}: {words[0]} is in no LEF")
            contents[words[0]] = int(words[1])
    if not contents:
        raise Unreadable(f"{path}: no spare types")
    return contents


# DEF

def def_statements(path, handle, header, sections=SECTIONS):
    """Statements of the given sections as token lists; the routing of nets is skipped."""
    section = None
    tokens = []
    routing = False
    start = 0
    for number, line in enumerate(handle, 1):
        if section is None:
            words = line.split()
            if words and words[0] in sections:
                section = words[0]
                header[section] = (number, words[1:])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["UNITS"] = (number, words[3:])
            continue
        if routing and ";" not in line:
            continue
        if "#" in line:
            line = line.split("#", 1)[0]
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:] != [section]:
                raise Unreadable(f"{path} line {number}: '{line.strip()}' inside {section}")
            yield section, number, None
            section = None
            continue

        # Fast path for the usual one-line component
        if section == "COMPONENTS" and not tokens and words[-1] == ";" and line.count(";") == 1:
            yield section, number, words[:-1]
            continue

        for word in words:
            if word == ";":
                if tokens:
                    yield section, start, tokens
                tokens = []
                routing = False
            elif routing:
                continue
            elif word == "+" and section in ROUTED_SECTIONS:
                routing = True
            else:
                if not tokens:
                    start = number
                tokens.append(word)
    if section is not None:
        raise Unreadable(f"{path}: {section} has no END")


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-" or (len(tokens) > 3 and tokens[3] != "+"):
        return None
    for keyword in PLACEMENTS:
        if keyword in tokens:
            index = tokens.index(keyword)
            place = tokens[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                return None
            try:
                return tokens[1], tokens[2], (int(place[1]), int(place[2]), place[4])
            except ValueError:
                return None
    return tokens[1], tokens[2], None


def parse_connections(tokens):
    if len(tokens) < 2 or tokens[0] != "-" or (len(tokens) - 2) % 4:
        return None
    pairs = []
    for index in range(2, len(tokens), 4):
        if tokens[index] != "(" or tokens[index + 3] != ")":
            return None
        pairs.append((tokens[index + 1], tokens[index + 2]))
    return tokens[1], pairs


class Layout:
    def __init__(self):
        self.dbu = None
        self.spares = {}
        self.ties = {}
        self.strays = []
        self.masters = {}
        self.unplaced = []
        self.cell_points = []
        self.cell_names = []
        self.nets = {}
        self.wildcards = collections.defaultdict(list)
        self.specials = collections.defaultdict(list)
        self.ports = {}


def parse_port(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        return None
    direction = "INPUT"
    if "DIRECTION" in tokens:
        index = tokens.index("DIRECTION")
        if index + 1 >= len(tokens):
            return None
        direction = tokens[index + 1]
    return tokens[1], direction


def read_def(path, prefix, macros, ports=False):
    layout = Layout()
    spare_name = re.compile(re.escape(prefix) + r"c(\d{2,})_(.+)_(\d+)$")
    tie_name = re.compile(re.escape(prefix) + r"c(\d{2,})_tie_(\d+)$")
    header = {}
    counts = collections.Counter()
    missing = {}
    shapes = {}

    def shape(master):
        if master not in shapes:
            macro = macros.get(master)
            if macro is None:
                shapes[master] = None
            elif macro["size"] is None:
                raise Unreadable(f"MACRO {master} has no SIZE")
            else:
                width, height = (round(side * layout.dbu) for side in macro["size"])
                kind = macro["class"]
                judged = kind[:1] == ["CORE"] and not UNJUDGED_CLASSES & set(kind[1:])
                shapes[master] = (width, height, judged, kind[1:2] in (["SPACER"], ["WELLTAP"]))
        return shapes[master]

    with open_text(path) as handle:
        sections = SECTIONS + ("PINS",) if ports else SECTIONS
        for section, number, tokens in def_statements(path, handle, header, sections):
            if tokens is None:
                declared = header[section][1]
                if not declared or not declared[0].isdigit() or int(declared[0]) != counts[section]:
                    raise Unreadable(f"{path}: {section} declares {' '.join(declared[:1]) or 'no count'}, "
                                     f"holds {counts[section]}")
                continue
            counts[section] += 1

            if section == "COMPONENTS":
                if layout.dbu is None:
                    units = header.get("UNITS", (0, []))[1]
                    if not units or not units[0].isdigit():
                        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS ahead of COMPONENTS")
                    layout.dbu = int(units[0])
                component = parse_component(tokens)
                if component is None:
                    raise Unreadable(f"{path} line {number}: cannot read component '{' '.join(tokens)[:100]}'")
                name, master, place = component
                name = unescape(name)
                cell = shape(master)
                if cell is None:
                    missing.setdefault(master, name)
                    continue
                width, height, judged, filler = cell
                centre = None
                if place is not None:
                    x, y, orient = place
                    if orient in ROTATED:
                        width, height = height, width
                    centre = (2 * x + width, 2 * y + height)

                if name.startswith(prefix):
                    layout.masters[name] = master
                    tie = tie_name.match(name)
                    spare = spare_name.match(name)
                    if tie or spare:
                        group = layout.ties if tie else layout.spares
                        group[name] = {"master": master, "place": place, "centre": centre,
                                       "cluster": (tie or spare).group(1)}
                        continue
                    layout.strays.append(name)
                if filler:
                    continue
                layout.masters[name] = master
                if not judged:
                    continue
                if place is None:
                    layout.unplaced.append(name)
                    continue
                layout.cell_points.append(centre)
                layout.cell_names.append(name)
                continue

            if section == "PINS":
                port = parse_port(tokens)
                if port is None:
                    raise Unreadable(f"{path} line {number}: cannot read pin '{' '.join(tokens)[:100]}'")
                layout.ports[port[0]] = port[1]
                continue

            net = parse_connections(tokens)
            if net is None:
                raise Unreadable(f"{path} line {number}: cannot read the connections of "
                                 f"'{' '.join(tokens)[:100]}'")
            name, pairs = net
            if section == "SPECIALNETS":
                for inst, pin in pairs:
                    if inst == "*" or inst.startswith(prefix):
                        layout.specials[(unescape(inst), pin)].append(unescape(name))
                continue
            if any(inst == "*" or inst.startswith(prefix) for inst, pin in pairs):
                name = unescape(name)
                layout.nets[name] = [(unescape(inst), pin) for inst, pin in pairs]
                for inst, pin in pairs:
                    if inst == "*":
                        layout.wildcards[pin].append(name)

    for section in ("COMPONENTS", "NETS") + (("PINS",) if ports else ()):
        if section not in header:
            raise Unreadable(f"{path}: no {section} section")
    if missing:
        examples = ", ".join(f"{master} ({name})" for master, name in list(missing.items())[:3])
        more = f" and {len(missing) - 3} more" if len(missing) > 3 else ""
        raise Unreadable(f"{path}: no LEF holds {examples}{more}")
    return layout


# Reach

def nearest(rows, spares):
    """Manhattan distance from every point to its nearest spare, as (distance, point index)."""
    spares = sorted(spares)
    last = len(spares) - 1
    for y, row in rows.items():
        offsets = [abs(y - spare_y) for spare_x, spare_y in spares]
        left = []
        best = FAR
        index = 0
        for x, _ in row:
            while index <= last and spares[index][0] <= x:
                best = min(best, offsets[index] - spares[index][0])
                index += 1
            left.append(x + best)
        best = FAR
        index = last
        for position in range(len(row) - 1, -1, -1):
            x, point = row[position]
            while index >= 0 and spares[index][0] >= x:
                best = min(best, offsets[index] + spares[index][0])
                index -= 1
            yield min(left[position], best - x), point


def reach(rows, spares):
    """Worst Manhattan distance from a point to its nearest spare, and that point's index."""
    worst, worst_index = -1, None
    for distance, point in nearest(rows, spares):
        if distance > worst:
            worst, worst_index = distance, point
    return worst, worst_index


# Checks

class Check:
    def __init__(self):
        self.failures = collections.defaultdict(list)
        self.notes = []

    def fail(self, kind, message):
        self.failures[kind].append(message)

    def note(self, message):
        self.notes.append(message)

    @staticmethod
    def report(name, value):
        print(f"{name} {value}")


def read_used(path):
    names = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1:
                raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
            name = unescape(words[0])
            if name not in names:
                names.append(name)
    if not names:
        raise Unreadable(f"{path}: no used spare named")
    return names


def check_used_names(check, layout, names):
    for name in names:
        if name in layout.spares:
            continue
        if name in layout.ties:
            check.fail("used", f"used cell {name} is a tie cell of a cluster, not a spare")
        elif name in layout.masters:
            check.fail("used", f"used cell {name} ({layout.masters[name]}) is not a spare")
        else:
            check.fail("used", f"used cell {name} is not in the layout")
    return {name for name in names if name in layout.spares}


def check_counts(check, layout, contents, clusters, used=None):
    # A used spare stays in its cluster's slot, so the plan less the used ones must be left unused
    found = collections.defaultdict(collections.Counter)
    taken = collections.defaultdict(collections.Counter)
    for name, spare in layout.spares.items():
        found[spare["cluster"]][spare["master"]] += 1
        if used and name in used:
            taken[spare["cluster"]][spare["master"]] += 1
    for tie in layout.ties.values():
        found.setdefault(tie["cluster"], collections.Counter())
    masters = list(contents) + sorted({spare["master"] for spare in layout.spares.values()} - set(contents))

    check.report("spare_clusters", len(found))
    check.report("spare_cells", len(layout.spares))
    for master in masters:
        check.report(f"spare_{master}", sum(counter[master] for counter in found.values()))
    check.report("tie_cells", len(layout.ties))

    if len(found) != clusters:
        check.fail("count", f"{len(found)} spare clusters, not {clusters}")
    for cluster in sorted(found, key=int):
        for master in masters:
            if found[cluster][master] == contents.get(master, 0):
                continue
            if taken[cluster][master]:
                unused = found[cluster][master] - taken[cluster][master]
                check.fail("count", f"cluster {cluster} holds {unused} unused {master} and "
                                    f"{taken[cluster][master]} used, not {contents.get(master, 0)} in all")
            else:
                check.fail("count", f"cluster {cluster} holds {found[cluster][master]} {master}, "
                                    f"not {contents.get(master, 0)}")
    for name in layout.strays:
        check.fail("count", f"{name} has the spare prefix but not the cluster naming")
    for name, cell in sorted({**layout.spares, **layout.ties}.items()):
        if cell["place"] is None:
            check.fail("count", f"{name} is not placed")

    if used is not None:
        check.report("spare_used", len(used))
        for master in masters:
            left = sum(counter[master] - taken[cluster][master] for cluster, counter in found.items())
            check.report(f"unused_{master}", left)


def check_ties(check, layout, macros, used=None):
    """Spare inputs on tie nets of their own cluster, spare outputs open. Returns the tie nets of each cell."""
    roles = {master: pin_roles(macro) for master, macro in macros.items()}
    verdicts = {}
    used = used or set()
    drawn = {layout.spares[name]["cluster"] for name in used}
    idle = []

    def net_problem(net):
        pairs = layout.nets[net]
        if any(inst == "PIN" for inst, pin in pairs):
            return f"tie net {net} has a port"
        if any(inst == "*" for inst, pin in pairs):
            return f"tie net {net} has a wildcard connection (* pin)"
        drivers = []
        for inst, pin in pairs:
            master = layout.masters.get(inst)
            if master is None or pin not in macros[master]["pins"]:
                return f"tie net {net} connects {inst}/{pin}, which is no cell pin of the layout"
            if pin not in roles[master][0]:
                drivers.append((inst, pin))
        if len(drivers) != 1:
            return f"tie net {net} has {len(drivers)} drivers: " + \
                (", ".join(f"{inst}/{pin}" for inst, pin in drivers) or "none")
        driver = drivers[0][0]
        if driver not in layout.ties:
            return f"tie net {net} is driven by {driver}/{drivers[0][1]}, not a tie cell of a cluster"
        cluster = layout.ties[driver]["cluster"]
        loads = [(inst, pin) for inst, pin in pairs if (inst, pin) != drivers[0]]
        strangers = [f"{inst}/{pin}" for inst, pin in loads
                     if inst not in layout.spares or layout.spares[inst]["cluster"] != cluster]
        if strangers:
            return (f"tie net {net} of {driver} also holds {', '.join(strangers[:3])}, "
                    f"not spare inputs of its cluster")
        if not loads:
            if cluster in drawn:
                idle.append(driver)
                return None
            return f"tie net {net} of {driver} holds no spare input"
        return None

    def verdict(net):
        if net not in verdicts:
            verdicts[net] = net_problem(net)
            if verdicts[net]:
                check.fail("tie-off", verdicts[net])
        return verdicts[net] is None

    nets_of = collections.defaultdict(list)
    for net, pairs in layout.nets.items():
        for inst, pin in pairs:
            nets_of[(inst, pin)].append(net)

    def connections(inst, pin):
        nets = nets_of.get((inst, pin), []) + layout.wildcards.get(pin, [])
        supplies = layout.specials.get((inst, pin), []) + layout.specials.get(("*", pin), [])
        return nets, supplies

    tie_nets = {}

    def is_tie(inst):
        return inst in layout.ties or bool(TIE_CLASSES & set(macros[layout.masters[inst]]["class"][1:2]))

    def source_problem(net):
        pairs = layout.nets[net]
        if any(inst == "*" for inst, pin in pairs):
            return f"is on net {net}, which has a wildcard connection (* pin)"
        drivers = []
        for inst, pin in pairs:
            if inst == "PIN":
                if pin not in layout.ports:
                    return f"is on net {net}, whose port {pin} is not in PINS"
                if layout.ports[pin] != "OUTPUT":
                    drivers.append((inst, pin))
                continue
            master = layout.masters.get(inst)
            if master is None or pin not in macros[master]["pins"]:
                return f"is on net {net}, which connects {inst}/{pin}, no cell pin of the layout"
            if pin not in roles[master][0]:
                drivers.append((inst, pin))
        ties = [f"{inst}/{pin}" for inst, pin in drivers if inst != "PIN" and is_tie(inst)]
        if ties:
            return f"is still on tie net {net} of {', '.join(ties)}"
        if len(drivers) != 1:
            return f"is on net {net} with {len(drivers)} drivers"
        return None

    def loads_of(net, output):
        found = []
        for inst, pin in layout.nets[net]:
            if (inst, pin) == output:
                continue
            if inst == "PIN":
                if layout.ports.get(pin) in ("OUTPUT", "INOUT"):
                    found.append((inst, pin))
            elif inst in layout.masters and pin in roles[layout.masters[inst]][0]:
                found.append((inst, pin))
        return found

    # A used spare's inputs come from logic or ports, and its output drives a load
    driven = used_total = 0
    for name in sorted(used):
        inputs, outputs = roles[layout.spares[name]["master"]]
        tie_nets[name] = []
        for pin in inputs:
            used_total += 1
            nets, supplies = connections(name, pin)
            if supplies:
                check.fail("used", f"used spare input {name}/{pin} is on supply net {', '.join(supplies)}")
            elif not nets:
                check.fail("used", f"used spare input {name}/{pin} is on no net")
            elif len(nets) > 1:
                check.fail("used", f"used spare input {name}/{pin} is on {len(nets)} nets")
            else:
                problem = source_problem(nets[0])
                if problem is None:
                    driven += 1
                    continue
                check.fail("used", f"used spare input {name}/{pin} {problem}")
                if problem.startswith("is still on tie net"):
                    tie_nets[name].append(nets[0])
        loaded = False
        for pin in outputs:
            nets, supplies = connections(name, pin)
            if supplies:
                check.fail("used", f"used spare output {name}/{pin} is on supply net {', '.join(supplies)}")
            loaded = loaded or any(loads_of(net, (name, pin)) for net in nets)
        if not loaded:
            check.fail("used", f"used spare {name} drives nothing from {', '.join(outputs) or 'its outputs'}")

    tied = total = 0
    for name, spare in sorted(layout.spares.items()):
        if name in used:
            continue
        inputs, outputs = roles[spare["master"]]
        tie_nets[name] = []
        for pin in inputs:
            total += 1
            nets, supplies = connections(name, pin)
            for net in nets:
                if net not in tie_nets[name]:
                    tie_nets[name].append(net)
            if supplies:
                check.fail("tie-off", f"spare input {name}/{pin} is on supply net {', '.join(supplies)}")
            elif not nets:
                check.fail("tie-off", f"spare input {name}/{pin} is on no net")
            elif len(nets) > 1:
                check.fail("tie-off", f"spare input {name}/{pin} is on {len(nets)} nets")
            elif verdict(nets[0]):
                tied += 1
        for pin in outputs:
            nets, supplies = connections(name, pin)
            if nets or supplies:
                check.fail("tie-off", f"spare output {name}/{pin} drives {', '.join(nets + supplies)}")

    for name, tie in sorted(layout.ties.items()):
        macro = macros[tie["master"]]
        if not TIE_CLASSES & set(macro["class"][1:2]):
            check.fail("tie-off", f"{name} is a {tie['master']}, not a tie cell")
            continue
        inputs, outputs = roles[tie["master"]]
        for pin in outputs:
            nets, supplies = connections(name, pin)
            if supplies:
                check.fail("tie-off", f"tie output {name}/{pin} is on supply net {', '.join(supplies)}")
            if not nets:
                if tie["cluster"] in drawn:
                    idle.append(name)
                else:
                    check.fail("tie-off", f"tie cell {name} drives no net")
            for net in nets:
                verdict(net)
        tie_nets[name] = []

    check.report("spare_inputs_tied", f"{tied}/{total}")
    if used:
        check.report("used_inputs_driven", f"{driven}/{used_total}")
    if idle:
        # A metal-only fix cannot take the tie cell out, so its open output is left as it is
        check.note(f"{len(idle)} tie cell(s) of clusters with used spares drive no spare input any more, "
                   f"such as {sorted(idle)[0]}")
    return tie_nets


def cell_rows(layout):
    rows = collections.defaultdict(list)
    for index, (x, y) in enumerate(layout.cell_points):
        rows[y].append((x, index))
    for row in rows.values():
        row.sort()
    return rows


def check_reach(check, layout, contents, reach_um):
    rows = cell_rows(layout)
    worst = None
    for master in contents:
        spares = [spare["centre"] for spare in layout.spares.values()
                  if spare["master"] == master and spare["centre"] is not None]
        if not spares:
            check.fail("reach", f"no placed spare {master}")
            continue
        if not layout.cell_points:
            continue
        distance, index = reach(rows, spares)
        if worst is None or distance > worst[0]:
            worst = (distance, layout.cell_names[index], master)
        distance_um = distance / 2 / layout.dbu
        if distance_um > reach_um + 1e-9:
            check.fail("reach", f"{layout.cell_names[index]} is {distance_um:.3f} um from the nearest "
                                f"spare {master}, over {reach_um:g} um")
    if worst is None:
        check.report("reach_um", "none")
    else:
        check.report("reach_um", f"{worst[0] / 2 / layout.dbu:.3f} {worst[1]} {worst[2]}")
    check.report("reach_cells", len(layout.cell_points))
    if not layout.cell_points:
        check.fail("reach", "no placed standard cell to judge")
    if layout.unplaced:
        check.fail("reach", f"{len(layout.unplaced)} standard cells are not placed, such as {layout.unplaced[0]}")


def check_reach_unused(check, layout, contents, reach_um, used):
    """Reach of the spares that the fix left unused. It is reported, not failed, as check_reach holds the placement."""
    rows = cell_rows(layout)
    count = len(layout.cell_points)
    limit = reach_um + 1e-9
    worst = None
    lines = []
    beyond = set()
    pairs = caused = 0
    for master in contents:
        placed = [(name, spare["centre"]) for name, spare in layout.spares.items()
                  if spare["master"] == master and spare["centre"] is not None]
        left = [centre for name, centre in placed if name not in used]
        if not placed or not count:
            lines.append((f"beyond_reach_{master}", "-"))
            continue

        before = [0] * count
        for distance, point in nearest(rows, [centre for name, centre in placed]):
            before[point] = distance
        if left:
            after = list(nearest(rows, left))
        else:
            after = [(FAR, point) for point in range(count)]

        far = [(distance, point) for distance, point in after if distance / 2 / layout.dbu > limit]
        for distance, point in far:
            beyond.add(point)
            if before[point] / 2 / layout.dbu <= limit:
                caused += 1
        pairs += len(far)
        if far:
            distance, point = max(far, key=lambda item: item[0])
            shown = "no unused one left" if distance == FAR else f"{distance / 2 / layout.dbu:.3f}"
            lines.append((f"beyond_reach_{master}", f"{len(far)} {shown} {layout.cell_names[point]}"))
        else:
            lines.append((f"beyond_reach_{master}", "0"))
        if left:
            distance, point = max(after, key=lambda item: item[0])
            if worst is None or distance > worst[0]:
                worst = (distance, layout.cell_names[point], master)
        elif worst is None or worst[0] != FAR:
            worst = (FAR, None, master)

    if worst is None:
        check.report("unused_reach_um", "none")
    elif worst[0] == FAR:
        check.report("unused_reach_um", f"unbounded, no unused {worst[2]} left")
    else:
        check.report("unused_reach_um", f"{worst[0] / 2 / layout.dbu:.3f} {worst[1]} {worst[2]}")
    for name, value in lines:
        check.report(name, value)
    if pairs:
        check.note(f"{len(beyond)} standard cell(s) are over {reach_um:g} um from the nearest unused spare of "
                   f"some type ({pairs} cell and type pairs). {caused} of these pairs are within reach of the "
                   f"spares as placed, so only the used spares take them out of reach, and they are reported, "
                   f"not failed. Any other pair already fails the reach of the placement.")


def write_list(path, source, layout, tie_nets, used=None):
    dbu = layout.dbu
    cells = sorted({**layout.spares, **layout.ties}.items(),
                   key=lambda item: (int(item[1]["cluster"]), item[0] in layout.ties, item[0]))
    try:
        with open(path, "w") as out:
            out.write(f"# Spare cells of {source}, generated by scripts/spare_check.py\n")
            columns = "instance\tcell\tx_um\ty_um\torient\tcentre_x_um\tcentre_y_um\ttie_nets\tcluster"
            out.write(columns + ("\tused\n" if used is not None else "\n"))
            for name, cell in cells:
                if cell["place"] is None:
                    where = ["-"] * 5
                else:
                    x, y, orient = cell["place"]
                    centre_x, centre_y = cell["centre"]
                    where = [f"{x / dbu:.3f}", f"{y / dbu:.3f}", orient,
                             f"{centre_x / 2 / dbu:.3f}", f"{centre_y / 2 / dbu:.3f}"]
                nets = ",".join(tie_nets.get(name, [])) or "-"
                fields = [name, cell["master"]] + where + [nets, cell["cluster"]]
                if used is not None:
                    fields.append("yes" if name in used else "no")
                out.write("\t".join(fields) + "\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--list")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="spares that a metal-only fix connected, one instance a line")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        contents = read_cluster(args.cluster, macros)
        names = read_used(args.used) if args.used else None
        layout = read_def(args.layout, args.prefix, macros, ports=names is not None)
    except Unreadable as error:
        print(f"spare check: cannot read {error}", file=sys.stderr)
        sys.exit(2)

    check = Check()
    used = None if names is None else check_used_names(check, layout, names)
    check_counts(check, layout, contents, args.clusters, used)
    tie_nets = check_ties(check, layout, macros, used)
    check_reach(check, layout, contents, args.reach_um)
    if used is not None:
        check_reach_unused(check, layout, contents, args.reach_um, used)
    if args.list:
        try:
            write_list(args.list, args.layout, layout, tie_nets, used)
        except Unreadable as error:
            print(f"spare check: cannot write {error}", file=sys.stderr)
            sys.exit(2)

    for message in check.notes:
        print(f"note: {message}")
    for messages in check.failures.values():
        for message in messages[:SHOWN_FAILURES]:
            print(f"FAIL {message}")
        if len(messages) > SHOWN_FAILURES:
            print(f"FAIL and {len(messages) - SHOWN_FAILURES} more")
    if check.failures:
        summary = ", ".join(f"{len(messages)} {kind}" for kind, messages in check.failures.items())
        print(f"spare check: FAIL ({summary})")
        sys.exit(1)
    print("spare check: PASS")


if __name__ == "__main__":
    main()
