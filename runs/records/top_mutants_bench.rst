Top mutants, second round of bench sequences
============================================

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

``signoff run signoff/mfa_top.toml --only mutants -j 4``::

    all: 27 of 30 caught (90%), control: 19 of 20 caught (95%)

``--only bench,coverage`` passes with 99.0% of lines and 98.6% of branches; the
12 runs take 38.1 s together, close to the 40 s that the sign-off asks for.

Survivors, with the reasoning that leaves them:

- 1, the packer's sequence bit under ``s2_slot``: the slot select is one-hot,
  because a slot is only filled on a miss, so the forced bit is already 0
  whenever slot 7 is picked. Only a forced ``scan_en`` breaks that.
- 22, the eligibility replica's clock enable of column 1 inverted in reset: the
  gate differs only while the column is in reset, and the replica updates one
  cycle after each new vector as before. The stale value never reaches the
  slices, whose own copy is held in reset one edge longer.
- 30, an address bit of the dispatcher's column write: the descriptor ready
  outputs drop as soon as ``rst_n`` falls, so the column register is already
  zero when the column reset arrives two edges later, and the wrongly cleared
  entry belongs to column 0, which is in reset at the same time.
- control 109, bit 0 of the reference-count engine's eviction victim stuck at
  1 in its safety check (``victim_safe``, slice 3): reachable, but only when
  a frame whose last hand-off is a shrink copy is evicted in the very cycle
  that copy is taken. No test builds that case; it is a known gap of the
  bench.
