#!/usr/bin/env python3
"""Hold a placed mfa_slice to its floorplan and scan targets.

Reads the placed DEF, the floorplan DEF (for the starting utilization), the
chain list of the stitching step, the layout settings and the kit's LEF files.
The pin order comes from the slice port table of doc/interface.rst.
"""
import argparse
import collections
import pathlib
import re
import sys

DBU_TRACK_M4 = 0.048
SOUTH_LAYER = "M5"
SUPPLY_LAYER = "M6"
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"}
WEST_MACROS = {"fakeram_256x64", "fakeram7_256x32"}
EAST_MACROS = {"fakeram7_256x34"}
MAX_ENABLE_PORT_FANOUT = 16


class Check:
    def __init__(self):
        self.failures = []

    def require(self, condition, message):
        if not condition:
            self.failures.append(message)

    def report(self, name, value):
        print(f"{name} {value}")


TIE_CELL = re.compile(r"TIE(LO|HI)")
SPARE_INPUTS = {"SDFH": ("CLK", "D", "SE", "SI"), "ICG": ("CLK", "ENA", "SE")}

def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            klass = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
            macros[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": klass.group(1) if klass else "", "pins": pins}
    return macros


def read_def(path):
    # Names are compared without DEF's escapes
    text = pathlib.Path(path).read_text().replace("\\", "")
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = [tuple(int(value) for value in match.groups()) for match in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]

    components = {}
    for statement in statements(def_section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}
    design["components"] = components

    pins = {}
    for statement in statements(def_section(text, "PINS")):
        name = re.match(r"- (\S+)", statement).group(1)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else name}
    design["pins"] = pins

    nets = {}
    for statement in statements(def_section(text, "NETS")):
        name = re.match(r"- (\S+)", statement).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"] = nets

    special_layers = set()
    for statement in statements(def_section(text, "SPECIALNETS")):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\w+) ", statement))
    design["special_layers"] = special_layers
    return design


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set (\w+) (\S+)\s*$", pathlib.Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2)
    return settings


def interface_order(path):
    """Port names of the slice port table, in table order, and their widths."""
    text = pathlib.Path(path).read_text()
    section = text.split("Slice ports\n-----------", 1)[1].split("\n\n\n", 1)[0]
    section = section.split("Pin order\n")[0]
    order = []
    for row in re.findall(r"^   \* - (.*?)\n     - .*?\n     - (\d+)", section, re.M):
        names = re.findall(r"``(\w+)``", row[0])
        order.extend((name, int(row[1])) for name in names)
    return order


