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

Review of the architecture changes
----------------------------------

The architecture changes made after the first full pass (the shrink-copy port
of each slice and its merge priority, the epoch fence on free words, the clear
of the queue state after reset and BIST, staging depth 8 and the 36 top chains)
were reviewed in the same way, from the requirements and the specification.
The cases that could fail were then run on the RTL in simulation. T1, T5 and T8
were faults in the RTL (T8 in two parts) and are fixed. T4, T10 and T12 were
gaps in the specification, which now states the behaviour. The other eight
cases are sound, and their entries give the reason that no fix is needed. A
case shown only in review simulation is not part of any bench run, and its
entry says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - BIST started while six frames wait with ``frame_ready`` low. March C-
       overwrites the record banks under the hand-off's live counts, and the
       end of the run frees their records. A free word then names cell
       ``0xaaaaa`` from the March background, and a frame is never freed.
       Checking the idle flags in the cycle of the write is not enough, because
       two cells taken two cycles before it close a frame into a record as
       BIST reaches the slice.
     - high
     - A start is taken only while the block holds nothing, or while the
       slices clear their queue state. The descriptor lanes are held for 8
       cycles before the check. Any other start ends with ``apb_pslverr`` and
       changes nothing.
     - bench run ``bist`` (sequences ``bist_start_held``, a start with frames
       waiting, and ``bist_start_race``, six starts with two cells taken from
       two cycles before the write to three after)
   * - T2
     - BIST started 113 cycles after ``rst_n``, while the clear runs. The
       clear could stop half done and leave March data as queue state.
     - none
     - None needed. ``bist_active`` holds ``init_busy`` and sets the clear
       back to word 0, and the lanes stay held until every slice has been
       seen clearing and done.
     - review simulation (traffic after the run compared with the model). No
       bench run starts BIST during the clear.
   * - T3
     - ``STATUS.idle`` read while cells sit in the staging, the hash stage or
       a slice's arrival skid buffer.
     - none
     - None needed for the flag. The dispatcher's empty flag covers its input
       registers and staging through the credits, and a slice's idle covers
       its skid buffer. A cell taken in the three cycles before a read is not
       yet seen, which matters only to a BIST start (T1).
     - bench run ``regs`` (``STATUS`` read while an empty cell crosses a
       slice)
   * - T4
     - ``CTRL.drain`` promised one visit a cycle, but a visit of a queue not
       held takes the SRAM port in stage two, and visits take turns with
       arrivals. With ``SWEEP.interval`` 0 the outcome was not given.
     - low
     - Specification only. The drain runs whatever the interval holds, at up
       to one visit a cycle, in turn with arrivals.
     - review simulation (a drain with interval 0 leaves the block idle)
   * - T5
     - ``DBG_QUEUE`` written while the slices clear their queue state after a
       BIST run. The queue's word still holds the March background, and
       ``DBG_STATE`` reads ``0x55555555``.
     - medium
     - A debug request during the clear is answered with zero words, as
       during BIST, which is the state that the clear leaves.
     - bench run ``bist`` (sequence ``debug_read_in_clear``, ``rst_n`` during
       the March test, then a read of the queue that the clear reaches last)
   * - T6
     - A reset or BIST run leaves the two epoch counters of a slice and its
       epoch bit out of step, and a flip waits forever.
     - none
     - None needed. ``rst_n`` resets the merge with the slices, BIST touches
       neither the merge nor the fence, and after T1 a run starts only with
       every counter at zero.
     - bench runs ``resets`` and ``bist``
   * - T7
     - ``frame_ready`` low and the credits at zero for a long time, so that
       the fence counters could overflow.
     - none
     - None needed. At most 13 hand-offs of one slice are inside the merge
       (port, column and lane registers), and each counter holds 31.
     - bench run ``stress``
   * - T8
     - Five frames with 31 copies each fill a slice's four copy sets with the
       credits at zero, and two multicast frames naming destination 63 reach
       eight cells behind them. With the credits back the vector drops 63,
       and the first copy to 63 leaves after 116 cycles, because every close
       waited for a copy set. With that fixed it takes 48 cycles, because
       takes of frames whose counts were written back keep the record update
       queues at three words, which holds every shrink copy back.
     - high
     - A close without copies does not wait for a copy set. Takes fill a
       record bank's update queue to two words at most, which keeps room for
       the count updates of shrink copies. The latency is then 8 cycles.
     - bench run ``elig`` (sequences ``shrink_behind_copy_sets``, a shrink
       behind five frames of copies with the credits held, and
       ``shrink_behind_copies``, a shrink behind four copy streams in every
       slice)
   * - T9
     - Every cell goes to one slice whose arrivals are blocked, and the
       staging overflows.
     - none
     - None needed. Each slice's credits keep four places for cells whose
       slice is not yet known, so the 8 entries never overflow.
     - bench run ``stress`` (one slice stops taking arrivals)
   * - T10
     - One cycle of ``scan_en`` in func mode during traffic. Every clock gate
       opens and 327 scoreboard errors follow. In the netlist the same cycle
       shifts every chain.
     - medium
     - Specification only. ``scan_en`` and ``scan_mode`` are low in func and
       bist, modes change only around a reset, and ``rst_n`` must follow any
       use of them. No design change can make a shift harmless.
     - bench run ``resets`` (sequence ``scan_mode_reset``, ``rst_n`` with
       ``scan_mode`` high in traffic)
   * - T11
     - ``SWEEP`` written in traffic with an interval or idle limit below the
       running count, and ``CTRL.drain`` toggled.
     - none
     - None needed. The sweep timer and the idle age are compared with
       greater or equal, so the next visit acts on the new value.
     - bench runs ``sweep`` and ``regs``
   * - T12
     - The clear writes zero to the residue words as well as to the queue
       state, which the specification did not say.
     - low
     - Specification only. The residue is defined only while the count is
       not 0, so nothing outside the slice changes.
     - bench run ``bist`` (traffic after each run compared with the model)
   * - T13
     - After a BIST run the count of queues with a partial frame must start
       at zero, or ``STATUS.idle`` never reads 1 again.
     - none
     - None needed. The frame packer is held in reset while BIST runs.
     - bench run ``bist`` (drain and ``STATUS.idle`` after the traffic that
       follows each run)
   * - T14
     - ``apb_presetn`` alone in mid-transfer, with the acknowledge still high
       in ``clk``.
     - none
     - None needed. A new request waits until the last acknowledge has
       fallen.
     - bench run ``resets`` (each reset in each cycle of a transfer)

