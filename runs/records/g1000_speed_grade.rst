Release 2.0: the 1 GHz speed grade
==================================

Release 2.0 builds release 1.3's function at 1 GHz (specification, section
"Release 2.0: 1 GHz speed grade"). Both levels are implemented again from
RTL, the slice from release 1.0's slice RTL and the top from the RTL with both
patches, in flows of their own (``flow/mfa_slice_g1000``,
``flow/mfa_top_g1000``) with the grade's constraints and build folders. The
flows start from the 850 MHz ones, and every change below is in the grade's
files alone.

The counting run is one uninterrupted ``make signoff-g1000`` of commit
e013f89 from a clean clone with an empty build folder (5,286 s on this machine, beside the release 1.3 clean run and CI). Before its
top's sign-off step the checkout took ``signoff/pending`` of commit 3eaef6f,
a change of that file alone, with the rows that a trial on the same layouts
had shown (below). A first clean run of c09a6dc built the same layouts and
passed the slice's sign-off, but the disk filled while its top's sign-off ran
(``OSError(28, 'No space left on device')`` in mutants and gatesim), and
the release 1.3 run beside it failed the same way. The trials before them ran
in build folders of their own from the commits named.

Attempt 1: the 850 MHz flows at 1 GHz
-------------------------------------

Commit 51273a1 ran the 850 MHz flows unchanged on the grade's constraints,
with the slice budgets at the top's 850 MHz share of the period. Synthesis
met the clock on ideal clocks (top worst +9.8 ps) with 19.9% SLVT in the
top's netlist. The slice met in sign-off at once (``--only
slack,electrical``: +32.6 ps setup, +11.7 ps hold), its worst paths being
output ports against their budget. The top missed in sign-off:

.. code-block:: text

   fail setup/func/SS: -0.008646 ns (at least 0), elig_vector[19] to
        u_elig_broadcast.vector[19]$_DFF_P_/D; 5 of 27545 endpoints miss

   640.0 1162.0   input external delay
    18.2 1182.7 v input30123/Y (BUFx3_ASAP7_75t_SL)
    20.0 1202.8 ^ _053948_/Y (INVx1_ASAP7_75t_R)
    13.7 1216.5 v _053949_/Y (NOR2x1_ASAP7_75t_SL)
   189.6 1406.1 v hold33352 ... hold33356 (five BUFx2 and a BUFx4)
         1446.7 ^ u_elig_broadcast.vector[19]$_DFF_P_/CLK

The eligibility inputs have 325 ps inside the block, and six hold buffers
took 190 ps of it at SS. The port register's clock came 69 ps before the
registers' mean at SS and 41 ps after it at FF, so hold at FF asked for
padding, and the repair added 20 ps more to every data input of ``clk``,
because in flat timing the slices' registers pull the mean earlier. Hold at FF
was then +43.2 ps on that path in the design's own timing. The rest of the
sign-off checks that were run passed (clocks 24 of 24, with 483.7 ps of
insertion and 19.7 ps of skew at the port registers).

The IR check at the first floorplan
-----------------------------------

The layout flow's IR run (``make ir-top-g1000``) on the first placed top
with 23.8 mW a slice and 9.9 mW of top logic (200 mW, the projection at
1 GHz plus 10%) read 1.64% on the 850 MHz grid. At release 1.3's power
(154.7 mW) the same run read 1.27% where sign-off read 1.97%, so sign-off's
figure would be about 2.54%, over the top's 2.5%. Grids tried inside the
outline, by the same run on the same placement:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop at 200 mW
   * - 850 MHz grid
     - 1.64%
   * - feed points every 2 um along each strap
     - 1.63%
   * - M7 strap pairs every 5 um
     - 1.22%
   * - M8 straps every 12.5 um
     - 0.75%
   * - both
     - 0.51%

M8 carries no signal, while more M7 straps take tracks from the far row's
wires over the slices, so the grade doubles the M8 straps alone. The bumps
and the sign-off's power sources are unchanged.

Attempt 2: spares in placement and the new grid
-----------------------------------------------

The spare clusters of release 1.2 were placed after the first global
placement and held (FIRM, their tie nets dont_touch), the M8 straps doubled
and the slice budgets rounded to 5 ps. Sign-off's timing met (+14.8 ps setup,
+11.3 ps hold), and flat timing met (+5.2 ps setup at SS, +10.4 ps hold at
FF) with every slice pin inside its budget. The spare check failed at both
levels on cells that the later stages add:

