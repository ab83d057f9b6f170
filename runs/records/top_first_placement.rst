Top first synthesis and placement
=================================

The top synthesized to 42,796 cells with 12,937 flops (``make synth-top``),
against the plan's 14,000 cells and about 6,000 flops. The staging buffers
(eight per slice, 6,144 flops) and the output merge (about 3,500 flops) make up
most of it. With 24 chains the longest came to 561 flops against the limit of
400, so the top now has 36 chains (review finding R12).

The top placed with the slices' real views (``make place-top``) on a die of
451.9 x 260.8 um, grown from the planned 432 x 252 um because the slice came
out at 100.9 x 100.4 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, placed, ideal clocks
     - +120.9 ps, TNS 0
   * - hold, placed
     - +14.1 ps
   * - south strip, west strip
     - 48.06 um, 15.98 um
   * - channels
     - 10.15 um (columns), 9.99 um (rows)
   * - IR estimate at the first grid
     - 2.35% (VSS) against the top's share of 2.5%

A trial global route on this placement showed 12% of the die over capacity,
mostly in the row channel and the column channels. The far row's strip
registers were not placed under their slice's pins, and the debug and BIST
nets ran along the row channel. This placement was not routed further.
