Lydney-MFA specification
========================

Lydney-MFA is the multicast frame aggregator of one ingress pipe of a fabric
ingress chip. It takes up to two multicast cell descriptors a cycle, hashes each
by its 64-bit fanout bitmap and class to one of 2,048 fanout-set queues spread
over eight slices, and packs the cells of a queue into frames of up to eight
cells. A closing frame goes out as one multicast frame descriptor for the
destinations that are eligible at that moment, plus one unicast copy for each of
the others. When the scheduler's eligibility vector shrinks, frames still
waiting in their slice hand the lost destinations over as unicast copies.

The block is built in ASAP7 at 850 MHz as one top level (``mfa_top``) and eight
copies of one hardened partition (``mfa_slice``, instances ``u_slice0`` to
``u_slice7``). Ports, words, registers and reset behaviour are specified in the
interface specification. The module boundaries are in the unit specification.
This page gives the sizes, rates, budgets, clocking and floorplan, with their
derivations.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
     - Macros
   * - top
     - ``mfa_top``
     - 1
     - 41,000 cells (82,000 at most)
     - none of its own
   * - partition
     - ``mfa_slice``
     - 8
     - 24,000 cells (48,000 at most)
     - 4 single-port SRAMs

The first estimate of the top, 14,000 cells, left out the staging buffers
that the dispatcher keeps for each slice and the merge of the copy ports. The
first synthesis of the top gave 42,796 cells, and the plan was corrected to
41,000. The size limit of each level is twice its plan. The table below shows
where the top's cells go, from a synthesis that keeps the units apart
(``make units-top``). That build does not optimise across unit borders, so its
total is about a tenth above the flat netlist's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - staging buffers (``mfa_staging_buffer``, 8 entries for each of 8 slices)
     - 19,088
     - 42%
   * - copy merge (``mfa_copy_merge``)
     - 9,273
     - 20%
   * - frame merge (``mfa_frame_merge``)
     - 5,501
     - 12%
   * - free merge (``mfa_free_merge``)
     - 3,707
     - 8%
   * - dispatcher, less its staging buffers (``mfa_dispatcher``)
     - 3,310
     - 7%
   * - column controls (``mfa_column_control``, 4)
     - 1,778
     - 4%
   * - eligibility broadcast, registers, BIST controller, APB slave, resets
     - 2,730
     - 6%
   * - total
     - 45,387
     - 100%

The staging entries are flops in the main, 64 entries of 96 bits with their
shift muxes, so the top's size follows from the staging depth and the copy
ports rather than from logic.

The top instantiates ``mfa_slice`` with no parameter override, so every slice
parameter has its final value as the module default. The sizing parameter is
``OPEN_FRAMES``, the number of partial frames a slice holds in flops (planned 8,
allowed 4 to 12). The first synthesis gave 18,938 cells at 8 open frames; even
12, the largest value allowed, gives 22,900 cells, so ``OPEN_FRAMES`` is 12. It
does not change throughput, because a frame that is not
held lives in the SRAMs and keeps filling.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Slice SRAM
     - Macro
     - Size (um)
     - Content
   * - residue
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - per queue, the partial frame's fanout set
   * - queue state
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - per queue, first cell, count, class, sequence and idle age
   * - frame bank 0 and 1
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 512 frame records, record bit 0 selects the bank

Every macro has one typical timing view only (clock to output 218 ps, setup
50 ps). Timing through the macros is therefore an estimate, and a 10% derate is
applied to them in place of the 5% on-chip variation (0.90 early and 1.10
late on their cell delays). The budgets below take 15%, which leaves a
margin. The kit's behavioural models
OR the write data into the old word, so the project simulates with corrected
models in which a write replaces the word.

Access budget
~~~~~~~~~~~~~

At the sustained rate each slice takes 0.25 arrivals a cycle. The workload
spreads 64 active fanout sets over each slice, so with 8 open frames about one
arrival in eight hits a held frame and 0.22 a cycle miss. A miss reads the
queue's residue and queue-state words and writes back the frame that it
displaces. Frames close at eight cells, so a slice closes 0.031 frames a cycle,
and each frame owes 17 hand-offs (one descriptor and 16 copies). The sweep
visits one queue every 16 cycles by default.

.. list-table::
   :header-rows: 1

   * - Event
     - Rate per slice (per cycle)
     - Residue
     - Queue state
     - Each frame bank
   * - arrival on a held frame
     - 0.031
     - 0
     - 0
     - 0
   * - arrival on a queue not held (read)
     - 0.219
     - 0.219
     - 0.219
     - 0
   * - write-back of the displaced frame
     - 0.219
     - 0.219
     - 0.219
     - 0
   * - sweep visit of a queue not held (read and write back)
     - 0.063
     - 0
     - 0.125
     - 0
   * - close (record write)
     - 0.031
     - 0
     - 0
     - 0.016
   * - take of a frame not in progress (read and write)
     - 0.53 at most
     - 0
     - 0
     - 0.53 at most
   * - release of a frame written back earlier (record write)
     - 0.031 at most
     - 0
     - 0
     - 0.016 at most
   * - debug read
     - software rate
     - < 0.001
     - < 0.001
     - 0
   * - total
     -
     - 0.44
     - 0.56
     - 0.56 at most

The frame banks are shown at their worst, with every take of every hand-off
going through a read-modify-write. Normally a frame's count stays in the
in-progress flops until its last hand-off is taken, and the banks see only the
close and release accesses. A release whose free word cannot leave yet, because
the free lanes hold back, is parked in a 512-bit map and its record is read
back once there is room, which adds one read per parked release. Every
single-port macro stays below 0.7 accesses a cycle. The slice's unit testbench
measured 0.46 (residue) and 0.52 (queue state) accesses a cycle at 12 open frames
and 0.25 arrivals a cycle over 64 queues.

Rates and latency
-----------------

Two descriptor lanes give two arrivals a cycle. With evenly spread fanout sets
each slice takes 0.25 a cycle against a capacity of about one arrival a cycle
for queues held in flops, and one every two cycles for others, so the
per-slice staging buffers in the dispatcher rarely fill.

``desc0_ready`` and ``desc1_ready`` are registered, so the dispatcher grants
credits ahead. A slice's credit is held for at least three cycles (column
register, staging output register, return register), and four more are kept
back for the two cells taken in one cycle whose slice is not yet known and the
two that may follow in the next. A cycle model with two cells offered every
cycle to uniformly random slices gives:

.. list-table::
   :header-rows: 1

   * - Staging depth per slice
     - Arrivals a cycle
     - Cycles with ready low
   * - 4
     - 0.98
     - 51%
   * - 6
     - 1.76
     - 12%
   * - 7
     - 1.96
     - 1.9%
   * - 8
     - 1.997
     - 0.14%
   * - 9
     - 1.9999
     - 0.007%

