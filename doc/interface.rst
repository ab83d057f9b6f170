Lydney-MFA interface
====================

Lydney-MFA takes multicast cell descriptors on two lanes, groups the cells of each
fanout set into frames of up to eight cells, and hands each frame off as one
multicast frame descriptor plus unicast copies for the destinations that are not
eligible when the frame closes. This page specifies what is seen at the ports and
registers of ``mfa_top`` and at the ports of the ``mfa_slice`` partition. It is
the reference for the testbench and the reference model.

All datapath logic runs on ``clk``. The APB slave runs on ``apb_pclk``, which is
asynchronous to ``clk``. Every interface is valid/ready unless noted: a word
moves in each cycle in which both ``valid`` and ``ready`` are high at the rising
edge of ``clk``. Once ``valid`` is high, the sender holds it and the word until
the transfer happens. ``ready`` may fall without a transfer.

Top-level ports
---------------

Bit 0 is the least significant bit of every bus. The pin order on each edge is
given under `Pin order`_.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 850 MHz (1.176 ns) in func and bist, 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - south
     - reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``desc0_valid``, ``desc1_valid``
     - in
     - 1
     - south
     - cell descriptor valid, lane 0 and lane 1
   * - ``desc0_ready``, ``desc1_ready``
     - out
     - 1
     - south
     - cell descriptor ready (registered)
   * - ``desc0_data``, ``desc1_data``
     - in
     - 96
     - south
     - cell descriptor, `Cell descriptor`_
   * - ``elig_valid``
     - in
     - 1
     - south
     - eligibility vector valid
   * - ``elig_ready``
     - out
     - 1
     - south
     - eligibility ready (registered, high whenever the ``clk`` domain is out of reset)
   * - ``elig_vector``
     - in
     - 64
     - south
     - bit d set: destination d may take multicast
   * - ``ucast0_valid`` .. ``ucast3_valid``
     - out
     - 1
     - south
     - unicast copy valid; each valid cycle spends one credit
   * - ``ucast0_data`` .. ``ucast3_data``
     - out
     - 48
     - south
     - unicast copy, `Unicast copy`_
   * - ``ucast0_credit`` .. ``ucast3_credit``
     - in
     - 1
     - south
     - one credit returned in each cycle in which it is high
   * - ``frame_valid``
     - out
     - 1
     - south
     - frame descriptor valid
   * - ``frame_ready``
     - in
     - 1
     - south
     - frame descriptor ready
   * - ``frame_data``
     - out
     - 128
     - south
     - frame descriptor, `Frame descriptor`_
   * - ``free0_valid``, ``free1_valid``
     - out
     - 1
     - south
     - buffer-free valid
   * - ``free0_ready``, ``free1_ready``
     - in
     - 1
     - south
     - buffer-free ready
   * - ``free0_data``, ``free1_data``
     - out
     - 24
     - south
     - buffer-free word, `Buffer-free word`_
   * - ``apb_pclk``
     - in
     - 1
     - west
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - west
     - reset of the APB slave, active low, asserted asynchronously
   * - ``apb_paddr``
     - in
     - 12
     - west
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - west
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - west
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable; also the test enable of every clock gate in use (the
       spare clock gates of release 1.2 have theirs tied low)
   * - ``scan_mode``
     - in
     - 1
     - west
     - test mode: resets under port control, SRAM read data from the scan stand-in flops
   * - ``scan_in``
     - in
     - 164
     - west
     - chain inputs: bits 35:0 the top's chains, bits 36+16s+i chain i of slice s
   * - ``scan_out``
     - out
     - 164
     - west
     - chain outputs, numbered as ``scan_in``

Word formats
------------

Cell descriptor
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - fanout
     - destinations of the cell; all zero is an empty fanout
   * - 83:64
     - cell
     - cell pointer of the buffer manager
   * - 86:84
     - class
     - traffic class
   * - 95:87
     - length
     - cell length; the block does not read it

Frame descriptor
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - multicast
     - destinations that take this frame as multicast
   * - 83:64
     - first
     - pointer of the frame's first cell
   * - 87:84
     - count
     - cells in the frame, 1 to 8
   * - 90:88
     - class
     - traffic class
   * - 101:91
     - key
     - queue key of the frame
   * - 105:102
     - sequence
     - frame sequence number of the queue, modulo 16
   * - 127:106
     - reserved
     - always zero

