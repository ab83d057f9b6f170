Top mutants and bench sequences
===============================

The top's mutant draw left eight survivors of 30 after the first round of new
checks (record ``top_port_buffers_mutants``). Four directed sequences went into
the bench, all of them inside the existing ``stress`` and ``regs`` runs:

.. list-table::
   :header-rows: 1

   * - Sequence
     - What it builds
     - Mutants it catches
   * - ``slice_shed``
     - a large frame that starts without an in-progress entry, so every copy
       is a record-bank update, then sheds destinations while its descriptor
       still waits in the slice
     - 7 (copy port take counter), 8 (update queue entry 3), control 102
   * - ``slice_stream``
     - a descriptor-only frame whose free word must leave within 16 cycles and
       before a long copy stream behind it ends, with an empty cell between two
       rounds so that both fence epochs are used
     - 10 (free fence epoch flip), control 106 (copy rate)
   * - ``credit_edge``
     - one slice stopped before the first vector by a full close queue, fed one
       and then two cells a cycle until its credits run out
     - 16 (dispatcher room)
   * - ``idle_probe``
     - ``STATUS`` read while an empty cell crosses a slice, with the free lanes
       held so that its free word is still inside when the register is sampled
     - 27 (slice idle)

``signoff run signoff/mfa_top.toml --only mutants -j 4`` then gave::

    all: 27 of 30 caught (90%), control: 19 of 20 caught (95%)

Third round
-----------

That draw left control mutant 109 and survivors 1, 22 and 30. Two more
sequences catch 109 and 30:

.. list-table::
   :header-rows: 1

   * - Sequence
     - What it builds
     - Mutants it catches
   * - ``port_race`` mode 1, in ``stress`` for every slice
     - five one-cell frames fill the top's frame merge and the slice's frame
       port, two descriptors wait in frame slots and a frame of copies alone
       streams, so every in-progress entry is in use. A frame whose whole
       multicast set a shrink removes closes last and takes entry 0. Its one
       shrink copy is taken in the cycle another frame closes.
     - control 109 (the victim's safety check of slice 3 looks at entry 1 for
       a copy1 take, so the finishing frame is written back owing nothing and
       its free word never leaves)
   * - ``scan_mode_reset``, in ``resets``
     - ``rst_n`` asserted with ``scan_mode`` high, so that every reset of the
       clk domain acts on the same edge, while both lanes stream cells to the
       two slices of column 1
     - 30 (column 1's reset clears one of column 0's write requests instead
       of its own, so column 1's request survives the reset and writes a zero
       cell into staging, and the slice returns cell 00000)

The close and the take in ``port_race`` must fall in one exact cycle. The
closing cell is sent one cycle before the shrink, which a trace of the engine
showed to meet in all eight slices, and a copy of the RTL carrying the mutant
fails there. With ``scan_mode`` low, the dispatcher's ready outputs fall as soon
as ``rst_n`` is asserted, so the column registers are already empty when the
reset, pipelined two edges behind its synchronizer, reaches them. That is why
the earlier resets never showed 30.

On that RTL ``--only bench,coverage,mutants -j 4`` caught 28 of 30 and 20 of
20, leaving 1 and 22. The RTL change that lets a close without copies skip the
copy-set check then moved the control draw, and its new control mutant 103
(``~close_copies`` stuck at 0 in the close condition of slice 5) survived. It
puts the check back, so a frame with a multicast set waits for a copy set
behind other frames' copies, and a shrink in that time reaches it only as an
ordinary copy once it closes. A third sequence times that:

.. list-table::
   :header-rows: 1

   * - Sequence
     - What it builds
     - Mutants it catches
   * - ``shrink_behind_copies``, in ``elig`` for every slice
     - the five one-cell frames as above, four frames of 38 copies alone that
       take the four copy sets, then a frame with a multicast set, whose
       destination the vector drops 24 cycles after its close
     - control 103 (the first copy to that destination comes 130 cycles after
       the vector is taken, against the 10 cycles that the interface
       specification allows, where the RTL sends it after 8)

