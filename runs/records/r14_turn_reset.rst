Release 1.4: the packer's turn and the valids in reset
=====================================================

Release 1.4 repairs two faults of release 1.3's RTL that simulation at the
ports found (specification, section "Release 1.4: arrivals beside the sweep,
and valids in reset"). The repair and its bench cases are a third patch,
``eco/eco4_turn_reset.patch``, applied after those of releases 1.1 and 1.3
to one copy of the RTL and bench (``make src``). Both levels were laid out
again from the patched RTL, so the ECO stages of releases 1.1 to 1.3 left the
build. The 1 GHz grade took the same copy as release 2.1.

The counting run of release 1.4 is one uninterrupted ``make signoff`` of
commit 3beb363 from a clean clone with an empty build folder: status 0 in
5,978 s, beside the grade's clean runs and CI. The grade's first clean run
of 3beb363 failed its flat timing, and the clean ``make signoff-g1000`` of
commit f07ce16 counts for it (below).

The faults
----------

The frame packer's turn register passed to a waiting background visit (a
sweep visit or a debug read) whenever the arrival was picked, whether or not
it issued. A sweep visit of a queue not held in the slots holds the SRAM port
in the next cycle, and an arrival that also misses the slots cannot issue
then, but it handed the turn back. With the sweep asking in every cycle
(``CTRL.drain``, ``SWEEP.interval`` 1, and interval 2 in step with the
visits) such arrivals never issued. The turn now passes only when the arrival
issued or found the port free.

The output merge enters reset two edges after the reset synchronizer, so the
seven valid outputs stayed high for three edges after ``rst_n`` was asserted
and spent a receiver's credit at each. They now take the synchronizer's
output, as the readies do.

The bench's four new cases were written from the faults' descriptions by an
engineer who did not write the repair. ``make eco4-tests-before`` builds them
against release 1.3's RTL, where each fails:

.. code-block:: text

   sweep_interval1: frame 10000 of slice 0 (queue 5f8) not closed 661 cycles after its last cell
   sweep_drain: 1712 of 1787 descriptors offered over 3000 cycles still not taken after 3150 cycles
   sweep_interval2: 639 of 2420 descriptors offered over 4000 cycles still not taken after 4200 cycles
   reset_valids trial 0: valid high at edge 1 of rst_n (ucast 1111 frame 0 free 00)

On release 1.4's RTL the longest wait of an offered descriptor was 0 cycles
under the drain and 2 cycles at interval 2 (bound 16), every frame closed
within 452 cycles of its last cell at interval 1 (bound 576), and every valid
was low from the first edge of each of eight resets.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.3
     - Release 1.4
   * - Drain, 0.3 descriptors a cycle a lane
     - 75 of 1,787 taken in 3,150 cycles; lane 0 not ready for 2,295 cycles
     - 1,787 of 1,787 in 3,001 cycles; longest wait 0 cycles
   * - Interval 2, 0.6 descriptors a cycle
     - lanes not ready for 65 to 186 cycles (four seeds)
     - longest wait 2 cycles
   * - Interval 1, three cells a slice
     - the frames of four slices never close
     - every frame closes within 452 cycles
   * - Valids after ``rst_n`` falls
     - high at edges 1 to 3
     - low from edge 1

The first CI run of e0ddf5f failed the sign-off's design check (``bench/runs:
16 runs (at most 12)``), so the top's bench now runs the three sweep cases
after its run ``sweep`` and ``reset_valids`` after its run ``resets``
(commit 3beb363); the slice's bench runs the sweep cases on their own. The
counting runs of e0ddf5f were stopped.

Layouts
-------