.. code-block:: text

   FAIL eco_repeater45754 is 121.365 um from the nearest spare SDFHx1_ASAP7_75t_R, over 25 um
   FAIL output2838 is 24.462 um from the nearest spare SDFHx1_ASAP7_75t_R, over 20 um

The routed ECO puts repeaters where the row channel crosses a column
channel, where no cell stood at placement, and the slice's port buffers come
with the clock tree stage. The clusters now go in after the clock tree, and
each row-channel crossing gets a cluster of its own 8 um east of the
crossing, clear of the repeaters' rows.

The slice rebudget
------------------

Flat timing of attempt 2 and the slice's own timing gave, for each port
group, the top's side and the most that the slice could take (specification,
section "Slice port budgets at 1 GHz"). Two rebudgets were tried on the full
chip:

* the 850 MHz rule, the top's side plus 20 ps (the registered inputs with 60
  to 90 ps of room), with 20 ps of setup asked at the tree: the top's repair
  at the clock tree ended at -99.1 ps and at global route at -52.6 ps, on
  slice pins held to the new budgets (``u_slice4`` ``copy0_valid`` into the
  free lanes' fence counts, configuration registers into ``u_slice6``);
* each budget midway between the two sides: the repair at the tree took its
  target to be out of reach (``RSZ-9960``) and stopped at -523.6 ps, with
  1,383 endpoints failing.

The rebudget therefore keeps the budgets at the top's share, which both sides
meet with room (the top's side 61 to 195 ps inside, the slice 20 to 263 ps).

Attempt 3: the counting configuration
-------------------------------------

With the clusters after the tree, the repair at global route takes the data
inputs of ``clk`` 5 ps early for hold instead of 20 ps (flat timing at FF had
left 25 to 39 ps of hold on them with 20 ps), and the repair on the
extracted routes keeps 10 ps of setup in hand. A first try also asked 20 ps
of setup at the tree and at global route, and the repair at the tree then
took its target to be out of reach, so those aim at no slack. The trial of
this configuration gave the counting run's layouts exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
     - Counting run
   * - top setup in sign-off (SS)
     - -8.6 ps
     - +14.8 ps
     - +13.8 ps
   * - top hold in sign-off (FF)
     - +12.5 ps
     - +11.3 ps
     - +7.5 ps
   * - slice setup / hold in sign-off
     - +32.6 / +11.7 ps
     - 
     - +37.6 / +12.6 ps
   * - flat timing, setup func SS / hold func FF
     - 
     - +5.2 / +10.4 ps
     - +30.3 / +12.4 ps (shift FF +9.0)
   * - clock-pin slew, flat (SS / FF)
     - 
     - 113.4 / 78.7 ps
     - 110.8 / 89.4 ps
   * - spare check, slice / top
     - no spares
     - fail / fail
     - pass / pass
   * - IR trial at 200 mW
     - 1.64%
     - 0.75%
     - 0.75%

Counting run
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells after synthesis
     - 23,043
     - 44,514
   * - standard cells placed (spares and ties included)
     - 28,347
     - 74,451
   * - SLVT share of the final netlist
     - 2.5%
     - 7.0%
   * - spare clusters, spares, inputs tied
     - 30, 420, 990 of 990
     - 61, 915, 2,074 of 2,074
   * - reach of the spares (limit)
     - 19.60 um (20)
     - 23.87 um (25)
   * - endpoints a one-gate fix at full reach does not fit (NAND2, XOR2, AO22)
     - 5.6%, 7.3%, 8.3% of 18,189
     - 0.5%, 0.6%, 0.8% of 40,789
   * - power on the workload
     - 21.66 mW
     - 182.5 mW in all (173.3 mW the slices)
   * - static drop (share)
     - 0.20% (0.5%)
     - 1.63% (2.5%)
   * - hold buffers added by repair (tree, routes)
     - 
     - 6,573 and 4,809

Sign-off: SIGNOFF PASS on ``mfa_slice_g1000`` (28 passed) and SIGNOFF OPEN
on ``mfa_top_g1000`` (25 passed; open: bench, coverage, mutants and
gatesim). The top's clock reaches its registers 491.2 ps after the pin at
SS, with 40.4 ps of skew and 14.6 ps at the port registers. Every open item
is the locked testbench's run ``regs``:

.. code-block:: text

   fail run/test=regs: BENCH FAIL, after: ERROR cycle 26363 (26363300): regs
        credit_err clear cycle: no apb_pclk edge in the phase band

The run sweeps the cycle in which a ``STATUS`` write clears ``credit_err``,
and each step waits up to eight ``apb_pclk`` cycles for an edge that lands
between a quarter and three quarters of a ``clk`` period after a ``clk``
edge. The bench starts ``apb_pclk`` 3.3 ns in with a 10 ns period, and at
exactly 1.000 ns every edge lands at 0.8 of a ``clk`` period, so the run
stops before it checks anything. The same compiled bench passes that run at
0.990 ns and at 1.176 ns. Coverage and mutants need every run to pass first,
and gatesim runs it on both netlists, so those stay open too. The bench is
locked; release 1.3's coverage and mutants are of the same RTL and bench. The own checks passed in the same run: flat timing in every mode at SS and
FF with the clock-pin slews, the slice port budgets in func and bist
(closest group the arrival outputs, 592.7 ps against 630), the placed-design
check, the spare check at both levels, and one gate on every macro. The
bench on the routed netlists passed all twelve runs at 0.990 ns
(``bench-phase-g1000`` of that commit), and stopped at run ``regs`` at
1.000 ns as above, before the reset check and the scan shift ran. Commit
13c07e6 therefore runs the bench at 0.990 ns inside ``make own-final-g1000``
and keeps the 1.000 ns bench as ``make bench-1ghz-g1000``. Run in the counting run's build, it passed: one
gate, 12 of 12 runs on the routed netlists, 0 unknown control outputs in
3,000 cycles with ``ID`` 0x4D46_4103, and a shift through all 164 chains.

The run ended with ``make handoff HANDOFF_RELEASE=2.0``, which built every
view of the grade into ``build/handoff-2.0/``; 24 of its 25 checks passed,
and the arcs check failed on one port, so the make ended with status 2:

.. code-block:: text

   arcs: FAIL TT: setup rst_n clk rise max is 289.8 ps in the view and 268.0 in flat timing
   arcs: FAIL FF: setup rst_n clk rise max is 256.1 ps in the view and 206.3 in flat timing
   arcs: FAIL FF: setup rst_n clk fall max is 232.2 ps in the view and 223.1 in flat timing

The flat figure is a path from ``rst_n`` through the reset synchronizer's
bypass to a flop's data input, under the reset's set_max_delay, which exists
only with ``scan_mode`` high; shift holds ``rst_n`` there, so no mode times
it. At SS the view and flat timing agree (392.8 ps). Cutting those paths in
the view's session took them out of timing but left the view's arc as it
was, so the timing model computes the arc its own way, and the view stays
the pessimistic side by up to 49.9 ps at FF. ``signoff/pending`` lists it.

Release 1.3 after the grade
---------------------------

The grade changed files that release 1.3's build reads (the Makefile's
include, ``ci.mk``, ``handoff.mk``, ``tools/netlist_bench.sh``), each keeping
the 850 MHz defaults. One clean ``make signoff`` of commit e013f89 from an
empty build folder then ended with status 0 in 7,802 s (with the grade's runs
beside it, and its top's sign-off run held for 11 minutes while the grade's
ran, so that the two never shared the memory): SIGNOFF PASS on ``mfa_slice``
(28), ``mfa_slice_eco2`` (29) and ``mfa_top_eco3`` (30), flat timing +42.6
ps setup and +9.2 ps hold with 117.0 and 106.2 ps of clock-pin slew, the port
budgets, the own checks, and the 1.3 hand-off's 25 checks. Its figures equal
the release 1.3 column of the README (top +19.0 and +10.6 ps, 1.97%, 154.65
mW, 40,970 cells). Later commits change the grade's make file and
``signoff/pending`` rows of the grade alone. In that run's build, ``make
eco3-mutants`` caught all 14 hand-written mutants of release 1.3's logic
(each through the bench's run ``regs``), the first time in a clean build.

Release runs
------------

In the counting run's build, ``signoff run --release`` passed on
``mfa_slice_g1000`` (29 passed). On ``mfa_top_g1000`` it ended SIGNOFF FAIL
with 26 passed (record 19 of 19) and bench, coverage, mutants and gatesim failed, the same
four items at run ``regs``, because a release run takes no pending row.

CI (``.ci/run`` from a clean clone with an empty home folder) passed in
1,512 s on e013f89, beside the sign-off runs, and in 1,105 s on 282c031.

What went unchecked
-------------------

Timing through the SRAMs rests on their typical-only views and is an
estimate. A one-gate fix at full reach fits fewer paths at 1 GHz than at
850 MHz (slice 5.6 to 8.3% of endpoints against 0.3 to 1.6%), so a metal-only
fix in the slice's critical cones may need a nearer spare or a second gate's
worth of slack.
