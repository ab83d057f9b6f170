#!/usr/bin/env python3
# Scan shift check, which traces every chain of a stitched gate-level netlist and then shifts it in the simulator

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from one_gate_check import (BUFFER_CELL, MACROS, VT_SUFFIX, NetlistError, flatten, kit_liberty,  # noqa: E402
                            read_liberty, read_verilog, top_module)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
INVERTING = re.compile(r"^(INV|CKINV)")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
MAX_LENGTH = 400
SHIFT_PERIOD_NS = 10.0
MARGIN = 64


def kit_model_files():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    files = [os.path.join(folder, name) for name in KIT_MODELS]
    for path in files:
        if not os.path.exists(path):
            raise NetlistError(f"no cell model {path}")
    return files


def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            names.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.MULTILINE))
    return names


def write_cell_shims(design, models, path):
    # The kit's models are for the regular threshold only, so each low-threshold cell in the netlist
    # gets a module of its own name around its regular twin.
    lines = ["// Low-threshold cells as their regular twins", ""]
    done = set()
    for _, cell, kind, _ in design.cells:
        if cell in done or cell in models or cell in MACROS:
            continue
        done.add(cell)
        twin = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if twin == cell or twin not in models:
            raise NetlistError(f"no simulation model for {cell}")
        # Liberty's internal pins (the clock gates' latch output IQ) are no ports
        pins = sorted(pin for pin in kind.pins if kind.pins[pin] in ("input", "output", "inout"))
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {kind.pins[pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_models(design, out):
    kit = kit_model_files()
    shims = os.path.join(out, "cell_shims.v")
    write_cell_shims(design, model_names(kit), shims)
    macros = [os.path.join(ROOT, "tb", "models", f"{name}.sv") for name in MACROS]
    return kit + [shims] + macros


def physical_stripped(netlists, out):
    # Fill, tap and decap cells have no pins and no simulation model
    stripped = []
    pattern = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\s*$")
    for path in netlists:
        copy = os.path.join(out, "stripped_" + os.path.basename(path))
        with open(path) as source, open(copy, "w") as target:
            for line in source:
                if not pattern.match(line):
                    target.write(line)
        stripped.append(copy)
    return stripped


# Chains

class Netlist:
    def __init__(self, design):
        self.design = design
        find = design.find
        self.drivers = {}
        for key, (port, direction, net) in design.ports.items():
            if direction == "input":
                self.drivers.setdefault(find(net), []).append(("port", key))
        for net, value in design.constant.items():
            self.drivers.setdefault(find(net), []).append(("const", value))
        for index, (path, cell, kind, pins) in enumerate(design.cells):
            for pin, net in pins.items():
                if kind.pins.get(pin.split("[")[0]) == "output":
                    self.drivers.setdefault(find(net), []).append(("cell", index, pin))

    def net(self, index, pin):
        net = self.design.cells[index][3].get(pin)
        return None if net is None else self.design.find(net)

    def name(self, net):
        return self.design.names[net]

    def back_through_buffers(self, net):
        # The port or cell pin that drives net, past buffers and inverters, and the inversions on the way
        inversions = 0
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return drivers, net, inversions
            driver = drivers[0]
            if driver[0] != "cell":
                return drivers, net, inversions
            path, cell, kind, pins = self.design.cells[driver[1]]
            if not BUFFER_CELL.match(cell):
                return drivers, net, inversions
            inversions += bool(INVERTING.match(cell))
            net = self.net(driver[1], next(pin for pin in pins if kind.pins[pin] == "input"))
        raise NetlistError(f"buffer loop at {self.name(net)}")

    def clock_port(self, index):
        # Clock root of a flop, back through buffers and clock gates
        net = self.net(index, "CLK")
        for _ in range(64):
            if net is None:
                return None
            drivers, net, _ = self.back_through_buffers(net)
            if len(drivers) != 1:
                return None
            if drivers[0][0] == "port":
                return drivers[0][1]
            if drivers[0][0] != "cell" or not self.design.cells[drivers[0][1]][1].startswith("ICG"):
                return None
            net = self.net(drivers[0][1], "CLK")
        return None


def trace_chain(netlist, out_key, scan_in, scan_en_port):
    # Walks from a chain output back to its input: (flops in shift order, inversions, source bit, fault)
    design = netlist.design
    net = design.find(design.ports[out_key][2])
    reader = out_key
    flops = []
    inversions = 0
    seen = set()
    while True:
        drivers, net, passed = netlist.back_through_buffers(net)
        inversions += passed

        def stop(fault):
            return flops[::-1], inversions, None, f"{reader} {fault}"

        if not drivers:
            return stop(f"is undriven ({netlist.name(net)})")
        if len(drivers) > 1:
            names = [d[1] if d[0] != "cell" else design.cells[d[1]][0] for d in drivers]
            return stop(f"is driven by {' and '.join(names)}")
        driver = drivers[0]
        if driver[0] == "const":
            return stop(f"is tied to 1'b{driver[1]}")
        if driver[0] == "port":
            if driver[1] in scan_in:
                return flops[::-1], inversions, scan_in[driver[1]], None
            return stop(f"comes from input port {driver[1]}")
        index, pin = driver[1], driver[2]
        path, cell, kind, pins = design.cells[index]
        if "SI" not in pins or not kind.sequential:
            return stop(f"comes from {path} ({cell}), which is not a scan flop")
        if index in seen:
            return stop(f"closes a loop at {path}")
        seen.add(index)
        enable, _, _ = netlist.back_through_buffers(netlist.net(index, "SE"))
        if len(enable) != 1 or enable[0][0] != "port" or enable[0][1] != scan_en_port:
            source = "nothing" if not enable else design.cells[enable[0][1]][0] if enable[0][0] == "cell" \
                else f"1'b{enable[0][1]}" if enable[0][0] == "const" else enable[0][1]
            return stop(f"comes from {path}, whose SE comes from {source}, not {scan_en_port}")
        flops.append(index)
        inversions += pin.endswith("N")
        reader = f"SI of {path}"
        net = netlist.net(index, "SI")
        if net is None:
            return stop("is not connected")


def port_bits(design, name):
    bits = {}
    for key, (port, direction, _) in design.ports.items():
        if port == name:
            found = re.match(r".*\[(\d+)\]$", key)
            bits[key] = int(found.group(1)) if found else 0
    return bits


def read_record(text):
    # Chain record of the stitcher: "chain INDEX LENGTH" then one flop a line, with an optional scope
    # and index offset (FILE,SCOPE,OFFSET) for a partition's record seen from the top
    parts = text.split(",")
    path = parts[0]
    scope = parts[1] if len(parts) > 1 else ""
    offset = int(parts[2]) if len(parts) > 2 else 0
    chains = {}
    current = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 3:
                current = int(words[1]) + offset
                chains[current] = (int(words[2]), [])
            elif current is not None and len(words) == 1:
                name = words[0].replace("\\", "")
                chains[current][1].append(f"{scope}/{name}" if scope else name)
            else:
                raise NetlistError(f"{path}: cannot read '{line.strip()}'")
    return chains


def trace_all(design, args):
    netlist = Netlist(design)
    scan_in = port_bits(design, "scan_in")
    scan_out = port_bits(design, "scan_out")
    problems = []
    if not scan_out:
        raise NetlistError("the top has no scan_out port")
    for port in ("scan_en", "scan_mode"):
        if not port_bits(design, port):
            problems.append(f"the top has no {port} port")
    if sorted(scan_in.values()) != sorted(scan_out.values()):
        problems.append(f"scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}")
    if sorted(scan_out.values()) != list(range(len(scan_out))):
        raise NetlistError("scan_out is not numbered from 0 up")

    chains = {}
    owner = {}
    for key, index in sorted(scan_out.items(), key=lambda item: item[1]):
        flops, inversions, source, fault = trace_chain(netlist, key, scan_in, "scan_en")
        shared = [flop for flop in flops if flop in owner]
        if shared:
            fault = f"shares {design.cells[shared[0]][0]} with chain {owner[shared[0]]}"
        if fault is None and source != index:
            fault = f"starts at scan_in[{source}]"
        for flop in flops:
            owner.setdefault(flop, index)
        if fault is None and len(flops) > args.max_length:
            fault = f"{len(flops)} flops, over {args.max_length}"
        if fault is None and not flops:
            fault = "holds no flop"
        clocks = {netlist.clock_port(flop) for flop in flops}
        if fault is None and None in clocks:
            fault = "a flop has no clock port"
        if fault is None and len(clocks) > 1:
            fault = f"mixes clocks {', '.join(sorted(clocks))}"
        chains[index] = {"flops": flops, "parity": inversions % 2, "fault": fault, "clocks": clocks}
        if fault:
            problems.append(f"chain {index}: {fault}")

    # Spare flops have every input on a tie cell's net and stand off the
    # chains; any other scan flop off a chain is a fault
    def tied_off(position):
        path, cell, kind, pins = design.cells[position]
        inputs = [pin for pin, direction in kind.pins.items() if direction == "input"]
        for pin in inputs:
            net = netlist.net(position, pin)
            drivers = netlist.drivers.get(net, []) if net is not None else []
            if len(drivers) != 1 or drivers[0][0] != "cell" or not TIE_CELL.match(design.cells[drivers[0][1]][1]):
                return False
        return bool(inputs)

    unchained = [position for position, (path, cell, kind, pins) in enumerate(design.cells)
                 if "SI" in pins and kind.sequential and position not in owner]
    spares = [position for position in unchained if tied_off(position)]
    stray = [design.cells[position][0] for position in unchained if position not in spares]
    if spares:
        print(f"note: {len(spares)} spare flop(s) with every input tied, off the chains, such as "
              f"{design.cells[spares[0]][0]}")
    if stray:
        problems.append(f"{len(stray)} scan flop(s) on no chain, such as {stray[0]}")
    plain = [path for path, cell, kind, pins in design.cells
             if kind.sequential and "SI" not in pins and "D" in pins]
    if plain:
        print(f"note: {len(plain)} flop(s) without scan, such as {', '.join(plain[:4])}")

    for record in args.chains or []:
        for index, (length, names) in read_record(record).items():
            if index not in chains:
                problems.append(f"chain {index} of the record {record} has no scan_out bit")
                continue
            traced = [design.cells[flop][0] for flop in chains[index]["flops"]]
            if length != len(names):
                problems.append(f"chain {index}: the record gives {length} flops and lists {len(names)}")
            if length != len(traced):
                problems.append(f"chain {index}: {len(traced)} flops traced, {length} recorded")
            elif traced != names:
                first = next(position for position, pair in enumerate(zip(traced, names)) if pair[0] != pair[1])
                problems.append(f"chain {index}: flop {first} is {traced[first]}, recorded {names[first]}")

    clocks = set()
    for chain in chains.values():
        clocks |= {clock for clock in chain["clocks"] if clock}
    return chains, problems, sorted({design.ports[key][0] for key in clocks})


# Testbench

def write_bench(design, top, chains, clocks, out, hold, max_length):
    count = max(chains) + 1
    longest = max((len(chain["flops"]) for chain in chains.values()), default=0)
    cycles = max(longest, max_length) + MARGIN
    lengths = ", ".join(str(len(chains[index]["flops"]) if not chains[index]["fault"] else -1)
                        for index in range(count))
    parities = "".join(str(chains[index]["parity"]) for index in range(count - 1, -1, -1))
    ports = {port: direction for port, direction, _ in design.ports.values()}

    connections = []
    for port, direction in sorted(ports.items()):
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif port in clocks:
            value = "clock"
        elif direction == "output":
            value = ""
        else:
            value = hold.get(port, "'0")
        connections.append(f"    .{port}({value})")

    text = f"""// Scan shift of every chain of {top}
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int MARGIN = {MARGIN};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] PARITY = {count}'b{parities};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] seen [CYCLES];

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  always #({SHIFT_PERIOD_NS / 2}) clock = ~clock;

  // Pattern bit of a chain in a cycle, from an integer hash
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] x;
    x = chain * 32'h9E37_79B1 + cycle * 32'h85EB_CA77 + 32'h0123_4567;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[0];
  endfunction

  // A bit driven before edge k is seen at scan_out after edge k + length
  function automatic bit intact(int chain, int lag, logic parity);
    for (int k = lag; k < CYCLES; k++) begin
      if (seen[k][chain] !== (pattern(chain, k - lag) ^ parity)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int failed;
    int found;
    failed = 0;
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clock);
      seen[k] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(c, k);
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] >= 0 && intact(c, LENGTH[c], PARITY[c])) begin
        $display("chain %0d: %0d flops, %s, pattern intact", c, LENGTH[c], PARITY[c] ? "inverted" : "true");
        continue;
      end
      failed++;
      found = -1;
      for (int lag = 0; lag <= CYCLES - MARGIN && found < 0; lag++) begin
        if (intact(c, lag, 1'b0) || intact(c, lag, 1'b1)) begin
          found = lag;
        end
      end
      if (found >= 0 && LENGTH[c] < 0) begin
        $error("chain %0d: pattern seen after %0d flops, where the trace found a fault", c, found);
      end else if (found >= 0) begin
        $error("chain %0d: pattern seen after %0d flops, expected %0d with parity %0d", c, found, LENGTH[c],
               PARITY[c]);
      end else begin
        $error("chain %0d: its pattern never emerges at scan_out", c);
      end
    end
    $display("scan shift: %0d chains, %0d cycles, %0d failed", CHAINS, CYCLES, failed);
    if (failed == 0) begin
      $display("scan shift: PASS");
    end else begin
      $error("scan shift: FAIL");
    end
    $finish;
  end

endmodule
"""
    with open(os.path.join(out, "scan_shift_tb.sv"), "w") as bench:
        bench.write(text)


def write_delays(design, out):
    # A small clock-to-output delay on every scan flop keeps the zero-delay clock tree free of races
    cells = sorted({VT_SUFFIX.sub("_ASAP7_75t_R", cell) for _, cell, kind, pins in design.cells
                    if "SI" in pins and kind.sequential})
    groups = "".join(f"""  (CELL
    (CELLTYPE "{cell}")
    (INSTANCE *)
    (DELAY (ABSOLUTE (IOPATH CLK QN (20) (20))))
  )
""" for cell in cells)
    with open(os.path.join(out, "scan_flops.sdf"), "w") as sdf:
        sdf.write(f"""(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "scan_shift_tb")
  (TIMESCALE 1ps)
{groups})
""")


def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    library = read_liberty(args.liberty or kit_liberty())
    netlists = [os.path.abspath(path) for path in args.netlist]
    modules = read_verilog(netlists)
    top = top_module(modules, args.top)
    design = flatten(modules, top, library)
    if args.models_only:
        with open(os.path.join(out, "models.f"), "w") as listing:
            listing.write("\n".join(write_models(design, out)) + "\n")
        return 0

    chains, problems, clocks = trace_all(design, args)
    print(f"scan chains of {top}: {len(chains)} traced, clocks {', '.join(clocks) or 'none'}")
    for index in sorted(chains):
        chain = chains[index]
        state = f"FAIL: {chain['fault']}" if chain["fault"] else "pass"
        print(f"  chain {index:3}: {len(chain['flops']):4} flops, parity {chain['parity']}  {state}")

    hold = dict(item.split("=", 1) for item in args.hold or [])
    write_bench(design, top, chains, clocks, out, hold, args.max_length)
    write_delays(design, out)
    files = write_models(design, out) + physical_stripped(netlists, out) + [os.path.join(out, "scan_shift_tb.sv")]
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")

    with open(os.path.join(out, "sim.log"), "w") as log:
        try:
            code = subprocess.run([os.path.join(ROOT, "tools", "scan_sim.sh"), out], stdout=log,
                                  stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(os.path.join(out, "sim.log")) as log:
        lines = log.read().splitlines()
    shown = [line for line in lines if line.startswith(("chain ", "scan shift:", "ERROR"))]
    passed = code == 0 and "scan shift: PASS" in lines
    print("simulation:")
    for line in (shown if shown else lines[-20:])[:200]:
        print(f"  {line}")
    if not passed:
        problems.append(f"the shift simulation failed (exit {code}, log {out}/sim.log)")

    if problems:
        print(f"FAIL: {len(problems)} problem(s)")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"PASS: {len(chains)} chains shift intact")
    return 0


# Self-test: a hand-stitched netlist, then the same with one fault each

SELF_TEST_NETLIST = """\
// Hand-stitched chains: one at the top, two in a partition, on two clocks,
// and a spare flop with every input tied, off the chains
module part (clk, pclk, scan_en, enable, d, scan_in, scan_out, q);
  input clk;
  input pclk;
  input scan_en;
  input enable;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire gclk;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire c1;
  wire c2;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gclk), .ENA(enable), .SE(scan_en), .CLK(clk));
  SDFHx1_ASAP7_75t_R f2 (.QN(n2), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(gclk));
  SDFHx1_ASAP7_75t_R f3 (.QN(n3), .D(n2), .SE(scan_en), .SI(n2), .CLK(gclk));
  SDFHx2_ASAP7_75t_R f4 (.QN(n4), .D(n3), .SE(scan_en), .SI(n3), .CLK(clk));
  BUFx2_ASAP7_75t_R u_out0 (.Y(scan_out[0]), .A(n4));
  BUFx4_ASAP7_75t_R u_clock1 (.Y(c1), .A(pclk));
  BUFx4_ASAP7_75t_SL u_clock2 (.Y(c2), .A(c1));
  SDFHx1_ASAP7_75t_SL f5 (.QN(n5), .D(n4), .SE(scan_en), .SI(scan_in[1]), .CLK(c2));
  assign scan_out[1] = n5;
  assign q = n5;
endmodule

module scan_demo (clk, pclk, rst_n, scan_en, scan_mode, scan_in, scan_out, d_in, q_out);
  input clk;
  input pclk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d_in;
  output q_out;
  wire n0;
  wire i0;
  wire n1;
  wire se;
  wire enable;
  wire tie;
  BUFx2_ASAP7_75t_R u_se (.Y(se), .A(scan_en));
  TIELOx1_ASAP7_75t_R spare_tie (.L(tie));
  SDFHx1_ASAP7_75t_R spare_flop (.D(tie), .SE(tie), .SI(tie), .CLK(tie));
  AND2x2_ASAP7_75t_R u_enable (.Y(enable), .A(d_in), .B(rst_n));
  SDFHx1_ASAP7_75t_R f0 (.QN(n0), .D(d_in), .SE(se), .SI(scan_in[0]), .CLK(clk));
  INVx1_ASAP7_75t_R u_inv (.Y(i0), .A(n0));
  SDFHx1_ASAP7_75t_L f1 (.QN(n1), .D(i0), .SE(se), .SI(i0), .CLK(clk));
  BUFx2_ASAP7_75t_R u_out (.Y(scan_out[0]), .A(n1));
  part u_part (.clk(clk), .pclk(pclk), .scan_en(se), .enable(enable), .d(n1), .scan_in(scan_in[2:1]),
    .scan_out(scan_out[2:1]), .q(q_out));
endmodule
"""

SELF_TEST_FAULTS = {
    "broken": (".SI(n2), .CLK(gclk)", ".SI(1'b0), .CLK(gclk)"),
    "shorted": ("assign scan_out[1] = n5;", "assign scan_out[1] = n4;"),
    "misordered": (".scan_out(scan_out[2:1])", ".scan_out({scan_out[1], scan_out[2]})"),
}

# Faults that only the trace sees, since every chain still shifts
SELF_TEST_TRACE_FAULTS = {
    "unchained": (".SI(tie), .CLK(tie));", ".SI(tie), .CLK(clk));"),
    # A spare flop that a fix took for logic but left off the chains. Its clock stays tied so that the
    # data input alone takes it out of the spare rule.
    "unstitched_used": ("spare_flop (.D(tie), .SE(tie)", "spare_flop (.D(d_in), .SE(tie)"),
}


def self_test(args):
    results = []
    cases = [("good", None, False)] + [(name, fault, False) for name, fault in SELF_TEST_FAULTS.items()] \
        + [(name, fault, True) for name, fault in SELF_TEST_TRACE_FAULTS.items()]
    for name, fault, trace_only in cases:
        folder = os.path.join(os.path.abspath(args.out), name)
        os.makedirs(folder, exist_ok=True)
        text = SELF_TEST_NETLIST if fault is None else SELF_TEST_NETLIST.replace(*fault)
        path = os.path.join(folder, "netlist.v")
        with open(path, "w") as netlist:
            netlist.write(text)
        print(f"== {name}")
        case = argparse.Namespace(**{**vars(args), "netlist": [path], "out": folder, "top": "scan_demo",
                                     "chains": None})
        try:
            code = check(case)
        except NetlistError as error:
            print(f"FAIL: {error}")
            code = 1
        with open(os.path.join(folder, "sim.log")) as log:
            shifted = "scan shift: PASS" in log.read()
        shifts = fault is None or trace_only
        results.append((name, code, (code == 0) == (fault is None) and shifted == shifts))
    print("self-test (a fault must fail the trace, and the simulation unless every chain still shifts):")
    for name, code, expected in results:
        print(f"  {name:15} exit {code}  {'as expected' if expected else 'NOT AS EXPECTED'}")
    return 0 if all(expected for _, _, expected in results) else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a stitched gate-level netlist")
    parser.add_argument("netlist", nargs="*", help="gate-level Verilog files, partitions included")
    parser.add_argument("--top", help="top module, by default the one that no other instantiates")
    parser.add_argument("--out", required=True, help="build folder for the testbench and the log")
    parser.add_argument("--chains", action="append",
                        help="stitcher's chain record, as FILE or FILE,SCOPE,OFFSET (repeatable)")
    parser.add_argument("--liberty", action="append", help="Liberty file for pin directions (repeatable)")
    parser.add_argument("--max-length", type=int, default=MAX_LENGTH, help="longest chain allowed")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("--hold", action="append", help="PORT=VALUE for an input held during shift")
    parser.add_argument("--models-only", action="store_true",
                        help="write only the list of cell models that the netlist needs, as OUT/models.f")
    parser.add_argument("--self-test", action="store_true",
                        help="run a hand-stitched netlist and five faulty copies of it")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    if not args.netlist:
        parser.error("no netlist given")
    try:
        return check(args)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