``flow/mfa_slice_r14`` and ``flow/mfa_top_r14`` take the 1 GHz grade's flow
structure at 850 MHz: release 1.0's constraints and floorplan, the spare
clusters placed after the clock tree with one at each crossing of the row
and column channels, and M8 straps at 12.5 um. The top's repair keeps release
1.0's 20 ps of hold padding on the data inputs. A development build of the
same scripts gave the counting run's layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (2ee5f26)
     - Release 1.4 (3beb363)
   * - slice setup, hold (sign-off)
     - +103.9, +12.5 ps
     - +101.2, +12.7 ps
   * - top setup, hold by the views (sign-off)
     - +19.0, +10.6 ps
     - +46.6, +13.6 ps
   * - flat setup (func SS), hold (func FF)
     - +42.6, +9.2 ps
     - +45.5, +13.2 ps
   * - clock-pin slew, flat, SS and FF
     - 117.0, 106.2 ps
     - 101.4, 77.2 ps
   * - top insertion, skew, port-register skew at SS
     - 484.8, 36.3, 10.7 ps
     - 467.7, 40.9, 19.1 ps
   * - static drop, slice and top
     - 0.17%, 1.97%
     - 0.17%, 1.38%
   * - power on the workload
     - 18.37 mW a slice, 154.65 mW
     - 18.25 mW a slice, 153.5 mW
   * - cells counted by sign-off, slice and top
     - the 1.2 slice, 40,970
     - 22,792 and 41,099
   * - spare clusters, reach
     - 30 and 62, 41.4 um after the fix
     - 29 and 66, 19.22 and 24.00 um, none used
   * - SLVT share, slice and top
     - 0.2%, 3.9%
     - 0.2%, 3.9%
   * - top chains
     - 36, 63 to 369 flops
     - 36, 63 to 370 flops

Sign-off, from the counting run:

.. code-block:: text

   SIGNOFF PASS mfa_slice_r14: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfa_top_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack output_setup/func/SS | 0.13172 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/QN to free1_valid
   ir drop/VDD | 1.3767 % (at most 2.5), 9.64 mV at u_slice7 (399.492, 217.464)
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 100 % (at least 70), 20 of 20 caught

The same run's flat timing met in every mode (+45.5 ps setup at func SS,
+13.2 ps hold at func FF, +12.8 ps in shift at FF), every slice pin held its
port budget in func and bist (closest the arrival outputs, 652.5 of 740 ps),
the placed-design and spare checks passed, one gate held on every macro, all
twelve bench runs passed on the routed netlists (the four new cases inside
runs ``sweep`` and ``resets``), the reset check found no unknown control output, all 164
chains shifted, and the hand-off's checks passed (the top view's ``rst_n``
arc among them). The IR trial of the flow read 0.64% at 170 mW, and a
one-gate fix at full reach does not fit 0.2 to 1.8% of the slice's endpoints
and 0.3 to 0.5% of the top's (NAND2, XOR2, AO22).

The grade, release 2.1
----------------------

The grade's first clean run, of 3beb363, built both levels and passed the
slice's sign-off (28), but its flat timing failed on one endpoint:

.. code-block:: text

   func_SS           -15.2      -15.2       32.1        0.0       89.9  FAIL
   u_core_reset.stage2$_DFF_PN0_/QN ... _047058_/Y (NOR2x1) ... elig_ready (out)
   -640.0  757.8   output external delay
          -15.2   slack (VIOLATED)

