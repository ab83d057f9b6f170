#!/usr/bin/env python3
"""Hold the spare-cell clusters of a routed layout to their cluster file, their tie-offs and their reach."""

import argparse
import collections
import re
import sys

SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")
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

def def_statements(path, handle, header):
    """Statements of COMPONENTS, SPECIALNETS and NETS as token lists; the routing of nets is skipped."""
    section = None
    tokens = []
    routing = False
    start = 0
    for number, line in enumerate(handle, 1):
        if section is None:
            words = line.split()
            if words and words[0] in SECTIONS:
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
            elif word == "+" and section != "COMPONENTS":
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


def read_def(path, prefix, macros):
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
        for section, number, tokens in def_statements(path, handle, header):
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

    for section in ("COMPONENTS", "NETS"):
        if section not in header:
            raise Unreadable(f"{path}: no {section} section")
    if missing:
        examples = ", ".join(f"{master} ({name})" for master, name in list(missing.items())[:3])
        more = f" and {len(missing) - 3} more" if len(missing) > 3 else ""
        raise Unreadable(f"{path}: no LEF holds {examples}{more}")
    return layout


# Reach

def reach(rows, spares):
    """Worst Manhattan distance from a point to its nearest spare, and that point's index."""
    spares = sorted(spares)
    last = len(spares) - 1
    worst, worst_index = -1, None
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
            distance = min(left[position], best - x)
            if distance > worst:
                worst, worst_index = distance, point
    return worst, worst_index


# Checks

class Check:
    def __init__(self):
        self.failures = collections.defaultdict(list)

    def fail(self, kind, message):
        self.failures[kind].append(message)

    @staticmethod
    def report(name, value):
        print(f"{name} {value}")


def check_counts(check, layout, contents, clusters):
    found = collections.defaultdict(collections.Counter)
    for spare in layout.spares.values():
        found[spare["cluster"]][spare["master"]] += 1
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
            if found[cluster][master] != contents.get(master, 0):
                check.fail("count", f"cluster {cluster} holds {found[cluster][master]} {master}, "
                                    f"not {contents.get(master, 0)}")
    for name in layout.strays:
        check.fail("count", f"{name} has the spare prefix but not the cluster naming")
    for name, cell in sorted({**layout.spares, **layout.ties}.items()):
        if cell["place"] is None:
            check.fail("count", f"{name} is not placed")


def check_ties(check, layout, macros):
    """Spare inputs on tie nets of their own cluster, spare outputs open. Returns the tie nets of each cell."""
    roles = {master: pin_roles(macro) for master, macro in macros.items()}
    verdicts = {}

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
    tied = total = 0
    for name, spare in sorted(layout.spares.items()):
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
                check.fail("tie-off", f"tie cell {name} drives no net")
            for net in nets:
                verdict(net)
        tie_nets[name] = []

    check.report("spare_inputs_tied", f"{tied}/{total}")
    return tie_nets


def check_reach(check, layout, contents, reach_um):
    rows = collections.defaultdict(list)
    for index, (x, y) in enumerate(layout.cell_points):
        rows[y].append((x, index))
    for row in rows.values():
        row.sort()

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


def write_list(path, source, layout, tie_nets):
    dbu = layout.dbu
    cells = sorted({**layout.spares, **layout.ties}.items(),
                   key=lambda item: (int(item[1]["cluster"]), item[0] in layout.ties, item[0]))
    try:
        with open(path, "w") as out:
            out.write(f"# Spare cells of {source}, generated by scripts/spare_check.py\n")
            out.write("instance\tcell\tx_um\ty_um\torient\tcentre_x_um\tcentre_y_um\ttie_nets\tcluster\n")
            for name, cell in cells:
                if cell["place"] is None:
                    where = ["-"] * 5
                else:
                    x, y, orient = cell["place"]
                    centre_x, centre_y = cell["centre"]
                    where = [f"{x / dbu:.3f}", f"{y / dbu:.3f}", orient,
                             f"{centre_x / 2 / dbu:.3f}", f"{centre_y / 2 / dbu:.3f}"]
                nets = ",".join(tie_nets.get(name, [])) or "-"
                out.write("\t".join([name, cell["master"]] + where + [nets, cell["cluster"]]) + "\n")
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
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        contents = read_cluster(args.cluster, macros)
        layout = read_def(args.layout, args.prefix, macros)
    except Unreadable as error:
        print(f"spare check: cannot read {error}", file=sys.stderr)
        sys.exit(2)

    check = Check()
    check_counts(check, layout, contents, args.clusters)
    tie_nets = check_ties(check, layout, macros)
    check_reach(check, layout, contents, args.reach_um)
    if args.list:
        try:
            write_list(args.list, args.layout, layout, tie_nets)
        except Unreadable as error:
            print(f"spare check: cannot write {error}", file=sys.stderr)
            sys.exit(2)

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