The staging depth is 8 entries, counting the output register that drives the
slice's ``arr_`` port. Each entry stores its data inverted, because the kit's
scan flops have a QN output only and the complement then reads out true with no
inverter. The first whole sign-off run of the top counted 42,389 cells against
the 42,000 that its size check allowed at the time, and the inverted entries
took the synthesized top from 42,557 to 40,973 cells. The dispatcher's unit
testbench measured 1.997 arrivals a cycle with ready low in 0.16% of cycles.
The four unicast lanes carry four copies a cycle, and each lane needs a credit
back every cycle to sustain it. At two arrivals a cycle, frames of eight cells
close at 0.25 a cycle, and a copy set of 16 destinations per frame gives the
four copies a cycle. The frame port carries 0.25 frames a cycle against its
capacity of one.

Each slice sends ordinary copies on ``copy0_`` and shrink copies on ``copy1_``,
one of each a cycle. Shrink copies have their own buffers and ready signals at
every stage of the merge, so ordinary copies never block them.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Eligibility change to first shrink copy
   * - 1
     - eligibility port register
   * - 2
     - column replica register in the south strip
   * - 3
     - slice pin register
   * - 4
     - shrink compare against waiting frames
   * - 5
     - ``copy1_`` port register in the slice
   * - 6
     - column node register in the south strip
   * - 7
     - unicast lane register at the edge

The planned latency is 7 cycles against the limit of 10, when the lane has a
credit. The three spare cycles cover a shrink copy that meets another shrink
copy at a merge stage.

Two more rules keep shrink copies ahead inside the slice. A frame that makes no
copies does not wait for a copy set when it closes, so a multicast frame is
split as soon as it reaches 8 cells even while the copy sets are full of other
frames' copies. And a take of a frame whose count has been written back to its
record is a read-modify-write, queued per record bank. Takes fill a bank's
queue to two words at most, which leaves two places for the count updates of
shrink copies. Before these rules, a slice whose four copy sets were full held
its first shrink copy back for 116 cycles, and with the first rule alone a
stream of copy takes that kept the queues at three words still held it for 48.
With both rules it leaves after 8 cycles. The cost is that ordinary takes wait
while a burst of shrink copies updates its records, for at most about two
cycles per shrink copy.

One-cycle update loop
~~~~~~~~~~~~~~~~~~~~~

A slice may update one queue or record every other cycle, so the read-modify-
write closes in the cycle after the SRAM read. The loop runs from the macro's
clock through its output, the one test gate on the read data, the update logic
and the write-data wire into the same macro.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - 35
   * - macro clock to output, derated by 15%
     - 251
   * - macro setup, derated by 15%
     - 58
   * - clock skew between macro and logic allowed
     - 30
   * - left for the read-data gate, update logic and wire
     - 802

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.176 ns in func and bist, 10 ns in shift
     - datapath, BIST, registers
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave only

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``bist_active``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 1.176 ns, ``apb_pclk`` 10 ns
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk`` 1.176 ns, ``apb_pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - both 10 ns

The mode is changed only while the block is held in reset, or with a reset
after the change. ``scan_en`` and ``scan_mode`` are low whenever the block runs
in func or bist. A single cycle with ``scan_en`` high opens every clock gate
and, in the netlist, makes every flop shift its chain, so the ``clk`` domain
loses its state. In simulation one such cycle in traffic makes the block send
frames and free words that no arrival made. ``scan_mode`` high replaces the
SRAM read data and hands the resets to the pins. After any use of ``scan_en``
or ``scan_mode``, ``rst_n`` must be asserted before traffic, and the frames
that were in the block are lost as with any reset.

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the APB slave. Each is
asserted asynchronously and released through a two-flop synchronizer in its own
domain. ASAP7 has no scan flop with an asynchronous reset, so every other flop
with a reset takes a synchronous reset from the synchronizer, pipelined to the
slices. The fail and compare flops of the SRAM wrappers have none and are
cleared by ``bist_clear``, which the BIST controller pulses at the start of
every run. ``BIST_FAIL`` is the controller's own register and reads 0 after
``rst_n``. The
two flops of each reset synchronizer are the only flops that are not scan flops.
In ``scan_mode`` the synchronizer output follows the reset port, so reset is
under port control during test.

The APB slave carries each transfer into ``clk`` by a 4-phase request and
acknowledge handshake through two-flop synchronizers. Address, data and
direction are held stable while the request is high, so they cross as
qualified data.

BIST and scan
-------------

One controller in the west strip of the top runs March C- (10 operations per
word) on all 32 macros at once, first with a solid background and then with a
checkerboard: 2 x 10 x 256 = 5,120 operations at one a cycle, plus the command
pipeline and the last compare, about 5,130 cycles against the limit of 12,000.
The command reaches each slice through three register stages (controller
output, column register, slice pin register).

Each macro sits in a wrapper with one mux gate on each address and control pin,
no gate on the write data, and one gate on each read-data bit. During BIST the
read-data gate delivers the BIST write data and the slice's update logic passes
it unchanged to the write-data pin, so the one-cycle update loop holds exactly
one test gate. In ``scan_mode`` the read-data gate delivers scan stand-in flops
that also observe the write data.

Every flop is a mux-D scan flop, apart from the reset synchronizers and, from
release 1.2, the tied-off spare flops (section "Release 1.2: spare cells"). Chains are
stitched by placement inside each instance: 16 chains in each slice and 36 at
the top, none over 400 flops, one clock domain per chain. Clock gates take their
test enable from ``scan_en``, apart from the spare clock gates of release 1.2. The top's ports ``scan_in[163:0]`` and
``scan_out[163:0]`` hold the top's 36 chains in bits 35:0 and chain ``i`` of
slice ``s`` in bit ``36 + 16s + i``.

The plan counted about 6,000 flops at the top, for the staging alone. The
synthesized top holds 12,937: staging 6,144, output merge about 3,500, column
control 768 and the rest about 1,700. At 400 flops a chain that needs at least
33 chains, so the top has 36 (about 360 flops each), with the apb_pclk flops on
a chain of their own. Each slice holds 6,060 flops in 16 chains of 378 or 379,
and from release 1.2 also 60 spare flops off the chains.

The reset synchronizers' test bypass, and the scan-mode bypass of the top's
reset pipeline, are built from kit cells (``mfa_scan_bypass``), so that
synthesis keeps each as one gate and case analysis on ``scan_mode`` closes the
port path in func and bist.

Floorplan
---------

The slice is near square at 52% starting utilization. The residue and
queue-state macros stand on the west edge, mirrored so that their pins face
east, and the two frame banks on the east edge with their pins facing west. The
bitmap update unit sits by the west pins, the reference-count engine by the
east pins, and the frame packer between them. Every slice pin is on the south
edge on M5, with the clock pin at the centre. The slice routes on M2 to M6, and
its supply pins are its M6 straps.

The top is two rows of four slices, all in orientation R0. Column ``c`` holds
slice ``c`` in the south row and slice ``c + 4`` in the north row. A south strip
holds the dispatcher and its staging, the column and centre merge nodes and the
port registers. A west strip holds the APB registers, the BIST controller and
the scan ports. The far row's data nets run on M7 straight over the near-row
slice of its column, and its scan, configuration, debug and BIST nets run along
the row channel that its pins face.

