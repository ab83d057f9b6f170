Slice first synthesis and OPEN_FRAMES
=====================================

The first synthesis of ``mfa_slice`` at the slow corner, with clock gates kept
and every register under its own name, gave 18,938 cells and 5,110 flops at
``OPEN_FRAMES`` = 8 (``make synth-slice``). The plan expects about 24,000 cells.
Unit-level syntheses of the slice at the other settings gave:

.. list-table::
   :header-rows: 1

   * - OPEN_FRAMES
     - Cells
   * - 4
     - 18,472
   * - 8
     - 19,165
   * - 12
     - 20,059

Even the largest value allowed stays below 24,000, so ``OPEN_FRAMES`` was set to
12. After the release parking added to the reference-count engine (see the
one-gate record), the slice synthesizes to 22,900 cells at 12. The slice
remains about 5% under the plan's estimate, and no logic was added to close the
gap. The locked limit's planned size is 48,000 cells (the size check allows 1.5
times that), twice the plan's figure.
