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