``signoff run signoff/mfa_top.toml --only bench,coverage,mutants -j 4`` on the
final bench::

    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 912 s
    all: 28 of 30 caught (93.3%), control: 20 of 20 caught (100%)
    survivor 1 (all): rtl/mfa_frame_packer.sv:337: bit 2 of the value after 'if (s2_slot[i]) begin' stuck at 0 in 'held_seq | slot_seq[i]'
    survivor 22 (all): rtl/mfa_elig_broadcast.sv:76: '~column_rst_n[column]' inverted, in the logic of u_elig_broadcast.g_column[1].u_gate.enable

.. list-table::
   :header-rows: 1

   * - Set
     - Second round
     - Third round, earlier RTL
     - Final
     - Bar
   * - all
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - control
     - 19 of 20
     - 20 of 20
     - 20 of 20
     - 14

Survivors
---------

1, the packer's sequence bit under ``s2_slot``. ``held_seq`` ORs the sequence
fields of every slot that ``s2_slot`` selects, and the mutant drops bit 2 of
slots 0 to 6 when slot 7 is selected too. ``s2_slot`` is the one-hot victim on
a miss, or the slots whose queue matches on a hit. A slot is filled only on a
miss, and a slot being filled answers for its new queue only, so no two valid
slots ever hold one queue and the selection is one-hot. Resets, BIST (which
holds the packer in reset), debug reads and ``scan_mode`` leave that so. Only
an edge with ``scan_en`` high while the packer is out of reset breaks it. Every
slot's clock gate opens then and all twelve slots load one queue, and a later
update of one of them can leave two with different sequence numbers for the
next hit to OR.

22, the reset term of column 1's replica clock enable inverted. Out
of reset the mutant opens the gate in every cycle where the RTL opens it only
in the cycle after a take, and in reset it opens it only if a take was in
flight. With ``scan_en`` low the port register changes only at a take or in
reset, so out of reset both replicas hold the last vector taken. In reset the
mutant's replica can keep its old value while the RTL's clears, but the slices'
pin registers take the replica only one edge after the column leaves reset,
when both replicas hold zero. The port register and the column replicas share
one reset in func and in ``scan_mode``, so no reset sequence separates them.
Only an edge with ``scan_en`` high out of reset loads the port register from
``elig_vector`` without a take. The mutant then passes that value to slices 1
and 5 at the next edge while the RTL keeps the last vector taken.

We wrote no test for these two. ``scan_en`` is the scan shift enable, and in
the netlist an edge with it high shifts every chain, so the specification gives
no outcome for it outside shift mode. The sign-off holds ``scan_en`` at 0 in its
gate-level runs and sets aside a mutant that shows only when a clock gate's test
pin rises, but its proofs of 1 and 22 ran out of their 20 s and left empty
logs, so both stay survivors.

Bench time
----------

Waits that only pass time were shortened:

- The queue-state clear after a reset is polled every 16 cycles instead of 64,
  and BIST completion every 100 instead of 200.
- In the workload run, the stall of slice 0 with its records full ends 300
  cycles after the last cell was taken instead of after a fixed 6,000 cycles.
- In the sweep run, the wait for the idle sweep ends when the model has no
  partial frame left instead of after 900 cycles.
- The BIST start written during a run is followed by 200 and then the run
  length plus 500 cycles, instead of 1,000 and the run length plus 1,000.

That saves about 3,700 cycles. The new sequences here and in the workload run
(record ``slice_mutants_bench``) spend about 5,500, so the twelve runs are 0.5%
longer than before. Both benches ran on the same RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cycles of the 12 runs
     - 363,428
     - 365,208
   * - ``rtl_simulation_s`` of ``--only bench,coverage``, run back to back
     - 28.1
     - 29.6
   * - lines, branches covered
     - 99.02%, 98.59%
     - 99.17%, 98.59%

The final run above gave 28.1 s. The time figures move with the load of other
jobs on the machine: versions of
this bench within 1% of each other in cycles gave 25.9, 28.1, 35.7 and 42.6 s
in sign-off runs today, and one run of the cases alone took 1.2 s once and
2.2 s the next time with the same cycles. The simulation costs about the same
per cycle whether the design is busy or idle (roughly 13,000 cycles a second),
and most of the cycles are APB debug reads, BIST runs and queue-state clears
that the checks need.

Open
----

Survivors 1 and 22 stay, with the reasons above. The bench has not become
faster, so the margin under 40 s still rests on the machine's load.
