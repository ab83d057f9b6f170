Slice, first whole sign-off run
===============================

The first whole run of ``signoff run signoff/mfa_slice.toml`` on the routed slice
(``make slice-all``, OPEN_FRAMES 12) took 11.7 minutes and ended::

    SIGNOFF FAIL mfa_slice (not signed off): 25 passed; failed: mutants, structure, record
    FAIL  structure    5 of 6 items passed
            fail constant_output: 22 constant outputs not listed under [[allow]] what = "constant_output": frm_data[106], ...
    FAIL  mutants      1 of 2 items passed
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (func SS)
     - +168.7 ps
   * - hold slack, worst (shift FF)
     - +11.9 ps
   * - lines and branches covered
     - 95.8%, 95.5%
   * - mutants caught (all, control)
     - 66.7%, 75.0%
   * - synthesized cells, registers
     - 22,896, 6,060
   * - utilization (cells, taps and macros over the core)
     - 63.5%
   * - power on the workload, of which macros
     - 17.9 mW, 15.3 mW
   * - static IR drop
     - 0.19% against the slice's share of 0.5%
   * - DRC, router violations
     - 0, 0

The constant outputs are the reserved bits 127:106 of the frame descriptor,
which the word format fixes at zero; they are now listed under ``[[allow]]``
with that reason. The ``record`` check needs ``runs/signoff.csv``, written by a
recorded run. The mutant survivors need better tests; they stand in
``signoff/pending`` until the bench catches them.
