Lydney-MFA release notes
========================

Release 2.2
-----------

Release 2.2 is the 1 GHz speed grade of release 1.5, built with the flows,
constraints and limits of release 2.1 from release 1.5's patched RTL. Its
route ECO puts a repeater on every other net whose load the route stage
left over 80% of its slew limit, 16 of them in this layout. One
uninterrupted ``make signoff-g1000`` of commit 8ca5dca from an empty build
folder ended in SIGNOFF PASS on ``mfa_slice_g1000`` (28 passed, +47.4 ps
setup, +12.5 ps hold) and SIGNOFF OPEN on ``mfa_top_g1000`` (25 passed; open: bench, coverage, mutants, gatesim, +12.7 ps setup and
+12.8 ps hold by the slice views), with flat timing at +32.6 ps setup and
+8.5 ps hold, and every check of the grade's hand-off passing. The top's bench, coverage, mutants and gatesim stay
open at the locked bench's run ``regs``, as in releases 2.0 and 2.1 (record
``r15_bist_start``).

Release 1.5
-----------

Release 1.5 repairs one fault of release 1.4. A sweep visit or debug read
that was in the frame packer's second stage when a BIST run started took the
BIST pattern as a queue's state, so the documented BIST procedure could make
the block send frame descriptors, copies and free words for cells that were
never taken, and answer a debug read with test data. The packer now enters
reset in the same cycle as the SRAM wrappers switch to the test side. The
ports, registers (``ID`` still reads 0x4D46_4103), pin order, outline,
floorplan, constraints and limits are release 1.4's.

The repair and its bench case are a fourth patch after those of releases
1.1, 1.3 and 1.4, and the case fails on release 1.4's RTL. Both levels were
laid out again from the patched RTL with release 1.4's layout scripts, as
``mfa_slice_r15`` and ``mfa_top_r15``. The first clean run failed the top's
slew check on one pin (343.6 ps against 320 ps), so the top's route ECO now
also repeats every other net whose load the route stage left over 80% of
its limit.

One uninterrupted ``make signoff`` of commit 8ca5dca from an empty build
folder took 5,600 s and ended in SIGNOFF PASS on ``mfa_slice_r15`` (28
passed) and SIGNOFF PASS on ``mfa_top_r15`` (29 passed), record ``r15_bist_start``.
The slice meets at +90.9 ps setup and +11.0 ps hold, the top by the slice
views at +31.2 and +8.9 ps, and flat timing of the chip at +14.8 ps
setup at SS and +11.4 ps hold at FF, with every slice pin inside its port
budget. Power on the workload is 18.36 mW a slice and 154.5 mW in all,
and the static drop 0.18% in the slice and 1.39% at the top. The top's
bench catches 28 of 30 mutants and 20 of 20 in control logic (record
``r15_bist_start``). The hand-off views pass every check.

Release 2.1
-----------

Release 2.1 is the 1 GHz speed grade of release 1.4, built with the flows,
constraints and limits of release 2.0 from release 1.4's patched RTL. The
grade's route stage takes each output budget 30 ps shorter in its repairs,
because flat timing of the first build missed by 15.2 ps at ``elig_ready``,
whose reset gating now shares the synchronizer's output with the seven
valids. One uninterrupted
``make signoff-g1000`` of commit f07ce16 from an empty build folder ended in
SIGNOFF PASS on ``mfa_slice_g1000`` (28 passed, +30.2 ps setup, +12.6 ps
hold) and SIGNOFF OPEN on ``mfa_top_g1000`` (25 passed, +15.3 ps setup and
+10.9 ps hold by the slice views), with flat timing at +16.0 ps setup and
+13.4 ps hold and every check of the hand-off passing. The top's bench,
coverage, mutants and gatesim stay open at the locked bench's run ``regs``,
as in release 2.0 (record ``r14_turn_reset``).

Release 1.4
-----------

Release 1.4 repairs two faults of release 1.3. Arrivals that missed the frame
packer's slots could wait for ever while the sweep asked for the SRAM port in
every cycle (``CTRL.drain``, ``SWEEP.interval`` 1, and interval 2 in step with
the visits), so partial frames stayed open and ``STATUS.idle`` never rose
during a drain. The seven valid outputs stayed high for three edges after
``rst_n`` was asserted, and each such edge spent a receiver's credit. The
packer now hands the turn to the sweep only after an arrival has issued or
found the port free, and the valids take the reset synchronizer's output. The
ports, registers (``ID`` still reads 0x4D46_4103), pin order, outline,
floorplan, constraints and limits are release 1.3's.

The repair and four bench cases are a third patch after those of releases
1.1 and 1.3. Each case fails on release 1.3's RTL. Both levels were laid out
again from the patched RTL, as ``mfa_slice_r14`` and ``mfa_top_r14``, with the
spare clusters placed in the flow after the clock tree and the M8 straps at
12.5 um, so the metal-only ECO stages of releases 1.1 to 1.3 are no longer
built. They run at commit 53c7fa2.

One uninterrupted ``make signoff`` of commit 3beb363 from an empty build
folder took 5,978 s and ended in SIGNOFF PASS on ``mfa_slice_r14`` (28
passed) and ``mfa_top_r14`` (29 passed), record ``r14_turn_reset``. The slice
meets at +101.2 ps setup and +12.7 ps hold, the top by the slice views at
+46.6 and +13.6 ps, and flat timing of the chip at +45.5 ps setup at SS and
+13.2 ps hold at FF, with every slice pin inside its port budget. Power on
the workload is 18.25 mW a slice and 153.5 mW in all, and the static drop
0.17% in the slice and 1.38% at the top. The top's bench catches 28 of 30
mutants and 20 of 20 in control logic, and both survivors change nothing at
the ports (record ``r14_turn_reset``). The hand-off views pass every check.
``signoff run --release`` on the same layouts, with a bench part added to
run ``collisions`` after the counting run, passed on ``mfa_slice_r14`` (29
passed) and ``mfa_top_r14`` (30 passed, record 19 of 19).

Release 2.0
-----------

Release 2.0 is a 1 GHz speed grade of release 1.3 (configurations
``mfa_slice_g1000`` and ``mfa_top_g1000``). Its function, ports, pin order,
memories, outline and floorplan are release 1.3's, and ``clk`` runs at
1.000 ns in ``func`` and ``bist``. The south-edge budgets keep their share
of the period (descriptor and unicast lanes 400 ps, frame descriptor 451 ps,
buffer frees 502 ps), the eligibility vector keeps 640 ps, and the slice's
port budgets are the top's 850 MHz share of each. ``ID`` reads 0x4D46_4103,
as in release 1.3.

Both levels were built again from RTL in flows of their own. The spare
clusters of release 1.2 are part of the grade's placement, after the clock
tree, with one cluster at each crossing of the row and column channels. The
M8 straps of the supply mesh come at 12.5 um instead of 25 um, because the
IR check at the first floorplan projected 2.54% at the grade's power plus
10%, over the top's 2.5%. The top's repair asks less hold padding on the
data inputs (5 ps instead of 20 ps), which took the eligibility inputs from
-8.6 ps to a pass, and keeps 10 ps of setup in hand on the extracted routes.
The RTL is release 1.3's.

