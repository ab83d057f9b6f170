#!/usr/bin/env python3
"""Hold the hand-off views to the routed design."""

import argparse
import collections
import pathlib
import re
import sys

import handoff_layout as layout
import handoff_liberty as liberty


class Fault(Exception):
    pass


def report(name, lines, faults):
    for line in lines:
        print(f"{name}: {line}")
    for fault in faults[:30]:
        print(f"{name}: FAIL {fault}")
    if len(faults) > 30:
        print(f"{name}: FAIL and {len(faults) - 30} more")
    print(f"{name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


# ---------------------------------------------------------------------------
# Port arcs

DERATE = re.compile(r"^set_timing_derate(?: -cell_delay)? -(early|late) ([\d.]+)$")


def read_derates(path):
    """Cell delay derates that apply to every cell, by side"""
    derates = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = DERATE.match(line.strip())
        if match:
            derates["min" if match.group(1) == "early" else "max"] = float(match.group(2))
    if set(derates) != {"min", "max"}:
        raise Fault(f"{path} gives no early and late cell derate")
    return derates


def read_flat(path):
    """{key: (value, detail)} of the arcs that flat timing measured"""
    path = pathlib.Path(path)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    found = {}

    def keep(key, value, detail, larger):
        if key not in found or (value > found[key][0] if larger else value < found[key][0]):
            found[key] = (value, detail)

    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] in ("setup", "hold") and len(fields) >= 7:
                kind, port, clock, edge, value, endpoint = fields[:6]
                keep((kind, port, clock, edge, "max" if kind == "setup" else "min"), float(value), endpoint, True)
            elif fields[0] == "output" and len(fields) >= 8:
                _, port, clock, edge, side, value, start = fields[:7]
                group = " ".join(fields[7:])
                # Paths that start at a port, or whose launch latency an
                # exception leaves out, are no clock to output arcs
                if "/" in start and group not in ("path delay", "asynchronous"):
                    keep(("output", port, clock, edge, side), float(value), start, side == "max")
            elif fields[0] == "through" and len(fields) >= 7:
                _, start, port, edge, side, value = fields[:6]
                keep(("through", port, start, edge, side), float(value), start, side == "max")
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Fault(f"{path}:{number}: unread line {line!r}")
    if not found:
        raise Fault(f"{path} holds no arcs")
    return found


def model_arcs(path, slew, load, derates):
    """{key: value} of a Liberty view at the slew and load. The view's delay
    arcs come without derate, which a timer reading it applies, so they get
    the SDC's cell derate here; its checks come with it."""
    try:
        arcs = liberty.arcs(liberty.read(path))
    except ValueError as error:
        raise Fault(str(error))
    found = {}
    for port, _, capacitance, related, kind, side, tables in arcs:
        point = {
            "related_pin_transition": slew,
            "constrained_pin_transition": slew,
            "input_net_transition": slew,
            "total_output_net_capacitance": load + capacitance,
        }
        for edge, table in tables.items():
            try:
                value = table.at(point)
            except KeyError as error:
                raise Fault(f"{path}: {port} has a table over {error}, which the check does not set")
            if kind in ("output", "through"):
                value *= derates[side]
            key = (kind, port, related, edge, side)
            larger = side == "max" or kind == "hold"
            if key not in found or (value > found[key] if larger else value < found[key]):
                found[key] = value
    return found


def check_arcs(args):
    lines, faults = [], []
    derates = read_derates(args.sdc)
    lines.append(f"slew {args.slew:g} ps, load {args.load:g} fF, cell derate {derates['max']:g} late and "
                 f"{derates['min']:g} early on delay arcs, limit {args.limit:g} ps")
    if args.static and not args.static_sdc:
        faults.append("ports are set aside as held by case analysis, but no mode's constraints are given")
    for sdc in args.static_sdc:
        text = pathlib.Path(sdc).read_text()
        for port in args.static:
            if not re.search(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?[^\]]*(?<![\w\[])" + re.escape(port)
                             + r"(?![\w\[])", text, re.M):
                faults.append(f"{sdc} does not hold {port} by case analysis")
    for corner, lib, flat_file in args.corner:
        model = model_arcs(lib, args.slew, args.load, derates)
        flat = read_flat(flat_file)
        worst = {}
        static = {}
        for key, value in model.items():
            if key not in flat:
                faults.append(f"{corner}: flat timing has no {' '.join(key)} arc, which the view gives ({value:.1f} ps)")
                continue
            difference = flat[key][0] - value
            if key[1] in args.static:
                if key[1] not in static or abs(difference) > abs(static[key[1]]):
                    static[key[1]] = difference
                continue
            group = (key[0], key[4])
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, key, value, flat[key])
            if abs(difference) > args.limit:
                faults.append(f"{corner}: {' '.join(key)} is {value:.1f} ps in the view and "
                              f"{flat[key][0]:.1f} in flat timing ({flat[key][1]})")
        faults += [f"{corner}: the view lacks the {' '.join(key)} arc of flat timing ({value:.1f} ps, {detail})"
                   for key, (value, detail) in flat.items() if key not in model]
        for port, difference in sorted(static.items()):
            lines.append(f"{corner} {port}: held by case analysis in every mode, not judged, "
                         f"worst flat - view {difference:+.2f} ps")
        counts = collections.Counter((key[0], key[4]) for key in model if key[1] not in args.static)
        for group in sorted(counts):
            if group in worst:
                difference, key, value, (flat_value, _) = worst[group]
                lines.append(f"{corner} {group[0]:<7} {group[1]} {counts[group]:>5} arcs, worst flat - view "
                             f"{difference:+.2f} ps at {key[1]} ({key[2]} {key[3]}: view {value:.1f}, flat {flat_value:.1f})")
    return report("arcs", lines, faults)


