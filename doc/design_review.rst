Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
concrete failing case. A second reading of the plan added the findings S1 to S5.
The "covered by" column names the testbench run or flow run that shows the
case; its state is in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue fanout {1, 5}. Frame A closes with 5 ineligible and 5 leaves the
       queue's residue. Frame B then closes with 5 eligible, and 5 never gets
       B. With eligibility zero a frame had no hand-off and leaked its record.
     - high
     - The residue word holds the partial frame's own fanout set. Multicast set
       is fanout AND eligibility, copies are fanout AND NOT multicast. An empty
       fanout returns its cell at once.
     - bench run ``collisions`` (one destination toggled between frames of a
       queue, exactly-once check, every record freed)
   * - R2
     - With 2,048 queues spread evenly and 8 open frames, 97% of arrivals
       displaced a frame, frames averaged 1.03 cells, and throughput depended on
       ``OPEN_FRAMES``.
     - high
     - Partial frames live in the SRAMs; the flops hold recent queues and write
       back the displaced one.
     - bench run ``workload``; own workload runs at ``OPEN_FRAMES`` 4 and 12
   * - R3
     - The queue-state macro took 0.73 updates a cycle against 0.5 per single
       port.
     - high
     - Open slots are found by tag compare in flops, with no per-queue live
       count; accesses per event are budgeted below 0.7 a cycle.
     - access budget in the specification; bench run ``workload``
   * - R4
     - Frame f1 for destination 5 waits at the top with ``frame_ready`` low, 5
       turns ineligible, and f2's copy to 5 leaves first.
     - high
     - Order is kept per queue on the frame port only. Order across the frame
       port and the unicast lanes is free (see S4).
     - bench scoreboard (per-queue sequence on the frame port)
   * - R5
     - A free word left while its frame descriptor still waited for
       ``frame_ready``, so cells could be reused while still named downstream.
     - high
     - A hand-off counts when it leaves the block, and the top holds each
       slice's free words behind every hand-off taken before them (fence as in
       S1).
     - bench run ``stress`` with ``frame_ready`` low and credits at zero
   * - R6
     - One record read-modify-write per copy gave a bank about 1.09 accesses a
       cycle at four copies a cycle.
     - high
     - Hand-off counts of frames in progress live in flops; a record is touched
       at close, on leaving the in-progress set and at release.
     - access budget in the specification; bench run ``workload``
   * - R7
     - A shrink copy queued behind 16 close copies and full lanes took 23
       cycles against 10.
     - medium
     - Shrink copies are served first at the splitter and travel their own
       path through the merge (see S5).
     - ``elig_to_copy_cycles`` in bench runs ``workload`` and ``elig``
   * - R8
     - Scan enable and scan data registered at the slice boundary: the boundary
       flop shifts its own chain, so slice chains never reach their ports.
     - high
     - ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` are buffered
       nets, timed in shift and held by case analysis in the other modes.
     - scan shift simulation through every chain of the top netlist
   * - R9
     - The update loop held two test gates (scan on read data, BIST on write
       data), so the one-gate netlist check would flag all 32 macros.
     - high
     - One read-data gate selects macro output, scan stand-in or BIST write
       data; the update logic passes it to the write-data pin during BIST.
     - one-gate netlist script on every macro path and on the loop
   * - R10
     - ``rst_n`` alone with lane credits spent: credits restart at 8 and
       overrun the receiver, and a stale eligibility vector splits wrongly.
     - medium
     - Unicast receivers are reset with ``rst_n``; no frame closes until the
       first vector after reset.
     - bench run ``resets``
   * - R11
     - Ready from the hash needed 671 ps; two-entry staging capped arrivals near
       1.25 a cycle; a 30 um south strip had 770 tracks for 900 nets; the top's
       IR share was exceeded.
     - high
     - Registered ready with four-entry staging; a 48 um south strip; IR shared
       0.5% slice and 2.5% top with pad-area feeds.
     - bench run ``workload``; top global-route overflow; IR run at the first
       floorplan
   * - S1
     - ``frame_ready`` low. A slice hands over frame A's descriptor and A's only
       copy; the copy leaves, then a copy of frame B is taken and leaves. A
       count of two hand-offs left is met, and A's cells are freed while A's
       descriptor still waits.
     - high
     - Each hand-off carries an epoch bit per slice and two counters track
       hand-offs in flight per epoch. The epoch flips only when the other
       counter is zero, and a free word leaves once its own epoch has drained.
     - bench runs ``stress`` and ``collisions`` (fence check in the scoreboard)
   * - S2
     - Cells P1 (fanout S), E (empty fanout, same key), P2 (S). The buffer
       manager links P1, E, P2; a frame with first cell P1 and count 2 would
       read E and miss P2.
     - high
     - A cell with an empty fanout closes its queue's partial frame before it
       is returned.
     - bench run ``collisions``
   * - S3
     - March C- leaves its last background in the queue-state macros, so after
       BIST every queue appears to hold two or five cells, and false frames
       go out.
     - high
     - After ``rst_n`` and after every BIST run each slice writes zero to all
       256 queue-state words; descriptor ready stays low until it is done.
     - bench run ``bist`` (traffic after the run)
   * - S4
     - The egress cannot restore one destination's order from the queue key and
       a 4-bit sequence: a frame for another fanout set with the same key leaves
       a gap it cannot tell from a late copy.
     - medium
     - The order across the frame port and the unicast lanes is specified as
       free; the sequence field is informational.
     - interface specification (order); no test expects cross-port order
   * - S5
     - At four copies a cycle every merge register holds an ordinary copy, so a
       shrink copy waits behind them and leaves in cycle 11 or later.
     - medium
     - Shrink copies leave the slice on their own port and have their own
       buffers and ready at every merge stage.
     - ``elig_to_copy_cycles`` under full copy load in bench run ``workload``
   * - R12
     - The synthesized top holds 12,937 flops, more than twice the plan's
       6,000. With 24 chains the longest is 561 flops against the limit of
       400.
     - medium
     - The top has 36 chains and ``scan_in``/``scan_out`` grow to 164 bits;
       the slices' chains move to bits 36 and up.
     - placed-top chain check; scan shift simulation of the top netlist
