#!/usr/bin/env python3
"""Write a placeholder LEF and Liberty view of mfa_slice for top floorplanning.

The ports come from the slice port table of doc/interface.rst. Every signal
pin is on M5 along the south edge, with clk at the centre, and the supply pins
are M6 straps across the block, as the slice flow builds them. The Liberty
views, one a corner, time each pin against clk by the slice's own port budgets: an input
must arrive within its budget after the clock edge and an output is valid a
budget before the next one, so the top's side of every path gets the share
that the slice leaves it. The slice flow's views replace these once written.
"""

import argparse
import re
from pathlib import Path

M5_PITCH = 0.048
M5_OFFSET = 0.012
M5_WIDTH = 0.024
PIN_LENGTH = 0.5
PIN_TRACKS = 3
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 4.32
STRAP_OFFSET = 1.504
INPUT_CAP_FF = 0.6
UNTIMED = {"clk", "scan_en", "scan_mode"}
SCAN = {"scan_in", "scan_out"}


def slice_ports(rst_path):
    """(name, direction, width) of every slice port, in table order."""
    text = Path(rst_path).read_text()
    start = text.index("Slice ports\n-----------")
    end = text.index("Pin order\n---------", start)
    rows = re.findall(r"^   \* - (.+?)\n     - (.+?)\n     - (\d+)\n",
                      text[start:end] + "\n", re.M)
    ports = []
    for names, directions, width in rows:
        names = re.findall(r"``(\w+)``", names)
        directions = [d.strip() for d in directions.split(",")]
        if len(directions) == 1:
            directions = directions * len(names)
        for name, direction in zip(names, directions):
            ports.append((name, {"in": "input", "out": "output"}[direction],
                          int(width)))
    if not ports:
        raise SystemExit(f"no slice ports found in {rst_path}")
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def pin_sites(count, width):
    """x centres on M5 tracks, clk in the middle and the rest around it."""
    first = round((width / 2 - count / 2 * PIN_TRACKS * M5_PITCH - M5_OFFSET)
                  / M5_PITCH)
    return [M5_OFFSET + (first + PIN_TRACKS * i) * M5_PITCH for i in range(count)]


def write_lef(path, ports, width, height):
    signal = [b for b in bits(ports) if b[0] != "clk"]
    half = len(signal) // 2
    ordered = signal[:half] + [("clk", "input")] + signal[half:]
    sites = pin_sites(len(ordered), width)
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO mfa_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for (name, direction), x in zip(ordered, sites):
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x - M5_WIDTH / 2:.3f} 0.000 {x + M5_WIDTH / 2:.3f} {PIN_LENGTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    for net, shift in (("VDD", 0.0), ("VSS", STRAP_WIDTH + STRAP_SPACING)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;"]
        y = STRAP_OFFSET + shift
        while y + STRAP_WIDTH < height - 0.5:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + STRAP_WIDTH:.3f} ;")
            y += STRAP_PITCH
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;",
              f"      RECT 0.000 {PIN_LENGTH + 0.1:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END mfa_slice", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def scalar_group(name, value):
    return f"{name} (scalar) {{ values (\"{value:.1f}\") ; }}"


def timing_lines(name, direction, budget, hold):
    """Arcs against clk: setup and hold for inputs, clock to output for outputs."""
    if name in UNTIMED:
        return []
    if direction == "input":
        return [
            "timing () { related_pin : \"clk\" ; timing_type : setup_rising ; "
            + scalar_group("rise_constraint", budget) + " "
            + scalar_group("fall_constraint", budget) + " }",
            "timing () { related_pin : \"clk\" ; timing_type : hold_rising ; "
            + scalar_group("rise_constraint", hold) + " "
            + scalar_group("fall_constraint", hold) + " }",
        ]
    return [
        "timing () { related_pin : \"clk\" ; timing_type : rising_edge ; "
        + scalar_group("cell_rise", budget) + " " + scalar_group("cell_fall", budget) + " "
        + scalar_group("rise_transition", 20.0) + " " + scalar_group("fall_transition", 20.0) + " }",
    ]


CORNERS = {"SS": (0.63, 100), "TT": (0.70, 0), "FF": (0.77, 25)}


def write_liberty(path, corner, ports, width, height, period, budget, scan_share, hold):
    voltage, temperature = CORNERS[corner]
    buses = sorted({w for _, _, w in ports if w > 1})
    lines = [
        f"library (mfa_slice_{corner}) {{",
        '  delay_model : table_lookup ;',
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1 ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        "  default_max_transition : 320 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
    ]
    for width_bits in buses:
        lines += [
            f"  type (bus{width_bits}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width_bits} ;",
            f"    bit_from : {width_bits - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += ["  cell (mfa_slice) {", f"    area : {width * height:.3f} ;",
              "    is_macro_cell : true ;", "    dont_touch : true ;", "    dont_use : true ;"]
    for name, direction, width_bits in ports:
        share = period * scan_share if name in SCAN else budget
        body = [f"direction : {direction} ;"]
        if direction == "input":
            body.append(f"capacitance : {INPUT_CAP_FF} ;")
        if name == "clk":
            body.append("clock : true ;")
        body += timing_lines(name, direction, period - share, hold)
        if width_bits == 1:
            lines.append(f"    pin ({name}) {{")
        else:
            lines.append(f"    bus ({name}) {{")
            lines.append(f"      bus_type : bus{width_bits} ;")
        lines += [f"      {line}" for line in body]
        lines.append("    }")
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--width", type=float, default=96.0)
    parser.add_argument("--height", type=float, default=96.0)
    parser.add_argument("--period", type=float, default=1176.0, help="clk period, ps")
    parser.add_argument("--budget", type=float, default=300.0,
                        help="the slice's budget for each data port, ps")
    parser.add_argument("--scan-share", type=float, default=0.3,
                        help="the slice's budget for each scan port, as a share of the period")
    parser.add_argument("--hold", type=float, default=20.0,
                        help="the earliest input arrival that the slice allows for, ps")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib-prefix", required=True,
                        help="the views go to PREFIX_SS.lib, PREFIX_TT.lib and PREFIX_FF.lib")
    args = parser.parse_args()
    ports = slice_ports(args.interface)
    for path in (args.lef, args.lib_prefix):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
    write_lef(args.lef, ports, args.width, args.height)
    for corner in CORNERS:
        write_liberty(f"{args.lib_prefix}_{corner}.lib", corner, ports, args.width, args.height,
                      args.period, args.budget, args.scan_share, args.hold)


if __name__ == "__main__":
    main()
