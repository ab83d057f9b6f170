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
