Top through routing, and flat timing
====================================

The first top placement left 125,077 gcells of global-route overflow. Three
causes were found in the congestion map and the nets' pin positions. The scan
swap made new flop instances after the west-strip fence had been filled, so the
fence lost its cells and the register file, BIST controller and column controls
spilled into the channels. Cells in the channels then pulled the far row's port
nets sideways along them instead of straight down over the near slice on M7.
And the fence squeezed the register file's buses through the strip's foot.

The fixes: the swap runs before the fence is made, the channels and die margins
are placement blockages, the cells on each far-slice port net are moved into the
south strip under their pin, placement is routability driven, and the south
strip grew from 48 to 56 um for the 1,024 nets that cross it. The router keeps
no layer reserve; a trial with the old reserve still routed with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup SS (ps)
     - Hold (ps)
   * - first placement, 48 um strip
     - 125,077
     - -67 (global route)
     - +21
   * - fence kept, soft channels
     - 67,370
     - -291
     - +18
   * - hard channels, far port cells moved
     - 38,068
     - -115
     - +16
   * - layer reserve per layer
     - 1,247
     - -113.6
     - +15.6
   * - 56 um strip, no reserve, routed and finished
     - 0
     - +83.1 (extracted)
     - +9.8 SS, +10.9 FF

The layout tool's noise repair added 25,634 buffers on global routes to nets
entering the slices; no limit asks for it, so it is off. Hold repair added 6,788
buffers at the tree and 4,838 at routing.

Flat timing (``make flat-timing``) reads both final netlists, the top's SPEF and
each slice's SPEF by its instance path, one corner per session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func, bist
     - +84.8
     - +311.4
     - +9.8
     - +10.9
   * - shift
     - +923.3
     - +1059.2
     - +9.8
     - +10.9

The first flat run failed shift hold by -48.1 ps at the chain heads: the flat
mean clock arrival includes the slices' registers and comes earlier than the
top's own. The route stage now times those chain inputs 40 ps early.

Sign-off subsets on the top::

    PASS  placement, grid, macros, routing
    PASS  slack        60 of 60 items passed
    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 3 pins over; worst u_slice6/scan_in[8] 0.3258 ns (at most 0.3199)
    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 17 exceptions match no path in any mode

The unmatched exception was the false path from ``apb_presetn`` to
``apb_pready``, which the kept reset bypass made redundant; it is removed. The
three scan-input slews into slice 6 remain open. Not run at the top: the whole
sign-off run, DRC and LVS of the merged GDS, power and IR on the workload.
