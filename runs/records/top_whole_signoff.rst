Top, whole sign-off runs
========================

First run
---------

The first whole run of ``signoff run signoff/mfa_top.toml -j 6`` on the top
routed with the rebudgeted slice views took 56 minutes and peaked near 19 GB.
It ended::

    SIGNOFF FAIL mfa_top (not signed off): 21 passed; failed: bench, coverage, mutants, size, structure, crossings, ir, drc

Timing, electrical, routing, LVS, equivalence, gatesim (24 of 24), power,
levels and goals passed: setup +60.9 ps and hold +8.7 ps by the slice views, VDD
drop 1.94% against 2.5%. The failures and what was done about each:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - bench, coverage
     - ``stress`` failed on a bench sequence that was being rewritten while the
       run read the bench
     - the finished sequences pass (record ``top_mutants_bench``)
   * - mutants
     - passed at 27 of 30 and 19 of 20, but the pending list still held the row
     - row removed
   * - size
     - ``42389 cells (at most 42000), buffers and ties aside; 28000 planned``
     - staging entries store their data inverted (the specification's rates
       and latency section), 40,973 synthesized cells
   * - structure
     - 42 unread inputs not listed
     - listed with their reasons: the cell length bits, ``apb_paddr[1:0]``,
       ``apb_penable``, ``apb_pwdata[31:11]``
   * - crossings
     - 62 crossings with no entry
     - entries for the request and acknowledge synchronizers, the held request
       and response words, and the two reset synchronizers
   * - ir
     - ``power.sources: ['M9', 12.5, 42.0] lies on no wire of VSS``
     - the bump columns are now taken from the grid's own M9 straps
   * - drc
     - ``6 of 'Min. horizontal spacing between M4 : 40nm'`` inside three
       slices
     - slice M5 straps moved off the frame banks' pin edge (record
       ``slice_whole_signoff_2``)

The DRC deck ran on 249 of the die's 1,242 windows, as the sign-off command
draws them, and 255,591 markers in 16 rules that stock blocks break too are not
judged. Synthesis for area alone, with several seeds, reached only about
42,090 counted cells, and taking the reset off the merges' data registers grew
the count to 43,516, which is why the staging entries were changed instead.

Second run
----------

On the top rebuilt with the inverted staging entries and the moved slice
straps, with the crossings, unread inputs and bump points listed, the second
whole run passed every check but one::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 1 pins over; worst u_slice6/scan_in[10] 0.3203 ns (at most 0.3199)

The far slice of column 2 takes its 16 scan inputs from BUFx24 drivers in the
west strip, over 290 um of row channel where no cell may stand. Fourteen of
them read 271 to 320 ps at the slice pins in sign-off's extraction (shift, SS),
about 2 ps above the flow's own, and the flow's repair had reported ten drivers whose
slew it could not bring within its margin.

Two fixes in the main flow were tried and dropped. Soft-blocked repeater
islands at the channel crossings drew 2,612 cells into the row channel and
left the worst pin at 355 ps by the flow's extraction. Double width and
spacing on the 25 nets longer than 180 um left it at 462 ps. The routed ECO
stage (``flow/mfa_top/route_eco.tcl``) instead reads the routed database,
extracts it, and gives every slice input over 80% of its 320 ps limit a
BUFx12f and a tap at the crossing nearest the middle of its route, in rows cut
out of the channel blockage, then routes the touched nets again:

.. code-block:: text

   figure repeated_pins 14
   route_eco: u_slice6/scan_in[10] 318.0 ps, repeater eco_repeater45400 at 119.934 156.870
   [INFO DRT-0199]   Number of violations = 0.
   figure drc_markers 0
   figure repeated_worst_slew_ps 193.4

Flat timing after the ECO: +76.6 ps setup (func SS), +3.8 ps hold (func FF),
worst clock pin slew 104.7 ps.

Third run, signed off
---------------------

``signoff run signoff/mfa_top.toml -j 8 --record`` on the top after the routed
ECO took 48 minutes and ended::

    PASS  size         2 of 2 items passed, 45 s
    PASS  crossings    9 of 9 items passed, 156 s
    PASS  electrical   19 of 19 items passed, 1112 s
    PASS  slack        60 of 60 items passed, 1115 s
    PASS  ir           2 of 2 items passed, 1418 s
    PASS  drc          3 of 3 items passed, 2723 s
    PASS  mutants      2 of 2 items passed, 2887 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mfa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup and hold slack by the slice views, every mode and corner
     - +156.8 ps, +7.9 ps
   * - flat setup and hold (``make flat-timing``)
     - +76.6 ps (func SS), +3.8 ps (func FF)
   * - clock insertion, skew and port-register skew at the top's registers (SS)
     - 479.0 ps, 40.7 ps, 14.9 ps
   * - cells counted by the size check, synthesized, placed, all levels
     - 40,913, 40,973, 69,203, 224,137
   * - lines and branches covered, mutants caught (all, control)
     - 99.0%, 98.6%, 27 of 30, 19 of 20
   * - power on the workload, of which the slices
     - 154.8 mW, 147.1 mW
   * - static IR drop, VDD and VSS
     - 1.94%, 1.97% against the top's share of 2.5%
   * - DRC violations, router markers
     - 0, 0

The DRC deck ran on 249 of the die's 1,242 windows, and 255,000 markers in 16
rules that stock blocks break too are not judged. The run before it, on the
layout without the ECO, had also passed DRC, mutants, levels and goals before
it was stopped to make room for this one. The 12 bench runs take 39.1 s
together, close to the 40 s that the sign-off asks for.