# ---------------------------------------------------------------------------
# Pins and blockages

def read_pin_order(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            raise Fault(f"{path}:{number}: unread line {line!r}")
        rows.append((int(fields[0]), fields[1], fields[2], fields[4], float(fields[5]), float(fields[6])))
    if not rows:
        raise Fault(f"{path} lists no pins")
    return rows


def same_box(a, b, tolerance=0.0006):
    return all(abs(x - y) <= tolerance for x, y in zip(a, b))


def check_pins(args):
    lines, faults = [], []
    try:
        abstract = layout.read_lef(args.lef)
        routed = layout.read_def(args.def_file, tuple(args.supply_layers))
    except layout.LayoutError as error:
        raise Fault(str(error))
    die = routed["die"]
    if die[:2] != (0.0, 0.0) or not same_box((0, 0) + abstract["size"], die):
        faults.append(f"the LEF is {abstract['size']} um, the DEF's die {die}")

    supplies = {"POWER", "GROUND"}
    lef_pins = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in supplies}
    def_pins = {name: pin for name, pin in routed["pins"].items() if pin["use"] not in supplies}
    faults += [f"pin {name} is in the DEF but not in the LEF" for name in sorted(set(def_pins) - set(lef_pins))]
    faults += [f"pin {name} is in the LEF but not in the DEF" for name in sorted(set(lef_pins) - set(def_pins))]
    edges = collections.Counter()
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes, def_shapes = lef_pins[name]["shapes"], def_pins[name]["shapes"]
        if len(lef_shapes) != 1 or len(def_shapes) != 1:
            faults.append(f"pin {name} has {len(lef_shapes)} LEF and {len(def_shapes)} DEF shapes, not one each")
            continue
        (lef_layer, lef_box), (def_layer, def_box) = lef_shapes[0], def_shapes[0]
        edge = layout.edge_of(lef_box, die)
        if lef_layer != def_layer:
            faults.append(f"pin {name} is on {lef_layer} in the LEF and {def_layer} in the DEF")
        if not same_box(lef_box, def_box):
            faults.append(f"pin {name} is at {lef_box} in the LEF and {def_box} in the DEF")
        if edge is None or edge != layout.edge_of(def_box, die):
            faults.append(f"pin {name} is not on one edge of the die in both views")
        edges[(edge, lef_layer)] += 1
    lines.append(f"{len(lef_pins)} signal pins, " + ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(edges.items(), key=str)))

    # Pin order
    rows = read_pin_order(args.pin_order)
    listed = [row[2] for row in rows]
    faults += [f"the pin order lacks {name}" for name in sorted(set(lef_pins) - set(listed))]
    faults += [f"the pin order names {name}, which the LEF lacks" for name in sorted(set(listed) - set(lef_pins))]
    if len(listed) != len(set(listed)):
        faults.append("the pin order names a pin twice")
    runs = {"south": 0, "north": 0, "west": 1, "east": 1}
    last = {}
    for number, edge, name, layer, x, y in rows:
        if name not in lef_pins or len(lef_pins[name]["shapes"]) != 1:
            continue
        pin_layer, box = lef_pins[name]["shapes"][0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if layout.edge_of(box, die) != edge or pin_layer != layer or not same_box(centre, (x, y), 0.001):
            faults.append(f"pin order line {number}: {name} {edge} {layer} ({x}, {y}) is "
                          f"{layout.edge_of(box, die)} {pin_layer} {centre} in the LEF")
        position = centre[runs.get(edge, 0)]
        if edge in last and position <= last[edge][1]:
            faults.append(f"pin order line {number}: {name} stands before {last[edge][0]} along the {edge} edge")
        last[edge] = (name, position)
    lines.append(f"pin order lists {len(rows)} pins")

    # Blockages: no signal pin under one of its layer, and where asked, the
    # blockage covers all the rest of the die
    blocked = collections.defaultdict(list)
    for layer, box in abstract["obstructions"]:
        blocked[layer].append(box)
    covered = []
    for name, pin in lef_pins.items():
        for layer, box in pin["shapes"]:
            if any(layout.overlap(box, obstruction) for obstruction in blocked.get(layer, [])):
                faults.append(f"pin {name} lies under a {layer} blockage")
    for layer in args.covered:
        pins = [box for pin in lef_pins.values() for pin_layer, box in pin["shapes"] if pin_layer == layer]
        total = layout.area(blocked.get(layer, [])) + layout.area(pins)
        if abs(total - layout.area([die])) > 1e-3:
            faults.append(f"{layer}: blockage and pins cover {total:.3f} um2 of the die's {layout.area([die]):.3f}")
        covered.append(layer)
    if covered:
        lines.append(f"blockage on {', '.join(covered)} held to cover the die but for the pins")

    # Supply straps
    for layer in args.supply_layers:
        if layer in routed["signal_layers"]:
            faults.append(f"the DEF has signal wiring on {layer}, which the LEF leaves unblocked")
        if blocked.get(layer):
            faults.append(f"the LEF blocks {layer}, where the supply pins lie")
    for net in (name for name, pin in abstract["pins"].items() if pin["use"] in supplies) if args.supply_layers else []:
        lef_boxes = sorted(tuple(round(v, 3) for v in box) for layer, box in abstract["pins"][net]["shapes"] if layer in args.supply_layers)
        def_boxes = sorted(tuple(round(v, 3) for v in box) for layer, box in routed["stripes"].get(net, []))
        if not def_boxes:
            faults.append(f"the DEF has no {'/'.join(args.supply_layers)} strap of {net}")
        elif lef_boxes != def_boxes:
            faults.append(f"{net}: the LEF's {len(lef_boxes)} {'/'.join(args.supply_layers)} shapes are not the DEF's {len(def_boxes)} straps")
        else:
            per_layer = collections.Counter(layer for layer, _ in routed["stripes"][net])
            lines.append(f"{net}: {', '.join(f'{count} {layer}' for layer, count in sorted(per_layer.items()))} straps as in the DEF")
    return report(f"pins {abstract['name']}", lines, faults)


# ---------------------------------------------------------------------------
# Instances

def netlist_instances(path, module):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    text = re.sub(r"\\\S+", "name", path.read_text())
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise Fault(f"{path} has no module {module}")
    declarations = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri", "parameter", "localparam"}
    count = 0
    for statement in match.group(1).split(";")[1:]:
        words = statement.split()
        if words and words[0] not in declarations:
            if not re.match(r"\S+\s+\S+\s*\(", statement.strip()):
                raise Fault(f"{path}: unread statement {statement.strip()[:80]!r}")
            count += 1
    return count


def check_count(args):
    figures = read_figures(args.database)
    for name in ("instances", "physical_only"):
        if name not in figures:
            raise Fault(f"{args.database} gives no {name}")
    count = netlist_instances(args.netlist, args.module)
    lines = [f"{args.module}: {count} instances in the netlist, {figures['instances']:.0f} in the routed database "
             f"({figures['physical_only']:.0f} of them taps and fill)"]
    faults = [] if count == figures["instances"] else [f"the netlist has {count} instances, the database {figures['instances']:.0f}"]
    return report("count", lines, faults)


# ---------------------------------------------------------------------------
# GDS

def check_gds(args):
    import klayout.db as db

    text = pathlib.Path(args.def_file).read_text() if pathlib.Path(args.def_file).is_file() else None
    if text is None:
        raise Fault(f"{args.def_file} is missing")
    placed = len(re.findall(rf"^\s*- \S+ {re.escape(args.cell)} ", text, re.M)) if args.cell else 0
    if not pathlib.Path(args.gds).is_file():
        raise Fault(f"{args.gds} is missing")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    lines, faults = [f"{pathlib.Path(args.gds).name}: top cell {', '.join(tops)}"], []
    if tops != [args.top]:
        faults.append(f"the top cells are {tops}, not {args.top}")
    elif args.cell:
        index = layout.cell_by_name(args.cell) if layout.has_cell(args.cell) else None
        if index is None:
            faults.append(f"there is no {args.cell} cell")
        else:
            top = layout.cell(args.top)
            instances = sum(1 for inst in top.each_inst() if inst.cell_index == index)
            shapes = sum(layout.cell(index).shapes(layer).size() for layer in layout.layer_indexes())
            lines.append(f"{instances} {args.cell} instances in the GDS, {placed} in the DEF, {shapes} shapes in the cell")
            if instances != placed or placed == 0:
                faults.append(f"{instances} {args.cell} instances in the GDS, {placed} in the DEF")
            if shapes == 0:
                faults.append(f"the {args.cell} cell is empty, so its layout was not merged")
    if layout.cell(args.top) is not None and layout.cell(args.top).bbox().empty():
        faults.append(f"{args.top} has no layout")
    return report("gds", lines, faults)


# ---------------------------------------------------------------------------
# Constraints

SOURCES = re.compile(r"^\s*(source|read_sdc|package|load|open)\b|\binfo\s+script\b|\[\s*file\s|\$::|\benv\(")


def read_figures(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise Fault(f"{path}: unread line {line!r}")
        figures[fields[0]] = float(fields[1])
    return figures


def slacks(figures, path):
    found = {key: value for key, value in figures.items() if key.endswith("_ps")}
    if not found:
        raise Fault(f"{path} gives no slack")
    return found


def check_sdc(args):
    lines, faults = [], []
    path = pathlib.Path(args.handoff_sdc)
    if not path.is_file():
        raise Fault(f"{path} is missing")
    text = path.read_text().splitlines()
    faults += [f"{path.name} line {number} reaches outside the file: {line.strip()}"
               for number, line in enumerate(text, 1) if not line.lstrip().startswith("#") and SOURCES.search(line)]
    if not text or "Generated" not in "".join(text[:3]):
        faults.append(f"{path.name} does not say at its top that it is generated")

    project = slacks(read_figures(args.project), args.project)
    handoff = slacks(read_figures(args.handoff), args.handoff)
    if set(project) != set(handoff):
        faults.append(f"the sessions report {sorted(project)} and {sorted(handoff)}")
    for key in sorted(set(project) & set(handoff)):
        difference = handoff[key] - project[key]
        line = f"{key.replace('_ps', '')}: project {project[key]:.3f}, hand-off {handoff[key]:.3f} ps"
        if abs(difference) > args.same:
            faults.append(f"{path.name} {line}")
        lines.append(f"{path.name} {line}")
    return report("sdc", lines, faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    arcs = commands.add_parser("arcs", help="the top's Liberty port arcs against flat timing of the same arcs")
    arcs.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "LIBERTY", "FLAT_ARCS"))
    arcs.add_argument("--sdc", required=True, help="the constraints the view was written from, for the derates")
    arcs.add_argument("--slew", type=float, required=True, help="input slew of the flat session, ps")
    arcs.add_argument("--load", type=float, required=True, help="output load of the flat session, fF")
    arcs.add_argument("--limit", type=float, required=True, help="largest difference, ps")
    arcs.add_argument("--static", nargs="*", default=[],
                      help="ports that every mode holds by case analysis, whose arcs no mode times")
    arcs.add_argument("--static-sdc", nargs="*", default=[], help="each mode's constraints, which must hold them")

    pins = commands.add_parser("pins", help="a LEF abstract's pins and blockages against the DEF and the pin order")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--pin-order", required=True)
    pins.add_argument("--covered", nargs="*", default=[], help="layers whose blockage must cover the die but the pins")
    pins.add_argument("--supply-layers", nargs="*", default=[], help="layers whose straps are the supply pins")

    count = commands.add_parser("count", help="a netlist's instances against the routed database's")
    count.add_argument("--netlist", required=True)
    count.add_argument("--module", required=True)
    count.add_argument("--database", required=True, help="figures of a session on the routed database")

    sdc = commands.add_parser("sdc", help="a hand-off SDC: standalone, with the project SDC's worst slacks")
    sdc.add_argument("--handoff-sdc", required=True)
    sdc.add_argument("--project", required=True, help="slacks of the project's SDC on the routed level")
    sdc.add_argument("--handoff", required=True, help="slacks of the hand-off SDC, read alone at the same corner")
    sdc.add_argument("--same", type=float, default=0.01, help="largest difference, ps")

    gds = commands.add_parser("gds", help="the GDS: its top cell, and a macro cell placed as in the DEF with its layout")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--cell", help="macro cell whose layout must be merged in")

    args = parser.parse_args()
    try:
        status = {"arcs": check_arcs, "pins": check_pins, "count": check_count, "sdc": check_sdc,
                  "gds": check_gds}[args.command](args)
    except (Fault, OSError) as error:
        print(f"{args.command}: FAIL {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