The south strip's height follows from the nets that cross it. The plan counted
about 900 nets across the cut between columns 1 and 2 (the descriptor staging
outputs of the east columns, the eligibility replicas, and the merge inputs of
the west columns); the placed top has 1,024. The slices block M2 to M6 and M7
runs vertically, so these nets use the horizontal layers M2, M4 and M6 in the
strip. After the cells' share of M2, the straps' share of M6 and a routing
reserve, about 33 tracks per um of height remain, and keeping 40% of them for
the strip's own wiring leaves 20. The 1,024 nets then need 51 um, and the centre
merge node's own wiring adds a few more. A 48 um strip left 1,247 gcells of
horizontal overflow around the centre merge node, so the strip is 56 um
(207 rows) and the top routes with no overflow.

The far row's port registers (the top ends of its slice ports) are placed by
script in the south strip directly under their slice's pins, so that their nets
run straight down on M7 over the near slice. The row and column channels and the
die margins beside the slices are placement blockages, so no cell pulls a far
net sideways into a channel. The far slice of column 2 takes its scan inputs
over 290 um of row channel from the west strip, too far for one buffer, so a
routed ECO stage puts a repeater for each such net, with a tap, in rows cut
out of the blockage where the row channel crosses a column channel. From
release 1.5 the same stage also puts a repeater about halfway along any other
net whose load the route stage's repair left over 80% of its slew limit, in
the free place nearest to halfway outside the slices and channels, because
sign-off's extraction reads such slews up to a sixth higher than the flow's.

Final outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen. From here on an RTL change needs a reason from a report, a
review or a failing test, named where the change is made. The outline below is
the one both levels are routed with.

.. list-table::
   :header-rows: 1

   * - Outline
     - Slice
     - Top
   * - die (um)
     - 100.872 x 100.440
     - 451.872 x 268.650
   * - core (um)
     - 98.712 x 98.280
     - 451.008 x 267.570
   * - starting utilization
     - 52.5% (placed cells at scan-flop size over the core less macros and halos)
     - 
   * - channels (um)
     - 
     - 10.152 between columns, 9.990 between rows
   * - strips (um)
     - 
     - south 55.890, west 15.984

The slice core is sized from its synthesized netlist (22,942 cells at
``OPEN_FRAMES`` 12) so that the cells, at the size of their scan flops, fill
52% of the core outside the four macros and their halos. That gives a square
core of about 98.7 um, which sits 1.08 um (four rows) inside the die on each
side. Repair, the clock tree and hold buffers then take the placed utilization
to 58%.

The top's outline follows from the slice's. Slice origins sit on 0.432 um steps
in x, which hold both the 0.054 um site and the 0.048 um M5 pitch of the slice
pins, and on the 0.27 um rows in y. The west strip is 16 um, snapped to 15.984,
and a 10 um channel snaps the column pitch to 111.024 um, a channel of 10.152 um.
The south strip is 207 rows (55.890 um) and a 10 um channel snaps the row pitch
to 110.430 um, a channel of 9.990 um. With a 2 um margin east and north of the
slices, the die is 15.984 + 3 x 111.024 + 100.872 + 2 = 451.872 um wide (after
snapping) and 55.890 + 110.430 + 100.440 + 2 = 268.650 um tall (after snapping).
The top's core is the die less one 0.432 um step in x and two rows in y on each
side. Both channels are under the 12 um that the floorplan allows.

The RTL changes below were made after the freeze. T1, T5 and T8 are entries of
the design review, section "Review of the architecture changes".

.. list-table::
   :header-rows: 1

   * - Change
     - Module
     - Reason
   * - Staging entries store their data inverted.
     - ``mfa_staging_buffer``
     - The top's size check counted 42,389 cells against the 42,000 that it
       allowed at the time (see `Rates and latency`_).
   * - A BIST start is checked after the descriptor lanes have been held for 8
       cycles, and is refused with ``apb_pslverr`` unless the block is empty.
     - ``mfa_registers``
     - T1, a start with frames in the block lost frames, and a free word named
       a cell of the March background.
   * - A debug read during the clear of the queue state answers zero words.
     - ``mfa_bitmap_update``
     - T5, a read after a BIST run returned the March background.
   * - A close without copies does not wait for a copy set.
     - ``mfa_residue_splitter``
     - T8, shrink copies were held back behind full copy sets.
   * - Takes fill a record bank's update queue to two words at most.
     - ``mfa_refcount_engine``
     - T8, takes kept the queues too full for the count updates of shrink
       copies.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the read-only register ``UCAST_CREDITS`` (0x01C), so that
bring-up software can see why a unicast lane has stopped, and moves the ``ID``
revision from 01 to 02. Nothing else changes: no port, no slice, no SRAM path
and no other register. The change goes in as an ECO on the routed top of
release 1.0. The RTL and testbench changes stand as one patch in ``eco/``,
which the make flow applies to a copy of the frozen sources, and the release
1.0 sources and flow are unchanged, so make still rebuilds release 1.0.

.. list-table::
   :header-rows: 1

   * - Change
     - Module
     - Reason
   * - Each lane's thermometer credit code is also decoded into a count of 0
       to 8 (``lane_credit_count``).
     - ``mfa_copy_merge``, ``mfa_output_merge``, ``mfa_top``
     - The counts reach the register file without a new register, so the ECO
       adds no flop.
   * - Word 7 decodes ``UCAST_CREDITS``; ``ID`` reads 0x4D46_4102.
     - ``mfa_registers``
     - The read data and the error of the register file are the only
       registers whose inputs change.

Release 1.2: spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds clusters of spare cells to both levels, so that a later fix
to the function can go in as a metal-only ECO that keeps every base layer. The
function is release 1.1's and the testbench is unchanged. The spares go in as
base-layer ECOs on the routed databases: the slice's on the routed 1.0 slice,
the top's on the routed 1.1 top, which then reads the 1.2 slice's views. No
start cell moves or changes size, and only the nets that the router moves
aside for the tie nets are routed again.

Each cluster holds the same spares. The mix follows the level's own netlist,
in which flops, inverters and buffers make up half of the cells and the rest is
mostly two-input gates and AND-OR cells.

.. list-table::
   :header-rows: 1

   * - Spare
     - Slice
     - Top
     - Reason
   * - ``SDFHx1`` scan flop
     - 2
     - 2
     - 22% of the slice's cells and 18% of the top's are scan flops, and a
       fix often adds a pipeline stage or a state bit.
   * - ``ICGx1`` clock gate
     - 1
     - 1
     - The clock gate that the RTL instantiates, for a fix that gates a new
       register group.
   * - ``INVx1``, ``INVx3``
     - 1 each
     - 1 each
     - Inverters at two strengths (18% and 21% of the cells). An inverter on
       its tie-low input also gives a constant one.
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - 2 and 1
     - Buffers at two strengths. The top is a third buffers, mostly
       ``BUFx2`` from repair, so it keeps a second one.
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 1 each
     - The basic two-input gates, from which AND and OR follow with an
       inverter.
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
     - AND-OR and OR-AND cells are a quarter of the slice's cells.
   * - ``AO22x1``
     - 1
     - 1
     - The library has no two-input mux; ``AO22x1`` with an inverter on the
       select is one.
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 1 each
     - Parity, compare and count fixes.
   * - ``TIELOx1`` (ties)
     - 2
     - 2
     - Each ties at most 17 spare inputs low.

