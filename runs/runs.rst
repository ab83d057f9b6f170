Runs
====

Each row is one run of the flow that decided something; its record is under
``records/``. Timing is at the slow corner (SS) unless marked, in ps. Hold is the
worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, OPEN_FRAMES 8
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,938 cells
     - ``slice_first_synthesis``
   * - first placement
     - slice
     - placement
     - +80.1
     - 0
     - -4.0 (ideal clocks)
     - 
     - 
     - 52.5% utilization
     - ``slice_first_synthesis``
   * - one-gate check, first netlist
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 20 violations
     - ``one_gate_first_netlist``
   * - OPEN_FRAMES 12, after the one-gate fix
     - slice
     - GDS and views
     - +157.2
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 4,326 cells, 22,900 synthesized cells
     - ``slice_route``
   * - first placement with real slice views
     - top
     - placement
     - +120.9
     - 0
     - +14.1
     - 12% of the die (trial)
     - 
     - 9,084 (top cells)
     - ``top_first_placement``
   * - first whole sign-off run
     - slice
     - GDS, signed off but for mutants
     - +168.7
     - 0
     - +11.9 (shift FF)
     - 0
     - 0
     - 4,326 cells area, 63.5% utilization
     - ``slice_whole_signoff_1``
   * - 56 um south strip, cleared channels
     - top
     - GDS, flat timing
     - +83.1 (flat +84.8)
     - 0
     - +9.8
     - 0
     - 0
     - 10,047 (top cells)
     - ``top_route_flat``
   * - own checks on the routed netlists
     - top with slices
     - netlist checks
     - 
     - 
     - 
     - 
     - 
     - one-gate pass, 164 chains, 12 of 12 runs, BIST 5,129 cycles
     - ``top_netlist_checks``
   * - functional port buffers kept, scan nets repaired
     - top
     - GDS, flat timing, electrical and slack subsets
     - +62.8 (flat)
     - 0
     - +8.4 (flat, shift FF)
     - 0
     - 0
     - 75,566 placed top cells
     - ``top_port_buffers_mutants``
   * - slice ports rebudgeted from flat timing
     - slice
     - GDS and views
     - +61.4
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 4,391 cells area, 58.0% placed utilization
     - ``slice_port_rebudget``
   * - top on the rebudgeted slice views
     - top
     - GDS, flat timing
     - +50.5 (flat +66.6)
     - 0
     - +11.8 (flat +7.3)
     - 0
     - 0
     - 10,178 (73,640 top cells)
     - ``slice_port_rebudget``
   * - second whole sign-off run, signed off
     - slice
     - SIGNOFF PASS
     - +69.1
     - 0
     - +13.2 (func FF)
     - 0
     - 0
     - 4,391 cells area, 64.2% utilization
     - ``slice_whole_signoff_2``
   * - slice M5 straps moved off the frame banks' pin edge
     - slice
     - GDS, SIGNOFF PASS again
     - +63.1 (sign-off +68.9)
     - 0
     - +13.3 (FF; sign-off +12.7)
     - 0
     - 0
     - 4,391 cells area, 58.9% placed utilization
     - ``slice_whole_signoff_2``
   * - first whole sign-off run
     - top
     - GDS, SIGNOFF FAIL (size, crossings, structure, IR, DRC; bench mid-edit)
     - +60.9 (views)
     - 0
     - +8.7 (views)
     - 0
     - 6 (M4.S.2, in the slices)
     - 10,178 (73,640 top cells)
     - ``top_whole_signoff``
   * - staging entries stored inverted
     - top
     - GDS, flat timing; second whole run failed one slew by 0.4 ps
     - +105.2 (flat +76.6)
     - 0
     - +13.5 (flat +3.6)
     - 0
     - 0
     - 9,834 (69,189 top cells)
     - ``top_whole_signoff``
   * - routed ECO, 14 repeaters at a channel crossing
     - top
     - GDS, flat timing
     - +105.2 (flat +76.6)
     - 0
     - +13.5 (flat +3.8)
     - 0
     - 0
     - 9,838 (69,203 top cells)
     - ``top_whole_signoff``
   * - third whole sign-off run, signed off
     - top
     - SIGNOFF PASS
     - +156.8 (views; flat +76.6)
     - 0
     - +7.9 (views; flat +3.8)
     - 0
     - 0
     - 9,838 (69,203 top cells), 75.4% utilization
     - ``top_whole_signoff``
   * - top held to the slice port budgets, early targets from the worse corner
     - top
     - GDS, flat timing; 1 pin out of budget
     - +65.8 (flat)
     - 0
     - +9.7 (flat)
     - 0
     - 0
     - 71,856 top cells
     - ``top_port_budgets``
   * - early targets exact at the fast corner
     - top
     - GDS, flat timing; 1 pin out of budget
     - 
     - 
     - 
     - 0
     - 0
     - 
     - ``top_port_budgets``
   * - late margin 20 ps, port budgets pass
     - top
     - GDS, flat timing, port budgets
     - +75.8 (flat)
     - 0
     - +8.7 (flat)
     - 0
     - 0
     - 71,856 top cells
     - ``top_port_budgets``
   * - RTL of the design review, both levels rebuilt
     - both
     - GDS, flat timing, port budgets
     - +74.2 (flat)
     - 0
     - +10.3 (flat)
     - 0
     - 0
     - slice 22,840 synthesized
     - ``clean_rebuild``
   * - rehearsal in a clean clone, whole sign-off runs
     - both
     - slice FAIL goals (die 10,137 um2); top FAIL electrical (447 ps scan input), levels
     - +85.2 slice, +96.1 top (views)
     - 0
     - +13.7 slice, +9.3 top
     - 0
     - 0
     - 
     - ``clean_rebuild``
   * - frozen slice outline, ECO on every long row-channel input
     - top
     - GDS, flat timing; flat hold -4.3 (desc0_data[36], func FF)
     - +106.7 (flat)
     - 0
     - -4.3 (flat)
     - 0
     - 0
     - 
     - ``clean_rebuild``
   * - data inputs repaired 35 ps early
     - top
     - GDS, flat timing; elig_vector[30] 79 ps over its late budget
     - +37.2 (flat)
     - 0
     - +5.4 (flat)
     - 0
     - 0
     - 
     - ``clean_rebuild``
   * - data inputs 20 ps early, late budget targets on every pin
     - top
     - GDS, flat timing, port budgets, electrical
     - +41.4 (flat)
     - 0
     - +9.2 (flat)
     - 0
     - 0
     - 70,795 top cells
     - ``clean_rebuild``
   * - clean rebuild of the release commit
     - both
     - SIGNOFF PASS both levels, release runs
     - +103.7 slice, +16.1 top (views); flat +41.4
     - 0
     - +12.5 slice, +10.6 top; flat +9.2
     - 0
     - 0
     - slice 27,020, top 70,795 placed cells
     - ``clean_rebuild``
   * - release 1.1 ECO, first trial (setup margin 20 ps)
     - top
     - GDS, flat timing, sign-off subset
     - +17.7 (flat, new path)
     - 0
     - +9.2 (flat)
     - 
     - 0
     - 70,973 top cells
     - ``eco1_ucast_credits``
   * - release 1.1 ECO, clean make signoff of 5d8ceb0 (margin 150 ps)
     - both
     - SIGNOFF PASS slice and ``mfa_top_eco1``, hand-off
     - +19.4 top (views); flat +40.6; new path +113.2
     - 0
     - +10.6 top; flat +9.2
     - 
     - 0
     - slice 27,020, top 71,013 placed cells
     - ``eco1_ucast_credits``
   * - release 1.2 spare ECO, first trials (farthest-cell sites; top without fence, channel and tap handling)
     - both
     - spares stage; slice finished, top failed in the stage
     - +73.9 slice (unchanged)
     - 0
     - 
     - 
     - 0
     - slice 33 clusters, 726 cells; top 107 clusters at 20 um
     - ``eco2_spare_cells``
   * - release 1.2, clean make signoff of fd3ae70
     - both
     - SIGNOFF PASS ``mfa_slice`` and ``mfa_slice_eco2``; the 1.2 top's run killed for memory beside the 1.1 top's
     - flat +40.4 (1.2)
     - 0
     - flat +9.2
     - 
     - 0
     - slice 27,500, top 72,067 placed cells
     - ``eco2_spare_cells``
   * - release 1.2, clean make signoff of c8a06e7, first
     - both
     - SIGNOFF PASS ``mfa_slice`` and ``mfa_slice_eco2``; ``mfa_top_eco2`` passed every check but ``levels``, since a slice release run started beside it emptied the slice's folder
     - +19.6 top (views); flat +40.4
     - 0
     - +10.6 top; flat +9.2
     - 
     - 0
     - slice 27,500, top 72,067 placed cells
     - ``eco2_spare_cells``
   * - release 1.2, clean make signoff of c8a06e7, second
     - both
     - SIGNOFF PASS ``mfa_slice``, ``mfa_slice_eco2`` and ``mfa_top_eco2``, hand-off
     - +103.9 slice, +19.6 top (views); flat +40.4
     - 0
     - +12.5 slice, +10.6 top; flat +9.2
     - 
     - 0
     - slice 27,500, top 72,067 placed cells
     - ``eco2_spare_cells``
   * - release 1.3 ECO, one-cycle flag (no register at the lanes), working build
     - top
     - eco stage, global route
     - -271.8 (``ucast0_credit`` to the flag through five repeaters)
     - 
     - +33.4
     - 0
     - 0
     - 0 cells added
     - ``eco3_credit_err``
   * - release 1.3 ECO, first table (uniform random net search), working build
     - top
     - partial sign-off (logic, layout)
     - 
     - 
     - 
     - 0
     - 0
     - equivalence FAIL on ``response_data[0]`` and ``[5]`` (nets that matched a decode by chance)
     - ``eco3_credit_err``
   * - release 1.3 ECO, second table (biased random net search), working build
     - top
     - partial sign-off (logic, layout, timing)
     - +18.7 top (views)
     - 0
     - +10.6
     - 0
     - 0
     - every check run passes; 0 cells added, 64 nets rerouted
     - ``eco3_credit_err``
   * - release 1.3 ECO, nearest-tap table, working build
     - top
     - partial sign-off
     - 
     - 
     - 
     - 0
     - 0
     - equivalence and rtl FAIL on ``response_data[5]`` (a reset copy gated by a ``SWEEP`` write)
     - ``eco3_credit_err``
   * - release 1.3 ECO, proven nets (2ee5f26's table), working build
     - top
     - partial sign-off; own checks; hand-off
     - +120.5 through the fix (extracted)
     - 0
     - +28.7 through the fix (FF)
     - 0
     - 0
     - equivalence, rtl, frozen, timing PASS; own checks and hand-off pass
     - ``eco3_credit_err``
   * - release 1.3, clean make signoff of 2ee5f26
     - both
     - SIGNOFF PASS ``mfa_slice``, ``mfa_slice_eco2`` and ``mfa_top_eco3``, hand-off
     - +103.9 slice, +19.0 top (views); flat +42.6
     - 0
     - +12.5 slice, +10.6 top; flat +9.2
     - 
     - 0
     - top 72,067 placed cells, 0 added; 70 nets rerouted
     - ``eco3_credit_err``
   * - release 1.3, ``--release`` and the earlier releases' tops in the clean run's build of 2ee5f26
     - top
     - SIGNOFF PASS ``mfa_top_eco3`` with ``--release`` (31, record 19 of 19), ``mfa_top_eco2`` (31), ``mfa_top_eco1`` (31), ``mfa_top`` (30)
     - +19.0 (1.3), +19.6 (1.2) by views
     - 0
     - +10.6
     - 
     - 0
     - 
     - ``eco3_credit_err``
   * - release 2.0 attempt 1, the 850 MHz flows at 1 GHz (51273a1)
     - slice
     - sign-off ``slack`` and ``electrical`` only
     - +32.6
     - 0
     - +11.7
     - 0
     - 0
     - 58.4% utilization
     - ``g1000_speed_grade``
   * - release 2.0 attempt 1, the 850 MHz flows at 1 GHz (51273a1)
     - top
     - sign-off ``power``, ``ir``, ``slack``, ``clocks`` only; slack fails at ``elig_vector[19]``
     - -8.6
     - -20.1
     - +12.5
     - 0
     - 0
     - 73,373 cells, 28.0% utilization
     - ``g1000_speed_grade``
   * - release 2.0, IR trials on the first placed top at 200 mW
     - top
     - placement
     - 
     - 
     - 
     - 
     - 
     - 1.64% (850 MHz grid), 0.75% (M8 at 12.5 um)
     - ``g1000_speed_grade``
   * - release 2.0 attempt 2, spares after placement, M8 doubled
     - both
     - routed; sign-off ``slack`` and ``electrical`` pass, spare check fails at both levels
     - +14.8 top; flat +5.2
     - 0
     - +11.3 top; flat +10.4
     - 0
     - 0
     - top 74,728 cells
     - ``g1000_speed_grade``
   * - release 2.0 rebudget, the top's side plus 20 ps
     - top
     - global route
     - -52.6 (tree -99.1)
     - -321.2
     - +7.9
     - 0
     - 
     - 
     - ``g1000_speed_grade``
   * - release 2.0 rebudget, midway between the sides
     - top
     - clock tree
     - -523.6
     - -32,634.0
     - +14.8
     - 
     - 
     - 
     - ``g1000_speed_grade``
   * - release 2.0 attempt 3 and the clean ``make signoff-g1000`` of e013f89
     - both
     - SIGNOFF PASS ``mfa_slice_g1000`` (28); SIGNOFF OPEN ``mfa_top_g1000`` (25 passed; bench, coverage, mutants, gatesim open at run ``regs``)
     - +37.6 slice, +13.8 top (views); flat +30.3
     - 0
     - +12.6 slice, +7.5 top; flat +9.0
     - 0
     - 0
     - top 74,451 placed cells, 28.3% utilization; slice 28,347
     - ``g1000_speed_grade``
   * - release 1.3, clean make signoff of e013f89, after the grade's changes
     - both
     - SIGNOFF PASS ``mfa_slice`` (28), ``mfa_slice_eco2`` (29), ``mfa_top_eco3`` (30), hand-off
     - +19.0 top (views); flat +42.6
     - 0
     - +10.6 top; flat +9.2
     - 
     - 0
     - as 2ee5f26
     - ``g1000_speed_grade``
   * - release 2.0, ``--release`` in the clean run's build of e013f89
     - both
     - SIGNOFF PASS ``mfa_slice_g1000`` (29); SIGNOFF FAIL ``mfa_top_g1000`` (26 passed, record 19 of 19; bench, coverage, mutants, gatesim at run ``regs``, no pending row in a release)
     - +37.6 slice, +13.8 top
     - 0
     - +12.6 slice, +7.5 top
     - 
     - 0
     - 
     - ``g1000_speed_grade``
   * - release 1.4, development build of the e0ddf5f scripts (RTL comments as drafted)
     - both
     - slice SIGNOFF PASS ``mfa_slice_r14`` (28); top to flat timing and own checks
     - flat +45.5
     - 0
     - flat +13.2
     - 0
     - 0
     - 
     - ``r14_turn_reset``
   * - release 1.4, clean ``make signoff`` and ``signoff-g1000`` of e0ddf5f
     - both
     - stopped: CI's design check failed on 16 bench runs (at most 12)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r14_turn_reset``
   * - release 1.4, clean ``make signoff`` of 3beb363
     - both
     - SIGNOFF PASS ``mfa_slice_r14`` (28), ``mfa_top_r14`` (29), hand-off
     - +101.2 slice, +46.6 top (views); flat +45.5
     - 0
     - +12.7 slice, +13.6 top; flat +13.2
     - 0
     - 0
     - top 70,755 placed cells; slice 27,690
     - ``r14_turn_reset``
   * - release 2.1, clean ``make signoff-g1000`` of 3beb363
     - both
     - SIGNOFF PASS ``mfa_slice_g1000`` (28); flat timing failed at ``elig_ready``
     - flat -15.2
     - -15.2
     - flat +13.6
     - 0
     - 0
     - 
     - ``r14_turn_reset``
   * - release 2.1, the route stage of f07ce16 on that build's layouts
     - top
     - route to flat timing and port budgets
     - +23.0 (layout); flat +16.0
     - 0
     - flat +13.4
     - 0
     - 0
     - 
     - ``r14_turn_reset``
   * - release 2.1, clean ``make signoff-g1000`` of f07ce16
     - both
     - SIGNOFF PASS ``mfa_slice_g1000`` (28); SIGNOFF OPEN ``mfa_top_g1000`` (25 passed; bench, coverage, mutants, gatesim open at run ``regs``); hand-off
     - +30.2 slice, +15.3 top (views); flat +16.0
     - 0
     - +12.6 slice, +10.9 top; flat +13.4
     - 0
     - 0
     - top 75,790 placed cells; slice 27,760
     - ``r14_turn_reset``
   * - release 1.4, ``--release`` in the clean run's build of 3beb363 with the bench of 6abcb8a
     - both
     - SIGNOFF PASS ``mfa_slice_r14`` (29), ``mfa_top_r14`` (30, record 19 of 19)
     - +101.2 slice, +46.6 top
     - 0
     - +12.7 slice, +13.6 top
     - 
     - 0
     - 
     - ``r14_turn_reset``
   * - release 1.5, development build of the b542946 RTL
     - both
     - layouts to flat timing and port budgets, both grades
     - flat +23.7 (850 MHz), +31.6 (1 GHz)
     - 0
     - flat +11.4, +8.9
     - 0
     - 0
     - 
     - ``r15_bist_start``
   * - release 1.5, clean ``make signoff`` of 8dee3a7
     - both
     - SIGNOFF PASS ``mfa_slice_r15`` (28); SIGNOFF FAIL ``mfa_top_r15`` (28 passed; electrical, one pin at 343.6 ps against 320)
     - +90.9 slice, +31.2 top (views); flat +23.7
     - 0
     - +11.0 slice, +8.9 top; flat +11.4
     - 0
     - 0
     - 
     - ``r15_bist_start``
   * - release 2.2, clean ``make signoff-g1000`` of 8dee3a7
     - both
     - SIGNOFF PASS ``mfa_slice_g1000`` (28); stopped before the top's sign-off (14 pins over 80% of the slew limit in the flow's extraction)
     - +47.4 slice; flat +31.6
     - 0
     - +12.5 slice; flat +8.9
     - 0
     - 0
     - 
     - ``r15_bist_start``
   * - release 1.5, ``--release`` on the slice in the clean run's build of 8dee3a7
     - slice
     - SIGNOFF PASS ``mfa_slice_r15`` (29)
     - +90.9
     - 0
     - +11.0
     - 
     - 0
     - 
     - ``r15_bist_start``
   * - release 1.5 and 2.2, route ECO of 4bdbacf on the development layouts
     - top
     - route ECO to sign-off's electrical and slack checks, both grades
     - +31.2 (850 MHz), +12.7 (1 GHz) (views)
     - 0
     - +8.9, +12.8
     - 
     - 0
     - 
     - ``r15_bist_start``
   * - release 1.5, clean ``make signoff`` of 8ca5dca
     - both
     - SIGNOFF PASS ``mfa_slice_r15`` (28), ``mfa_top_r15`` (29), hand-off
     - +90.9 slice, +31.2 top (views); flat +14.8
     - 0
     - +11.0 slice, +8.9 top; flat +11.4
     - 0
     - 0
     - top 74,508 placed cells; slice 27,477
     - ``r15_bist_start``
   * - release 2.2, clean ``make signoff-g1000`` of 8ca5dca
     - both
     - SIGNOFF PASS ``mfa_slice_g1000`` (28); SIGNOFF OPEN ``mfa_top_g1000`` (25 passed; bench, coverage, mutants, gatesim open at run ``regs``); hand-off
     - +47.4 slice, +12.7 top (views); flat +32.6
     - 0
     - +12.5 slice, +12.8 top; flat +8.5
     - 0
     - 0
     - top 74,571 placed cells; slice 28,731
     - ``r15_bist_start``