Release 2.0 was built by one uninterrupted ``make signoff-g1000`` of commit
e013f89 from an empty build folder (record ``g1000_speed_grade``). The
sign-off command ended in SIGNOFF PASS on ``mfa_slice_g1000`` (28 passed)
and SIGNOFF OPEN on ``mfa_top_g1000`` (25 passed, with bench, coverage,
mutants and gatesim open as below). Setup and hold meet in every mode and
corner: the slice +37.6 and +12.6 ps, the top by the slice views +13.8 and
+7.5 ps, and flat timing of the chip +30.3 ps setup at SS and +9.0 ps hold at
FF, with every slice pin inside its port budget. Power on the workload is
21.66 mW a slice and 182.5 mW in all, and the static drop 0.20% in the slice
and 1.63% at the top (1.97% at 850 MHz on the old mesh). SLVT cells are 2.5%
of the slice and 7.0% of the top. The spare check passes at both levels (30
and 61 clusters, reach 19.60 and 23.87 um), one gate holds on every macro,
the reset check finds no unknown control output, and all 164 chains shift.
``signoff run --release`` passed on ``mfa_slice_g1000`` (29 passed), and
on ``mfa_top_g1000`` it failed at the same four checks (26 passed), since a
release takes no pending row. Release 1.3 passed one clean ``make signoff``
again after the grade's changes to files its build reads, with the same
figures, and ``make eco3-mutants`` caught all 14 hand-written mutants of its
new logic in that run's build.

The locked testbench's run ``regs`` cannot pass at exactly 1.000 ns. Its sweep
of the ``credit_err`` clear waits for an ``apb_pclk`` edge between a quarter
and three quarters of a ``clk`` period after a ``clk`` edge, and with
``apb_pclk`` at exactly ten ``clk`` periods every edge lands at 0.8 of one, so
the run stops at cycle 26,363 before it checks anything. The same run passes
at 0.990 ns and at 1.176 ns, and all twelve runs pass on the routed netlists
at 0.990 ns (``make own-final-g1000``). ``signoff/pending`` lists the run,
so the top's verdict is open rather than passed.

Release 1.3
-----------

Release 1.3 lets bring-up software see a receiver that breaks the credit
protocol. A unicast lane that returns a credit while its count is already 8
loses that return, as before, and now sets the sticky bit
``STATUS.credit_err`` (bit 5), which software clears by writing one to it.
``ID`` reads 0x4D46_4103. The error is registered next to the lane counts
before it reaches the register file, so the bit reads 1 from the second
``clk`` cycle after the lost return, and a return lost in the cycle before a
clear is carried out survives it. ``rst_n`` clears the bit, a BIST run leaves
it, and both new registers are on the scan chains. Ports, slices, SRAM paths,
modes and the other registers are those of release 1.2, and the slice is
release 1.2's.

The change went into the routed 1.2 top as a metal-only ECO: 19 spare cells
of the 1.2 clusters and one cell that the fix frees were rewired on the metal
layers, and only the 57 nets that changed were routed again (with 13 that
the router moved aside). No cell was added,
removed, moved or resized, and the fill and every base layer are as they were.
A script picks each spare and each existing net that the fix taps from a gate
list (``flow/mfa_top_eco3/fix.txt``), proving every tapped net equal to the
signal that it stands for, and writes the ECO table that the layout stage
reads. The two new flops sit on leaf nets of the ``clk`` tree and are stitched
into chains 1 and 23, which grow to 368 and 369 flops; the hand-off carries
the updated chain list and marks the used spares in its spare list.

A flag set in the same cycle as the lost return could not be built: the
credit inputs arrive 470 ps into the cycle and the register file stands 300
um from the lanes, and that path missed setup by 271.8 ps at global route.
This is a finding of the spare plan, which budgets a fix within 25 um of its
cells, and the reason for the register at the lanes. The fix also used the
last ``AO22x1`` and ``NOR2x1`` within reach of the lane counts, so a second
fix there would reach spares about 40 um away.

Release 1.3 was built by one uninterrupted ``make signoff`` of commit 2ee5f26
from an empty build folder (record ``eco3_credit_err``): the slice and the
1.0 top from RTL to GDS, the 1.1 ECO, the 1.2 spare ECOs and the 1.3
metal-only ECO. The sign-off command ended in SIGNOFF PASS on ``mfa_slice``
(28 passed), ``mfa_slice_eco2`` (29 passed) and ``mfa_top_eco3`` (30
passed), whose ``frozen`` check holds the ports, pins, pin order, outline,
placement, base layers, clock tree (the two new sinks named) and the M8 and M9
layers of the routed 1.2 top with no cell added, removed, moved or resized and
70 nets rerouted, and whose equivalence check proves the rewired layout
against the new RTL's netlist. Through the fix, setup is +120.5 ps at SS and
hold +28.7 ps at FF; flat timing of the 1.3 chip meets in every mode (+42.6
ps setup, +9.2 ps hold), every slice pin holds its port budget, IR drop
(1.97%) and power (154.65 mW) are release 1.2's, and the project's own checks
pass on the 1.3 layout with scan shift through all 164 chains. ``make
handoff`` built the 1.3 views with the updated chain and spare lists, and
their checks pass. ``signoff run --release`` then passed on ``mfa_top_eco3``
(31 passed, record 19 of 19), and in the same build folder, one top run at a
time, the tops of releases 1.2, 1.1 and 1.0 passed their own configurations
(31, 31 and 30 passed).

The change was reviewed from its requirements, the specification and the ECO
description (design review, section "Review of the release 1.3 change", W1 to
W10). Its faults, tapped nets that equalled their signal only on the random
states tried and a first patch without the bench's cases, are fixed, and the
interface now says what happens when a lost return meets the clear or follows
a reset of the block alone.

Release 1.2
-----------

Release 1.2 adds clusters of spare cells to both levels, so that a later fix
can go in as a metal-only ECO that keeps every base layer. The function, the
registers and the ports are release 1.1's, and so is the testbench. Each
cluster holds two scan flops, a clock gate, inverters and buffers at two
strengths, NAND2, NOR2, XOR2, XNOR2, AOI21, OAI21 and AO22 (the library's
nearest to a mux), with every input tied low through the cluster's two tie
cells and every output open. The slice holds 30 clusters (480 cells, 1.78% of
its placed cells) and the top 62 (1,061 cells with the taps of one cluster in
a channel, 1.49%). Every standard cell lies within 20 um (slice) or 25 um
(top) of a spare of each type, and the specification gives how far a fix can
reach at SS and how a metal-only ECO uses a spare flop or clock gate. The
hand-off carries a list of the spare cells of each level.

The spares went in as base-layer ECOs: on the routed 1.0 slice and on the
routed 1.1 top, which reads the 1.2 slice's views. The clusters were placed by
query (a cluster at the units that a fix would most likely touch, then sites
on free rows that bring the most cells within reach), legalized with every
start cell held, and their tie nets routed incrementally. No start cell moved
or changed size, and the fill that a cluster displaced went back around it
under its own names. The spare flops are on no chain and off the clock tree,
so the scan chains and the tree's sinks are those of release 1.1. Releases
1.0 and 1.1 stay buildable, with their own sign-off targets and
``HANDOFF_RELEASE=1.0`` or ``1.1``.

Release 1.2 was built by one uninterrupted ``make signoff`` of commit c8a06e7
from an empty build folder (record ``eco2_spare_cells``): the slice and the
1.0 top from RTL to GDS, the 1.1 ECO, then the spare ECOs of both levels.
Flat timing of the 1.2 chip meets in every mode, every slice pin holds its
port budget in ``func`` and ``bist``, and the spare checks, the placed-design
checks and the project's own netlist checks pass on the 1.2 layouts. The
sign-off command ended in SIGNOFF PASS on ``mfa_slice_eco2`` (29 passed) and
``mfa_top_eco2`` (30 passed), whose ``frozen`` checks hold the ports,
pins, pin order, outline, placement, clock tree, logic and the M8 and M9
layers of the routed 1.0 slice and 1.1 top, apart from the spare and tie
cells, and meet their goals. ``make handoff`` built the 1.2 views with the
spare-cell lists, and their checks pass. ``signoff run --release`` then passed on
``mfa_slice_eco2`` (30 passed) and ``mfa_top_eco2`` (31 passed, record
19 of 19). The tops of releases 1.1 and 1.0 passed their own
configurations (30 and 29 passed) on the build of the first clean run of the
same commit, which made the same layouts.