All cells are RVT, as 98% of the slice and most of the top are. A cluster
has 14 spares (15 at the top) and 33 inputs (34), so two tie cells.

Reach
^^^^^

The reach figure says how far a fix may have to go for a spare: every placed
standard cell of the level lies within that Manhattan distance of a spare of
every type. It follows from the wire that a one-gate fix can afford at SS. A
fix that puts a spare gate into a path adds the gate and a detour of about
twice the reach, out to the spare and back. The usual drivers are x1 cells
(a flop's ``QN`` adds 1.26 ps per micron of wire at SS), and the spare is an
x1 gate (1.12 ps/um, from 6.4 ps/fF and 0.173 fF/um), so the detour costs
2.4 ps per micron of reach. The gate's worst arc at 20 ps and 3 fF is 35 ps
for ``NAND2x1`` (as for ``NOR2x1``, ``AOI21x1`` and ``OAI21x1``), 47 ps for
``XOR2x1`` and 56 ps for ``AO22x1``.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Fix at full reach, SS
     - Endpoints with less setup slack
   * - ``mfa_slice``
     - 20 um
     - 83 ps (NAND2), 95 ps (XOR2), 104 ps (AO22)
     - 62, 244 and 294 of 18,184 (0.3%, 1.3%, 1.6%)
   * - ``mfa_top``
     - 25 um
     - 95, 107 and 116 ps
     - 90, 121 and 139 of 40,783 (0.2%, 0.3%, 0.3%)

The endpoints are the timed register inputs and outputs of each level's 1.2
layout at SS, extracted, in ``func`` (``make spare-fix-slack``). So a
one-gate fix with the farthest spare fits on all but 1.6% of the slice's
endpoints and 0.3% of the top's, and most fixes find a spare much nearer.
The paths with less slack than that (the slice's frame and free data outputs,
whose worst has 73.9 ps, and at the top the ``free*_ready`` paths into the
output merge's lanes, whose worst has 16.6 ps) take no metal-only logic fix
in the path. The cluster has no logic spare stronger than x1, and resizing a
driver is a base-layer change. A fix there has to act earlier in the cycle,
for example on a register's input. The top's reach is larger than the
slice's, since its standard cells stand in long strips and channels: in a
trial at 20 um the top took 107 clusters, 2.6% of its cells, and its paths
have more slack to spare.

Placement
^^^^^^^^^

Clusters are placed from the floorplan by query. One cluster goes to each
unit that a fix would most likely touch, at that unit's register nearest to
the centroid of its registers (the registers keep their RTL names):

* slice: the update loop (``u_bitmap``), the splitter
  (``u_handoff.u_splitter``), the packer (``u_packer``), the reference-count
  engine (``u_handoff.u_refcount``) and the output FIFO
  (``u_handoff.u_output``);
* top: the output merge (``u_output_merge``), the dispatcher
  (``u_dispatcher``), the eligibility broadcast (``u_elig_broadcast``), the
  BIST controller (``u_bist_controller``) and the register file
  (``u_registers``).

A seed within the site reach of an earlier one is dropped, since one cluster
serves both units. The BIST controller and the register file stand together
in the south strip's corner under the west strip (their seeds 3.2 um apart),
and the eligibility broadcast's seed is 21 um from the dispatcher's, so the
top has three seeds. The update loop's registers spread over the middle of the
slice, so its seed stands there rather than by the west SRAMs.

Further sites are then added one at a time where a site would bring the most
standard cells still out of reach within 2.5 um less than the reach figure.
A site must stand on free rows: within 3 um of it, runs of fill at least as
wide as the flop must add up to one and a half times the cluster's area, so
that the legalizer keeps the cluster close. The legalizer then places the
spares with every other cell held. Where a cell is still out of reach of
some type after that, a further cluster goes next to it, and the search is
repeated until none is. At the top, the few cells in the channels (such as
the repeaters at the centre crossing) can only be reached from inside a
channel, and a site is put there only for cells that no open row reaches. It
cuts a hole of up to 8 um, centred on the site, into the channel's placement
blockage, over the blockage's rows within 0.8 um of the site, and takes a
tap for each of the hole's rows, since the channels have no taps of their
own. The fill that a cluster displaces is put back around it
under its own names.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Tie and tap cells
     - Share of placed cells
     - Reach achieved
   * - ``mfa_slice``
     - 30
     - 420
     - 60
     - 1.78%
     - 19.4 um (of 20)
   * - ``mfa_top``
     - 62
     - 930
     - 124 ties and 7 taps
     - 1.49%
     - 24.2 um (of 25)

The shares count spares and ties against the level's 27,020 and 71,013
placed standard cells before the ECO (taps and fill left out).

A fix that needs several spares of one type may have to reach a second
cluster. Every slice cell has two spares of each type within 35 um and three
flops within 31 um. At the top, 17% to 20% of the cells are more than 25 um
from their second spare of a type, and the cells at the centre crossing up to
117 um, since one cluster stands there.

Tie-offs and test
^^^^^^^^^^^^^^^^^

Every spare input, clock pins included, is tied low through a ``TIELOx1`` of
its own cluster, so no input floats or sits on a supply rail, and every
spare output stays open. The spare flops therefore have clock, data, scan
input and scan enable low, and the spare clock gate has its clock, enable and
test enable low, which holds its output low. The spares are on no scan chain
and off the clock tree, so the 164 chains and the tree's sinks are those of
release 1.1. The chain checks of the project take a flop or clock gate whose
every input is on a tie cell's net as a spare and pass it; any other flop off
a chain, or scan enable off the ``scan_en`` tree, still fails them. The
spares draw only leakage, a few nanowatts a cluster.

A metal-only ECO builds its fix from the cluster as follows.

* A gate: its inputs leave the tie net and join the fix's nets, and its
  output joins the load. Inputs that the fix does not use stay tied. A 2:1
  mux is ``AO22x1`` with ``INVx1`` on the select. ``AO22x1`` also gives an
  AND2 (one pair, the other tied) or an OR2 (each pair joined), and
  ``NAND2x1`` or ``NOR2x1`` with both inputs joined gives an inverter. A
  wide gate takes several levels (an AND5 takes three, about 115 ps at SS).
* A flop: ``SDFHx1`` has only ``QN``, so a stage that must not invert takes
  an inverter or the complement at ``D``. The design's flops all reset
  synchronously, so a new state bit takes ``NAND2x1`` of the reset and the
  data at ``D``, which gives ``QN`` as their AND. A bit with reset and enable
  takes a flop, ``NAND2x1``, ``AO22x1`` and an inverter, about half a
  cluster. ``CLK`` leaves the tie net and joins the leaf net of the nearest
  clock buffer of the tree of its domain, so the flop becomes a new sink with
  that leaf's arrival. Hold from and to it must be timed again, since its
  neighbours were balanced without it.
* Scan of a used flop: either it stays off the chains (``SE`` and ``SI`` stay
  tied and it captures in every mode), and then the logic that it feeds
  reads unknown in capture for pattern generation, or ``SE`` joins
  ``scan_en`` and the flop is stitched into a nearby chain of its own clock
  domain (at the top, chain 0 shifts on ``apb_pclk``): ``SI`` from the
  preceding flop's ``QN`` and its own ``QN`` to the next flop's ``SI``. The
  chain is then one longer and inverts once more, so the chain list of the
  hand-off and the test patterns must be updated.
* A clock gate: ``CLK`` joins a leaf net of the tree, ``SE`` joins
  ``scan_en`` so that the gate is open in shift, and ``ENA`` takes the fix's
  enable. The registers behind ``GCLK`` form a new gated branch, later than
  their old leaf by the gate's delay, which grows with its load: 39 ps at
  2 fF, 65 ps at 6 fF (eight flops and 15 um of wire) and 91 ps at 10 fF at
  SS, and 28 ps at 6 fF at FF, more than the slice's hold margin of 13 ps.
  So a spare gate drives a few flops at most, and setup and hold into and
  out of them are timed again. The design's own gates were sized up by the
  flow, so none of them is an ``ICGx1`` any more.

Release 1.3: credit protocol error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 lets bring-up software see a receiver that returns more than 8
credits. A return that finds a lane's count at 8 is lost (see the interface
specification, section "Credits"), and it now sets the sticky bit
``STATUS.credit_err``, which clears on ``rst_n`` or on a write of one to it.
``ID`` moves to 0x4D46_4103. Nothing else changes: no port, no slice, no SRAM
path, no mode and no other register. The change is a second patch in
``eco/``, applied after release 1.1's to a copy of the sources, and it goes
into the routed 1.2 top as a metal-only ECO built from the 1.2 spares and from
one cell that the fix frees. The slice stays at release 1.2.

.. list-table::
   :header-rows: 1

   * - Change
     - Module
     - Reason
   * - A lane's return while its count is 8 is lost; the OR of the four lanes
       is registered next to the counts (``credit_lost``, cleared by the
       merge's reset).
     - ``mfa_copy_merge``, ``mfa_output_merge``, ``mfa_top``
     - The credit inputs arrive 470 ps into the 1,176 ps cycle, and the
       register file lies about 300 um away at the west strip's foot. A flag
       set in the same cycle missed setup by 271.8 ps at global route with
       five spare buffers on the way, so the error takes a register at the
       lanes, and the flag is set a cycle later.
   * - ``credit_err`` is set by ``credit_lost``, held, and cleared in the
       cycle in which a write to ``STATUS`` with bit 5 set is carried out.
       When ``credit_lost`` is high in the clear's cycle, the bit stays set.
       The bit reads as ``STATUS[5]``, and ``ID`` reads 0x4D46_4103.
     - ``mfa_registers``
     - The read data of the register file and its two new registers are the
       only registers whose inputs change.

An over-return in ``clk`` cycle t therefore sets ``credit_lost`` in cycle
t+1, and ``STATUS.credit_err`` reads 1 from cycle t+2. A write that clears the
bit in cycle t+1 (its ``ACCESS`` cycle) leaves it set. The flag clears with
``rst_n`` like every register of the block (in ``scan_mode`` the reset pins
reach it directly through the scan bypass), and a BIST run neither sets nor
clears it, though a lost return during a run sets it, since the lanes keep
counting. Both new registers are on the scan chains, so a scan shift loads them
with test data.

The fix
^^^^^^^

The fix is written as a gate list in ``flow/mfa_top_eco3/fix.txt``. Each
existing signal that it needs is named by its function (a port, a register's
output, an address decode or a net's function), and
``scripts/eco_spare_fix.py`` finds every net of the routed 1.2 top with that
function. It simulates the netlist between its registers on random states
whose bits are biased per pattern (from one in 64 to 63 in 64 ones), keeps
the nets that match in four independent rounds, and then takes a net only if
it equals the signal on every combination of the free nets (register outputs
and inputs) that either cone reads, 22 at most. Random patterns alone were not
enough: early tables took nets that equalled an address decode or the reset
on every pattern tried but not when a rare write was under way, and the
sign-off equivalence check failed on them (design review, W1). The script then places each
gate at the mean of the cells that it joins, takes the nearest free spare of
its type, taps each existing signal at the nearest cell of the nearest of its
nets, puts repeaters on the long net no more than 60 um apart, and stitches
each new flop before the nearest register of its unit on a ``clk`` chain. It
checks the next state of every changed register against the synthesized 1.3
netlist over fresh random states, as a first screen (their cones are too wide
to enumerate, and the proof is the sign-off's equivalence check), and writes
the ECO table
(``flow/mfa_top_eco3/eco_table.tsv``): one row for each pin of each spare
that the fix uses, with its net and its distance to the cells that it joins,
then the rewired pins of existing cells.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - Lost returns of lanes 0 and 1, 2 and 3 (credit AND count at 8)
     - ``AO22x1`` twice, then ``NOR2x1``
   * - ``credit_lost``: the OR with the merge's reset at ``D``
     - ``NOR2x1`` of the inverted OR and the inverted reset, ``SDFHx1``
   * - The long net to the register file
     - five ``BUFx4`` or ``BUFx2``, then ``INVx1``
   * - Clear: write to address 3 with data bit 5 in ``ACCESS``
     - ``NOR2x1`` of the inverted decode and data bit, ``INVx3`` of the
       inverted write strobe
   * - Hold and clear, then set and reset
     - ``AOI21x1``, ``OAI21x1`` with the register file's reset, ``INVx1``
   * - ``credit_err``
     - ``SDFHx1``
   * - ``STATUS[5]`` into the read data of bit 5
     - ``OAI21x1`` of the inverted decode, ``QN`` and the inverted read data
   * - ``ID[0]``, one at address 0
     - the freed ``INVx1`` (``eco1_102``) and ``NAND2x1``

The recipe of release 1.2 puts a NAND of the reset and the data at a new
flop's ``D``, which stores the complement. Here an inverter follows the reset
gate (``OAI21x1`` takes the set, the hold and the reset in one), so that each
new flop holds the same value as the synthesized netlist's register, and
``QN`` gives the complement to the logic that reads it. ``CLK`` joins the leaf
net of the nearest register on the ungated ``clk`` tree, and ``SE`` and ``SI``
those of the register before which the flop is stitched, whose ``SI`` then
takes the new flop's ``QN``. Each of the two chains grows by one flop and
inverts once more. The freed ``INVx1`` drove only the old read data of bit 5,
which the ``OAI21x1`` now takes, so it serves the ``ID`` bit instead of
standing unloaded.

The ECO stage (``flow/mfa_top_eco3/eco.tcl``) reads the table on the routed
1.2 database with its fill, moves each listed pin from its old net (a tie net
for a spare input) to its new one, removes the net that is left with no pin,
and routes again only the changed nets: the new ones, those that gain a load,
and the tie nets that lose one. No cell is added, removed, moved or resized,
unused spare inputs stay tied, and M1 and the fill are as they were.

Spares after the fix
^^^^^^^^^^^^^^^^^^^^

The fix takes 19 of the top's 930 spares from 12 clusters, and the freed
``INVx1``. Every used spare input is driven (41 of 41) and every unused one is
still tied (2,067 of 2,067).

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - Left
     - Cells beyond 25 um of an unused one
     - Farthest
   * - ``SDFHx1``
     - 2
     - 122
     - 0
     - 
   * - ``BUFx4``, ``BUFx2``
     - 4, 1
     - 58, 123
     - 2,856 (``BUFx4``), 0
     - 37.6 um
   * - ``INVx1``, ``INVx3``
     - 2, 1
     - 60, 61
     - 458, 0
     - 36.8 um
   * - ``NOR2x1``
     - 3
     - 59
     - 2,242
     - 41.1 um
   * - ``AO22x1``
     - 2
     - 60
     - 1,985
     - 41.4 um
   * - ``NAND2x1``, ``OAI21x1``, ``AOI21x1``
     - 1, 2, 1
     - 61, 60, 61
     - 96, 39, 0
     - 31.6 and 25.5 um
   * - ``ICGx1``, ``XOR2x1``, ``XNOR2x1``
     - 0
     - 62 each
     - 0
     - 

So the reach of the unused spares is 41.4 um, against 24.2 um before the
fix, and 5,806 cells stand more than 25 um from an unused spare of some type.
The fix took the last ``AO22x1`` and ``NOR2x1`` within reach of the lane
counts: the nearest left stand 41.0 and 40.2 um from them, so a second fix at
the lanes would go twice as far as the reach budget allows and would not fit
the tight paths there. At the register file a state bit with reset and enable
can still be built from spares within 4 um (a flop, ``NAND2x1``, ``AO22x1``,
``INVx3``). The repeaters took four of the 62 ``BUFx4``, where ``BUFx2``
would have served (its 60 um segment has a slew of 121 ps at SS).

Release 1.4: arrivals beside the sweep, and valids in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 repairs two faults of release 1.3's RTL. Its function, ports,
registers (``ID`` still reads 0x4D46_4103), pin order, memories, outline,
floorplan, constraints and limits are release 1.3's.

The frame packer picks one operation a cycle among an arrival and the
background visits (a debug read, else a sweep visit), which take turns. A
sweep visit of a queue that is not held in the slots writes its words back,
so stage two holds the single SRAM port in the next cycle, and an arrival
that also misses the slots cannot issue then. The turn passes to a waiting
background visit only when the arrival issued or found the port free, so a
sweep that asks in every cycle (``CTRL.drain``, ``SWEEP.interval`` 1) cannot
starve arrivals. Stage two never holds the port two cycles running, so the
background still gets its turn in the next cycle.

The output merge enters reset two ``clk`` edges after the reset
synchronizer, behind the root and region registers of the reset pipeline.
Its seven valid outputs (``ucast0_valid`` to ``ucast3_valid``,
``frame_valid``, ``free0_valid``, ``free1_valid``) take the synchronizer's
output, as the ready outputs do, so every valid is low from the first edge
after ``rst_n`` falls. What the merges do in the edges before their own
reset is cleared with them.

The repair and its four bench cases (``sweep_interval1``, ``sweep_drain``,
``sweep_interval2``, ``reset_valids``) stand as a third patch after those of
releases 1.1 and 1.3. The top's bench runs the three sweep cases after its
run ``sweep`` and ``reset_valids`` after its run ``resets``, since the
sign-off takes at most twelve runs, and the slice's bench runs the sweep
cases on their own. Each case fails on release 1.3's RTL (``make
eco4-tests-before``) and passes on release 1.4's. Both levels are laid out
again from the patched RTL at 850 MHz as ``mfa_slice_r14`` and
``mfa_top_r14``, with the 1 GHz grade's flow structure: the spare clusters
of release 1.2 placed after the clock tree, with one at each crossing of the
row and column channels, and the M8 straps at 12.5 um. The 850 MHz
constraints and the top's 20 ps of hold padding on the data inputs are
release 1.0's. The ECO stages of releases 1.1 to 1.3 are no longer part of
the build. The 1 GHz grade is built from the same patched RTL as release
2.1, with the flows and constraints of release 2.0. Its route stage takes
each output budget 30 ps shorter in its repairs, because flat timing, where
the slices' registers pull the mean clock arrival earlier, ends the budgets
about 22 ps sooner than the top's own timing.

Release 1.5: the packer's reset at a BIST start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 repairs one fault of release 1.4's RTL. Its function, ports,
registers (``ID`` still reads 0x4D46_4103), pin order, memories, outline,
floorplan, constraints and limits are release 1.4's.

The slice registers ``bist_active`` at its pin, and that copy
(``bist_active_q``) switches the SRAM wrappers to the test side. The frame
packer and the arrival skid buffer are reset by the front reset, a register
of its own that now takes the pin as well as its copy, so it is low from the
same cycle as the wrappers' select. A sweep visit or debug read issued in the
cycle before the start reaches stage two while the packer is in reset. The
close queue and the slots then clear instead of taking a frame made from the
BIST pattern, and the debug answer carries zero words, as the slice port
table promises while ``bist_active`` is high. The front reset still rises
one cycle after ``bist_active_q`` falls, and the sweep and debug visits wait
for the clear, so the March data left in the macros is never read. The front
reset stays a plain register to keep the one-gate rule: no gate on a BIST
signal sits between it and the packer's flops and clock gates.

The repair and its bench case ``bist_start_sweep`` stand as a fourth patch
after those of releases 1.1, 1.3 and 1.4. The case runs the BIST procedure of
the integration notes again and again after a first run, with ``SWEEP`` at
its reset value, the start moved across the sweep interval and traffic on
both lanes before each start, and checks that nothing leaves the block while
a run and its clear go on. The top's bench runs it after its run ``bist``,
and the slice's bench runs it on its own. It fails on release 1.4's RTL
(``make eco5-tests-before``). Both levels are laid out again from the
patched RTL at 850 MHz as ``mfa_slice_r15`` and ``mfa_top_r15`` with release
1.4's layout scripts and settings, and the 1 GHz grade is built from the
same RTL as release 2.2 with the flows and constraints of release 2.1.

Release 2.0: 1 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a 1 GHz speed grade of release 1.3. The function, ports, pin
order, memories, outline (slice 100.872 x 100.440 um, top 451.872 x
268.650 um) and floorplan are those of release 1.3, and ``clk`` runs at
1.000 ns in func and bist. Both levels are implemented again from RTL
to GDS, as ``mfa_slice_g1000`` and ``mfa_top_g1000``, and each is signed off
on limits of its own. Releases 1.0 to 1.3 stay as they are at 850 MHz.

Everything else of the 850 MHz design holds. Scan shift and ``apb_pclk`` stay
at 100 MHz, with ``apb_pclk`` asynchronous. Timing is signed off at SS, TT and
FF with 5% on-chip variation and 35 ps setup and 8 ps hold uncertainty, and
SLVT cells make up at most 35% of a level. An eligibility change reaches its
first shrink copy within 10 cycles (8 today), BIST finishes within 12,000
cycles, no scan chain exceeds 400 flops, and every functional SRAM path holds
one test gate. The slice routes up to M6 and the top up to M7, with power on
M8 and M9, and the static drop is shared as 0.5% in the slice and 2.5% at the
top.

The ``cells`` setting of each level's limits stays at twice its planned size
(48,000 for the slice, 82,000 for the top), and the sign-off's size check
allows 1.5 times the setting (72,000 and 123,000 cells). The design review
names the meaning of this setting as a case, covered by the size check.

The neighbours on the south edge move to the same clock, so their port
budgets keep their share of the period, rounded up (table below). The
eligibility vector keeps its 640 ps, because most of that is the scheduler's
wire across the die, which does not get faster with the clock. That leaves
1,000 - 640 - 35 = 325 ps from the pins to the first register. Release 1.3
used up to 338 ps there, because ``u_elig_broadcast.taken`` stands 34 um from
the ``elig_valid`` pin with a hold buffer on its input and the vector bits
pass an enable gate. The grade's layout must therefore bring those registers
nearer the pins and give them fewer hold buffers. The design review names the
kept budget as a case, covered by the top's sign-off timing. Should the
layout not meet it, a capture register at the pins would add one cycle (8 to
9 cycles from eligibility to first copy, against the limit of 10). Macro power scales with the
clock, rounded up to 2.36 mW for ``fakeram_256x64`` and 1.42 mW for the other
two macros.

Timing at 1 GHz
^^^^^^^^^^^^^^^

A path between registers loses all 176 ps of the shorter period, and a port
path only the block's part of it. For example, a descriptor input had
1,176 - 470 = 706 ps inside the block and now has 600 ps, a loss of 106 ps,
while the eligibility input goes from 536 to 360 ps. The table gives the worst
setup slack of each class at SS in the release 1.3 sign-off run (for the
slice, the sign-off run of the release 1.2 slice that release 1.3 carries)
and what it becomes at 1 GHz if nothing changes. The worst path of each top
port group is an input.

.. list-table::
   :header-rows: 1

   * - Path class (late budget, loss at 1 GHz)
     - Worst slack at 850 MHz (ps)
     - At 1 GHz, unchanged (ps)
   * - slice, between registers (loses 176 ps)
     - +120.9
     - -55.1
   * - slice ports inside the slice (frame and free outputs, the worst
       group, 820 to 700 ps, loses 56 ps)
     - +103.9
     - +47.9
   * - top, between registers (loses 176 ps)
     - +98.9
     - -77.1
   * - top paths to and from slice pins (loses 176 ps)
     - +196.1
     - +20.1
   * - descriptor lanes (470 to 400 ps, loses 106 ps)
     - +209.1
     - +103.1
   * - eligibility (640 ps kept, loses 176 ps)
     - +163.3
     - -12.7
   * - unicast lanes (470 to 400 ps, loses 106 ps)
     - +84.6
     - -21.4
   * - frame descriptor (530 to 451 ps, loses 97 ps)
     - +91.0
     - -6.0
   * - buffer frees (590 to 502 ps, loses 88 ps)
     - +19.0
     - -69.0

The slice's worst path is a ``free_data`` output, and the top's is
``free1_ready`` into the free lanes. With each class's loss taken, the top's
sign-off run of release 1.3 would fail at 163 endpoints: 65 between the top's
registers, 80 behind ``free0_ready`` and ``free1_ready``, 15 behind
``frame_ready``, 2 behind ``elig_valid`` and 1 behind ``ucast1_credit``. Flat
timing of release 1.3 (func, SS) puts 1,732 of its 122,255 endpoints below
176 ps of setup slack, 1,365 of them inside the slices (166 to 175 in each),
and with each class's loss taken 1,550 of them (1.3%) would fail, most of them
register paths inside the slices. None passes a slice pin.

Slice port budgets at 1 GHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grade's slice constraints start from the 850 MHz budgets (section "Slice
port budgets"). Each late figure is multiplied by 1000/1176 and rounded to
the nearest 5 ps, so that the top keeps its share of the period, and the early
figures stay, since hold does not scale with the clock. The last column is the worst that flat
timing of release 1.3 measured in each group, the latest over the eight
slices at SS and the earliest over SS and FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - 850 MHz, late / early (ps)
     - 1 GHz, late / early (ps)
     - Flat timing of release 1.3 (ps)
   * - ``rst_n``
     - 850 / 70
     - 725 / 70
     - 678.7 / 166.0
   * - ``arr_valid``, ``arr_data``
     - 730 / 30
     - 620 / 30
     - 524.1 / 49.1
   * - ``elig_valid``, ``elig_vector``
     - 800 / 30
     - 680 / 30
     - 608.4 / 50.8
   * - ``copy0_ready``, ``copy1_ready``, ``frm_ready``, ``free_ready``
     - 620 / 40
     - 525 / 40
     - 483.8 / 57.8
   * - ``slice_id``, ``cfg_*``, ``dbg_req_*``
     - 550 / 10
     - 470 / 10
     - 418.7 / 47.1
   * - ``bist_*`` inputs
     - 600 / 20
     - 510 / 20
     - 444.6 / 45.3
   * - ``arr_ready``
     - 740 / 10
     - 630 / 10
     - 691.7 / 42.6
   * - ``copy0_*``, ``copy1_*`` outputs
     - 760 / -40
     - 645 / -40
     - 611.7 / -12.0
   * - ``frm_*``, ``free_*`` outputs
     - 820 / -30
     - 695 / -30
     - 651.4 / -3.6
   * - ``dbg_rsp_*``, ``dbg_idle``, ``dbg_init_busy``
     - 720 / -40
     - 610 / -40
     - 473.9 / -12.2
   * - ``bist_fail``
     - 750 / 0
     - 640 / 0
     - 520.8 / 32.6

Only ``arr_ready`` was later than its 1 GHz budget in release 1.3, by 62 ps.
The grade's first routed chip was then measured by flat timing, and the
slice's own timing gave the most that each group could take. The second
table shows both against these budgets: the top's side of every group lies
61 to 195 ps inside its budget, and the slice keeps 20 to 263 ps. A rebudget
by the 850 MHz rule (the worst figure over the eight slices plus 20 ps, and
the registered reset, eligibility and BIST inputs with room) left the top's
repair at the clock tree 99 ps short, with the slice-pin paths held to the
new budgets, and one that put each budget midway between the two sides left
it 523 ps short, when the repair took its target to be out of reach and
stopped. So the rebudget keeps these budgets, which both sides meet, and the
port budget check holds every layout of the grade to them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, late (ps)
     - Top's side, flat timing (ps)
     - Most the slice takes (ps)
   * - ``rst_n``
     - 725
     - 530.4
     - 834
   * - ``arr_valid``, ``arr_data``
     - 620
     - 481.6
     - 668
   * - ``elig_valid``, ``elig_vector``
     - 680
     - 534.3
     - 762
   * - ready inputs
     - 525
     - 409.7
     - 588
   * - ``slice_id``, ``cfg_*``, ``dbg_req_*``
     - 470
     - 390.0
     - 726
   * - ``bist_*`` inputs
     - 510
     - 368.2
     - 773
   * - ``arr_ready``
     - 630
     - 568.6
     - 686
   * - ``copy0_*``, ``copy1_*`` outputs
     - 645
     - 551.1
     - 678
   * - ``frm_*``, ``free_*`` outputs
     - 695
     - 582.4
     - 715
   * - ``dbg_rsp_*``, ``dbg_idle``, ``dbg_init_busy``
     - 610
     - 474.7
     - 669
   * - ``bist_fail``
     - 640
     - 445.8
     - 759

The top's side is the latest over the eight slices at SS. The slice's figure
is the budget plus the slice's worst setup slack of the group at SS, from
its own timing with extracted parasitics.

Power and IR drop
^^^^^^^^^^^^^^^^^

From the clock alone, power and static drop rise with the frequency
(x 1.176). The 850 MHz figures are those of the release 1.3 sign-off run, and
the others are projections from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
     - 1 GHz plus 10%
   * - power of the chip
     - 154.65 mW
     - about 182 mW
     - about 200 mW
   * - static drop at the top (share 2.5%)
     - 1.97%
     - about 2.32%
     - about 2.55%

At 2.32% the top can take only about 8% more power before its drop reaches
the share, and closure adds power (SLVT leakage, upsizing, hold buffers and
repeaters). The drop is therefore checked at the grade's first floorplan, at
the projected power plus 10% (23.8 mW a slice and 9.9 mW of top logic). In
the grid (section "Power"), pairs of M7 straps every 10 um join the slices'
M6 pins and the top's M5 and M6 straps to 2 um M8 and M9 straps, VDD every
25 um with VSS between, and each bump feeds its M9 strap at five points 4 um
apart.

The layout flow's IR run on the grade's first placed top read 1.64% with
that grid. The same run at release 1.3's power read 1.27% where sign-off read
1.97%, so sign-off would read about 2.54%, over the share. Inside the fixed
outline, M8 straps at half the mesh pitch (12.5 um) read 0.75%, pairs of M7
straps every 5 um read 1.22%, and more feed points along each strap read
1.63%. M8 carries no signal, so the grade doubles the M8 straps and keeps M7
for the far row's wires. The design review names the IR headroom as a case,
covered by this run and by the sign-off's ir check.

Means of closure
^^^^^^^^^^^^^^^^

Timing is closed by the implementation first, and each idea is judged at
placement or global route:

* threshold voltage on the critical cones (SLVT is 0.2% of the slice's cells
  and 3.9% of the top's today),
* sizing, and placement of the port registers,
* a top clock tree with less insertion delay (485 ps today) and less skew at
  the port registers, so that the input paths need fewer hold buffers (the
  ``free1_ready`` path at +19.0 ps passes six),
* the one slice port rebudget at 1 GHz from flat timing.

The grade met with release 1.3's RTL. Its repairs chose the threshold
voltages and sizes (SLVT 2.5% of the slice's cells and 7.0% of the top's),
and the eligibility inputs, the one class that missed at first, met once the
repair stopped padding the data inputs' hold beyond what flat timing needs.
The clock tree stayed the 850 MHz one (491.2 ps of insertion at SS, 14.6 ps
of skew at the port registers).

The RTL changes only where a report shows that no change of the
implementation meets a path, as a further patch after release 1.3's.
Eligibility to first copy then stays within 10 cycles, the locked testbench
passes unchanged, and equivalence and mutants are run on the patched RTL.
The scan ports fix the number of chains, so such a patch can add at most 340
flops to a slice (16 chains of 400, 6,060 flops today) and 1,455 at the top
(36 chains, 12,945 flops).

The locked testbench runs at the grade's clock unchanged, with one
exception that lies in the bench rather than the design. Its run ``regs``
sweeps the cycle in which a ``STATUS`` write clears ``credit_err``, and each
step waits for an ``apb_pclk`` edge between a quarter and three quarters of
a ``clk`` period after a ``clk`` edge. With ``apb_pclk`` at exactly ten
``clk`` periods every edge lands at the same phase, 0.8 of a period, so the
run cannot start its sweep at 1.000 ns. In the chip the two clocks are
asynchronous and their phase walks. The same bench passes at 0.990 ns and at
1.176 ns, and all its runs on the grade's routed netlists at 0.990 ns stand
in for that run. The sign-off's coverage, mutants and netlist simulations
need that run too, so they stay open at 1 GHz, and release 1.3's figures on
the same RTL and bench stand in for coverage and mutants.

The spare plan of release 1.2 (section "Release 1.2: spare cells") is built
into the grade's placement rather than added by a later ECO. The clusters
are placed after the clock tree, before routing, so that the port buffers
and tree cells are within reach, and the top gets a cluster at each crossing
of the row and column channels, where its routed ECO puts repeaters. The
spare check holds the reach to 20 um in the slice and 25 um at the top.
Scan and BIST are as at 850 MHz, with full scan and clock gating, scan shift through
all 164 chains, and the March test on all 32 macros within 12,000 cycles.

Slice port budgets
------------------

A slice port's budget is the time that the top takes on its side of the pin,
counted from the mean clock arrival at the slice's registers. The first budgets
assumed a register of the top at every pin (300 ps late, 10 to 20 ps early). Flat
timing of the first routed chip showed otherwise. The top feeds several slice
outputs straight into the clock-gate enables of its merge entries, and the
slice-to-top paths run up to 450 um of repeated wire, while those clock gates
are clocked up to 180 ps before the slices' registers. So the slices were
rebudgeted from that run: each group takes the worst figure over the eight
slices, late at SS plus 20 ps and early at the worse of SS and FF less 10 ps,
rounded to 10 ps. The top rebuilt on the new slice views moved ``rst_n`` 40 ps
later and one BIST pattern bit 4 ps later than that. The reset, eligibility and
BIST inputs end in a register right behind the pin, so their late budgets were
then raised with room to spare rather than chased layout by layout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Late (ps)
     - Early (ps)
   * - ``rst_n``
     - 850
     - 70
   * - ``arr_valid``, ``arr_data``
     - 730
     - 30
   * - ``elig_valid``, ``elig_vector``
     - 800
     - 30
   * - ``copy0_ready``, ``copy1_ready``, ``frm_ready``, ``free_ready``
     - 620
     - 40
   * - ``slice_id``, ``cfg_*``, ``dbg_req_*``
     - 550
     - 10
   * - ``bist_*`` inputs
     - 600
     - 20
   * - ``arr_ready``
     - 740
     - 10
   * - ``copy0_*``, ``copy1_*`` outputs
     - 760
     - -40
   * - ``frm_*``, ``free_*`` outputs
     - 820
     - -30
   * - ``dbg_rsp_*``, ``dbg_idle``, ``dbg_init_busy``
     - 720
     - -40
   * - ``bist_fail``
     - 750
     - 0

A negative early output budget is a hold time that the top's later capture
clock asks of the slice. The scan ports keep 30% of the clock period on each
side in every mode. After every layout of the chip the same measurement is
repeated and held against these budgets (``make port-budgets``). The top's
layout does not hold its side of a slice pin to these figures, only each whole
path to the slice view's setup time, so a slow input such as a debug request
can come out later than its budget while flat timing still meets.

Power
-----

Power comes down M9 (vertical) and M8 (horizontal) from the chip's bumps, one
per rail every 50 um, each modelled as feed points along the straps under its
16 um pad. M7 straps join M8 to the slices' M6 supply pins and to the top's M5
and M6 straps. The 3% static drop is shared as 0.5% inside the slice and 2.5%
from the bumps to the slice pins, because the two drops add. At about 25 mW a
slice, 20 mW for the top and the macros' 1.2 to 2.0 mW, the block draws about
0.3 A at 0.7 V.
