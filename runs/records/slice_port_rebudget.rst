Slice port rebudget from flat timing
====================================

The slice was first built against port budgets derived on paper: a register of
the top at every slice pin, 300 ps late and 10 to 20 ps early on every data
port. Flat timing of the first routed chip (top and eight slices, each slice's
SPEF by its instance path) was then read at every slice pin by
``flow/flat/budget.tcl``: each input's arrival at its first leaf load, and each
output's required time at its driver, against the mean clock arrival at that
slice's registers. The worst slice, at SS for late and the worse of SS and FF
for early:

.. list-table::
   :header-rows: 1

   * - Ports
     - Measured late / early (ps)
     - Old budget
     - New budget
   * - ``rst_n``
     - 750 / 81
     - 300 / 20
     - 770 / 70, then 850 / 70
   * - ``arr_*`` inputs
     - 703 / 41
     - 300 / 20
     - 730 / 30
   * - ``elig_*``
     - 745 / 46
     - 300 / 20
     - 770 / 30, then 800 / 30
   * - readies
     - 599 / 56
     - 300 / 20
     - 620 / 40
   * - ``slice_id``, ``cfg_*``, ``dbg_req_*``
     - 523 / 21
     - 300 / 20
     - 550 / 10
   * - ``bist_*`` inputs
     - 473 / 33
     - 300 / 20
     - 500 / 20, then 600 / 20
   * - ``arr_ready``
     - 720 / 23
     - 300 / 10
     - 740 / 10
   * - copy outputs
     - 740 / -25
     - 300 / 10
     - 760 / -40
   * - frame and free outputs
     - 800 / -13
     - 300 / 10
     - 820 / -30
   * - debug outputs
     - 698 / -25
     - 300 / 10
     - 720 / -40
   * - ``bist_fail``
     - 726 / 17
     - 300 / 10
     - 750 / 0

The late figures are far above the paper budgets because the top feeds several
slice outputs combinationally into the clock-gate enables of its merge entries,
some 450 um of repeated wire away, and those gates are clocked up to 180 ps
before the slices' registers. The worst flat path of the first chip runs from
``u_slice4``'s ``frm_valid`` register to a frame merge entry's gate enable (+62.8 ps). The
negative early output figures are hold times that the top's later capture
clocks ask of the slice.

The top rebuilt on the rebudgeted slice views moved ``rst_n`` 40 ps later and a
BIST pattern bit 4 ps later than the new budgets. These ports, and the
eligibility inputs, end in a register right behind the pin, so their late
budgets were raised by 50 to 100 ps instead of being chased layout by layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Slice setup / hold (ps)
     - Flat setup / hold (ps)
     - Ports outside budget
   * - paper budgets
     - +168.7 / +11.9 (sign-off run)
     - +62.8 / +8.4
     - not measured
   * - first rebudget
     - +68.3 / +12.9 (flow, SS / FF)
     - +61.5 / +7.8
     - 2 (``rst_n`` +22, one BIST bit +3.5)
   * - reset, eligibility and BIST raised
     - +61.4 / +13.9 (flow, SS / FF)
     - +66.6 / +7.3
     - 6 (debug and configuration inputs up to +127, ``bist_write`` +49)

The slice's setup slack fell by 100 ps, which is the time that the top takes
at the pins and that the paper budgets had handed to the slice.

After the last rebuild the top's own nets to six slow slice inputs (the debug
request, the sweep interval and a BIST write, in slices 3, 6 and 7) came out
later than their budgets. The top's layout does not hold its side of a slice
pin to the slice's budget, only each whole path to the slice view's setup time,
and these inputs are registered right behind the pin, so flat timing still
meets by 66.6 ps. ``make port-budgets`` reports the comparison after every
layout; it is not met and is listed as open.

Clock arrival at the registers, func SS, last layout (mean, least and most, ps):

.. code-block:: text

   # clock top mean 491.0 least 479.1 most 524.2 registers 12872
   # clock u_slice0 mean 468.0 least 461.6 most 488.2 registers 5896
   # clock u_slice4 mean 451.9 least 445.7 most 472.4 registers 5896
   # clock u_slice6 mean 448.0 least 441.9 most 468.6 registers 5896
   # clock u_slice7 mean 467.3 least 461.2 most 487.8 registers 5896

The slowest clock pin's slew in flat timing is 133.5 ps at SS and 120.3 ps at FF
(``u_slice7/clkbuf_1_1__f_clk/A``), in every mode, against the library's 320 ps;
the SDC sets no clock slew limit of its own.
