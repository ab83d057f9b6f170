Release 1.2: spare cells in the slice and the top
=================================================

Release 1.2 adds clusters of spare cells to both levels for later metal-only
ECOs (specification, section "Release 1.2: spare cells"). They go in as
base-layer ECOs: ``make spares-slice`` on the routed 1.0 slice and ``make
spares-top`` on the routed 1.1 top, each a stage ``spares`` (clusters placed
and legalized with every start cell held, tie nets routed incrementally) and a
stage ``finish`` (fill put back, GDS, extraction). The top reads the 1.2
slice's views and merges its GDS. The function and the bench are release
1.1's.

All figures are from one uninterrupted ``make signoff`` of commit c8a06e7 from
an empty build folder (5,967 s on this machine, shared with the sign-off runs of releases 1.1 and
1.0 on another build folder), unless a line
names another run. Three earlier clean runs did not end in a pass:

* The clean run of fd3ae70 built every level and passed the sign-off of both
  slices, but its ``make signoff`` started the 1.1 and 1.2 tops' sign-off runs
  side by side, and the kernel killed the 1.2 run when memory ran out
  (``Out of memory: Killed process 16955 (python3)``). ``make signoff`` now
  runs one top at a time, and ``make signoff-earlier`` signs off the 1.1 and
  1.0 tops afterwards.
* The 1.2 top's run, made again by hand on that build, failed one item:
  ``frozen.except names that match no change: tap_spare_*``. The frozen check
  leaves taps out, like fill, so the pattern for the channel cluster's taps
  matched nothing. Every other check passed, the goals among them. The
  configuration names the spare and tie cells alone since commit c8a06e7, and
  the clean run of 558d853, already under way, was stopped and started again
  on that commit.
* That first clean run of c8a06e7 passed every check of every level but one:
  the 1.2 top's ``levels`` (``mfa_slice: no run of its own has judged this
  GDS``). Its slices had passed, but a ``--release`` run of the 1.2 slice was
  started by hand beside the top's run and emptied the slice's sign-off
  folder while the top's run looked for it. Run alone afterwards, ``levels``
  passes on that build. The second clean run of c8a06e7, with nothing started
  beside it, is the one that counts.

Trials
------

The first placement of the sites took the standard cell farthest from every
site so far, on the slice's routed layout, with a site reach of 17 um: 33
clusters (2.7% of the slice's cells), and the legalizer moved a flop 8.5 um,
so three cells ended over the 20 um reach. A greedy cover that weighs how many
cells a site brings into reach found 28 to 32 sites for the same reach, still
with moves of 6 um. What decided it was where the free rows are: sites now
stand only where the fill nearby leaves room for the cluster in runs as wide
as its flop, and a second round puts a cluster next to any cell that the
legalized spares leave out of reach. The slice then took 30 clusters, the
legalizer moved no spare more than 3.9 um, and no second round was needed.

At the top the first trials failed for three reasons, each seen in the stage's
log:

* The west strip's fenced region keeps other cells out, so a cluster sited
  there was legalized 108 um away. A cluster whose site is inside a fence now
  joins the fence's group.
* The 14 repeaters at the centre crossing stand in a hole of the channels'
  placement blockage, 100 um from any open row, and the rows under the
  blockage hold no fill, so no site could reach them
  (``no free spot reaches the cell at [120.42 157.005]``). Rows under a hard
  blockage now count as free spots that serve only cells that no open spot
  reaches, and a cluster there cuts itself a hole with a tap a row.
* The first holes took taps at fixed places, which overlapped two repair
  buffers that stand in the channel (``DPL-0033``). The taps are now
  legalized with their cluster.

A reach of 20 um at the top took 107 clusters (2.6% of its cells), because its
cells stand in long strips and channels, so the top's reach is 25 um (the
specification gives the derivation).

Review
------

The fresh review of the plan (design review, V1 to V11) found that the
project's own chain checks would fail on the spare flops (``chains hold 6060
flops of 6120``, ``60 scan flop(s) on no chain``), so ``make signoff`` would
have stopped before any sign-off run. Both checks now pass a flop or clock
gate whose every input is on a tie cell's net, and still fail any other flop
off a chain. The scan check's self-test holds a tied spare that passes and a
copy with its clock on ``clk`` that fails. The review also found the first
reach derivation too kind (a ``BUFx2`` driver), a channel hole that took the
south strip's rows and seven taps for five rows, and seeds 3.2 um apart. The
derivation now uses x1 drivers and counts the endpoints that a fix at full
reach does not fit, the holes open only the blockage's rows, and close seeds
are merged, after which the one channel cluster has one tap for each of its
seven rows.

