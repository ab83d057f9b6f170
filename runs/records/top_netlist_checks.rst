Own checks on the routed netlists
=================================

The project's own checks ran on the routed top netlist with all eight routed
slices (``build/mfa_top/final/mfa_top.v`` and ``build/mfa_slice/final/mfa_slice.v``
after ``make top-all``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - one-gate limit, every address, control, write-data and read-data path of
       all 32 macros and every update loop (``scripts/one_gate_check.py``)
     - pass, at most one test gate on every path
   * - scan shift through every chain (``scripts/scan_shift_check.py``)
     - pass, 164 chains shift intact in 464 cycles
   * - four-state reset check (``tools/xcheck.sh netlist``)
     - pass, 3,000 cycles with no unknown control output, 9 APB reads
   * - the twelve testbench runs, four-state, no delays
       (``tools/netlist_bench.sh``)
     - 12 of 12 pass
   * - March C- on all 32 macros (bench run ``bist`` on the netlist)
     - all 32 pass, 5,129 cycles

The first scan shift and reset runs on the final netlists stopped because the
fill, tap and decap cells have no simulation model, and because the clock gates'
Liberty lists an internal pin (``IQ``) that the wrapper modules made a port;
both were fixed in the scripts. The netlist runs have no delays, so they judge
function only; timing is covered by flat timing and the sign-off command.