The plan was reviewed from the change's requirements, the specification and
the flow alone (design review, section "Review of the release 1.2 spare
plan", V1 to V11). Its faults (the chain checks that would have failed on the
spares, a reach derivation that assumed a strong driver, the channel holes'
extra taps) are fixed, and its gaps in the specification are closed.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the clean run of commit c8a06e7 (record
``eco2_spare_cells``). Where the earlier release's differs, it is given after
it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - arrivals and copies a cycle, eligibility change to first copy, March
       C- on all 32 macros
     - as release 1.0
     - 2.00 and 4.00, 8 cycles, 5,129 cycles (unchanged)
   * - spare clusters and cells, share of the level's placed cells
     - near 1 to 2%
     - slice 30 and 480 (1.78%), top 62 and 1,061 with 7 taps (1.49%)
   * - reach from every standard cell to a spare of each type
     - 20 um slice, 25 um top
     - 19.4 um and 24.2 um
   * - cells added, removed, moved and resized; nets rerouted
     - goals: slice 480, 0, 0, 0 and 250; top 1,061, 0, 0, 0 and 1,300
     - slice 480, 0, 0, 0 and 171; top 1,054 (taps not counted), 0, 0, 0 and 852
   * - slice setup and hold, every mode and corner
     - 0 ps
     - +103.9 ps, +12.5 ps (1.0: +103.7 ps, +12.5 ps)
   * - top setup and hold by the slice views
     - 0 ps
     - +19.6 ps, +10.6 ps (1.1: +19.4 ps, +10.6 ps)
   * - flat setup and hold of the chip
     - 0 ps
     - +40.4 ps (func SS), +9.2 ps (func FF) (1.1: +40.6 ps, +9.2 ps)
   * - clock pin slew in flat timing
     - at most 320 ps
     - 117.0 ps at SS, 106.2 ps at FF (unchanged)
   * - slice port budgets in flat timing, func and bist at SS and FF
     - every pin inside
     - every pin inside, the closest group (arrival inputs, early) by 19.1 ps
   * - bench runs, reset check and scan shift on the final netlists
     - 12 of 12, 0 unknown, 164 of 164
     - 12 of 12, 0 in 3,000 cycles, 164 of 164 (604 tied spare flops off
       the chains)
   * - static IR drop, power on the workload
     - 0.5% slice, 2.5% top
     - 0.17% and 1.97%, 154.6 mW (unchanged; the spares add leakage only)
   * - cell area
     - 
     - slice 4,398.6 um2 (1.0: 4,330.8), top 10,157.7 um2 (1.1: 10,013.1)
   * - top cells
     - at most 82,000
     - 40,754 counted by sign-off, 72,067 placed (1.1: 71,013)
   * - SLVT share
     - at most 35%
     - slice 0.2%, top 3.9% (1.1: 4.0%)
   * - mutants caught (all, control), coverage
     - 26 of 30, 14 of 20, 90%
     - top 28 and 20, 99.2% and 98.6%; slice 27 and 19, 98.7% and 98.9%
   * - bench time of the twelve runs (``rtl_simulation_s``)
     - at most 40 s
     - 34.0 s (385,157 cycles, as 1.1)

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 stand. In addition:

* A one-gate fix with the farthest spare does not fit on the paths with the
  least setup slack: 1.6% of the slice's endpoints and 0.3% of the top's
  for an ``AO22x1`` at full reach, among them the top's ``free*_ready`` paths
  (16.6 ps). The cluster has no logic spare stronger than x1.
* A fix that needs several spares of one type may have to reach a second
  cluster: at the top 17% to 20% of the cells have their second spare of a
  type beyond 25 um, up to 117 um at the centre crossing.
* No fix has been built from the spares, so the specification's recipe for a
  metal-only ECO is not exercised by any run.

Release 1.1
-----------

Release 1.1 adds the read-only register ``UCAST_CREDITS`` at 0x01C, which
shows the credit count of each of the four unicast lanes (0 to 8, 0x0808_0808
after ``rst_n``), so that bring-up software can see why a lane has stopped.
``ID`` reads 0x4D46_4102 (0x4D46_4101 in release 1.0), and 0x01C no longer
answers with ``apb_pslverr``. Nothing else changes: no port, no slice, no SRAM
path and no other register. The interface specification gives the read's rule
in port terms (section Registers, and "Where requests meet").

The change went in as an ECO on the routed top of release 1.0, as a block gets
a change after hand-off. Its RTL and testbench changes stand as one patch in
``eco/``, which make applies to a copy of the frozen sources. The patched top
is synthesized, the changed cones of the register file's read data and error
(255 cells) are copied into the routed 1.0 database by query, the 164 cells of
the old cones are swept, the new cells are placed with every other cell held,
repaired on the new nets only, and routed incrementally. The ECO adds no flop,
so the scan chains and the clock tree are unchanged. The slices are not
touched. Release 1.0 stays buildable: its sources, flow and constraints are
unchanged, and its top keeps its own sign-off target.

Release 1.1 was built by one uninterrupted ``make signoff`` of commit 5d8ceb0
from an empty build folder (record ``eco1_ucast_credits``): the slice and the
1.0 top from RTL to GDS, then the ECO. Flat timing of the chip meets in every
mode, every slice pin holds its port budget in ``func`` and ``bist``, and the
project's own checks pass on the ECO's netlists. The sign-off command ended in
SIGNOFF PASS on ``mfa_slice`` (28 passed) and on ``mfa_top_eco1`` (30 passed),
whose ``frozen`` check holds the ports, pins, pin order, outline, placement,
clock tree and the M8 and M9 layers of the routed 1.0 top. ``make handoff``
built the 1.1 views from the ECO's database, and their checks pass. ``signoff
run --release`` then passed in the same build folder on ``mfa_slice`` (29
passed) and ``mfa_top_eco1`` (31 passed, its figures within the record, 19 of
19).

The change was reviewed from the requirements, the specification and the
change alone (design review, section "Review of the release 1.1 change",
U1 to U9). No fault was found in the RTL; the review's gaps in the
specification and the testbench are closed.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the clean run of commit 5d8ceb0. Where release 1.0's
differs, it is given after it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - arrivals and copies a cycle, eligibility change to first copy, March
       C- on all 32 macros
     - as release 1.0
     - 2.00 and 4.00, 8 cycles, 5,129 cycles (unchanged)
   * - cells added, removed, moved and resized by the ECO, nets rerouted
     - goals 400, 230, 0, 0 and 1,700
     - 382 (255 in the cones), 164, 0, 0 and 1,488
   * - worst path that the ECO added, SS
     - 0 ps
     - -512.7 ps before repair, +113.2 ps routed and extracted
   * - top setup and hold by the slice views
     - 0 ps
     - +19.4 ps, +10.6 ps (1.0: +16.1 ps, +10.6 ps)
   * - flat setup and hold of the chip
     - 0 ps
     - +40.6 ps (func SS), +9.2 ps (func FF) (1.0: +41.4 ps, +9.2 ps)
   * - clock pin slew in flat timing
     - at most 320 ps
     - 117.0 ps at SS, 106.2 ps at FF
   * - slice port budgets in flat timing, func and bist at SS and FF
     - every pin inside
     - every pin inside, the closest group (arrival inputs, early) by 19.1 ps
   * - bench runs, reset check and scan shift on the final netlists
     - 12 of 12, 0 unknown, 164 of 164
     - 12 of 12, 0 in 3,000 cycles, 164 of 164
   * - static IR drop, power on the workload
     - 2.5% top
     - 1.97%, 154.6 mW (unchanged)
   * - top cells
     - at most 82,000
     - 40,754 counted by sign-off, 71,013 placed (1.0: 70,795)
   * - mutants caught (all, control), coverage
     - 26 of 30, 14 of 20, 90%
     - top 28 and 20, 99.2% and 98.6%; slice 27 and 19, 98.7% and 98.9%
   * - bench time of the twelve runs (``rtl_simulation_s``)
     - at most 40 s
     - 26.8 s (385,157 cycles)

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below stand, apart from slice mutant 21, which the
slice's run ``records`` now catches, and the port budgets, which are now
judged in ``bist`` as well as ``func``. In addition:

* A register file that took the lane counts one cycle late would pass the
  testbench, because the read's ``clk`` cycle cannot be seen at the ports
  (design review, U9).
* The block's state, the credit counts among it, is defined only after an
  ``rst_n`` that follows the last scan shift (design review, U5); no run
  shifts a random state in.

Release 1.0
-----------

Release 1.0 is the first release of Lydney-MFA, the multicast frame aggregator
of one fabric ingress pipe, built in ASAP7 at 850 MHz as ``mfa_top`` with eight
copies of the hardened partition ``mfa_slice`` and 32 SRAM macros. The slice
is 100.872 x 100.440 um and the top 451.872 x 268.650 um.

The release was rebuilt from a clean clone of its commit, both levels from RTL
to GDS, and the sign-off command ran on both (the clean rebuild's sign-off
runs, record ``clean_rebuild``). Flat timing of the chip meets in every mode,
every slice pin holds its port budget, and the project's own checks pass on
the final netlists. The slice's sign-off run ends in SIGNOFF PASS in the modes
``func``, ``bist`` and ``shift`` at SS, TT and FF.

The top's first run passed every check but one: its check of the levels needs
a passing run of the slice on the same GDS, and the two runs had been started
side by side. Run again after the slice's had passed, it ends in SIGNOFF PASS,
with the slices' power in its figures. ``signoff run --release`` then passed on
both levels.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - RTL
     - The SystemVerilog of both levels, one module per file, frozen with the
       final outline. Five changes went in after the freeze, each with its
       reason in the specification's section "Final outline and RTL freeze":

       * the dispatcher's staging entries store their data inverted, for the
         top's size check
       * a BIST start is taken only when the block is empty and is refused
         with ``apb_pslverr`` otherwise (review case T1)
       * a debug read during the clear of the queue state answers zero words
         (T5)
       * a close without copies does not wait for a copy set (T8)
       * takes fill a record bank's update queue to two words at most (T8)

       The review cases are those of the design review, section "Review of
       the architecture changes".
   * - Testbench
     - The self-checking top-level testbench with its twelve runs (among them
       ``workload``, ``elig``, ``bist``, ``resets``, ``collisions`` and
       ``stress``), its scoreboard and sequential reference model, the unit
       testbenches, and SRAM models in which a write replaces the word. The
       runs carry directed sequences for the review's cases
       (``bist_start_held``, ``bist_start_race``, ``debug_read_in_clear``,
       ``shrink_behind_copy_sets``, ``shrink_behind_copies`` and
       ``scan_mode_reset``) and for mutants that earlier draws left
       (``slice_shed``, ``slice_stream``, ``credit_edge``, ``idle_probe`` and
       the three modes of ``port_race``).
   * - Reference model
     - A sequential model of the block in Python.
   * - Constraints
     - For each level, the clocks, derates and exceptions shared by every mode
       and one file for each of ``func``, ``bist`` and ``shift``, with the
       top's port budgets in a file of their own.
   * - Flow
     - Make rules and layout scripts for synthesis, scan, floorplan, power
       grid, placement, clock tree, routing, ECO, fill, GDS and the slice's
       views, and for flat timing of the chip with the slice port budget
       measurement. The project's own checks (one test gate at every SRAM
       path, scan shift through every chain, four-state reset, floorplan and
       threshold-voltage share) come with their bad inputs. The tool-specific
       parts stand in ``tools/``.
   * - Sign-off configuration
     - A configuration for each level, its limits and the list of open items.
   * - Documents
     - The specification, the interface specification, the unit boundaries,
       the design review, the integration notes, and the table of runs with a
       record of each run and the layout pictures.
   * - Hand-off views
     - Built by ``make handoff`` from the routed databases: GDS (the top's with
       the slices merged in), LEF abstracts (the top's with its M8 and M9
       supply pins), Liberty at SS, TT and FF, final netlists, one SPEF for
       each level, stand-alone SDC for each mode and corner, pin orders, the
       slice's port budgets and a manifest with the size, SHA-256, stage and
       commit of every file. The manifest is written only after the checks of
       the views pass. These compare the top view's port arcs with flat
       timing at each corner, the abstracts' pins and supply straps with the
       routed layout and the pin orders, the GDS top cells and slice
       instances with the layout, the netlists' instance counts with the
       databases, and the slack of each hand-off SDC with that of the
       project's constraints. Each check fails on its bad inputs
       (``make handoff-faults``).

Large binaries (GDS, netlists, SPEF, databases) are built and never committed.

Results
~~~~~~~

Every figure is from the clean rebuild. The rates and cycle counts come from
its bench runs on the final netlists, flat timing and the port budgets from
its flat timing of the chip, and the rest from its sign-off runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - arrivals and copies a cycle, sustained
     - at least 2.0 and 4.0
     - 2.00 and 4.00
   * - eligibility change to first copy
     - at most 10 cycles
     - 8
   * - March C- on all 32 macros, top-level netlist
     - at most 12,000 cycles
     - 5,129
   * - test gates on each functional SRAM path and the update loop
     - 1
     - 1 on every path of all 32 macros
   * - bench runs on the final netlists
     - 12 of 12
     - 12 of 12 pass
   * - unknown control outputs after reset, final netlists
     - 0
     - 0 in 3,000 cycles
   * - slice setup and hold, every mode and corner
     - 0 ps
     - +103.7 ps, +12.5 ps
   * - top setup and hold by the slice views, every mode and corner
     - 0 ps
     - +16.1 ps, +10.6 ps
   * - flat setup and hold of the chip
     - 0 ps
     - +41.4 ps (func SS), +9.2 ps (func FF)
   * - clock pin slew in flat timing
     - at most 320 ps
     - 116.8 ps at SS, 106.2 ps at FF
   * - slice port budgets in flat timing, func at SS and FF
     - every pin inside
     - every pin inside, the closest group (arrival inputs, early) by 19.0 ps
   * - clock insertion, skew and port-path spread at SS
     - 
     - slice 195.3, 18.2 and 8.4 ps, top 478.6, 36.2 and 10.7 ps
   * - static IR drop
     - 0.5% slice, 2.5% top
     - 0.17% slice, 1.97% top
   * - power on the workload
     - 
     - 18.4 mW a slice (SRAMs 15.3 mW), 154.6 mW the whole block
   * - synthesized cells
     - plan 24,000 slice and 41,000 top, at most twice that
     - 22,840 slice, 40,903 top
   * - placed standard cells
     - 
     - 27,020 slice, 70,795 top
   * - SLVT share of the final netlists
     - at most 35%
     - 0.2% slice, 3.9% top
   * - scan chains
     - at most 400 flops
     - slice 16 chains of 378 or 379 flops, top 36 of at most 369
   * - scan shift through every chain, final netlists
     - 164 of 164
     - 164 of 164
   * - mutants caught (all, control)
     - 26 of 30, 14 of 20
     - top 28 and 20, slice 26 and 19
   * - coverage, lines and branches
     - 90%
     - top 99.2% and 98.6%, slice 98.3% and 98.5%
   * - bench time of the twelve runs (``rtl_simulation_s``)
     - at most 40 s
     - 26.8 s

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAMs have a typical timing view only, which every corner reads with a
  10% derate in place of the 5% used elsewhere. Timing through the SRAMs,
  their power and the IR drop that it causes are estimates.