Review of the release 1.1 change
--------------------------------

The change of release 1.1 (``UCAST_CREDITS`` and ``ID`` revision 02, see the
specification, section "Release 1.1") was reviewed from the requirements, the
specification and the change alone, by a reader who had no part in it. The
reader hunted for faults at limits, errors and mode changes, and for the timing
of the new path from the lanes to the register file, and ran the cases that
could fail on the patched RTL. No fault in the RTL was found. U1 to U3 and U5
were gaps in the specification or the testbench, which now state and test the
behaviour, and U4 is how the change is built. U9 is a limit of the testbench
that stays. The other cases are sound, and their rows give the reason.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The release 1.0 testbenches expect ``ID`` 0x4D46_4101 and
       ``apb_pslverr`` at 0x01C, so they fail on the patched RTL, and no test
       reads a count other than 8.
     - medium
     - The patch changes both benches and adds sequences that read each lane
       at counts other than 8.
     - bench runs ``regs`` (sequence ``credit_counts``) and ``bist``
       (``credits_in_bist``), unit testbench ``apb``
   * - U2
     - The interface specification still gave ``ID`` 0x4D46_4101 and left
       0x01C unlisted, so it asked for ``apb_pslverr`` there.
     - medium
     - Specification only. The register table gives ``UCAST_CREDITS`` and the
       new ``ID``, with release 1.0's values named.
     - bench run ``regs``
   * - U3
     - The first wording said that a copy loaded in the read's cycle is not
       counted. A copy is loaded a cycle before ``ucastN_valid`` shows it, so
       at the ports a copy shown in the read's cycle is counted, while a credit
       returned in it is not, and the read's cycle itself cannot be seen.
     - medium
     - Specification only. The rule is given in port terms, with the read's
       cycle free between the setup phase and ``apb_pready``, in the register
       table and in "Where requests meet".
     - bench run ``regs`` (sequences ``credit_counts``, with returns stepped
       across the access, and ``credit_reads_moving``), each read held to the
       counts of its access
   * - U4
     - The change was first written into the frozen RTL, so make would have
       built release 1.1 from a new synthesis rather than as an ECO on the
       routed release 1.0 top.
     - medium
     - The change stands as a patch in ``eco/``, applied by make to a copy,
       with its own layout stage and sign-off configuration.
     - ``make signoff`` (stage ``mfa_top_eco1``)
   * - U5
     - A scan shift can leave a credit register holding a code that is not a
       thermometer code, which reads 9 to 11.
     - low
     - Specification only. The block's state, the credit counts among it, is
       defined again only after an ``rst_n`` that follows the last shift.
     - bench run ``regs`` (sequence ``credit_resets``, reads in ``scan_mode``
       and after ``rst_n``). No run shifts a random state in
   * - U6
     - A read while a lane saturates at 8, or while a copy leaves and a credit
       returns in one cycle.
     - none
     - None needed. The decode of the nine thermometer codes was checked
       exhaustively, and a return at 8 is lost before the copy spends one.
     - bench run ``regs`` (sequence ``credit_counts``: counts down to 0, back
       to 8, and returns at 8 during a read)
   * - U7
     - Reads during ``rst_n`` alone, ``apb_presetn`` alone, in the first
       access after either, in ``scan_mode`` and during a BIST run.
     - none
     - None needed. The credit registers and the register file leave reset on
       the same edge, and a read during ``rst_n`` ends with ``apb_pslverr``.
       The block runs only with ``scan_mode`` low, and the mode changes only
       with a reset, so ``scan_mode`` is tested raised with ``rst_n``. A first
       version of that sequence read the counts with ``scan_mode`` raised in
       mid-traffic, which the specification does not allow. It passed in the
       RTL, and the routed netlist's four-state run showed unknown outputs.
     - bench runs ``regs`` (sequence ``credit_resets``) and ``bist``
       (``credits_in_bist``)
   * - U8
     - Setup and hold of the new path, about 310 um from the credit registers
       in the south strip to the register file in the west strip's foot.
     - none
     - None needed. The ECO buffers the new nets and holds the new paths to
       a setup margin, and flat timing and sign-off time them.
     - flat timing and sign-off of ``mfa_top_eco1`` (record ``eco1_ucast_credits``)
   * - U9
     - A register file that took the counts one cycle late passes every bench
       run, since the read's cycle cannot be seen at the ports.
     - low
     - None in the RTL, which reads the live counts in the access cycle. The
       specification leaves the read's cycle free within the access, so such
       a design would also meet it. The bench cannot look inside the block.
     - not covered (shown on a modified copy of the RTL in review simulation)

