Top port buffers, scan slews and mutants
========================================

After the top's first route, the sign-off electrical check failed on two items::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_psel, rst_n
    fail slew/func/SS: 3 pins over; worst u_slice6/scan_in[8] 0.3258 ns (at most 0.3199)

Setup repair had taken the port buffers off ``rst_n`` and ``apb_psel``. The
clock-tree stage now adds a buffer on any input that lacks one and keeps it out
of repair. A first version kept the scan inputs' buffers as well, which stopped
repair from adding repeaters on their long nets to the far slices, and the
slews into slice 7 rose to 540 ps. Keeping only the functional inputs' buffers
passed:

.. list-table::
   :header-rows: 1

   * - Layout
     - Port buffers
     - Slew misses
     - Flat setup / hold (ps)
   * - first route
     - 2 missing
     - 3 (slice 6 scan inputs)
     - +84.8 / +9.8
   * - all input buffers kept
     - 0 missing
     - 13 (slice 7 scan inputs, up to 540 ps)
     - +71.0 / +11.4
   * - functional input buffers kept
     - 0 missing
     - 0
     - +62.8 / +8.4

``signoff run signoff/mfa_top.toml --only electrical,slack`` on the last layout::

    PASS  electrical   19 of 19 items passed
    PASS  slack        60 of 60 items passed

The removed false path from ``apb_presetn`` to ``apb_pready`` let the
exceptions check pass (3 of 3) on the layout before.

Mutants. New bench checks (the APB reset release time, the BIST length and
start decode, a stuck word in every slice's residue macro, idle with the sweep
stopped, parked releases round the record ring, all 512 records in use while
free words trickle out) raised the caught counts:

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, after
     - Bar
   * - top
     - 19 of 30
     - 22 of 30
     - 17 of 20
     - 26 and 14
   * - slice
     - 20 of 30
     - 26 of 30
     - 16 of 20
     - 26 and 14

The top's remaining survivors are listed in ``signoff/pending``.