Unicast copy
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - destination
     - the one destination of this copy
   * - 25:6
     - first
     - pointer of the frame's first cell
   * - 29:26
     - count
     - cells in the frame, 1 to 8
   * - 32:30
     - class
     - traffic class
   * - 43:33
     - key
     - queue key of the frame
   * - 47:44
     - sequence
     - frame sequence number of the queue

Buffer-free word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - first
     - first cell of the run to return
   * - 23:20
     - count
     - cells in the run, 1 to 8, linked from ``first`` in the buffer manager

Queue-state word
~~~~~~~~~~~~~~~~

The queue-state SRAM holds one word per queue. The same layout is returned by
the register ``DBG_STATE``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - first
     - first cell of the partial frame
   * - 22:20
     - count
     - cells in the partial frame, 0 to 7 (a frame closes when it reaches 8)
   * - 25:23
     - class
     - class of the partial frame
   * - 29:26
     - sequence
     - sequence number that the next frame of this queue will carry
   * - 31:30
     - age
     - sweep visits since the last cell arrived

With count 0, only ``sequence`` is defined. The residue SRAM holds, per queue,
the fanout set of the partial frame (64 bits, defined when count is not 0).

Frame record
~~~~~~~~~~~~

Each slice has 512 frame records in two banks of 256; record bit 0 picks the
bank and bits 8:1 the word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - first
     - first cell of the frame
   * - 22:20
     - count
     - cells in the frame minus one
   * - 29:23
     - owed
     - hand-offs still owed (frame descriptor and copies), 1 to 65
   * - 30
     - allocated
     - record in use
   * - 31
     - held
     - the owed count lives in the in-progress flops, not in this word
   * - 33:32
     - reserved
     - written zero

Queue key
---------

Each descriptor is given an 11-bit queue key from its fanout and class. Key
bits 2:0 select the slice and bits 10:3 the queue inside it. The fanout is cut
into six chunks of 11 bits, chunk ``k`` being ``fanout[11k+10:11k]`` (chunk 5
holds bits 63:55 and is padded with two zero bits at the top). Each chunk is
rotated left by ``k`` places within 11 bits, and the six are XORed. The class
is then XORed into bits 2:0 and into bits 10:8::

    key = rotl(c0,0) ^ rotl(c1,1) ^ rotl(c2,2) ^ rotl(c3,3) ^ rotl(c4,4) ^ rotl(c5,5)
    key[2:0]  ^= class
    key[10:8] ^= class

