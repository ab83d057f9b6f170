Slice through routing and sign-off subsets
==========================================

The slice went from placement through clock tree, routing, fill, GDS and
views with ``make slice-all`` (about 90 s on 4 threads). Two faults showed on the
way. The first timing run failed ``electrical`` because 165 ports met logic
with no buffer; the clock-tree stage now buffers every port. The router left M4
spacing markers between each stacked pair of SRAMs, whose M4 obstructions
touched; the lower SRAM of each stack now sits two M4 tracks lower, which keeps
its pins on track.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - placed, ideal clocks
     - +194.8
     - -4.1
     - 
     - 
     - 4,031
   * - clock tree
     - +175.9 / +539.1
     - +23.1 / +15.0
     - 
     - 
     - 4,302
   * - global route, repaired
     - +151.7 / +523.4
     - +28.2 / +15.0
     - 0
     - 
     - 4,326
   * - final, extracted
     - +157.2 / +535.9
     - +26.0 / +11.6
     - 0
     - 0
     - 4,326

Sign-off subsets on the final layout (``signoff run signoff/mfa_slice.toml
--only ...``)::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          29 of 29 items passed
    figures: period_ns=1.176 setup_slack_ns=0.16873 hold_slack_ns=0.011893
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 121 windows; --seed draws others

Clock skew at the registers was 25 ps, clock-pin slew 40 ps at TT against the
limit of 60, and the macros are clocked 3 to 32 ps after the register mean.
Timing through the SRAMs rests on their typical-only views and is an estimate.
The function checks and the whole run were not part of these subsets.
