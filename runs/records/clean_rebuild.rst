Clean rebuild and release run
=============================

Commit cc5fc2d was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt both levels from RTL: synthesis, floorplan, grid,
placement, scan, clock tree, routing, the routed ECO, fill and GDS of the
slice and its views, the same for the top with the slices merged, flat timing
in func, bist and shift at SS and FF with the clock-pin slews, the port
budgets, and the own checks on the final netlists. The layout stages took 7.8
minutes on four threads and gave the same figures as the working build of the
same flow, to the tenth of a picosecond.

The first call asked for ``--release`` and ``--record`` together, which the
sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). ``make signoff`` was called
again in the same clone with its default ``--record``. Its layout stages found
their inputs unchanged and did not run again; the own checks and both sign-off
runs did, side by side. The slice's run passed, and the top's failed only the
levels check, because it had started before the slice's run had judged the
slice's GDS::

    SIGNOFF PASS mfa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail mfa_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL mfa_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Without that check the top's power and IR drop also left the slices out
(7.65 mW). ``make signoff`` now runs the slice first. In the same clone the
top's run was made again (``make signoff-mfa_top``), and then ``make handoff``
and ``signoff run --release`` on each level::

    SIGNOFF PASS mfa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mfa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

The top's release run, started after its passing run had written the
record, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, every mode and corner (ps)
     - +103.7
     - +16.1 (slice views)
   * - hold slack (ps)
     - +12.5
     - +10.6
   * - clock insertion, skew, port-register skew (ps)
     - 195.3, 18.2, 8.4
     - 478.6, 36.2, 10.7
   * - static IR drop
     - 0.17%
     - 1.97%
   * - power on the workload (mW)
     - 18.4
     - 154.6 (slices included)
   * - cells counted by sign-off
     - 22,797
     - 40,835 (223,211 in all levels)
   * - die (um2)
     - 10,131.6
     - 121,395.4
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.3%, 98.5%
     - 99.2%, 98.6%
   * - bench runs, simulated in the RTL (s)
     - 4.8 (workload only)
     - 26.8
   * - DRC windows drawn
     - 36 of 121
     - 249 of 1,242

Flat timing of the finished chip (``make flat-timing``)::

    report        setup WNS  setup TNS   hold WNS   hold TNS clock slew  worst clock pin
    func_SS            41.4        0.0       18.9        0.0      116.8  clkbuf_leaf_23_clock_leaf_0_out/A
    func_FF           286.0        0.0        9.2        0.0      106.2  u_slice5/clkbuf_1_1__f_clk/A
    bist_SS            41.4        0.0       18.9        0.0      116.8  clkbuf_leaf_23_clock_leaf_0_out/A
    bist_FF           286.0        0.0        9.2        0.0      106.2  u_slice5/clkbuf_1_1__f_clk/A
    shift_SS          914.9        0.0       18.9        0.0      116.8  clkbuf_leaf_23_clock_leaf_0_out/A
    shift_FF         1055.4        0.0        9.2        0.0      106.2  u_slice5/clkbuf_1_1__f_clk/A
    flat timing met, every clock pin's slew within 320 ps

Port budgets (``make port-budgets``) hold on every pin of all eight slices;
the full table is in record ``top_port_budgets``'s format::

    arrival_outputs    output   691.9     740    42.5      10  u_slice2/arr_ready
    control_inputs     input    417.0     550    46.0      10  u_slice7/dbg_req_queue[5]
    elig_inputs        input    605.2     800    50.9      30  u_slice4/elig_vector[41]
    bist_outputs       output   523.4     750    32.6       0  u_slice7/bist_fail[1]
    port budgets hold on every slice port

Own checks on the final netlists (``make own-final``): one test gate on every
functional path of all 32 macros, 12 of 12 bench runs on the routed netlists
(March C- 5,129 cycles), 0 unknown control outputs in 3,000 cycles after
reset, and 164 of 164 chains shift intact.

Hand-off (``make handoff``): every check of the views passes (25 checks: the
top's Liberty arcs against flat timing within 8 ps at SS, TT and FF, with the
test controls' arcs listed and not judged; LEF pins against DEF pins on both
levels; netlist against database instance counts; every SDC read alone gives
the project SDC's slacks; the merged GDS holds the eight slices). The manifest
lists 36 files with their sizes, checksums, stages and the commit, marked dirty because the run had rewritten the layout pictures and the record in the clone.

What went before
----------------

Two rehearsals of the same flow, in a clone of an earlier commit, found the
last faults. The slice's outline had grown by one site (100.926 um, over the
outline goal of 10,132 um2) because the review's RTL changes added cells, and
the floorplan now holds the frozen 1,828 sites by 364 rows. The top failed
``electrical`` on a scan input whose route the ECO had moved (447 ps against
320 at SS), and the ECO now repeats every long input from the row channel or
the west strip over 60% of its limit. Flat hold then failed by 4.3 ps on a
descriptor input, and the repair takes the data inputs 20 ps early. These
runs are in the run table.

Not checked here: the DRC outside the windows that the sign-off command
draws, and timing through the SRAMs beyond their typical-only views.