* The sign-off DRC runs on a draw of windows (36 of 121 for the slice, 249 of
  1,242 for the top), and markers in rules that stock blocks break too are not
  judged (about 24,500 in 11 rules at the slice and 250,000 in 16 at the top).
  The project runs no DRC of its own, and LVS ran as the sign-off command runs
  it.
* The top's Liberty views leave the arcs of ``scan_en`` and ``scan_mode``
  unjudged. Every mode holds both pins by case analysis, so no mode times
  their arcs, and the hand-off check lists them as held by case analysis. On
  the release layout they differ from flat timing by at most 2.0 ps at every
  corner. Their paths end inside the slices, where the slice's view and its
  netlist can differ more, and on an earlier layout the ``scan_mode`` arcs
  differed by 19.3 ps at SS. A chip that needs these arcs should take them
  from flat timing.
* The simulations of the routed netlists run without delays and judge function
  only.
* The twelve bench runs of the top took 26.8 s in the top's passing sign-off
  run, against the 40 s that the sign-off asks for. The runs were not made
  faster, and the figure moves with the machine's load. The top's first run on
  the same bench took 32.6 s, and versions of this bench within 1% of each
  other in cycles have taken 25.9 to 42.6 s in sign-off runs (run record *Top
  mutants and bench sequences*), so the margin rests on a lightly loaded
  machine.
* Mutants left uncaught in the sign-off runs, with the reasoning from the run
  records *Top mutants and bench sequences* and *Slice mutants and the
  workload run*:

  .. list-table::
     :header-rows: 1

     * - Level
       - Mutant
       - Reason
     * - top
       - 1, bit 2 of the frame packer's sequence value under ``s2_slot``
       - The slot select is one-hot, because no two valid slots ever hold one
         queue. When slot 7 is selected, the bits that the mutant drops are
         already 0. Only an edge with ``scan_en`` high out of reset loads two
         slots with one queue.
     * - top
       - 22, the reset term of column 1's eligibility replica clock enable
         inverted
       - Both replicas hold the last vector taken out of reset, and the
         slices take the replica only after the column leaves reset, when both
         are zero. Only an edge with ``scan_en`` high out of reset loads the
         port register without a take.
     * - slice
       - 21, the free bitmap's clear of record 342 on the return of any record
         of its group
       - The mutant can be seen, but only when a record of the group returns
         while 342, still held from the previous lap, lies ahead of the
         allocation pointer. No sequence of the bench reaches that, and
         neither did a trial that parks all 512 records.
     * - slice
       - 26, bit 30 of the held ``dbg_rsp_residue`` cleared one cycle after
         the response
       - The top's column register takes the response only in cycles with
         ``dbg_rsp_valid`` high, so no top output sees the held word.
     * - slice
       - 28, entry 0 of the reference-count engine's in-progress set taken as
         free only while it is done
       - The engine works with three entries and counts the rest in the
         record banks. Only the cycle in which some words leave moves.
     * - slice
       - 29, the take limit of an update queue lowered from two words to one
       - The queue still empties at the bank's rate, so only the cycles of
         some takes move.
     * - slice
       - control 109, the packer's round-robin pointer never steps
       - Every displaced frame is written back and read again, so every cell
         joins the same frame. Only the cycle of later takes moves.

  The specification sets no bound that the moved cycles of slice mutants 28,
  29 and 109 break. The sign-off holds ``scan_en`` at 0 in its gate-level runs,
  and the specification gives no outcome for an edge with it high outside
  shift mode, so no test was written for top mutants 1 and 22.

Earlier results
---------------

Releases 1.0 to 1.3 and 2.0 build and sign off at commit 53c7fa2 (``make
signoff``, ``make signoff-earlier`` and ``make signoff-g1000``), whose tree
holds their ECO stages and the grade's RTL of release 1.3.
Release 1.1 added the read-only register ``UCAST_CREDITS`` (record
``eco1_ucast_credits``) and release 1.2 the spare clusters of both levels
(record ``eco2_spare_cells``). The bench and the function of release 1.2 are
release 1.1's. The routed 1.2 top with its 62 spare clusters is pictured in
``runs/mfa_top_eco2_layout.png``, and the 1.2 slice with its 30 in
``runs/mfa_slice_eco2_layout.png``.

In the build folder of the release 1.3 clean run, the tops of releases 1.2,
1.1 and 1.0 were signed off one top run at a time (``make
signoff-mfa_top_eco2`` and the like, with 12 jobs and no ``--record``) and
passed their own configurations (31, 31 and 30 passed). ``make
signoff-earlier`` signs off these three tops one run at a time.

The twelve bench runs take 372,590 cycles at release 1.0 and 385,157 with the
release 1.1 sequences (``regs`` and ``bist`` longer), which release 1.2 keeps.
Release 1.3 adds about 12,000 cycles of ``credit_err`` sequences to the
``regs`` run. We found no waiting that checks nothing beyond 821 cycles of
settles (record ``bench_time``), because most cycles are APB transfers and
queue-state compares, each of them a check. The seconds move with the
machine's load: 26 s alone, 48 s and 42 s in loaded clean runs, 34.0 s in the
1.2 clean run and 28.4 s in the 1.3 clean run, against the 40 s that the
sign-off's note gives.

