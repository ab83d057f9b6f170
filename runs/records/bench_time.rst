Top bench time
==============

The top's bench is the twelve runs of the design description, and sign-off
keeps them under 40 s together, because gate-level simulation and the mutant
check repeat them many times. A clean sign-off run had read 48 s. Here the
sign-off run of the release bench read 30.8 s, and the last stored sign-off run
of the top 39.1 s. Other jobs shared the machine during these runs,
so the seconds of one build move by up to 40% between repeats (``regs`` read
1.9 s and 1.1 s at the same 13,036 cycles). The cycle counts are exact.

Where the cycles go
-------------------

We counted the cycles of each run spent in APB transfers, in debug-window
compares of queue state, in fixed waits and in settles, with counters in a
scratch copy of the bench, which is not in the project. Its ``workload``
runs 102 cycles longer than the bench itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - APB transfers
     - of which queue compares
     - Fixed waits
     - Settles
   * - workload
     - 61,480
     - 24,486
     - 17,006
     - 14,828
     - 19,756
   * - elig
     - 22,720
     - 14,160
     - 13,589
     - 4,502
     - 3,284
   * - bist
     - 47,929
     - 28,713
     - 20,955
     - 15,986
     - 3,171
   * - bist_fault
     - 6,147
     - 2,427
     - 0
     - 3,696
     - 0
   * - resets
     - 36,359
     - 27,896
     - 13,451
     - 5,454
     - 751
   * - collisions
     - 24,463
     - 20,316
     - 12,946
     - 515
     - 3,462
   * - cases
     - 17,932
     - 14,841
     - 0
     - 116
     - 2,910
   * - stress
     - 37,320
     - 21,564
     - 20,346
     - 4,578
     - 5,947
   * - sweep
     - 20,492
     - 13,981
     - 13,095
     - 2,486
     - 767
   * - random, seed 1
     - 39,820
     - 35,815
     - 35,241
     - 3,233
     - 711
   * - random, seed 2
     - 45,815
     - 42,071
     - 41,496
     - 2,947
     - 736
   * - regs
     - 13,036
     - 10,666
     - 4,624
     - 1,512
     - 823
   * - all
     - 373,513
     - 256,936 (69%)
     - 192,749 (52%)
     - 59,853
     - 42,318

The APB slave passes each access to the clk domain through a four-phase
handshake with two-flop synchronizers both ways, so a read takes 6 apb_pclk
cycles, about 51 clk cycles. A queue compare writes ``DBG_QUEUE`` and reads
one to three words, 120 to 240 clk cycles. In ``cases`` the 72 queue checks
against the Python model take 14,841 of the 17,932 cycles. In ``resets`` the
two compares of 40 queues take 13,451 cycles, and each of the 27 clk resets
waits for the queue-state clear (256 words a slice) through ``STATUS`` polls.
The waits of ``bist`` and ``bist_fault`` are the BIST runs themselves, 5,129
cycles each.

What was removed
----------------

A settle called with nothing sent, taken, written or reset since the last
settle's quiet window no longer waits out another 64 quiet cycles. It reopens
the receivers and checks that nothing is owed, as before. ``cases`` has about
a dozen such settles, where a settle word is followed by a check word or a
vector word, and ``workload`` has one.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - workload
     - 61,378
     - 61,314
     - 4.58
     - 4.65
   * - elig
     - 22,720
     - 22,720
     - 1.63
     - 1.52
   * - bist
     - 47,929
     - 47,929
     - 3.46
     - 3.80
   * - bist_fault
     - 6,147
     - 6,147
     - 0.53
     - 0.48
   * - resets
     - 36,359
     - 36,359
     - 2.98
     - 2.54
   * - collisions
     - 24,463
     - 24,463
     - 2.08
     - 1.90
   * - cases
     - 17,932
     - 17,175
     - 1.37
     - 1.22
   * - stress
     - 37,320
     - 37,320
     - 3.63
     - 2.74
   * - sweep
     - 20,492
     - 20,492
     - 1.45
     - 1.70
   * - random, seed 1
     - 39,820
     - 39,820
     - 3.08
     - 3.35
   * - random, seed 2
     - 45,815
     - 45,815
     - 4.19
     - 3.50
   * - regs
     - 13,036
     - 13,036
     - 1.90
     - 1.12
   * - all
     - 373,411
     - 372,590
     - 30.8
     - 28.5

Both columns of seconds are the sign-off bench check (``signoff run
signoff/mfa_top.toml --only lock,design,bench`` before, and the bench part of
the ``--only lock,design,bench,coverage,mutants -j 4`` run after). The same
twelve runs built with ``tools/sim_bench.sh`` and run four at a time read 26.9
s before and 27.6 s after, and 25.4 s on a second build of the final bench,
with the same cycle counts. The 821 cycles saved (0.2%) are within that noise.

What was kept
-------------

Everything else in the budget is either a check or the time the design needs
for one:

* Queue compares through the debug window. Each compares one queue's state
  with the model. They take 52% of all cycles and 90% of the ``random`` runs,
  and the case checks take 83% of ``cases``.
* The 16 cycles after the first access that follows a clk reset, before
  ``STATUS`` is polled. The APB side sees the clk domain out of reset only
  through its ``core_active`` synchronizer, and a read before that ends with
  pslverr.
* The silent wait of ``bist`` over one BIST run and 500 cycles more. It checks
  that a start written during a run is dropped with no access after it, so it
  cannot poll.
* The 800 cycles into the March test before ``rst_n`` in the debug read during
  the clear. They put the reset after the element that writes ones into every
  queue-state word, so a read of zero words shows the read gate and not old
  zeros.
* Windows in which something must not happen: 400 cycles with no hand-off
  before the first vector after a reset, two 1,200-cycle windows with the
  sweep stopped and with idle closing off (more than two sweep rounds at
  interval 1), 150 cycles for the fence's free words, and 220 cycles for a
  late shrink copy.
* Background traffic between the resets, around the BIST runs and in
  ``stress`` and ``regs``. Every word of it is scored, and it puts each reset
  and BIST start in the middle of traffic.
* The warm-up and measuring windows of ``workload``. The throughput figures are
  taken there, and the run also gives the power check its activity.
* The 64 quiet cycles of a settle after new activity, and ``run_bist``'s poll
  every 100 cycles, each of which checks that no descriptor was taken while
  BIST runs.

With all of these kept, the bench cannot be brought from 48 s to 40 s by
cutting waits. It fits here with 11 s to spare. If the 48 s comes back on the
sign-off machine, the next step is fewer queue compares (for example each used
queue once a run, where ``random`` compares them after its middle phase and
again at its end), and that weakens checks, so it needs the team's agreement.