Spare plan as built
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mfa_slice``
     - ``mfa_top``
   * - clusters (seeds, search round 1, round 2)
     - 30 (5, 25, 0)
     - 62 (3, 59, 0)
   * - spares a cluster; tie cells a cluster
     - 14; 2
     - 15; 2
   * - SDFHx1, ICGx1, INVx1, INVx3
     - 60, 30, 30, 30
     - 124, 62, 62, 62
   * - BUFx2, BUFx4
     - 30, 30
     - 124, 62
   * - NAND2x1, NOR2x1, XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AO22x1
     - 30 each
     - 62 each
   * - spares, tie cells, taps
     - 420, 60, 0
     - 930, 124, 7
   * - share of the level's placed standard cells (27,020 and 71,013)
     - 1.78%
     - 1.49%
   * - spare inputs tied
     - 990 of 990
     - 2,108 of 2,108
   * - reach achieved (cell and type at the limit)
     - 19.36 um of 20 (``output2460``, XOR2x1)
     - 24.19 um of 25 (``input30856``, XOR2x1)
   * - largest legalizer move from a site
     - 3.9 um
     - 4.1 um

From ``make check-spares-slice`` and ``check-spares-top`` (the spare check on
the finished DEFs) and the stages' figures. A probe on the same layouts gave
the distance to the second spare of a type: every slice cell has two
``AO22x1`` within 34.6 um and three flops within 30.4 um (5.7% of the cells
have their third flop beyond 20 um), while at the top 17% to 20% of the cells
have their second spare of a type beyond 25 um, up to 117 um at the centre
crossing.

Layout before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - cells added, removed, moved, resized
     - 
     - 480, 0, 0, 0 (goals 480, 0, 0, 0)
     - 
     - 1,054, 0, 0, 0 (goals 1,061, 0, 0, 0; the 7 taps are not counted)
   * - nets rerouted
     - 
     - 171 (goal 250; 60 tie nets and 111 moved aside)
     - 
     - 852 (goal 1,300; 124 tie nets and 728 moved aside)
   * - cell area, um2
     - 4,330.8
     - 4,398.6
     - 10,013.1
     - 10,157.7
   * - utilization of the rows
     - 58.05%
     - 58.96%
     - 27.25%
     - 27.64%
   * - setup and hold, sign-off, every mode and corner
     - +103.7, +12.5 ps
     - +103.9, +12.5 ps
     - +19.4, +10.6 ps (views)
     - +19.6, +10.6 ps (views)
   * - flat setup (func SS) and hold (func FF), clock-pin slew
     - 
     - 
     - +40.6, +9.2 ps; 117.0 ps
     - +40.4, +9.2 ps; 117.0 ps
   * - slice port budgets, func and bist, SS and FF
     - 
     - 
     - every pin; closest 19.1 ps inside
     - every pin; closest 19.1 ps inside
   * - static IR drop
     - 0.17%
     - 0.17%
     - 1.97%
     - 1.97%
   * - power on the workload (leakage)
     - 18.37 mW (0.5234)
     - 18.37 mW (0.5234)
     - 154.64 mW (0.0616)
     - 154.65 mW (0.0618)
   * - SLVT share
     - 0.2%
     - 0.2%
     - 4.0%
     - 3.9%
   * - router markers, sign-off DRC
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

The slices' ECO rerouted three clock leaf nets and the top's nine,
which the extracted timing and the sign-off's clock checks took in. The spares
draw only leakage, 0.07 uW a slice at the sign-off's corner.

Checks
------

In the same run: ``SIGNOFF PASS`` on ``mfa_slice`` (28 passed),
``mfa_slice_eco2`` (29 passed, ``frozen`` 10 of 10 and the goals among them)
and ``mfa_top_eco2`` (30 passed, ``frozen``, ``goals`` 10 of 10, ``equiv``,
``rtl`` and ``levels`` among them). Flat timing met in every mode at SS and
FF on the 1.0, 1.1 and 1.2 chips, every slice pin held its budget in
``func`` and ``bist``, the placed-design checks (``check-final-slice-eco2``,
``check-final-eco1``, ``check-final-top-eco2``) passed, and the own netlist
checks passed on each: one gate on every path of all 32 macros, 12 of 12
bench runs, 0 unknown control outputs in 3,000 cycles, 164 of 164 chains (604
spare flops reported apart). ``make handoff`` built the 1.2 views with both
spare lists, and every check of the views passed.

.. code-block:: text

   SIGNOFF PASS mfa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfa_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed, 322 s
           note: clock_tree: frozen.except allows 186 changes
           note: logic: frozen.except allows 124 changes
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS mfa_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs followed in the same build folder, each into a folder of its
own so that the top's runs kept finding the slice's: ``mfa_slice_eco2`` passed (30 passed) and ``mfa_top_eco2`` passed (31 passed,
record 19 of 19), both into ``build/release/``.

The 1.1 top figures in the table above come from the sign-off run of release
1.1's configuration (``make signoff-earlier``) on the build of the first clean
run of c8a06e7, whose layouts are the same. That run passed (30 passed), and
release 1.0's configuration passed there as well (29 passed).

Not checked
-----------

No fix was built from the spares; the recipe in the specification is not
exercised by any run. The second-spare distances come from a probe, not from a
check in the flow.
