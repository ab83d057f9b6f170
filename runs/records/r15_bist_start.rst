Release 1.5: the packer's reset at a BIST start
===============================================

Release 1.5 repairs one fault of release 1.4's RTL that simulation at the
ports found (specification, section "Release 1.5: the packer's reset at a
BIST start"). The repair and its bench case are a fourth patch,
``eco/eco5_bist_start.patch``, applied after those of releases 1.1, 1.3 and
1.4 to one copy of the RTL and bench (``make src``). Both levels were laid
out again from the patched RTL with release 1.4's layout scripts, and the
1 GHz grade took the same copy as release 2.2.

The fault
---------

The slice registered ``bist_active`` once and gave that copy straight to the
SRAM wrappers, but reset the frame packer with a further register. For one
cycle the packer's stage two still ran while the wrappers passed the BIST
data. A sweep visit issued in the cycle before took the checkerboard left by
the previous run as a queue-state word with count 2, closed a frame into the
close queue, and the hand-off, which is not in that reset, sent a frame
descriptor, unicast copies and free words for cells never taken. A debug
read in stage two in that cycle answered with the test data. The front reset
now takes the slice's ``bist_active`` pin as well as its copy, so it falls in
the same cycle as the wrappers' select, and the debug answer carries zero
words while the packer is in reset.

The bench case ``bist_start_sweep`` was written from the fault's description
by an engineer who did not write the repair. After a first BIST run it runs
the integration notes' procedure sixteen times with ``SWEEP`` at 0x310 and
traffic on both lanes before each start, and places each start at the next
of the sixteen sweep phases by holding ``apb_pclk`` high before the write.
``make eco5-tests-before`` builds it on release 1.4's RTL, where it fails at
phase 2:

.. code-block:: text

   bist_start_sweep run 2: 8 frame descriptors (first cell aaaaa count 2 sequence 10), 64 unicast
   copies (first cell aaaaa) and 8 free words (first cell aaaaa count 2) left the block between the
   BIST start and the end of the clear

On release 1.5's RTL nothing leaves the block in any of the sixteen starts,
every start meets its phase, and the traffic after the last run matches the
model. The case also passed at 1.0, 1.1 and 1.25 ns.
The top's bench runs it after its run ``bist``, since sign-off takes at most
twelve runs, and the slice's bench and the grade slice's run it on its own.
The reader of the repair (design review, Z1 to Z10) found no fault; its
slice bench closed a frame from the pattern in 26 of 56 starts on release
1.4 and in none on release 1.5.

First clean run
---------------

The first counting run, one uninterrupted ``make signoff`` of commit 8dee3a7
from an empty build folder (status 2 in 5,822 s), passed the slice's
sign-off (28) and every own check, and then failed the top's sign-off on one
check:

.. code-block:: text

   SIGNOFF PASS mfa_slice_r15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mfa_top_r15 (not signed off): 28 passed; failed: electrical
   fail slew/func/SS: 1 pins over; worst load_slew49021/A 0.3436 ns (at most 0.32)

The pin is the load of a 220 um net from a repair buffer in the row channel
down the column channel to the south strip, driven by a ``BUFx3``. The
flow's extraction read 297.2 ps there after the route stage's repair, which
keeps a fifth of each limit in hand but had left this net, and the route ECO
only looked at nets into the slices' row-channel pins and from the west
strip. The grade's first clean run of the same commit was stopped before its
top's sign-off: its route ECO had left 14 pins between 256 and 308 ps in the
flow's extraction.

The route ECO now also gives every other input pin over 80% of its limit a
repeater in the free place nearest halfway along its net, outside the
slices and the channels' blockages and legalized with every other cell held,
or at a channel crossing where no such place lies near halfway (commit
4bdbacf). On the same layouts this took one pin at 850 MHz (and one more to
a crossing) and 16 in the grade, and sign-off's slew check then passed on
both, with the worst pin at 284.9 ps and 285.8 ps. Setup and hold by the
views did not move (+31.2 and +8.9 ps at 850 MHz).

Counting run
------------

The counting run of release 1.5 is one uninterrupted ``make signoff`` of
commit 8ca5dca from a clean clone with an empty build folder: status 0 in
5,600 s, beside the grade's clean run and CI. The route ECO repeated the
nine slice pins of release 1.4's rule, one other pin halfway along its net
(``load_slew49021/A``, 297.2 ps before) and one at a channel crossing
(``load_slew49039/A``, 261.0 ps, whose net runs along the row channel from
the west strip). The extra repeaters cost flat timing 8.9 ps at
``elig_ready``, whose path from the reset synchronizer is the block's
tightest (+14.8 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (3beb363)
     - Release 1.5 (8ca5dca)
   * - slice setup, hold (sign-off)
     - +101.2, +12.7 ps
     - +90.9, +11.0 ps
   * - top setup, hold by the views (sign-off)
     - +46.6, +13.6 ps
     - +31.2, +8.9 ps
   * - flat setup (func SS), hold (func FF)
     - +45.5, +13.2 ps
     - +14.8, +11.4 ps
   * - worst data-pin slew at the top, SS (sign-off)
     - 
     - 284.9 ps
   * - clock-pin slew, flat, SS and FF
     - 101.4, 77.2 ps
     - 114.4, 104.2 ps
   * - top insertion, skew, port-register skew at SS
     - 467.7, 40.9, 19.1 ps
     - 476.3, 40.3, 19.4 ps
   * - static drop, slice and top
     - 0.17%, 1.38%
     - 0.18%, 1.39%
   * - power on the workload
     - 18.25 mW a slice, 153.5 mW
     - 18.36 mW a slice, 154.5 mW
   * - cells counted by sign-off, slice and top
     - 22,792 and 41,099
     - 22,580 and 41,096
   * - spare clusters, reach
     - 29 and 66, 19.22 and 24.00 um, none used
     - 27 and 59, 19.25 and 23.95 um, none used
   * - SLVT share, slice and top
     - 0.2%, 3.9%
     - 0.1%, 4.7%
   * - bench runs, simulated time in the RTL
     - 27.3 s
     - 35.4 s

Sign-off, from the counting run:

.. code-block:: text

   SIGNOFF PASS mfa_slice_r15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfa_top_r15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS | 0.031216 ns (at least 0), free0_ready to u_output_merge.u_free.g_lane[0].u_lane.out_data[4]$_SDFFE_PP0P_/D
   slack hold/shift/FF | 0.008899 ns (at least 0), scan_in[0] to u_apb_slave.request_address[3]$_DFFE_PP_/SI
   electrical slew/func/SS | 0 pins over; worst rebuffer2933/A 0.2849 ns (at most 0.32)
   ir drop/VDD | 1.3859 % (at most 2.5), 9.7 mV at u_slice7 (399.492, 217.464)
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 100 % (at least 70), 20 of 20 caught

The same run's flat timing met in every mode (+14.8 ps setup at func SS,
+11.4 ps hold at func FF, +9.7 ps in shift at FF), every slice pin held its
port budget in func and bist (closest the arrival outputs, 683.9 of 740 ps),
the placed-design and spare checks passed, one gate held on every macro, all
twelve bench runs passed on the routed netlists, the reset check found no
unknown control output, all 164 chains shifted, and the hand-off's checks
passed (25 of 25). The IR trial of the flow read 0.64% at 170 mW, and a
one-gate fix at full reach does not fit 1.8 to 2.9% of the slice's
endpoints and 0.3 to 0.5% of the top's (NAND2, XOR2, AO22). In the first
clean run's build, ``signoff run --release`` passed on the slice (29,
record included); the top's release run was not made.