The reset synchronizer's output now also gates the seven valids at the east
of the south edge, so its net carries more load and its branch to
``elig_ready`` came out slower. The layout's own timing read +15.1 ps on
that output. In flat timing the slices' registers pull the mean clock
arrival, the reference of every port budget, 22.3 ps earlier (a slice
register at 422.0 ps against the top's at 444.3 ps), and the flat arrival of
the failing path was 8 ps later. The grade's route stage now takes each
output budget 30 ps shorter in its repairs (commit f07ce16). From the route
stage on, the same layouts then met flat timing at +16.0 ps setup and
+13.4 ps hold, +23.0 ps in the layout's final timing.

The counting run of the grade is one uninterrupted ``make signoff-g1000`` of
commit f07ce16 from a clean clone with an empty build folder: status 0 in
6,913 s, its top's sign-off held behind release 1.4's by the shared lock.

.. code-block:: text

   SIGNOFF PASS mfa_slice_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfa_top_g1000 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   fail final/test=regs: ... ERROR cycle 26363 (26363300): regs credit_err clear cycle: no apb_pclk edge in the phase band

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (e013f89)
     - Release 2.1 (f07ce16)
   * - slice setup, hold (sign-off)
     - +37.6, +12.6 ps
     - +30.2, +12.6 ps
   * - top setup, hold by the views (sign-off)
     - +13.8, +7.5 ps
     - +15.3, +10.9 ps
   * - flat setup (func SS), hold (func FF)
     - +30.3, +12.4 ps
     - +16.0, +13.4 ps
   * - top insertion, skew, port-register skew at SS
     - 491.2, 40.4, 14.6 ps
     - 485.9, 33.4, 11.7 ps
   * - static drop, slice and top
     - 0.20%, 1.63%
     - 0.20%, 1.63%
   * - power on the workload
     - 21.66 mW a slice, 182.5 mW
     - 21.58 mW a slice, 181.9 mW
   * - cells counted by sign-off, slice and top
     - 23,039 synthesized, 44,206
     - 23,002 and 43,904
   * - spare clusters, reach
     - 30 and 61, 19.60 and 23.87 um
     - 26 and 63, 19.33 and 23.84 um
   * - SLVT share, slice and top
     - 2.5%, 7.0%
     - 0.6%, 8.3%

Every open item of the top is the locked bench's run ``regs`` at exactly
1.000 ns, as in release 2.0, and ``signoff/pending`` lists each. The own
checks ran the bench on the routed netlists at 0.990 ns (12 of 12), the bench
at 1.000 ns missed run ``regs`` alone, and the reset check, the one-gate check
and the shift through all 164 chains passed. The slice's bench caught 27 of
30 mutants and 18 of 20 in control logic. The grade's hand-off passed every
check, the arcs check among them, which failed on ``rst_n`` in release 2.0,
so that pending row is gone. A one-gate fix at full reach does not fit 6.3
to 9.8% of the slice's endpoints and 0.5 to 0.7% of the top's.

Bench and mutants after the counting run
----------------------------------------

The top's sign-off left mutants 1 and 23 alive, both new to the drawn set.
Mutant 23 makes the clock gate of column 1's eligibility replica run in every
cycle out of reset and only on a taken vector in reset, so the replica keeps
its old vector through a reset instead of clearing. No frame closes until the
first vector after the reset has reached the slices, which overwrites it, so
no port shows the difference. Mutant 1 drops bit 2 of the running OR of the
held slot's sequence number in one unrolled iteration of slice 1's packer.
Stage two always selects exactly one slot (a hit matches one, a miss takes
one victim), so the running value is zero wherever that iteration takes its
branch, and the mutant is equivalent. A bench part written against it
(``slot_train``, now the second part of run ``collisions``) fills all twelve
slots of every slice and takes each queue past sequence 4 while it stays in
its slot. It passes on release 1.4 and does not kill mutant 1, while it fails
on two controls that drop bit 2 of a held slot's own sequence (slot 0 and slot
11: ``frame 10101: key 771 count 8 class 0 sequence 0, expected ... sequence
4``). No sequential equivalence proof of the packer was run.

In the counting run's build, after ``make src`` took the bench of commit
6abcb8a (the RTL unchanged), ``signoff run --release`` passed on both levels
with the layouts of the counting run:

.. code-block:: text

   SIGNOFF PASS mfa_slice_r14: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mfa_top_r14: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's coverage stayed at 99.2% of lines and 98.6% of branches, the
mutants at 28 of 30 (survivors 1 and 23) and 20 of 20, and the RTL bench took
30.5 s of simulation. The twelve runs passed on the routed netlists with
that bench too.

What went unchecked
-------------------

Timing through the SRAMs rests on their typical-only views and is an
estimate. The repair was not built as a metal-only ECO on the routed 1.3
layouts. The ECO stages of releases 1.1 to 1.3 were not run on this commit.
The merge's unit bench ties ``sync_rst_n`` to ``rst_n`` and does not exercise
the gate (design review, Y9). ``ID`` still reads 0x4D46_4103, so software
cannot tell release 1.4 from 1.3 by it.

CI (``.ci/run`` from a clean clone with an empty home folder) passed in
1,313 s on 3beb363 and in 1,177 s on 0546648, beside the sign-off runs.
