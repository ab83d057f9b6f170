Slice, whole sign-off run after the port rebudget
=================================================

``signoff run signoff/mfa_slice.toml -j 10 --record`` on the slice rebuilt with
the budgets from flat timing (record ``slice_port_rebudget``) took 11.1 minutes
and ended::

    PASS  mutants      2 of 2 items passed, 730 s
    PASS  sdc          29 of 29 items passed, 387 s
    PASS  ir           2 of 2 items passed, 656 s
    SIGNOFF PASS mfa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It was repeated after the M5 straps moved off the frame banks' pin edge (see
below) and passed again in 11.5 minutes with the figures in the table.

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
     - +68.9 ps
   * - hold slack, worst (func FF)
     - +12.7 ps
   * - clock latency, skew and slew at the registers (SS)
     - 203.9 ps, 27.4 ps, 42.0 ps
   * - lines and branches covered
     - 97.9%, 97.8%
   * - mutants caught (all, control)
     - 26 of 30, 16 of 20
   * - synthesized cells, placed cells, registers
     - 22,942, 27,976, 6,060
   * - utilization (cells, taps and macros over the core)
     - 64.2%
   * - power on the workload, of which macros
     - 18.4 mW, 15.3 mW
   * - static IR drop
     - 0.17% against the slice's share of 0.5%
   * - DRC, router violations
     - 0, 0

The mutant survivors of the ``all`` draw are a debug residue bit under
``rsp_valid``, one term of the reference-count engine's entry release, and the
splitter's slot retire condition. The DRC ran on 36 of the die's 121 windows,
as the sign-off command draws them, and 23,982 markers in rules that stock
blocks break too are not judged (23,878 after the strap move).

The top's whole run later found M4.S.2 (40 nm) broken inside three slices, at
the frame bank 0 pin edge, in windows that the slice's own run had not drawn.
The VIA45 joining an M5 strap to the bank's M4 supply bar stood 32 nm from the
end of the wire into the pin beside it (``rd_out[8]``). The M5 straps moved two
tracks (0.096 um) east, so that none crosses the first 0.1 um of a bar; a scan
of the slice GDS for M4 shapes facing each other in x closer than 40 nm found
eight pairs before, all on that pin edge, and none after. Macro power and IR drop rest on the SRAMs'
Liberty figures and are estimates.
