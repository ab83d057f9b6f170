Slice, whole sign-off run after the port rebudget
=================================================

``signoff run signoff/mfa_slice.toml -j 10 --record`` on the slice rebuilt with
the budgets from flat timing (record ``slice_port_rebudget``) took 11.1 minutes
and ended::

    PASS  mutants      2 of 2 items passed, 730 s
    PASS  sdc          29 of 29 items passed, 387 s
    PASS  ir           2 of 2 items passed, 656 s
    SIGNOFF PASS mfa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Two runs before it failed on the sign-off port limits. The first still held the
old limits of 20 ps early and 300 ps late, which the new SDC budgets broke; the
second held the default's new late figures against the scan ports in func and
bist, which keep 30% of the clock period (352.8 ps). The limits now follow the
SDC group by group, and the scan entries cover every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func SS)
     - +69.1 ps
   * - hold slack, worst (func FF)
     - +13.2 ps
   * - clock latency, skew and slew at the registers (SS)
     - 203.5 ps, 27.2 ps, 41.8 ps
   * - lines and branches covered
     - 97.9%, 97.8%
   * - mutants caught (all, control)
     - 26 of 30, 16 of 20
   * - synthesized cells, placed cells, registers
     - 22,942, 27,969, 6,060
   * - utilization (cells, taps and macros over the core)
     - 64.2%
   * - power on the workload, of which macros
     - 18.4 mW, 15.3 mW
   * - static IR drop
     - 0.19% against the slice's share of 0.5%
   * - DRC, router violations
     - 0, 0

The mutant survivors of the ``all`` draw are a debug residue bit under
``rsp_valid``, one term of the reference-count engine's entry release, and the
splitter's slot retire condition. The DRC ran on 36 of the die's 121 windows,
as the sign-off command draws them, and 23,982 markers in rules that stock
blocks break too are not judged. Macro power and IR drop rest on the SRAMs'
Liberty figures and are estimates.