The table gives the three releases side by side. The release 1.2 column comes
from one uninterrupted ``make signoff`` of commit c8a06e7 from an empty build
folder (record ``eco2_spare_cells``), the release 1.1 column from that of
commit 5d8ceb0 (record ``eco1_ucast_credits``), and the release 1.0 column
from the clean rebuild of commit cc5fc2d (record ``clean_rebuild``). The
section below gives release 1.3's and 2.0's figures beside the same targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (c8a06e7)
     - Release 1.1 (5d8ceb0)
     - Release 1.0 (cc5fc2d)
     - Run
   * - Arrivals a cycle, sustained
     - at least 2.0
     - 2.00
     - 2.00
     - 2.00
     - bench run ``workload``, RTL and routed netlists
   * - Copies a cycle, sustained
     - at least 4.0
     - 4.00
     - 4.00
     - 4.00
     - bench run ``workload``, RTL and routed netlists
   * - Eligibility change to first copy
     - at most 10 cycles
     - 8
     - 8
     - 8
     - bench runs ``workload`` and ``elig``
   * - March C- on all 32 macros, top-level netlist
     - at most 12,000 cycles
     - 5,129
     - 5,129
     - 5,129
     - bench run ``bist`` on the routed netlists (``make own-final``)
   * - One gate on each functional SRAM path and the update loop
     - 1
     - 1 on every path of all 32 macros
     - 1 on every path of all 32 macros
     - 1 on every path of all 32 macros
     - ``scripts/one_gate_check.py`` on the routed netlists
   * - Bench runs on the routed netlists
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - ``make own-final``, ``own-final-eco1``, ``own-final-eco2``, ``own-final-eco3``
   * - Control outputs after reset, four-state
     - none unknown
     - 0 in 3,000 cycles
     - 0 in 3,000 cycles
     - 0 in 3,000 cycles
     - ``tools/xcheck.sh`` on the routed netlists
   * - Scan shift through every chain of the routed top
     - all 164 chains
     - 164 of 164 (604 tied spare flops off the chains)
     - 164 of 164
     - 164 of 164
     - ``scripts/scan_shift_check.py``
   * - Slice setup and hold, extracted, every mode, SS, TT and FF
     - 0 ps
     - +103.9 ps setup, +12.5 ps hold
     - +103.7 ps setup, +12.5 ps hold
     - +103.7 ps setup, +12.5 ps hold
     - slice sign-off run
   * - Top setup and hold by the slice views
     - 0 ps
     - +19.6 ps setup, +10.6 ps hold
     - +19.4 ps setup, +10.6 ps hold
     - +16.1 ps setup, +10.6 ps hold
     - top sign-off run
   * - Worst path that the ECO added, routed, SS
     - 0 ps
     - none (the spares are on no path)
     - +113.2 ps (-512.7 ps at placement before repair)
     -
     - ``make eco1-all``, ``eco3-all`` (records ``eco1_ucast_credits``, ``eco3_credit_err``)
   * - Flat setup and hold, extracted, func, bist and shift, SS and FF
     - 0 ps
     - +40.4 ps setup (func SS), +9.2 ps hold (func FF)
     - +40.6 ps setup (func SS), +9.2 ps hold (func FF)
     - +41.4 ps setup, +9.2 ps hold
     - ``make flat-timing``, ``flat-timing-eco1``, ``flat-timing-eco2``, ``flat-timing-eco3``
   * - Slew at every clock pin, flat, every mode, SS and FF
     - the library's 320 ps (the SDC sets none)
     - 117.0 ps at SS, 106.2 ps at FF
     - 117.0 ps at SS, 106.2 ps at FF
     - 116.8 ps at SS, 106.2 ps at FF
     - ``make flat-timing``, ``flat-timing-eco1``, ``flat-timing-eco2``, ``flat-timing-eco3``
   * - Slice port budgets against the chip, SS and FF
     - every pin within its budget
     - every pin in func and bist; closest 19.1 ps inside
     - every pin in func and bist; closest, the arrival inputs' early side, 19.1 ps inside
     - every pin in func, and in bist when measured later on the same layout; 19.0 ps inside
     - ``make port-budgets``, ``port-budgets-eco1``, ``port-budgets-eco2``, ``port-budgets-eco3``
   * - Frozen layout after the ECO
     - ports, pins, pin order, outline, placement, clock tree, M8 and M9 unchanged
     - all kept, logic too; slice 480 cells added, 0 removed, moved or resized, 171 nets rerouted; top 1,054 added (its 7 taps are not counted), 0, 0, 0, 852 nets
     - all kept; 382 cells added, 164 removed (listed), 0 moved or resized, 1,488 nets rerouted
     -
     - sign-off check ``frozen`` (goals of 1.1: 400, 230, 0, 0 and 1,700; of 1.2: slice 480, 0, 0, 0 and 250, top 1,061, 0, 0, 0 and 1,300; of 1.3: 0, 0, 0, 0 and 150)
   * - Spare cells, share of the level's placed cells
     - near 1 to 2%
     - slice 30 clusters, 480 cells (1.78%); top 62 clusters, 1,061 cells with the 7 taps of the channel cluster (1.49%)
     -
     -
     - ``make check-spares-slice``, ``check-spares-top``, ``check-spares-eco3``
   * - Reach from every standard cell to a spare of each type
     - 20 um slice, 25 um top (the specification's spare plan)
     - 19.4 um and 24.2 um; every spare input tied low, every output open
     -
     -
     - ``make check-spares-slice``, ``check-spares-top``, ``check-spares-eco3``
   * - Clock insertion and skew at the registers, SS
     - port-register skew as the sign-off's clocks check bounds it
     - slice 195.3 ps insertion, 18.3 ps skew, 8.5 ps at the port registers; top 484.0, 36.3 and 10.7 ps
     - slice as in 1.0; top: 483.9 ps insertion, 36.3 ps skew, 10.7 ps at the port registers
     - slice: 195.3 ps insertion, 18.2 ps skew, 8.4 ps at the port registers; top: 478.6, 36.2 and 10.7 ps
     - sign-off runs
   * - Static IR drop
     - 0.5% slice, 2.5% top
     - 0.17% slice, 1.97% top
     - 0.17% slice, 1.97% top
     - 0.17% slice, 1.97% top
     - sign-off runs
   * - Power on the workload
     -
     - 18.4 mW a slice, 154.6 mW in all (the spares add leakage only)
     - 18.4 mW a slice, 154.6 mW in all
     - 18.4 mW a slice, 154.6 mW in all
     - sign-off runs
   * - Routing
     - no overflow, no DRC
     - 0 router markers, sign-off DRC clean on the windows it draws
     - 0 router markers, sign-off DRC clean on the windows it draws
     - the same
     - layout stages, sign-off runs
   * - Outline
     - at most 10,132 um2 slice, 121,396 um2 top
     - unchanged
     - unchanged: 100.872 x 100.440 um (10,131.6 um2), 451.872 x 268.650 um (121,395.4 um2)
     - the same
     - sign-off runs (goals)
   * - Slice cells
     - plan 24,000, limit 48,000
     - 22,797 counted by sign-off, 27,500 placed (480 of them spare and tie cells)
     - 22,797 counted by sign-off (22,836 synthesized), 27,020 placed
     - the same
     - slice sign-off run
   * - Top cells
     - plan 41,000, limit 82,000
     - 40,754 counted by sign-off (40,814 synthesized), 72,067 placed (1,054 of them spare and tie cells)
     - 40,754 counted by sign-off (40,822 synthesized), 71,013 placed
     - 40,835 counted by sign-off (40,903 synthesized), 70,795 placed
     - top sign-off run
   * - Scan chains
     - at most 400 flops
     - the same; the spare flops are on no chain
     - slice 16 x 378 or 379, top 36 x at most 369 (the ECO adds no flop)
     - the same
     - ``make check-final-slice``, ``check-final-top``, ``check-final-eco1``, ``check-final-slice-eco2``, ``check-final-top-eco2``, ``check-final-eco3``
   * - SLVT share of the final netlists
     - at most 35%
     - slice 0.2%, top 3.9%
     - slice 0.2%, top 4.0%
     - slice 0.2%, top 3.9%
     - ``scripts/synth_cell_report.py``
   * - Mutants caught (all, control)
     - 26 of 30, 14 of 20
     - top 28 of 30 and 20 of 20, slice 27 of 30 and 19 of 20
     - top 28 of 30 and 20 of 20, slice 27 of 30 and 19 of 20
     - top 28 and 20, slice 26 and 19
     - sign-off runs (records ``top_mutants_bench``, ``slice_mutants_bench``)
   * - Coverage, lines and branches
     - 90%
     - top 99.2% and 98.6%, slice 98.7% and 98.9%
     - top 99.2% and 98.6%, slice 98.7% and 98.9%
     - top 99.2% and 98.6%, slice 98.3% and 98.5%
     - sign-off runs
   * - Bench runs, all twelve, simulated time in the RTL
     - 40 s (the sign-off's note)
     - 34.0 s
     - 26.8 s
     - 26.8 s
     - top sign-off run

Results of releases 1.4 and 2.1
-------------------------------

The release 1.4 column comes from the clean ``make signoff`` of commit
3beb363, and the release 2.1 column from the clean ``make signoff-g1000`` of
commit f07ce16 (record ``r14_turn_reset``). The make targets named there are
those of the commit, which carried the suffix ``-r14``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4 (3beb363)
     - Release 2.1 (f07ce16)
     - Run
   * - Arrivals a cycle, sustained
     - at least 2.0
     - 2.00
     - 2.00
     - bench run ``workload``, RTL and routed netlists
   * - Copies a cycle, sustained
     - at least 4.0
     - 4.00
     - 4.00
     - bench run ``workload``, RTL and routed netlists
   * - Eligibility change to first copy
     - at most 10 cycles
     - 8
     - 8
     - bench runs ``workload`` and ``elig``
   * - Arrivals beside a sweep in every cycle, and valids in reset
     - every frame closes within a sweep round, an arrival waits a few cycles,
       every valid low from the first edge of ``rst_n``
     - the four cases pass in the bench's runs ``sweep`` and ``resets`` on
       the RTL and the routed netlists, and fail on release 1.3's RTL
     - the same at 0.990 ns
     - sign-off check ``bench``; ``make own-final-r14``,
       ``eco4-tests-before``
   * - March C- on all 32 macros, top-level netlist
     - at most 12,000 cycles
     - 5,129
     - 5,129
     - bench run ``bist`` on the routed netlists
   * - One gate on each functional SRAM path and the update loop
     - 1
     - 1 on every path of all 32 macros
     - 1 on every path of all 32 macros
     - ``scripts/one_gate_check.py`` on the routed netlists
   * - Bench runs on the routed netlists
     - 12 of 12
     - 12 of 12
     - 12 of 12 at 0.990 ns; 11 of 12 at 1.000 ns, where run ``regs`` misses (open)
     - ``make own-final-r14``, ``own-final-g1000``
   * - Control outputs after reset, four-state
     - none unknown
     - 0 in 3,000 cycles (``ID`` 0x4D46_4103)
     - 0 in 3,000 cycles (``ID`` 0x4D46_4103)
     - ``tools/xcheck.sh`` on the routed netlists
   * - Scan shift through every chain of the routed top
     - all 164 chains
     - 164 of 164
     - 164 of 164
     - ``scripts/scan_shift_check.py``
   * - Slice setup and hold, extracted, every mode, SS, TT and FF
     - 0 ps
     - +101.2 ps setup, +12.7 ps hold
     - +30.2 ps setup, +12.6 ps hold
     - slice sign-off run
   * - Top setup and hold by the slice views
     - 0 ps
     - +46.6 ps setup, +13.6 ps hold
     - +15.3 ps setup, +10.9 ps hold
     - top sign-off run
   * - Flat setup and hold, extracted, func, bist and shift, SS and FF
     - 0 ps
     - +45.5 ps setup (func SS), +13.2 ps hold (func FF), +12.8 ps hold in shift at FF
     - +16.0 ps setup (func SS), +13.4 ps hold (func FF), +11.4 ps hold in shift at FF
     - ``make flat-timing-r14``, ``flat-timing-g1000``
   * - Slew at every clock pin, flat, every mode, SS and FF
     - the library's 320 ps (the SDC sets none)
     - 101.4 ps at SS, 77.2 ps at FF
     - 98.5 ps at SS, 87.7 ps at FF
     - ``make flat-timing-r14``, ``flat-timing-g1000``
   * - Slice port budgets against the chip, SS and FF
     - every pin within its budget
     - every pin in func and bist (closest group the arrival outputs, 652.5 of 740 ps)
     - every pin in func and bist, against the 1 GHz budgets (closest group the arrival outputs)
     - ``make port-budgets-r14``, ``port-budgets-g1000``
   * - Spare cells, share of the level's placed cells
     - near 1 to 2%
     - slice 29 clusters, 406 spares and 58 ties (1.7%); top 66 clusters, 990 spares and 132 ties (1.6%); none used
     - slice 26 clusters, 364 spares and 52 ties (1.5%); top 63 clusters, 945 spares and 126 ties (1.4%); none used
     - ``make check-spares-slice-r14``, ``check-spares-top-r14`` and the grade's
   * - Reach from every standard cell to a spare of each type
     - 20 um slice, 25 um top (the specification's spare plan)
     - 19.22 um slice, 24.00 um top
     - 19.33 um slice, 23.84 um top
     - the same
   * - Clock insertion and skew at the registers, SS
     - port-register skew as the sign-off's clocks check bounds it
     - slice 202.1 ps insertion, 27.9 ps skew, 13.3 ps at the port registers; top 467.7 ps, 40.9 ps and 19.1 ps
     - slice 208.8 ps insertion, 22.3 ps skew, 14.8 ps at the port registers; top 485.9 ps, 33.4 ps and 11.7 ps
     - sign-off runs
   * - Static IR drop
     - 0.5% slice, 2.5% top
     - 0.17% slice, 1.38% top (M8 straps every 12.5 um)
     - 0.20% slice, 1.63% top
     - sign-off runs
   * - Power on the workload
     -
     - 18.25 mW a slice, 153.5 mW in all
     - 21.58 mW a slice, 181.9 mW in all
     - sign-off runs
   * - Routing
     - no overflow, no DRC
     - 0 router markers, sign-off DRC clean on the windows it draws
     - 0 router markers, sign-off DRC clean on the windows it draws
     - layout stages, sign-off runs
   * - Outline
     - at most 10,132 um2 slice, 121,396 um2 top
     - unchanged (10,131.6 um2 slice, 121,395.4 um2 top)
     - unchanged
     - sign-off runs (goals)
   * - Slice cells
     - plan 24,000, limit 48,000
     - 22,792 counted by sign-off (22,831 synthesized), 27,690 placed with the spares
     - 23,002 counted by sign-off (23,041 synthesized), 27,760 placed with the spares
     - slice sign-off run
   * - Top cells
     - plan 41,000, limit 82,000
     - 41,099 counted by sign-off (41,159 synthesized), 70,755 placed with the spares; 223,435 in all levels
     - 43,904 counted by sign-off (44,207 synthesized), 75,790 placed with the spares; 227,920 in all levels
     - top sign-off run
   * - Scan chains
     - at most 400 flops
     - slice 16 x at most 379, top 36 x at most 370
     - slice 16 x at most 379, top 36 x at most 370
     - ``make check-final-slice-r14``, ``check-final-top-r14`` and the grade's
   * - SLVT share of the final netlists
     - at most 35%
     - slice 0.2%, top 3.9%
     - slice 0.6%, top 8.3%
     - ``scripts/synth_cell_report.py``
   * - Mutants caught (all, control)
     - 26 of 30, 14 of 20
     - top 28 of 30 and 20 of 20; slice 27 of 30 and 19 of 20
     - slice 27 of 30 and 18 of 20; top open at 1.000 ns (run ``regs``)
     - sign-off runs
   * - Coverage, lines and branches
     - 90%
     - top 99.2% and 98.6%; slice 98.7% and 98.9%
     - top open at 1.000 ns (run ``regs``)
     - sign-off runs
   * - Bench runs, all twelve, simulated time in the RTL
     - 40 s (the sign-off's note)
     - 27.3 s
     - not judged at 1.000 ns (run ``regs`` stops at cycle 26,363)
     - top sign-off run

Results of releases 1.3 and 2.0
-------------------------------

The release 1.3 column comes from the clean ``make signoff`` of commit
2ee5f26 (record ``eco3_credit_err``), and the release 2.0 column from the
clean ``make signoff-g1000`` of commit e013f89 (record
``g1000_speed_grade``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (2ee5f26)
     - Release 2.0 (e013f89)
     - Run
   * - Arrivals a cycle, sustained
     - at least 2.0
     - 2.00
     - 2.00
     - bench run ``workload``, RTL and routed netlists
   * - Copies a cycle, sustained
     - at least 4.0
     - 4.00
     - 4.00
     - bench run ``workload``, RTL and routed netlists
   * - Eligibility change to first copy
     - at most 10 cycles
     - 8
     - 8
     - bench runs ``workload`` and ``elig``
   * - March C- on all 32 macros, top-level netlist
     - at most 12,000 cycles
     - 5,129
     - 5,129
     - bench run ``bist`` on the routed netlists (``make own-final``)
   * - One gate on each functional SRAM path and the update loop
     - 1
     - 1 on every path of all 32 macros
     - 1 on every path of all 32 macros
     - ``scripts/one_gate_check.py`` on the routed netlists
   * - Bench runs on the routed netlists
     - 12 of 12
     - 12 of 12
     - 12 of 12 at 0.990 ns; 11 of 12 at 1.000 ns, where run ``regs`` misses (open)
     - ``make own-final``, ``own-final-eco1``, ``own-final-eco2``, ``own-final-eco3``
   * - Control outputs after reset, four-state
     - none unknown
     - 0 in 3,000 cycles (``ID`` 0x4D46_4103)
     - 0 in 3,000 cycles (``ID`` 0x4D46_4103)
     - ``tools/xcheck.sh`` on the routed netlists
   * - Scan shift through every chain of the routed top
     - all 164 chains
     - 164 of 164 (chains 1 and 23 one flop longer; 602 tied spare flops off the chains)
     - 164 of 164 (602 tied spare flops off the chains)
     - ``scripts/scan_shift_check.py``
   * - Slice setup and hold, extracted, every mode, SS, TT and FF
     - 0 ps
     - +103.9 ps setup, +12.5 ps hold (the 1.2 slice)
     - +37.6 ps setup, +12.6 ps hold
     - slice sign-off run
   * - Top setup and hold by the slice views
     - 0 ps
     - +19.0 ps setup, +10.6 ps hold
     - +13.8 ps setup, +7.5 ps hold
     - top sign-off run
   * - Worst path that the ECO added, routed, SS
     - 0 ps
     - +120.5 ps setup, +28.7 ps hold at FF, through the fix (+62.8 and +24.4 ps at global route; a flag set in the return's own cycle missed by 271.8 ps)
     - not an ECO: both levels built from RTL
     - ``make eco1-all``, ``eco3-all`` (records ``eco1_ucast_credits``, ``eco3_credit_err``)
   * - Flat setup and hold, extracted, func, bist and shift, SS and FF
     - 0 ps
     - +42.6 ps setup (func SS), +9.2 ps hold (func FF)
     - +30.3 ps setup (func SS), +12.4 ps hold (func FF), +9.0 ps hold in shift at FF
     - ``make flat-timing``, ``flat-timing-eco1``, ``flat-timing-eco2``, ``flat-timing-eco3``
   * - Slew at every clock pin, flat, every mode, SS and FF
     - the library's 320 ps (the SDC sets none)
     - 117.0 ps at SS, 106.2 ps at FF
     - 110.8 ps at SS, 89.4 ps at FF
     - ``make flat-timing``, ``flat-timing-eco1``, ``flat-timing-eco2``, ``flat-timing-eco3``
   * - Slice port budgets against the chip, SS and FF
     - every pin within its budget
     - every pin in func and bist, as in 1.2
     - every pin in func and bist, against the 1 GHz budgets (closest group the arrival outputs, 592.7 of 630 ps)
     - ``make port-budgets``, ``port-budgets-eco1``, ``port-budgets-eco2``, ``port-budgets-eco3``
   * - Frozen layout after the ECO
     - ports, pins, pin order, outline, placement, clock tree, M8 and M9 unchanged
     - all kept, base layers too (logic changes with the function); 0 cells added, removed, moved or resized; 70 nets rerouted (57 changed by the fix)
     - not an ECO
     - sign-off check ``frozen`` (goals of 1.1: 400, 230, 0, 0 and 1,700; of 1.2: slice 480, 0, 0, 0 and 250, top 1,061, 0, 0, 0 and 1,300; of 1.3: 0, 0, 0, 0 and 150)
   * - Spare cells, share of the level's placed cells
     - near 1 to 2%
     - 19 of the top's 930 spares used, from 12 clusters, and one freed cell; the 1,054 spare and tie cells stay
     - slice 30 clusters, 420 spares and 60 ties (1.7%); top 61 clusters, 915 spares and 122 ties (1.4%); none used
     - ``make check-spares-slice``, ``check-spares-top``, ``check-spares-eco3``
   * - Reach from every standard cell to a spare of each type
     - 20 um slice, 25 um top (the specification's spare plan)
     - unused spares 41.4 um (24.2 um before the fix); the last ``AO22x1`` and ``NOR2x1`` near the lane counts are used
     - 19.60 um slice, 23.87 um top
     - ``make check-spares-slice``, ``check-spares-top``, ``check-spares-eco3``
   * - Clock insertion and skew at the registers, SS
     - port-register skew as the sign-off's clocks check bounds it
     - slice as in 1.2; top 484.8 ps insertion, 36.3 ps skew, 10.7 ps at the port registers
     - slice 210.6 ps insertion, 34.4 ps skew, 28.1 ps at the port registers; top 491.2 ps, 40.4 ps and 14.6 ps
     - sign-off runs
   * - Static IR drop
     - 0.5% slice, 2.5% top
     - 0.17% slice, 1.97% top
     - 0.20% slice, 1.63% top (M8 straps every 12.5 um)
     - sign-off runs
   * - Power on the workload
     -
     - 18.4 mW a slice, 154.7 mW in all
     - 21.66 mW a slice, 182.5 mW in all
     - sign-off runs
   * - Routing
     - no overflow, no DRC
     - 0 router markers, sign-off DRC clean on the windows it draws
     - 0 router markers, sign-off DRC clean on the windows it draws
     - layout stages, sign-off runs
   * - Outline
     - at most 10,132 um2 slice, 121,396 um2 top
     - unchanged
     - unchanged (10,131.6 um2 slice, 121,395.4 um2 top)
     - sign-off runs (goals)
   * - Slice cells
     - plan 24,000, limit 48,000
     - the 1.2 slice
     - 23,039 synthesized, 28,347 placed with the spares
     - slice sign-off run
   * - Top cells
     - plan 41,000, limit 82,000
     - 40,970 counted by sign-off (41,030 synthesized), 72,067 placed (unchanged)
     - 44,206 counted by sign-off (44,506 synthesized), 74,451 placed with the spares; 228,206 in all levels
     - top sign-off run
   * - Scan chains
     - at most 400 flops
     - top 36 x at most 369; chains 1 and 23 take the two new flops (368 and 369)
     - slice 16 x at most 379, top 36 x at most 370
     - ``make check-final-slice``, ``check-final-top``, ``check-final-eco1``, ``check-final-slice-eco2``, ``check-final-top-eco2``, ``check-final-eco3``
   * - SLVT share of the final netlists
     - at most 35%
     - slice 0.2%, top 3.9%
     - slice 2.5%, top 7.0%
     - ``scripts/synth_cell_report.py``
   * - Mutants caught (all, control)
     - 26 of 30, 14 of 20
     - top 28 of 30 and 20 of 20 on the patched RTL; 14 of 14 hand-written mutants of the new logic (``make eco3-mutants``, in the clean build of e013f89)
     - slice 27 of 30, 18 of 20; top open at 1.000 ns (run ``regs``), release 1.3's 28 of 30 and 20 of 20 on the same RTL
     - sign-off runs (records ``top_mutants_bench``, ``slice_mutants_bench``)
   * - Coverage, lines and branches
     - 90%
     - top 99.2% and 98.6%
     - top open at 1.000 ns (run ``regs``), release 1.3's 99.2% and 98.6% on the same RTL
     - sign-off runs
   * - Bench runs, all twelve, simulated time in the RTL
     - 40 s (the sign-off's note)
     - 28.4 s
     - not judged at 1.000 ns (run ``regs`` stops at cycle 26,363)
     - top sign-off run