def area(macro):
    return macro["width"] * macro["height"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    check = Check()
    lef = read_lefs(args.lefs)
    settings = read_settings(args.setup)
    placed = read_def(args.placed)
    dbu = placed["dbu"]
    halo = float(settings["macro_halo"])
    row_height = round(float(settings["row_height"]) * dbu)
    target = float(settings["target_utilization"])

    # Routing layers and supplies
    check.require(settings.get("routing_layers") == "M2-M6",
                  f"routing layers are {settings.get('routing_layers')}, not M2-M6")
    check.require(settings.get("pin_layer") == SOUTH_LAYER, f"pin layer is {settings.get('pin_layer')}")
    extra = placed["special_layers"] - ALLOWED_LAYERS
    check.require(not extra, f"supply wires on {sorted(extra)}")

    # Outline
    llx, lly, urx, ury = placed["die"]
    width, height = (urx - llx) / dbu, (ury - lly) / dbu
    check.report("die_um", f"{width:.2f} x {height:.2f}")
    check.require(0.9 < width / height < 1.1, f"die {width:.1f} x {height:.1f} um is not near square")
    rows = placed["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows))

    def utilization(design):
        cell_area = 0.0
        for component in design["components"].values():
            master = lef[component["master"]]
            if master["class"] in ("BLOCK",) or component["master"].startswith("TAPCELL"):
                continue
            cell_area += area(master)
        row_area = sum(row[2] * row[4] * row_height for row in design["rows"]) / dbu / dbu
        return 100.0 * cell_area / row_area

    start = utilization(read_def(args.floorplan_def))
    final = utilization(placed)
    check.report("start_utilization_pct", f"{start:.2f}")
    check.report("placed_utilization_pct", f"{final:.2f}")
    check.require(abs(start - 100 * target) <= 2.0,
                  f"starting utilization {start:.1f}% is not within 2 points of {100 * target:.0f}%")
    check.require(final <= 70.0, f"placed utilization {final:.1f}% is over 70%")

    # Macros
    core_urx = max(row[0] + row[2] * row[4] for row in rows)
    core_ury = max(row[1] for row in rows) + row_height
    macros = {name: component for name, component in placed["components"].items()
              if lef[component["master"]]["class"] == "BLOCK"}
    boxes = {}
    for name, component in macros.items():
        master = lef[component["master"]]
        x, y = component["x"], component["y"]
        box = (x, y, x + round(master["width"] * dbu), y + round(master["height"] * dbu))
        boxes[name] = box
        check.require(component["status"] in ("FIXED", "FIRM"), f"{name} is {component['status']}")
        check.require(llx <= box[0] and lly <= box[1] and box[2] <= urx and box[3] <= ury,
                      f"{name} leaves the die")
        check.require(round(y / dbu / DBU_TRACK_M4, 6).is_integer(),
                      f"{name} at y {y / dbu} um puts its M4 pins off track")
        signal_x = [rect[0] for use, rects in master["pins"].values() if use == "SIGNAL" for rect in rects]
        pins_left = max(signal_x) < master["width"] / 2
        if component["master"] in WEST_MACROS:
            check.require(component["orient"] == "FN", f"{name} is {component['orient']}, not mirrored (MY)")
            check.require(x == core[0], f"{name} is not flush with the core's west edge")
            check.require(pins_left, f"{name}: pins are not on its own left edge")
        elif component["master"] in EAST_MACROS:
            check.require(component["orient"] == "N", f"{name} is {component['orient']}, not R0")
            check.require(box[2] == core_urx, f"{name} is not flush with the core's east edge")
        else:
            check.require(False, f"{name} is an unknown macro {component['master']}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            check.require(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                          f"{first} overlaps {second}")
    check.report("macros", len(macros))
    check.require(len(macros) == 4, f"{len(macros)} macros, not 4")

    # Halos: no standard cell within the halo of a macro
    margin = round(halo * dbu) - 1
    intruders = 0
    for name, component in placed["components"].items():
        if name in macros or component["x"] is None:
            continue
        master = lef[component["master"]]
        cell = (component["x"], component["y"], component["x"] + round(master["width"] * dbu),
                component["y"] + round(master["height"] * dbu))
        for box in boxes.values():
            if cell[0] < box[2] + margin and box[0] - margin < cell[2] and \
               cell[1] < box[3] + margin and box[1] - margin < cell[3]:
                intruders += 1
    check.report("cells_in_halos", intruders)
    check.require(intruders == 0, f"{intruders} cells stand in a macro's halo")

    # Pins: south edge, M5, interface order, clock at the centre
    order = interface_order(args.interface)
    expected = []
    for name, width in order:
        if name == "clk":
            continue
        expected.extend([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)])
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] == "SIGNAL"}
    check.require(set(expected) | {"clk"} == set(signal_pins),
                  f"ports differ from the interface table: {sorted(set(signal_pins) ^ (set(expected) | {'clk'}))[:6]}")
    off_edge = [name for name, pin in signal_pins.items() if pin["y"] is None or pin["y"] > lly + dbu]
    check.require(not off_edge, f"{len(off_edge)} pins off the south edge, such as {off_edge[:3]}")
    wrong_layer = [name for name, pin in signal_pins.items() if pin["layer"] != SOUTH_LAYER]
    check.require(not wrong_layer, f"{len(wrong_layer)} pins not on {SOUTH_LAYER}, such as {wrong_layer[:3]}")
    by_x = [name for name, pin in sorted(signal_pins.items(), key=lambda item: item[1]["x"] or 0)
            if name != "clk"]
    check.require(by_x == [name for name in expected if name in signal_pins],
                  "pins are not in the interface order from west to east")
    clock_x = signal_pins.get("clk", {}).get("x") or 0
    check.require(abs(clock_x - (llx + urx) / 2) <= dbu, f"clk at {clock_x / dbu} um is not at the centre")
    supply_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.require({pin["net"] for pin in supply_pins.values()} >= {"VDD", "VSS"}, "no VDD or VSS pins")
    check.require(all(pin["layer"] == SUPPLY_LAYER for pin in supply_pins.values()),
                  f"supply pins not on {SUPPLY_LAYER}")
    check.report("signal_pins", len(signal_pins))

    # Scan chains, traced through the placed nets
    net_of = {}
    readers = collections.defaultdict(list)
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            readers[net].append((inst, pin))
    port_net = {name: pin["net"] for name, pin in placed["pins"].items()}
    chains = []
    for block in pathlib.Path(args.chains).read_text().split("chain ")[1:]:
        lines = block.split("\n")
        chains.append([line.strip().replace("\\", "") for line in lines[1:] if line.strip()])
    # Spare flops and clock gates have every input on a tie cell's net and
    # stand off the chains and the scan enable tree
    tie_nets = {net for net, connections in placed["nets"].items()
                if any(TIE_CELL.match(placed["components"].get(inst, {}).get("master", ""))
                       for inst, pin in connections)}
    spares = {name for name, component in placed["components"].items()
              if any(component["master"].startswith(kind) and
                     all(net_of.get((name, pin)) in tie_nets for pin in pins)
                     for kind, pins in SPARE_INPUTS.items())}
    check.report("tied_spare_flops_and_gates", len(spares))
    flops = {name for name, component in placed["components"].items()
             if component["master"].startswith("SDFH") and name not in spares}
    listed = [flop for chain in chains for flop in chain]
    check.report("scan_chains", len(chains))
    check.report("scan_chain_lengths", f"{min(map(len, chains))}..{max(map(len, chains))}")
    check.require(len(chains) == int(settings["scan_chains"]), f"{len(chains)} chains")
    check.require(max(map(len, chains)) <= int(settings["scan_max_length"]), "a chain is over its length")
    check.require(set(listed) == flops and len(listed) == len(flops),
                  f"chains hold {len(listed)} flops of {len(flops)}")
    unswapped = [name for name, component in placed["components"].items()
                 if re.match(r"(DFF|ASYNC)", component["master"])]
    check.report("unswapped_flops", len(unswapped))

    # Repeaters that repair puts on a net: buffers, and inverters in pairs
    # (repair also takes the clock-class inverters, CKINVDC)
    def buffer_outputs(net):
        outputs = []
        for inst, pin in readers[net]:
            master = placed["components"].get(inst, {}).get("master", "")
            if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and (inst, "Y") in net_of:
                outputs.append((net_of[(inst, "Y")], "INV" in master))
        return outputs

    broken = []
    for index, chain in enumerate(chains):
        net = port_net[f"scan_in[{index}]"]
        for flop in chain:
            if (flop, "SI") not in net_of or not _reaches(net, net_of[(flop, "SI")], buffer_outputs):
                broken.append(f"chain {index} at {flop}")
                break
            net = net_of.get((flop, "QN"))
        else:
            if not _reaches(net, port_net[f"scan_out[{index}]"], buffer_outputs):
                broken.append(f"chain {index} does not reach scan_out[{index}]")
    check.require(not broken, f"chains broken: {broken[:3]}")

    # Clock roots: one domain a chain
    driver = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            if pin in ("Y", "GCLK"):
                driver[net] = inst

    def clock_root(flop):
        net = net_of[(flop, "CLK")]
        for _ in range(64):
            inst = driver.get(net)
            if inst is None:
                return net
            source = "CLK" if (inst, "CLK") in net_of else "A"
            net = net_of.get((inst, source), net)
        return net

    mixed = [index for index, chain in enumerate(chains) if len({clock_root(flop) for flop in chain}) > 1]
    check.require(not mixed, f"chains {mixed} mix clock domains")

    # Scan enable: every SE pin reaches the port through repeaters alone, upright
    enable = port_net["scan_en"]
    inverted = {enable: False}
    frontier = [enable]
    largest = 0
    while frontier:
        net = frontier.pop()
        largest = max(largest, len(readers[net]))
        for output, inverting in buffer_outputs(net):
            if output not in inverted:
                inverted[output] = inverted[net] != inverting
                frontier.append(output)
    tree = {net for net, odd in inverted.items() if not odd}
    se_pins = [(inst, "SE") for inst, component in placed["components"].items()
               if re.match(r"(SDFH|ICG)", component["master"]) and inst not in spares]
    loose = [inst for inst, pin in se_pins if net_of.get((inst, pin)) not in tree]
    gates = sum(1 for name, component in placed["components"].items()
                if component["master"].startswith("ICG") and name not in spares)
    check.report("enable_pins", len(se_pins))
    check.report("clock_gates", gates)
    check.report("enable_tree_nets", len(inverted))
    check.report("enable_port_fanout", len(readers[enable]) - 1)
    check.report("enable_largest_fanout", largest)
    check.require(not loose, f"{len(loose)} scan enable pins off the scan_en tree, such as {loose[:3]}")
    check.require(len(readers[enable]) - 1 <= MAX_ENABLE_PORT_FANOUT,
                  f"scan_en drives {len(readers[enable]) - 1} pins straight from its port, with no buffer tree")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("failed" if check.failures else "passed"))
    sys.exit(1 if check.failures else 0)


def _reaches(start, goal, buffer_outputs):
    """The goal net is the start net or lies behind repeaters on it, upright."""
    seen = {start: False}
    frontier = [start]
    while frontier:
        net = frontier.pop()
        if net == goal and not seen[net]:
            return True
        for output, inverting in buffer_outputs(net):
            if output not in seen and len(seen) < 256:
                seen[output] = seen[net] != inverting
                frontier.append(output)
    return False


if __name__ == "__main__":
    main()