Review of the release 1.2 spare plan
------------------------------------

The spare plan of release 1.2 (specification, section "Release 1.2: spare
cells") was reviewed from the change's requirements, the specification and the
flow alone, by a reader who had no part in it. The reader worked the reach
against real paths, the tie-offs, the scan and clock of a spare flop or clock
gate, the project's checks, IR drop and power, the channel holes, and fixes
that the mix might not build, on the trial layouts of both levels. Four faults
were found and fixed (V1 to V4); V5 to V10 were gaps in the specification,
which now states the behaviour; V11 lists what was checked and found sound.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The placed-design check of the 1.2 slice fails: its chains hold 6,060
       of 6,120 flops, and 90 scan enable pins are off the ``scan_en`` tree
       (the spares). ``make signoff`` would stop there.
     - high
     - A flop or clock gate with every input on a tie cell's net counts as a
       spare and is reported apart; any other flop off a chain, or enable off
       the tree, still fails.
     - ``make check-final-slice-eco2`` and ``check-final-top-eco2`` in
       ``make signoff``
   * - V2
     - The scan shift check of the 1.2 netlists finds 60 scan flops on no
       chain in each slice, and fails.
     - high
     - The same rule as V1. Its self-test gains a tied spare flop that passes
       and a copy with the spare's clock on ``clk`` that fails.
     - ``make own-final-eco2``; ``scan_shift_check.py --self-test`` in CI
   * - V3
     - The first reach derivation took a ``BUFx2`` as the driver and a
       ``NAND2x1`` as the spare and claimed that a fix fits on every slice
       path. With the usual x1 drivers a ``NAND2x1`` fix at 19.4 um costs
       77 ps and an ``AO22x1`` about 100 ps, against the slice's worst slack
       of 73.9 ps.
     - medium
     - Specification: the derivation uses x1 drivers and the worst arc of
       each spare type, and states how many endpoints have less slack than a
       fix at full reach costs (0.3% to 1.6% in the slice, 0.2% to 0.3% at
       the top), and that those take no metal-only fix in the path.
     - ``make spare-fix-slack`` on the 1.2 layouts
   * - V4
     - A channel cluster's hole took rows of the south strip under the
       channel's edge, so it got seven taps for five rows, three side by side,
       and a second hole was 4.9 um wide against the 8 um planned.
     - low
     - Only the blockage's own rows are opened, and the hole is centred on the
       site and clipped to the blockage. A seed within the site reach of an
       earlier one is dropped, which also moved the top's clusters so that
       one cluster stands in a channel, with one tap for each of its seven
       rows.
     - ``make spares-top`` (figures of the stage), sign-off check
       ``placement`` of ``mfa_top_eco2``
   * - V5
     - A spare clock gate takes 65 ps at SS and 28 ps at FF with eight flops
       behind it, not the 30 ps first stated, and 28 ps is more than the
       slice's hold margin of 13 ps at FF. The flow sized every clock gate of
       the design up, so none is an ``ICGx1``.
     - medium
     - Specification: the delay against load, a few flops at most behind a
       spare gate, and setup and hold timed again.
     - none; it concerns a later ECO
   * - V6
     - ``SDFHx1`` has only ``QN``, and every flop of the design resets
       synchronously, so the first flop recipe could not build a state bit as
       written. A flop left off the chains makes its fanout unknown in capture,
       and a stitched flop must join a chain of its own clock domain.
     - medium
     - Specification: the recipe gives the inverter or complement at ``D``,
       ``NAND2x1`` of reset and data, half a cluster for a bit with reset and
       enable, and the scan rules.
     - none; it concerns a later ECO
   * - V7
     - The reach counts one spare of each type. A fix that needs three flops
       or two ``AO22x1`` finds them beyond the reach for 6% to 8% of the
       slice's cells and 17% to 20% of the top's, and up to 117 um away at the
       top's centre crossing.
     - low
     - Specification: the distances to the second spare of a type and the
       third flop are stated, with the cell mappings that save spares (mux,
       AND2, OR2 and inverters from ``AO22x1``, ``NAND2x1`` and ``NOR2x1``).
     - the run record of release 1.2 (a probe on the 1.2 layouts)
   * - V8
     - The top's worst paths (``free*_ready`` into the output merge's lanes,
       16.6 ps) cannot take a spare gate, and a "stronger spare or resized
       driver" is no metal-only fix.
     - low
     - Specification: those paths take no metal-only logic fix in the path,
       and a fix there has to act earlier in the cycle.
     - ``make spare-fix-slack``
   * - V9
     - The BIST controller's and the register file's seeds stood 3.2 um apart,
       so two clusters stood together, and the update loop's seed is in the
       middle of the slice, not by the west SRAMs.
     - low
     - Close seeds are merged (see V4), and the specification says where the
       seeds fall.
     - ``make spares-top`` (three seeds at the top: the eligibility
       broadcast's is within reach of the dispatcher's too)
   * - V10
     - The specification and the interface said that every clock gate takes
       its test enable from ``scan_en``, that each slice holds 6,060 flops and
       that a scan shift loads every register; the spares make these untrue.
       Two figures of the first derivation were off (25 x 1.67 is 42 ps, and
       the top's rerouted-net goal was below 1.5 times its estimate).
     - low
     - Both documents name the spares as the exception; the derivation is
       rewritten (V3) and the goal set from the new trial.
     - none
   * - V11
     - Checked and sound: 14 and 15 spares and two ``TIELOx1`` a cluster;
       480 and 1,061 cells (1.78% and 1.49%); every spare input tied and every
       output open, tie nets at most 7.2 um; reach 19.4 and 24.2 um within 20
       and 25; no start cell moved, resized or removed and no existing net
       reconnected; chains and clock tree unchanged; the 1.2 slice's LEF equal
       to 1.0's; a clock gate with its clock low holds its output low; the
       spares' leakage of a few nanowatts a cluster; new fill in the holes and
       the rails across them.
     - sound
     - none
     - ``make check-spares-slice`` and ``check-spares-top``, sign-off checks
       ``frozen``, ``equiv``, ``structure``, ``power`` and ``ir``

Review of the release 1.3 change
--------------------------------

The release 1.3 change (specification, section "Release 1.3: credit protocol
error") and its metal-only ECO were reviewed from the change's requirements,
the specification and the ECO description (the fix's gate list and the ECO
table) by a reader who had no part in them. The reader worked the function at
its corners against the RTL patch, each gate of the fix against the RTL, the
nets that the table taps by an exhaustive proof of its own, the long net and
the new flops' hold on the extracted layout, the chains, and the spares that
the fix leaves. The layout changed three times during the review, as the
table generator was corrected, so each finding names the table it applies to.
Two faults were high (W1, W3) and are fixed; W4 and W5 were gaps of the
interface, now closed; W2, W6 to W9 are recorded with what covers them.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A table chose ``_017808_`` as the register file's reset. That net is the
       reset gated off by a write to ``SWEEP``, so any ``SWEEP`` write would
       have cleared ``credit_err``; it differs from the reset on 8 of 262,144
       states of its 18 inputs. It had matched on 16,384 random states, and
       the first table of all took four such nets (two decodes of address 3,
       one of address 0 and a reset copy). Sign-off equivalence failed on
       ``response_data[0]`` and later on ``response_data[5]``, with
       ``credit_err`` left without a partner.
     - high
     - The table takes a net only when it equals its signal on every
       combination of the inputs of both cones (22 inputs at most), so no
       net is chosen by chance any more. The review's own proof finds every
       net of the committed table equal.
     - ``make check-eco3-table``; sign-off checks ``equiv`` and ``rtl`` on
       ``mfa_top_eco3``; the bench's writes of 0x20 to every other register,
       on the routed netlist in ``make own-final-eco3``
   * - W2
     - The generator's next-state check of the changed registers read the
       same random states that chose the nets, so it could not catch a net
       that matched by chance, and it passed both faulty tables.
     - medium
     - The check now runs on fresh states that chose nothing, and the
       specification calls it a first screen. The proof of the rewired
       registers is the sign-off's equivalence check, which ``make signoff``
       runs on every build. Their cones are too wide to enumerate.
     - sign-off check ``equiv`` on ``mfa_top_eco3``
   * - W3
     - The first 1.3 patch held RTL only: the bench, the APB unit bench and the
       reset check still expected ``ID`` 0x4D46_4102, so CI's 1.3 bench would
       fail, and no case drove ``credit_err``.
     - high
     - The patch adds the bench's model of the flag and its cases (each lane
       and all four, a return at seven, the clear, writes that keep it, the
       clear's cycle, ``rst_n``, ``scan_mode``, BIST), the unit bench's and the
       reset check's; 14 hand-made mutants of the new logic are all caught.
     - CI (``--only lock,design,bench`` on ``mfa_top_eco3``); ``make
       own-final-eco3`` on the routed netlist; sign-off checks ``bench``,
       ``gatesim``, ``coverage`` and ``mutants``
   * - W4
     - The interface gave no outcome for a lost return that meets a write of
       one to ``credit_err``, and the RTL comment still described the rule
       without the register at the lanes.
     - medium
     - The interface's "Where requests meet" table gives it: a return lost in
       cycle C-1 or later stays set, one lost in C-2 or earlier is cleared,
       with C the write's ``clk`` cycle; the RTL comment says the same.
     - the bench's sweep of the clear's cycle (``regs`` run), which fails on a
       design where the clear wins, clears a cycle late or lacks the register
   * - W5
     - After ``rst_n`` of the block alone in mid-traffic, credits for copies
       sent before the reset come back after it, find each count at 8 and set
       ``credit_err``, although the receiver kept the protocol.
     - medium
     - The interface says so ("Where requests meet"): the receivers are reset
       with the block, or software clears the bit once they have settled.
       Inside the block there is no stale window, since both new registers
       leave reset on the same edge.
     - none beyond the bench's ``rst_n`` case; the receiver's side is the
       system's
   * - W6
     - The fix uses up the lane side's spares: no free ``AO22x1`` or
       ``NOR2x1`` is left within 25 um of the lane counts (the nearest stand
       41.0 and 40.2 um away), and the reach of the unused spares grows from
       24.2 to 41.4 um, with 5,806 cells more than 25 um from an unused spare of
       some type. The repeaters took four of the 62 ``BUFx4``, where ``BUFx2``
       would have served.
     - medium
     - Recorded in the specification and the run record with the spare check's
       figures. A second fix at the lanes would reach spares 80 um away and
       would not fit the paths there; one at the register file still finds a
       flop, ``NAND2x1``, ``AO22x1`` and ``INVx3`` within 4 um.
     - ``make check-spares-eco3`` (count left per type and reach of the
       unused spares)
   * - W7
     - Some taps lengthen the net of an x1 driver beyond the 25 um that the
       reach budget assumed: the ``INVx1`` of the inverted address decode
       drives 60.2 um instead of 33.7 um, and its slew rises from 158 to 258
       ps at SS, under the library's 320 ps.
     - low
     - None needed: every path through the fix meets, and the worst slew is
       within the limit; recorded in the run record.
     - sign-off checks ``electrical`` and ``slack``; ``make flat-timing-eco3``
   * - W8
     - Chains 1 and 23 each take one more inversion, and the hand-off's chain
       list gives the flops of each chain but not its inversion.
     - low
     - The chain list is the stitcher's record with the new flops in place,
       and the scan shift check derives each chain's inversion from the
       netlist; the specification says which chains changed.
     - ``make own-final-eco3`` (scan shift through all 164 chains against the
       1.3 chain list)
   * - W9
     - Sign-off equivalence names a register without a partner only in a
       note; the faulty table failed through the register that reads it.
     - low
     - None needed: the check still fails. No ``[[retimed]]`` entry stands in
       the configuration, and none may hide such a register.
     - sign-off check ``equiv``
   * - W10
     - Checked and sound: the RTL against the interface (latency, the clear's
       decode, BIST, ``scan_mode``); every gate's polarity, the reuse of
       ``eco1_102`` (it drove only the old input of ``eco1_103``); unused
       spare inputs tied (2,067 of 2,067) and used ones driven (41 of 41); the
       long net's setup (+384.4 ps at SS, slew at most 183 ps, loads at most
       14 fF); hold at the new flops and their neighbours (28.7 ps at least
       at FF); flat timing in every mode; no cell added, moved or resized;
       chains within 400.
     - sound
     - none
     - sign-off run of ``mfa_top_eco3``, ``make flat-timing-eco3``

Review of the release 2.0 speed grade
-------------------------------------

The plan of the 1 GHz grade (specification, section "Release 2.0: 1 GHz speed
grade"), its limits and its constraints were reviewed from the requirements
by a reader who had no part in them, before the layouts that count. The
reader recomputed the budgets from the release 1.3 sign-off runs and flat
timing, and timed the release 1.2 slice with the grade's constraints. X1 was
high and is met by the layout; X2 to X5 were medium, X6 to X8 low. The three
cases that the plan named itself are X1 (the kept eligibility budget), X3
(the IR headroom) and X5 (the ``cells`` setting).

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The eligibility inputs get 1,000 - 640 - 35 = 325 ps inside the block,
       but release 1.3 used up to 338 ps there: ``elig_valid`` to
       ``u_elig_broadcast.taken`` would come to -12.7 ps at 1 GHz, and the
       vector bits pass an enable gate.
     - high
     - The first grade top failed sign-off there by 8.6 ps (``elig_vector[19]``
       to ``u_elig_broadcast.vector[19]``, five endpoints), behind six hold
       buffers. The grade's repair takes the data inputs 5 ps early for hold
       instead of 20 ps (flat timing at FF had left 25 to 39 ps of hold slack
       on them), which frees that setup: the grade's top meets sign-off at
       +13.8 ps setup and +7.5 ps hold, and flat timing at +12.4 ps hold in
       func at FF. No capture register at the pins was needed.
     - sign-off check ``slack`` of ``mfa_top_g1000``; ``make flat-timing-g1000``
       (hold at FF with the slices' registers in the mean)
   * - X2
     - The plan's list of failing paths contradicted its own table and named
       ``elig_ready``, which passes (+31.5 ps).
     - medium
     - The specification gives the 163 endpoints of the top's sign-off run
       (65 between registers, 80 behind the free lanes' readies, 15 behind
       ``frame_ready``, 2 behind ``elig_valid``, 1 behind ``ucast1_credit``)
       and the flat count apart.
     - none needed (a figure of the plan)
   * - X3
     - The IR check at the first floorplan fails by construction: 1.97% x
       1.176 x 1.1 = 2.54% against the top's 2.5%, worst at the outer
       columns; the grid change was left unsized.
     - medium
     - The check ran on the grade's first placed top at 200 mW: 1.64% with
       the 850 MHz grid, about 2.54% in sign-off's terms (the same trial read
       1.27% at release 1.3's power, where sign-off read 1.97%). M8 straps
       at half the mesh pitch read 0.75%; pairs of M7 straps every 5 um read
       1.22% and take M7 tracks, and more feed points along each strap
       changed nothing. The grade takes the M8 straps, before the first
       route, and sign-off read 1.63% at 182.5 mW.
     - ``make ir-top-g1000``; sign-off check ``ir`` of ``mfa_top_g1000``
   * - X4
     - The spare reach (20 um slice, 25 um top) is not derived again for
       1 GHz: with the grade's constraints 16 to 19% of the slice's endpoints
       and 4 to 5% of the top's have less slack than a one-gate fix at full
       reach costs.
     - medium
     - The grade keeps the reach of release 1.2. Measured on the grade's
       routed levels, such a fix does not fit 5.6 to 8.3% of the slice's
       endpoints and 0.5 to 0.8% of the top's (NAND2, XOR2, AO22), against
       0.3 to 1.6% and 0.2 to 0.3% at 850 MHz, so a fix in the slice's critical
       cones needs a nearer spare.
     - ``make spare-fix-slack-g1000``
   * - X5
     - The sign-off's size check reads ``cells`` as the planned size and
       allows 1.5 times it, so with the setting at twice the plan a level
       passes up to three times its plan (72,000 and 123,000 cells).
     - medium
     - The limits are locked and keep the convention of the 850 MHz ones. The
       specification states the three-times ceiling, and the grade's counted
       cells are held against the plan in the run record.
     - sign-off check ``size``; cell counts in the run record
   * - X6
     - An RTL patch is capped by the chains: the scan ports fix 16 chains in
       a slice and 36 at the top, so a patch can add at most 340 and 1,455
       flops.
     - low
     - Stated in the specification.
     - ``make own-final-g1000`` (scan shift through every chain)
   * - X7
     - The specification said the SRAMs take 10% on top of the 5%, while the
       constraints take 10% in place of it.
     - low
     - The specification now says "in place of", and notes that the update
       loop's budget takes 15%, which leaves a margin
       (1,000 - 35 - 251 - 58 - 30 = 626 ps at 1 GHz).
     - sign-off check ``slack`` of ``mfa_slice_g1000``
   * - X8
     - The first slice budgets were rounded neither to 5 nor to 10 ps
       throughout.
     - low
     - Rounded to the nearest 5 ps, and later replaced by the rebudget from
       flat timing.
     - ``make port-budgets-g1000``

Review of the release 1.4 repair
--------------------------------

The repair of release 1.4 (specification, section "Release 1.4: arrivals
beside the sweep, and valids in reset") was reviewed from the two faults and
the RTL by a reader who had no part in it, before the layouts that count. The
reader worked the frame packer's turn against every stage-two state, ran a
unit bench of ``mfa_frame_packer`` of its own for 100,000 cycles a setting
(a sweep in every cycle, random arrivals, debug reads and back-pressure),
checked every other arbiter and turn of the RTL for the same cause, and every
top-level output against ``rst_n``. The bench runs were written from the
faults' descriptions by another engineer, who reported Y10 and Y11. No fault
was found in the repair; Y2, Y3, Y9 and Y10 are recorded with what covers them.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Can any of arrivals, sweep visits and debug reads still starve?
     - none
     - No. A cycle in which stage two holds the port needs a slot hit to
       issue, and a hit never takes the port, so the port is never held two
       cycles running. An arrival blocked only by the port keeps its turn for
       one cycle, and the background gets its turn in the next. In the
       reader's bench with a sweep in every cycle the longest arrival wait
       was 5 cycles (240 on release 1.3), the longest debug wait 3 and the
       longest sweep wait 6.
     - bench runs ``sweep_interval1``, ``sweep_drain``, ``sweep_interval2``
   * - Y2
     - With the close queue held back, an arrival blocked by close room while
       the port is free still hands the turn over, and the sweep, which needs
       close room too, tends to take each freed entry. With ``close_ready``
       high one cycle in ten the reader measured arrival waits of 134 to 275
       cycles (84 to 95 if the turn passed only when the background could
       have issued).
     - low
     - Kept: both are bounded by the back-pressure, sweep hits run at most 8
       in a row, and sweeps stop closing once the partial frames are gone.
       The tighter condition adds a compare to the turn's input and is not
       needed for the faults.
     - listed here
   * - Y3
     - The repair rests on stage two never holding the port two cycles
       running; a later stage-two state that did would reopen the starving.
     - low
     - The packer's comment states it. No assertion holds it in the slice's
       unit bench.
     - bench runs ``sweep_*``
   * - Y4
     - Does a turn handed over without a grant occur elsewhere?
     - none
     - No. The packer's victim round robin, the pair merges' far-side turns,
       the frame and free merges' turns, the copy allocator's three turns and
       the refcount engine's record and park pointers each move only on a
       grant that was taken. The fixed priorities (debug before sweep, the
       bitmap clear, the refcount events and releases, the output FIFO, the
       splitter, column control) hold nothing back for ever.
     - none needed
   * - Y5
     - Are other outputs active while ``rst_n`` is low?
     - none
     - The readies were gated already and the seven valids are now. Data
       outputs mean nothing without valid, and ``scan_out`` carries test data.
       ``apb_pready`` takes ``apb_presetn``'s synchronizer; ``apb_pslverr``
       and ``apb_prdata`` are sampled only with it.
     - bench run ``reset_valids``
   * - Y6
     - The gate in ``scan_mode`` and shift.
     - none
     - In ``scan_mode`` the synchronizer's output follows the ``rst_n`` pin,
       so the gate is redundant there. It adds a path from ``rst_n`` to the
       valids in ``scan_mode``, which case analysis closes in func and bist
       as for the readies.
     - sign-off checks ``constrained``, ``exceptions``
   * - Y7
     - The merges' handshakes with ``frame_ready`` and ``free*_ready`` are
       not gated, so for up to three edges they pop words that the receivers
       never saw.
     - none
     - Everything they change is cleared by their own reset at the third
       edge and the slices' at the fourth, and the credit counts return to 8.
     - bench run ``reset_valids`` (the run continues after each reset)
   * - Y8
     - The valids' paths to the ports gain an AND gate, and the
       synchronizer's output now spans the whole south edge.
     - low
     - Timed by the layouts.
     - sign-off check ``slack``; ``make flat-timing-r14``,
       ``port-budgets-r14``
   * - Y9
     - The merge's unit bench ties ``sync_rst_n`` to ``rst_n`` and never
       exercises the gate.
     - low
     - Kept; only the chip bench covers the rule.
     - bench run ``reset_valids``
   * - Y10
     - The bench's per-edge check of the ports in reset skips the first four
       edges (``RESET_GRACE``), where release 1.3's valids were high.
     - low
     - Kept in the shared monitor; run ``reset_valids`` checks from the
       first edge on.
     - bench run ``reset_valids``
   * - Y11
     - No row of "Where requests meet" said how arriving cells and sweep
       visits share the port.
     - low
     - Row added to the interface specification.
     - bench runs ``sweep_*``
   * - Y12
     - Comments and names of the first draft: the merge's comment said the
       merges leave reset late and named ready inputs, and ``_q`` named
       outputs that are not flops here.
     - low
     - Reworded and renamed before the layouts that count.
     - none needed

Review of the release 1.5 repair
--------------------------------

The repair of release 1.5 (specification, section "Release 1.5: the packer's
reset at a BIST start") was reviewed from the fault and the RTL by a reader
who had no part in it, before the layouts that count. The reader walked the
cycles at the start and the end of a run for every unit that reads an SRAM's
read data, ran two slice benches of its own at the slice pins (starts against
a sweep in every cycle, and starts in the middle of traffic) on release 1.4's
and 1.5's RTL, and ran the one-gate check, the scan shift check and the timing
of the new pin path on the first layouts. The bench case ``bist_start_sweep``
was written from the fault's description by another engineer. No fault was
found in the repair. Z2, Z4, Z5 and Z8 are recorded with what covers them.

In the table, T0 is the first cycle with the ``bist_active`` pin high and T1
the first with its registered copy high, in which the wrappers pass the test
data.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Does anything in the packer still act on the BIST data at the start?
     - none
     - No. In T1 the packer, its close queue and its empty register are in
       reset, so a push from a sweep visit or arrival issued in T0 is
       dropped, and the slots and the partial-frame count clear. A write-back
       in T1 reaches no macro, because the wrappers' address and control
       muxes are on the test side with no BIST operation. In the reader's
       bench, 26 of 56 starts closed a frame from the pattern on release
       1.4 and none on release 1.5.
     - bench case ``bist_start_sweep``
   * - Z2
     - A debug request made three or four cycles before T0 is answered with
       the live words in T0 or T1, while the pin is already high, which the
       slice port table's first wording ("while ``bist_active`` is high")
       did not allow.
     - low
     - The slice port table now states the rule by the cycle of the request,
       and the top's condition on ``bist_active``. At the top the case cannot
       arise, because the register file completes a ``DBG_QUEUE`` write only
       with its answer and waits 8 cycles before the start.
     - the reader's slice bench; no chip-level case can produce it
   * - Z3
     - At the end of a run, can a visit read the March data left in the
       residue and queue-state macros?
     - none
     - No. The packer is still in reset in the first cycle after the copy
       falls. From then the skid buffer stays in reset and the sweep and
       debug visits wait until the clear has written all 256 words, which
       it does back to back.
     - bench case ``bist_start_sweep`` (traffic after the last run)
   * - Z4
     - The write-data selects of the bitmap update unit and the record
       banks take ``bist_active`` through a register, so in T1 a macro's
       write data is not yet the looped-back pattern.
     - low
     - Safe because the BIST controller raises ``bist_valid`` a cycle after
       ``bist_active``. The slice port table now says so.
     - bench runs ``bist``, ``bist_fault``
   * - Z5
     - The record banks are protected only by the start check: a bank read
       issued in T0 would load the release registers from the pattern in
       T1, and ``init`` does not clear them. Started in the middle of
       traffic at the slice pins, the reader's bench saw one free word from
       a record that March had overwritten.
     - low
     - Kept. At the top the start needs every slice idle or clearing, and
       between the check and T0 nothing can enter a hand-off: the lanes are
       held, no debug read is outstanding, and sweep visits find no partial
       frame. The slice port table now states the condition.
     - the start check (bench runs ``bist`` and ``regs``); no bench
       assertion looks inside the slices, since the same bench runs on the
       netlists
   * - Z6
     - The one-gate rule for the macro paths.
     - none
     - Holds. The front reset is not a ``bist_*`` register, so the new gate
       on the debug words is no test gate. The check passes on the
       synthesized slice.
     - ``scripts/one_gate_check.py`` (CI and the own checks)
   * - Z7
     - Scan and ``scan_mode``.
     - none
     - The slice's resets reach its flops through the scan flops
       ``reset_n`` and ``front_reset_n``; the repair only adds the
       ``bist_active`` pin register to the front reset's input cone.
     - scan shift check, sign-off checks ``crossings``, ``constrained``
   * - Z8
     - The arrival skid buffer now enters reset in T1, so a cell taken at
       the slice pins from T-1 to T1 would be lost (T0 to T2 before).
     - low
     - Not reachable at the top, where the lanes are held and the
       dispatcher is empty before the start. The slice port table states
       the condition.
     - bench runs ``bist``, ``regs``
   * - Z9
     - A refused start.
     - none
     - The pin never rises for a refused start, so the front reset does
       not change then. Outside a run it is the inverse of the copy, as
       before.
     - bench runs ``regs``, ``bist``
   * - Z10
     - The bench case places each start by holding ``apb_pclk`` high before
       the write, because with ``clk`` at 1.0 or 1.25 ns the APB grid never
       drifts and a plain wait reaches only 2 of the 16 sweep phases. A
       start in the same cycle as a debug read cannot be made through APB.
     - low
     - Kept. The clock keeps its period and only its high phase is
       stretched, which the asynchronous APB domain allows. The same-cycle
       debug read is covered by the reader's slice bench only.
     - bench case ``bist_start_sweep``