For example, fanout ``0x3`` (destinations 0 and 1) with class 0 gives key
``0x003``, slice 3, queue 0. An empty fanout with class ``c`` gives key
``{c, 5'b0, c}``.

Normal operation
----------------

A queue holds the partial frame of one fanout set and class. A cell is appended
to its queue's partial frame when the frame has the same fanout and class, or
when the queue's count is 0. The first cell of a frame sets its ``first`` field.
When the count reaches 8 the frame closes.

A frame also closes:

* when a cell with another fanout or class reaches its queue (the new cell then
  starts the next frame of that queue);
* when a cell with an empty fanout reaches its queue (the empty cell is then
  returned at once on a free lane as a run of one, and starts no frame);
* when the idle sweep has visited the queue ``idle_limit`` times with no cell
  arriving in between (register ``SWEEP``);
* while ``CTRL.drain`` is 1, at the sweep's next visit to the queue.

At close, the frame's multicast set is its fanout ANDed with the slice's current
eligibility vector, and every other destination of the fanout gets one unicast
copy. A frame whose multicast set is empty sends no frame descriptor. Each
destination of the fanout therefore receives each cell of the frame exactly
once, either in the frame descriptor or in its own copy. The queue's sequence
number is carried by the frame and its copies and then incremented.

While a frame descriptor waits in its slice, the eligibility vector can shrink.
The destinations that the waiting frame loses from its multicast set are served
as unicast copies (shrink copies), which go ahead of all ordinary copies at every
stage. A frame descriptor whose multicast set becomes empty is dropped. A frame
descriptor presented on the slice's ``frm_`` port, or already in the top level,
no longer shrinks. Growth of the vector changes no closed frame.

A hand-off is a frame descriptor or a copy. Once every hand-off of a frame has
been taken from its slice, the frame's cells are returned as one buffer-free word
(``first``, ``count``). The free word leaves the block only after every hand-off
that was taken from the same slice before it has left the block, so the buffer
manager never reuses a cell that a waiting hand-off still names.

Eligibility
~~~~~~~~~~~

The block keeps the last vector taken on the ``elig_`` port. ``elig_ready`` is
high in every cycle in which the ``clk`` domain is out of reset, so a new vector
can be taken every cycle. A vector reaches the slices three cycles after it is
taken. After a reset no frame closes until the first vector after that reset
has reached the slices.

Credits
~~~~~~~

Each unicast lane has 8 credits after reset. A cycle with ``ucastN_valid`` high
spends one, and each cycle with ``ucastN_credit`` high returns one. The block
never presents a copy on a lane with no credit. Returning more than 8 credits is
a protocol error of the receiver, and the count saturates at 8. A return that
finds the count at 8 is lost, even when a copy shows on the lane in the next
cycle, which then leaves 7. From release 1.3 on, a lost return sets
``STATUS.credit_err``, which software clears by writing one to it. The error is
registered next to the lane counts first, so the bit reads 1 from the second
``clk`` cycle after the lost return.

Rates and latency
~~~~~~~~~~~~~~~~~

With descriptors dealt to the slices in turn, the block takes two descriptors a
cycle and sends four copies a cycle. With 512 fanout sets hashed to slices at
random it takes about 1.99 a cycle, as the staging model of the specification
(1.997) predicts. A shrinking eligibility vector reaches each slice's first
shrink copy at the ``ucast`` edge in at most 10 cycles, counted from the
cycle in which the vector is taken, when the lane has credit and the slice holds
no shrink copy of an earlier shrink. Ordinary copies, frame descriptors and the
record updates of takes do not hold a shrink copy back.

Order
~~~~~

* Frames of one queue leave on ``frame_`` in sequence order; a dropped frame
  leaves a gap in the sequence.
* Copies of one frame leave in any order and on any lane.
* Between the frame port and the unicast lanes, and between different queues,
  the order is free. The sequence field is informational and does not let the
  egress restore order across these ports.
* Free words from one slice leave in the order in which the slice releases them,
  across both free lanes; between slices the order is free.
* A slice can return a frame's cells some cycles after its last hand-off is
  taken, so its free words need not follow the order in which its frames
  completed.
* The two free lanes are served in turn, so a lane that stays not ready stops,
  in time, the free words of every slice and then the block.
* Cells of one queue arriving in one cycle on both lanes are taken in lane order,
  lane 0 first.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two descriptors of one queue in one cycle
     - lane 0's cell is appended first, then lane 1's
   * - A descriptor and the idle sweep on one queue in one cycle
     - the cell is appended and the queue's age restarts; the sweep closes nothing
   * - A descriptor already taken at the ports, and a sweep visit that closes
       its queue's partial frame before the cell reaches the queue
     - the frame closes first and the cell starts the next one. A taken cell
       reaches its queue some cycles later, and longer while the slice is held
       back
   * - Arriving cells and sweep visits or debug reads that need a slice's SRAM
       port in the same cycles
     - they take turns, so while the slice has room to close frames a cell
       waits a few cycles at most, and every partial frame still closes
       within a sweep round of its last cell
   * - A cell with another fanout or class, or an empty fanout, on a queue with a
       partial frame
     - the partial frame closes first, then the cell is handled
   * - A frame reaching 8 cells and an eligibility change in one cycle
     - the frame closes with the vector that the slice held before the change
   * - A closing frame (at 8 cells or on another cell) that waits for a frame
       record, a frame slot or a copy set, and an eligibility change during the
       wait
     - the frame is split with the vector held in the cycle in which it leaves
       the wait, and destinations missing from that vector get ordinary copies,
       not shrink copies. A frame with no copies does not wait for a copy set
   * - An eligibility shrink and a frame descriptor being taken by the top in one
       cycle
     - the taken descriptor keeps its multicast set; only descriptors still in the
       slice's queue shrink
   * - Two shrinks of one waiting frame
     - each lost destination gets one copy; a destination lost, regained and lost
       again gets one copy in all
   * - A shrink while shrink copies of an earlier shrink still wait in the
       slice
     - each slice sends at most one shrink copy a cycle, oldest frame first
       and, within a frame, lowest destination first. The new shrink's copies
       join that order, so they can leave ahead of copies of the earlier shrink
   * - Close with no free frame record, or of a frame with copies while every
       copy set is in use
     - the close waits, and the slice stops taking arrivals until one is freed,
       so while the lanes have no credit a slice's frame descriptors can wait
       too
   * - A free word and a hand-off of the same slice taken in one cycle
     - the hand-off counts as taken before the free word
   * - ``DBG_QUEUE`` read of a queue that is receiving cells
     - returns the state before or after each cell; the order is free
   * - Two free words of one slice on the two free lanes
     - a free word enters a lane only when the other lane holds no free word of
       its slice, so one slice's free words leave in release order
   * - ``BIST_CTRL.start`` while BIST runs
     - ignored, without ``apb_pslverr``
   * - ``BIST_CTRL.start`` while a frame, record, hand-off, free word or
       descriptor is held in the block
     - refused with ``apb_pslverr`` (see `BIST`_). No run starts, and the held
       work carries on unchanged
   * - ``BIST_CTRL.start`` while the slices clear their queue state after a
       reset or a run
     - the run starts, and the clear starts again from the first word once
       the run is over
   * - ``BIST_CTRL.start`` and descriptors offered around the same cycle
     - a descriptor still held at the check (any with a non-empty fanout) makes
       the start refused. A later one waits until the run and its clear are
       over
   * - ``DBG_QUEUE`` write while BIST runs or the slices clear their queue
       state
     - ``DBG_STATE``, ``DBG_RESIDUE_LO`` and ``DBG_RESIDUE_HI`` read zero,
       which is the state that the clear leaves
   * - ``rst_n`` while BIST runs
     - the run is abandoned and its results are cleared. The slices then clear
       their queue state as after any reset
   * - ``UCAST_CREDITS`` read while copies leave or credits return on a lane
     - the counts of one ``clk`` cycle R of the access: a copy shown on
       ``ucastN_valid`` in cycle R is counted, a credit returned in cycle R is
       not (see `Registers`_). R can be any cycle between the access's setup
       phase and ``apb_pready``
   * - ``CTRL.drain`` set while ``SWEEP.interval`` is 0
     - the sweep runs for the drain and stops again when ``CTRL.drain`` is
       cleared
   * - A sweep visit asked for or under way when a ``SWEEP`` or ``CTRL``
       write takes effect in the slices
     - the visit is still made and is judged by the new ``idle_limit`` and
       ``drain``
   * - A credit return lost on a lane while a write of one to
       ``STATUS.credit_err`` is carried out in ``clk`` cycle C
     - a return lost in cycle C-1 or later leaves the bit set; one lost in
       cycle C-2 or earlier is cleared with it. Like R above, C falls between
       the access's setup phase and ``apb_pready``
   * - Credits returned after ``rst_n`` for copies sent before it
     - each lane's count is back at 8 after the reset, so every such return
       is lost and sets ``STATUS.credit_err``. The receivers are reset with
       the block, or software clears the bit once they have settled

Registers
---------

The APB slave answers every access with one wait state or more; ``apb_pready``
rises once the access has been carried out in the ``clk`` domain. Addresses not
listed answer with ``apb_pslverr`` and read zero. Bits not listed read zero, and
writes to them are ignored. Writes to read-only registers are ignored without an
error. The reset values hold after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x4D46_4103
     - block identifier and revision (0x4D46_4101 in release 1.0, 0x4D46_4102
       in releases 1.1 and 1.2)
   * - 0x004
     - CTRL
     - 0
     - RW
     - 0
     - drain: the sweep closes every partial frame that it visits. It runs
       whatever ``SWEEP.interval`` holds, at up to one visit a cycle, and
       takes turns with arriving cells
   * - 0x008
     - SWEEP
     - 7:0
     - RW
     - 16
     - interval: cycles between sweep steps, at least 2 for a queue not held in
       the slice's flops; 0 stops the sweep outside a drain
   * - 
     - 
     - 9:8
     - RW
     - 3
     - idle_limit: visits without a cell before a partial frame closes; 0 turns
       idle closing off
   * - 0x00C
     - STATUS
     - 0
     - RO
     - 
     - idle: no partial or closed frame, record, hand-off or free word is held
       anywhere in the block, and no slice is clearing
   * - 
     - 
     - 1
     - RO
     - 
     - bist_busy
   * - 
     - 
     - 2
     - RO
     - 
     - bist_done: a BIST run has ended since reset
   * - 
     - 
     - 3
     - RO
     - 
     - init_busy: the slices are clearing their queue state
   * - 
     - 
     - 4
     - RO
     - 
     - elig_seen: a vector has been taken since reset
   * - 
     - 
     - 5
     - W1C
     - 0
     - credit_err: a unicast lane returned a credit while its count was 8 (see
       `Credits`_). Writing 1 clears it, writing 0 leaves it. Release 1.2 and
       earlier read 0 here
   * - 0x010
     - BIST_CTRL
     - 0
     - W
     - 0
     - start: writing 1 starts a BIST run if the block is empty and otherwise
       ends with ``apb_pslverr`` (see `BIST`_). A write while BIST runs is
       ignored, without ``apb_pslverr``. Reads as bist_busy
   * - 0x014
     - BIST_FAIL
     - 31:0
     - RO
     - 0
     - bit 4s+m: macro m of slice s failed (m = 0 residue, 1 queue state, 2 frame
       bank 0, 3 frame bank 1)
   * - 0x018
     - BIST_CYCLES
     - 15:0
     - RO
     - 0
     - ``clk`` cycles of the last run, from start to done; while a run goes on,
       the cycles of that run so far
   * - 0x01C
     - UCAST_CREDITS
     - 3:0
     - RO
     - 8
     - credits of unicast lane 0, 0 to 8 (see `Credits`_). Release 1.0 has no
       register here and answers with ``apb_pslverr``
   * - 
     - 
     - 11:8
     - RO
     - 8
     - credits of lane 1
   * - 
     - 
     - 19:16
     - RO
     - 8
     - credits of lane 2
   * - 
     - 
     - 27:24
     - RO
     - 8
     - credits of lane 3
   * - 0x020
     - DBG_QUEUE
     - 10:0
     - RW
     - 0
     - queue key; a write reads that queue's state into the DBG registers before
       the write completes
   * - 0x024
     - DBG_STATE
     - 31:0
     - RO
     - 0
     - queue-state word of the queue, including a partial frame held in the
       slice's flops
   * - 0x028
     - DBG_RESIDUE_LO
     - 31:0
     - RO
     - 0
     - residue bits 31:0 (the partial frame's fanout)
   * - 0x02C
     - DBG_RESIDUE_HI
     - 31:0
     - RO
     - 0
     - residue bits 63:32

``UCAST_CREDITS`` reads 0x0808_0808 after ``rst_n`` and lets bring-up software
see why a lane has stopped. All four counts are taken in one ``clk`` cycle R of
the access, between its setup phase and ``apb_pready``; which cycle that is
depends on the synchronizers and is not visible at the ports. A lane's count is
8, less its cycles with ``ucastN_valid`` high up to and including R, plus its
cycles with ``ucastN_credit`` high before R, held at 8 as `Credits`_ says. For
example, a lane at 5 credits that shows a copy and returns a credit in cycle R
reads 4, and 5 from the next access on.

The debug window returns the live partial frame: a frame held in the frame
packer's flops is read from there, any other from the SRAMs. The ``age`` field
is timing dependent and is not compared by the testbench.

BIST
----

A write of 1 to ``BIST_CTRL.start`` runs March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; down r0) on all 32 macros at once, first with a solid
background and then with a checkerboard, one operation a cycle. A run takes
about 5,200 cycles and sets one sticky fail bit per macro, readable in
``BIST_FAIL``. While BIST runs and until every slice has cleared its queue
state after it, the descriptor ``ready`` outputs are low and no frame closes.

March C- overwrites the frame records, so a run needs an empty block. The start
is taken only while no partial or closed frame, record, hand-off, free word or
descriptor is held anywhere in the block. A slice that is clearing its queue
state after a reset or an earlier run holds nothing and counts as empty. In practice software
starts BIST right after reset, or drains the block and waits for
``STATUS.idle`` to read 1. Any other start is refused. The write then ends with
``apb_pslverr`` and no run starts, so ``bist_busy`` stays 0 and ``bist_done``,
``BIST_FAIL`` and ``BIST_CYCLES`` keep the results of the last run.
``STATUS.idle`` reads 0 at that point, which tells software why.

The check is made 8 ``clk`` cycles after the write reaches the register file.
The descriptor lanes are held during those cycles, so a descriptor taken just
before the write has reached the idle flags by the time of the check. A
descriptor still held at the check (any with a non-empty fanout) makes the start
refused. An empty-fanout cell is returned at once, so the start is taken once
its free word has left. If the run starts, the lanes stay held until the clear
after it is done. Descriptors offered meanwhile wait at the ports and are handled
normally afterwards. A refused start holds the lanes for the 8 cycles only.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Ports meanwhile
   * - ``rst_n``
     - 64 ``clk`` cycles
     - every ``clk``-domain flop but the fail and compare flops of the slices'
       SRAM wrappers: frames, records, credits (back to 8), the eligibility
       vector, registers, ``BIST_FAIL`` and the other BIST results
     - ``desc*_ready``, ``elig_ready`` low; ``ucast*_valid``, ``frame_valid``,
       ``free*_valid`` low; APB accesses answer with ``apb_pslverr`` and have no
       effect
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - the APB slave and its side of the handshake into ``clk``
     - ``apb_pready`` low; the ``clk`` domain keeps running, and registers keep
       their values
   * - both
     - the longer of the two
     - everything
     - as above

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. After ``rst_n`` is released, each slice
writes zero to all 256 queue-state and residue words (``init_busy``), which
takes 256 cycles. The same clear follows every BIST run. Descriptor ready stays
low until the clear is done, and a debug read during the clear returns zero
words. ``elig_ready`` is high within 6 ``clk`` cycles of the release, and
``desc0_ready`` and ``desc1_ready`` within 270, once the clear is done. An access
that starts within 4 ``apb_pclk`` cycles of the release of ``rst_n`` can still
end with ``apb_pslverr``. An APB transfer in progress when ``apb_presetn`` is
asserted is abandoned: a write either takes effect or not, and the order is free. An APB
transfer in progress when ``rst_n`` is asserted ends with ``apb_pslverr``,
unless its acknowledge had already crossed into ``apb_pclk`` (a window of about
three ``apb_pclk`` cycles), in which case it completes normally. ``CTRL.drain``
is a plain read-write bit; software clears it once ``STATUS.idle`` reads 1.
``STATUS.credit_err`` clears with ``rst_n`` like every other register, and a
BIST run leaves it as it is; a return lost during a run sets it as at any other
time, since the lane counts keep counting. A scan shift (``scan_en`` high) loads every register on a chain (all but the
unused spare flops of release 1.2) with test data, so the
block's state, the lane credit counts in ``UCAST_CREDITS`` among it, is defined
again only after an ``rst_n`` that follows the last shift.

The 64-cycle minimum of ``rst_n`` covers the reset synchronizer (2 cycles), the
reset pipeline to the slices (3 cycles) and the 4-phase APB handshake, whose
``apb_pclk`` side must see the ``clk`` domain in reset (3 ``apb_pclk`` cycles,
about 30 ns, or 26 ``clk`` cycles) and drop its request before the ``clk`` side
leaves reset.

Slice ports
-----------

``mfa_slice`` has every port on its south edge. Every port except the scan ports
is registered inside the slice next to its pin, and its top-level end is a
register in the south strip or the row channel. Valid/ready pairs are registered
on both sides, so each slice input has a two-entry skid buffer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low, registered at
       the pin. The outputs can stay high for three ``clk`` cycles after it
       falls
   * - ``slice_id``
     - in
     - 3
     - slice number, tied at the top; becomes key bits 2:0 of every word sent
   * - ``arr_valid``, ``arr_ready``
     - in, out
     - 1
     - one arrival a cycle
   * - ``arr_data``
     - in
     - 95
     - 63:0 fanout, 83:64 cell, 86:84 class, 94:87 queue (key bits 10:3)
   * - ``elig_valid``
     - in
     - 1
     - a vector has been taken since reset
   * - ``elig_vector``
     - in
     - 64
     - current eligibility vector
   * - ``copy0_valid``, ``copy0_ready``
     - out, in
     - 1
     - ordinary copies
   * - ``copy0_data``
     - out
     - 48
     - unicast copy word
   * - ``copy1_valid``, ``copy1_ready``
     - out, in
     - 1
     - shrink copies only
   * - ``copy1_data``
     - out
     - 48
     - unicast copy word
   * - ``frm_valid``, ``frm_ready``
     - out, in
     - 1
     - frame descriptors
   * - ``frm_data``
     - out
     - 128
     - frame descriptor word
   * - ``free_valid``, ``free_ready``
     - out, in
     - 1
     - buffer-free words
   * - ``free_data``
     - out
     - 24
     - buffer-free word
   * - ``cfg_sweep_interval``
     - in
     - 8
     - from ``SWEEP``
   * - ``cfg_idle_limit``
     - in
     - 2
     - from ``SWEEP``
   * - ``cfg_drain``
     - in
     - 1
     - from ``CTRL``
   * - ``dbg_req_valid``
     - in
     - 1
     - one-cycle request to read a queue
   * - ``dbg_req_queue``
     - in
     - 8
     - queue index
   * - ``dbg_rsp_valid``
     - out
     - 1
     - one-cycle response, at most 16 cycles after the request. A request
       made while ``bist_active`` is high or while the slice clears its queue
       state is answered with zero words
   * - ``dbg_rsp_state``
     - out
     - 32
     - queue-state word
   * - ``dbg_rsp_residue``
     - out
     - 64
     - residue word
   * - ``dbg_idle``
     - out
     - 1
     - the slice holds no partial frame, record or hand-off, and is not
       clearing
   * - ``dbg_init_busy``
     - out
     - 1
     - the slice is clearing its queue state
   * - ``bist_active``
     - in
     - 1
     - selects the test side of every SRAM mux. The top raises it only while
       the slice reports ``dbg_idle`` or ``dbg_init_busy``, with ``arr_valid`` low from three cycles
       before and no debug request in the four cycles before, and raises
       ``bist_valid`` no earlier than the next cycle
   * - ``bist_valid``
     - in
     - 1
     - one March operation this cycle
   * - ``bist_write``
     - in
     - 1
     - 1 write, 0 read and compare
   * - ``bist_addr``
     - in
     - 8
     - word address
   * - ``bist_pattern``
     - in
     - 2
     - bit 0 invert, bit 1 checkerboard; data bit i at address a is pattern[0] XOR (pattern[1] AND (i[0] XOR a[0]))
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bit per macro (0 residue, 1 queue state, 2 bank 0, 3 bank 1);
       cleared by ``bist_clear``, not by ``rst_n``; defined from the first
       ``bist_clear``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test controls, not registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chain ends, not registered

Pin order
---------

The neighbors' frozen interface lists fix the bit order on the south edge. The
project's pin order, from west to east along the south edge, is::

    desc0_valid desc0_ready desc0_data[0..95]
    desc1_valid desc1_ready desc1_data[0..95]
    elig_valid elig_ready elig_vector[0..63]
    clk rst_n
    ucast0_valid ucast0_credit ucast0_data[0..47] ... ucast3_valid ucast3_credit ucast3_data[0..47]
    frame_valid frame_ready frame_data[0..127]
    free0_valid free0_ready free0_data[0..23] free1_valid free1_ready free1_data[0..23]

and from south to north along the west edge::

    apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[0..11]
    apb_pwdata[0..31] apb_prdata[0..31] apb_pready apb_pslverr
    scan_en scan_mode scan_in[0..163] scan_out[0..163]