The grade, release 2.2
----------------------

The counting run of the grade is one uninterrupted ``make signoff-g1000`` of
commit 8ca5dca from a clean clone with an empty build folder: status 0 in
8,647 s, its top's sign-off held behind release 1.5's by the shared lock.
Its route ECO put 16 repeaters halfway along other nets (257.8 to 308.4 ps
before), beside two at crossings by release 1.4's rule.

.. code-block:: text

   SIGNOFF PASS mfa_slice_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfa_top_g1000 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   fail run/test=regs: BENCH FAIL, after: ERROR cycle 26363 (26363300): regs credit_err clear cycle: no apb_pclk edge in the phase band
   electrical slew/func/SS | 0 pins over; worst rebuffer3508/A 0.2858 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (f07ce16)
     - Release 2.2 (8ca5dca)
   * - slice setup, hold (sign-off)
     - +30.2, +12.6 ps
     - +47.4, +12.5 ps
   * - top setup, hold by the views (sign-off)
     - +15.3, +10.9 ps
     - +12.7, +12.8 ps
   * - flat setup (func SS), hold (func FF)
     - +16.0, +13.4 ps
     - +32.6, +8.5 ps
   * - top insertion, skew, port-register skew at SS
     - 485.9, 33.4, 11.7 ps
     - 523.0, 45.0, 13.3 ps
   * - static drop at the top
     - 1.63%
     - 1.64%
   * - power on the workload
     - 181.9 mW
     - 183.3 mW

The own checks at 0.990 ns passed on the grade's routed netlists (12 of 12
bench runs, one gate, no unknown control output, 164 chains), and the bench
at exactly 1.000 ns passed 11 of 12, missing run ``regs`` as before.

Not done
--------

- A metal-only ECO of the repair on the routed release 1.4 layouts: both
  levels were laid out again.
- The top's ``signoff run --release`` for release 1.5, for want of time
  after the first clean run failed; the slice's passed.
- A chip-level case with a debug read in the cycle of a start, which APB
  cannot make (design review, Z10).
