One-gate check on the first slice netlist
=========================================

``scripts/one_gate_check.py`` on the first slice netlist
(``build/mfa_slice/synth/mfa_slice.v``) reported 20 macro paths with two or
three test gates, against the limit of one::

    FAIL u_state.g_macro.u_macro/ce_in: 3 test gates on a path
    FAIL u_residue.g_macro.u_macro/wd_in: loop rd_out -> wd_in holds 2 test gates

The wrapper itself was right (one AO22 on each address and control pin, one
AO221 on each read-data bit). The extra gates came from the units around it:
the bitmap update unit gated its request logic on ``bist_active`` ahead of the
wrapper's mux and selected read data onto write data with ``bist_active``, the
reference-count engine did the same with a hold signal, and a sweep visit wrote
its word back only when the read data showed a partial frame, which put the
read data on the enable path.

The fix moved every BIST effect into the next-state logic of registers: the
requests, and the write-data select, which now picks an existing functional
source that carries the read data unchanged. A sweep visit that reads a word
always writes it back. After the fix the check passes on the synthesized slice::

    PASS: at most one test gate on every functional path of every macro pin

.. list-table::
   :header-rows: 1

   * - Netlist
     - Violations
   * - first slice synthesis
     - 20
   * - after the fix
     - 0

Not checked yet: the top-level netlist with all eight slices after routing.
