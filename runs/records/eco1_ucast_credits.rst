Release 1.1 ECO: UCAST_CREDITS on the routed top
================================================

Release 1.1 adds the read-only register ``UCAST_CREDITS`` and moves the ``ID``
revision to 02 (specification, section "Release 1.1"). It goes in as an ECO on
the routed top of release 1.0 (``make eco1-all``, stages ``patch`` and
``finish`` of ``build/mfa_top_eco1``). The slices are not touched, and the ECO
adds no flop.

How it is built
---------------

The patch ``eco/eco1_ucast_credits.patch`` is applied to a copy of the RTL and
the testbench, and the patched top is synthesized with the script and settings
of release 1.0. Only the data inputs of the register file's
``response_data`` and ``response_error`` registers change, so their fan-in
cones are taken from the new netlist by ``scripts/eco_cones.py``, back to the
registers, ports, macros and the cells that the RTL names, which keep their
names in the layout. In the routed 1.0 database the 33 data pins leave their
nets, every cell that then drives nothing is swept, and the new cones are
built from the list, each leaf found by its register's name. The new cells
start at the mean of their nets' other pins and are legalized with every start
cell locked. Repair may then only buffer the new and touched nets and size new
cells, because every other cell and net is held with dont-touch. The touched
nets lose their wires and are routed again incrementally, and the fill that was
taken out goes back under its own names wherever no new cell stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Trial (margin 20 ps)
     - Final (margin 150 ps)
   * - cells in the new cones
     - 255
     - 255
     - 255
   * - cells added (cones and repair)
     - 400 at most
     - 342
     - 382 (255 cones, 89 rebuffer, 38 slew repair)
   * - cells removed (old cones swept)
     - 230 at most (210 in the 1.0 netlist's cones)
     - 164
     - 164
   * - cells moved or resized
     - 0
     - 0
     - 0
   * - nets rerouted
     - 1,700 at most
     - 1,464
     - 1,488
   * - worst new path at SS, before repair (placement estimate)
     - 
     - -512.7 ps
     - -512.7 ps
   * - worst new path at SS, after repair (placement estimate)
     - 
     - +105.7 ps
     - +224.4 ps
   * - worst new path at SS, routed and extracted
     - 
     - +17.7 ps
     - +113.2 ps
   * - worst new path hold, after repair (placement estimate)
     - 
     - +43.5 ps
     - +43.4 ps
   * - router markers
     - 
     - 0
     - 0

Before repair, the new cone's leaf from ``g_lane[0].credit[7]`` in the south
strip reached ``response_data[0]`` in the west strip's foot 513 ps late: the
unbuffered inverter that takes the credit bit drove about 300 um of wire
(509.6 ps on ``eco1_34``). Repair put repeaters on the new nets only.

The first trial repaired to a setup margin of 20 ps, which the placement
estimate read as +105.7 ps. Flat timing of the routed ECO then found the new
path the worst of the chip at +17.7 ps (from ``g_lane[3].credit[3]`` to
``response_data[26]``), because the repeaters were ``INVx1`` cells that each
took 100 to 145 ps on their routed wires. The margin is now 150 ps, and the
same path reads +113.2 ps routed. The worst path of the chip is again the one
of release 1.0, from ``free1_ready`` (+40.6 ps in flat timing, 41.4 in 1.0).

Frozen check
------------

``signoff run signoff/mfa_top_eco1.toml --only frozen`` on the final layout::

    PASS  frozen       9 of 9 items passed
            note: placement: frozen.except allows 164 changes
    figures: cells_added=382 cells_removed=164 cells_resized=0 cells_moved=0 nets_rerouted=1488

Ports, pins, pin order, outline, the clock tree and the M8 and M9 layers are
unchanged, and no start cell moved. The 164 swept cells are named in the
configuration's ``except`` list. Fill did not count as moved, since it went
back under its own names.

Checks on the trial
-------------------

On the first trial, sign-off's subset ``design, size, equiv, structure,
crossings, slack, electrical, clocks, sdc, constrained, exceptions, placement,
routing, frozen`` passed (setup slack +21.5 ps, hold +10.5 ps), with the
equivalence of the ECO netlist to the patched RTL's netlist among them. Its
own checks then failed twice on the ECO's netlist, both in the testbench, not
in the layout: the reset check still expected the 1.0 ``ID``, and a first
``scan_mode`` sequence of the new bench, which raised ``scan_mode`` in
mid-traffic against the specification, left unknown outputs in the netlist's
four-state run (design review, U7). Both were fixed in the patch.

The clean run
-------------

Release 1.1's figures come from one uninterrupted ``make signoff`` of commit
5d8ceb0 from an empty build folder: 4,212 s (70 minutes) in all, with the
slice's sign-off run beside the build of the 1.0 top and the ECO. Its ECO
stages gave the figures of the table above, the same as the trial with the
final margin, cell for cell. A first start of that run stopped after 16
minutes, because the ECO's layout stage did not yet name the cone list as a
prerequisite (commit 5d8ceb0 added it); it was started again from an empty
folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (clean run)
     - Release 1.0 (``clean_rebuild``)
   * - sign-off, ``mfa_slice``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - sign-off, top
     - ``mfa_top_eco1``: SIGNOFF PASS, 30 passed (``frozen`` 9 of 9)
     - ``mfa_top``: SIGNOFF PASS, 29 passed
   * - top setup and hold by the slice views
     - +19.4 ps, +10.6 ps
     - +16.1 ps, +10.6 ps
   * - flat setup (func SS) and hold (func FF)
     - +40.6 ps, +9.2 ps
     - +41.4 ps, +9.2 ps
   * - clock-pin slew, flat
     - 117.0 ps at SS, 106.2 ps at FF
     - 116.8 ps, 106.2 ps
   * - slice port budgets
     - every pin in ``func`` and ``bist`` at SS and FF
     - every pin in ``func`` at SS and FF
   * - own checks on the final netlists
     - one gate on all 32 macros, 12 of 12 bench runs, 0 unknown, 164 of 164
       chains
     - the same
   * - top mutants, coverage
     - 28 of 30 and 20 of 20, 99.2% and 98.6%
     - 28 of 30 and 20 of 20, 99.2% and 98.6%
   * - top IR drop, power
     - 1.97%, 154.6 mW
     - 1.97%, 154.6 mW
   * - hand-off views and their checks
     - built from the ECO's database, every check passes
     - built from the 1.0 database, every check passes

``signoff run signoff/mfa_top_eco1.toml`` in that run::

    PASS  frozen       9 of 9 items passed, 250 s
    PASS  slack        60 of 60 items passed, 447 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS mfa_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

In the same build folder, ``signoff run --release`` then passed on
``mfa_slice`` (29 passed) and ``mfa_top_eco1`` (31 passed, record 19 of 19),
and release 1.0's own top configuration (``make signoff-mfa_top``, on the
routed 1.0 top that the run had rebuilt) still ended in SIGNOFF PASS with 29
passed, its figures as in ``clean_rebuild``.

Not run: the ECO adds no flop, so no chain or tree sink changed, and
``make check-final-top`` was not repeated on the ECO's layout; the SLVT share
of its final netlist (4.0%) was read by hand with
``scripts/synth_cell_report.py``.
