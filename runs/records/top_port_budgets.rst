Top layout held to the slice port budgets
=========================================

After the slices were rebudgeted once from flat timing (record
``slice_port_rebudget``), the next top layout put eight slice pins outside
their budgets (``make port-budgets``)::

    FAIL u_slice0/bist_fail[0] early -7.3 ps under its budget of 0
    FAIL u_slice6/cfg_idle_limit[1] late 675.1 ps over its budget of 550
    FAIL u_slice6/cfg_sweep_interval[6] late 562.9 ps over its budget of 550
    FAIL u_slice7/dbg_req_valid late 639.4 ps over its budget of 550
    FAIL u_slice7/bist_addr[0] late 601.4 ps over its budget of 600
    FAIL u_slice7/cfg_idle_limit[1] late 613.0 ps over its budget of 550
    FAIL u_slice7/cfg_sweep_interval[5] late 577.2 ps over its budget of 550
    FAIL u_slice7/cfg_sweep_interval[4] late 556.8 ps over its budget of 550

Cause
-----

The worst path, from the column control's ``slice_cfg_idle_limit[1]`` in the
south strip to ``u_slice6``, took 617 ps from the launching clock pin to the
slice pin: an ``SDFHx1`` driving 7.3 fF, then three ``INVx1`` and a
``BUFx2`` strung by repair, with slews up to 166 ps. The path had 312 ps of
slack against the slice view, so nothing asked for better. The slice views
time each whole path, and the top's repair saw no budget at the pin.

The clock added to it. The launching register was clocked at 501 ps, against
443 ps at ``u_slice6``'s registers. The tree had been balanced to a fixed
slice latency of 215.5 ps, while the slice views measure 205.6 ps, and the
top's register trees grew by about 30 ps from placement to routing. Over the
chip the top's registers came 25 to 35 ps after the slices' (means of 475.6
against 442.8 to 457.6 ps). Moving the whole top earlier would only have
shifted time from the late to the early figures, since the arrival and
eligibility inputs had 19 to 21 ps of early budget to spare.

Fix
---

The tree now takes the slice's latency from the figures of its views.
The clock tree and the global-route stages set path delay exceptions on the
slice pins, in those sessions only (``flow/mfa_top/budgets.tcl``), so that
repair holds the top's side of each pin to its budget. Each exception moves
the required time of the pin's check by the budget's distance from it, so the
view's arcs and the clock latencies stay in the figure. A late exception is
set at the slow corner, 20 ps inside the budget, on every pin within 30 ps of
it. An early exception is set 5 ps inside the budget on every pin within
15 ps of it. It is exact at the fast corner and also asks there for the slow
corner's shortfall divided by 1.5. Sign-off and flat timing read the
project's SDC alone.

Runs, each ``make top-all port-budgets`` from the clock tree on:

.. list-table::
   :header-rows: 1

   * - Run
     - Exceptions (tree / routes)
     - Port budgets
     - Flat setup / hold (ps)
   * - before
     - none
     - 8 pins out, worst 675.1 against 550
     - +76.6 / +3.8
   * - late and early exceptions, early value from the worse corner
     - 273 / 637
     - 1 pin out: ``u_slice7/dbg_rsp_valid`` late 740.4 against 720
     - +65.8 / +9.7
   * - early exceptions exact at the fast corner
     - 273 / 611
     - 1 pin out: ``u_slice1/arr_ready`` late 741.4 against 740
     - not read
   * - late margin 10 to 20 ps
     - 273 / 558
     - all pins in
     - +75.8 / +8.7

In the first run an early exception that was exact at the slow corner asked
60 ps too much at the fast one. Repair put nine hold buffers (330 ps) on a
debug response path that shares its select with ``dbg_rsp_valid``. In the
second, ``arr_ready`` read 11 ps later after extraction than at the global
routes. The last run's figures::

    group              dir       late  budget   early  budget  worst late pin
    arrival_outputs    output   725.4     740    38.6      10  u_slice1/arr_ready
    arrival_inputs     input    639.6     730    48.5      30  u_slice4/arr_data[80]
    bist_inputs        input    497.8     600    48.6      20  u_slice7/bist_addr[0]
    control_inputs     input    486.0     550    37.8      10  u_slice7/cfg_sweep_interval[1]
    ready_inputs       input    588.0     620    62.9      40  u_slice4/frm_ready
    copy_outputs       output   689.4     760   -13.7     -40  u_slice4/copy0_valid
    debug_outputs      output   589.1     720   -14.6     -40  u_slice5/dbg_rsp_valid
    elig_inputs        input    751.3     800    51.3      30  u_slice4/elig_vector[19]
    frame_outputs      output   688.8     820    -1.2     -30  u_slice4/free_data[6]
    reset_input        input    733.5     850   116.8      70  u_slice4/rst_n
    bist_outputs       output   631.1     750    53.6       0  u_slice6/bist_fail[2]
    port budgets hold on every slice port

The top's registers still come after the slices' (mean 472.7 ps against
437.7 to 455.8 ps). The delay buffers in front of the leaf trees step in
about 35 ps, one buffer a column. The top placed 71,856 cells, 2,653 more
than the 69,203 before; which exceptions those buffers serve was not
counted. Only the functional mode is judged against the budgets,
at SS and FF; these runs were made before the RTL changes of the design
review, and the clean rebuild repeats the check.

BIST mode
---------

``make port-budgets`` now judges ``bist`` as well as ``func``, at SS and FF.
On the routed 1.0 top of the clean rebuild every slice pin held its budget in
``bist`` with the same figures as in ``func`` (closest group again the arrival
inputs' early side, 19.0 ps inside), since the BIST SDC times the same clock
and ports and the BIST controller's paths into the slices are among the
``func`` paths too. The release 1.1 clean run gave the same in both modes on
the ECO's layout (19.1 ps).
