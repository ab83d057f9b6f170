Lydney-MFA integration notes
============================

``mfa_top`` is the multicast frame aggregator of one ingress pipe, a hard block
of 451.872 x 268.650 um in ASAP7 that holds eight copies of the ``mfa_slice``
partition and 32 SRAM macros. The chip places one per ingress pipe, with its
south edge against the neighbours that send descriptors and take frames,
copies and buffer frees, and its west edge towards the APB bus and the scan
tester. Both levels are signed off at SS, TT and FF in the modes ``func``,
``bist`` and ``shift``. Behaviour at the ports and registers is specified in
the interface specification, and this page gives what the chip needs around
that.

These notes describe release 1.5. It has the function of release 1.3
(``UCAST_CREDITS`` at 0x01C, the sticky bit ``STATUS.credit_err``, ``ID``
revision 03) with three repairs: arrivals keep moving beside a sweep that
asks for the SRAM port in every cycle, every valid output is low from the
first edge after ``rst_n`` falls, and nothing leaves the block when a BIST
run starts while a sweep visit is in flight. Both levels were laid out again
from RTL, with the clusters of spare cells placed in the flow. The outline,
ports, pins, pin order, bumps and M9 straps are those of release 1.0, so a
chip floorplanned around release 1.0 takes release 1.5 unchanged. Inside the
block the M8 straps come every 12.5 um, and the clock tree, the chains and
the spare clusters are those of this layout. The hand-off views (``make
handoff``) come from the 1.5 databases, and the figures below are from the
clean run of release 1.5 (record ``r15_bist_start``) unless a section names
an earlier release. While
bring-up software looks for a stopped unicast lane, ``UCAST_CREDITS`` shows
each lane's credit count as the block holds it, and ``STATUS.credit_err``
whether a receiver has returned a credit too many since the bit was last
cleared.

Instantiation
-------------

``mfa_top`` has no parameters. Its netlist instantiates ``mfa_slice`` eight
times (``u_slice0`` to ``u_slice7``), and the hand-off carries both netlists.
Every port except those of the APB and scan sits on the south edge on M5, with
``clk`` and ``rst_n`` at the middle of the edge. The APB and scan ports sit on
the west edge on M4. The bit order on each edge follows the neighbours' frozen
interface lists, as the interface specification's pin order gives it, so the
chip's buses line up with the pins without crossing.

Signals of the block route up to M7, and M8 and M9 carry its power mesh. Chip
wiring can only cross the block where the abstract leaves room.

Ports and budgets
-----------------

A port budget is the time that the chip takes outside the block, counted from
the mean clock arrival at the block's registers. For an input it runs from
that clock edge to the pin, and for an output from the pin to the capturing
register, setup included. The block takes the rest of the period less 35 ps of
setup uncertainty. For example, ``desc0_data`` has a late budget of 470 ps, so
the chip must deliver it within 470 ps of the edge at the block's registers,
and the block has 1,176 - 470 - 35 = 671 ps from the pin to its first
register. The early budget is 0 ps on every timed port, so an input must hold
until that edge, and an output changes no earlier than it.

The constraints model every input as driven by ``BUFx2_ASAP7_75t_R`` and every
output as loading 4 fF. A stronger load, or a weaker driver, must be timed
again with the hand-off views.

Descriptor lanes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Late (ps)
     - Early (ps)
   * - ``desc0_valid``, ``desc1_valid``
     - 1
     - in
     - ``clk``
     - 470
     - 0
   * - ``desc0_data``, ``desc1_data``
     - 96
     - in
     - ``clk``
     - 470
     - 0
   * - ``desc0_ready``, ``desc1_ready``
     - 1
     - out
     - ``clk``
     - 470
     - 0

Bits 95:87 of each descriptor carry the cell length, which the block does not
read.

Eligibility
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Late (ps)
     - Early (ps)
   * - ``elig_valid``
     - 1
     - in
     - ``clk``
     - 640
     - 0
   * - ``elig_vector``
     - 64
     - in
     - ``clk``
     - 640
     - 0
   * - ``elig_ready``
     - 1
     - out
     - ``clk``
     - 640
     - 0

The eligibility budget is the largest because the scheduler that drives it is
across the die.

Unicast lanes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Late (ps)
     - Early (ps)
   * - ``ucast0_valid`` .. ``ucast3_valid``
     - 1
     - out
     - ``clk``
     - 470
     - 0
   * - ``ucast0_data`` .. ``ucast3_data``
     - 48
     - out
     - ``clk``
     - 470
     - 0
   * - ``ucast0_credit`` .. ``ucast3_credit``
     - 1
     - in
     - ``clk``
     - 470
     - 0

Frame descriptor
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Late (ps)
     - Early (ps)
   * - ``frame_valid``
     - 1
     - out
     - ``clk``
     - 530
     - 0
   * - ``frame_data``
     - 128
     - out
     - ``clk``
     - 530
     - 0
   * - ``frame_ready``
     - 1
     - in
     - ``clk``
     - 530
     - 0

Bits 127:106 of ``frame_data`` are reserved and always zero.

Buffer-free lanes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Late (ps)
     - Early (ps)
   * - ``free0_valid``, ``free1_valid``
     - 1
     - out
     - ``clk``
     - 590
     - 0
   * - ``free0_data``, ``free1_data``
     - 24
     - out
     - ``clk``
     - 590
     - 0
   * - ``free0_ready``, ``free1_ready``
     - 1
     - in
     - ``clk``
     - 590
     - 0

The five interfaces above are timed in ``func`` and ``bist``. In ``shift`` the
tester holds their inputs still and does not strobe their outputs.

APB
~~~

The APB ports keep 30% of the 10 ns ``apb_pclk`` period on each side, in every
mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Late (ps)
     - Early (ps)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - ``apb_pclk``
     - 3,000
     - 0
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_pclk``
     - 3,000
     - 0
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - 3,000
     - 0
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - 3,000
     - 0
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out
     - ``apb_pclk``
     - 3,000
     - 0

The slave ignores ``apb_paddr[1:0]`` and ``apb_pwdata[31:11]``, and it needs
no ``apb_penable``, because an access starts on ``apb_psel`` and ends with
``apb_pready``.

Test
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Late (ps)
     - Early (ps)
   * - ``scan_in[0]``
     - 1
     - in
     - ``apb_pclk``, shift only
     - 3,000
     - 0
   * - ``scan_in[163:1]``
     - 163
     - in
     - ``clk``, shift only
     - 3,000
     - 0
   * - ``scan_out[0]``
     - 1
     - out
     - ``apb_pclk``, shift only
     - 3,000
     - 0
   * - ``scan_out[163:1]``
     - 163
     - out
     - ``clk``, shift only
     - 3,000
     - 0
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - none, static in each mode
     - 
     - 

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Timing
   * - ``clk``
     - 1
     - in
     - 1,176 ps in ``func`` and ``bist``, 10 ns in ``shift``
   * - ``apb_pclk``
     - 1
     - in
     - 10 ns in every mode, asynchronous to ``clk``
   * - ``rst_n``, ``apb_presetn``
     - 1
     - in
     - asynchronous, with no budget, and held high in ``shift``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Modes
     - Drives
   * - ``clk``
     - 850 MHz (1,176 ps)
     - ``func``, ``bist``
     - the datapath, BIST, the register file and the eight slices
   * - ``clk``
     - 100 MHz (10 ns)
     - ``shift``
     - every scan chain but chain 0
   * - ``apb_pclk``
     - 100 MHz (10 ns)
     - every mode
     - the APB slave and scan chain 0

The two clocks are asynchronous. Every path between them ends in a
synchronizer or carries a word held stable behind the APB slave's four-phase
handshake, so the chip needs no phase relation between them. The block is
timed with 35 ps of setup and 8 ps of hold uncertainty on both, which must
cover the chip's jitter at the pins.

The block has its own clock tree. At SS, the top's registers sit on average
476.3 ps behind the ``clk`` pin, with 40.3 ps of skew among them, and the
registers on port paths sit within 19.4 ps of that mean. The slices' trees
are balanced to the top's registers by delay buffers in the top's tree.
Because the port budgets count from this mean arrival, the chip must clock
its own registers on these interfaces at the same time, treating the ``clk``
pin as having 476.3 ps of insertion at SS. Any skew between the chip's registers and the block's mean
comes out of the budgets above. The hand-off Liberty views time the ports of
the routed top at each corner for the chip's own timing.

The worst slew at any clock pin in flat timing of the chip is 114.4 ps at SS
and 104.2 ps at FF, against the library's 320 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - While low
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles
     - The descriptor and eligibility ready outputs and every valid output
       are low. APB accesses answer with ``apb_pslverr`` and have no effect.
   * - ``apb_presetn``
     - ``apb_pclk``
     - 4 ``apb_pclk`` cycles
     - ``apb_pready`` is low. The ``clk`` domain keeps running and keeps its
       register values.
   * - both
     - 
     - the longer of the two
     - as above

Both resets are active low, asserted asynchronously, and released inside the
block through a two-flop synchronizer in their own domain, so the chip may
release them at any phase of the clocks. Both clocks must run while ``rst_n``
is low, because its 64-cycle minimum includes three ``apb_pclk`` cycles in
which the APB side of the handshake sees the ``clk`` domain in reset.

The interface specification defines each reset alone and both together, so
the order of release is free. After ``rst_n`` is released, each slice clears
its queue state in 256 cycles (``STATUS.init_busy``), and ``desc0_ready`` and
``desc1_ready`` stay low until that is done. ``elig_ready`` is high from the
first cycle out of reset. No frame closes until the first eligibility vector
after the reset has reached the slices, so the scheduler should send one as
soon as ``elig_ready`` rises.

Each unicast lane restarts with 8 credits after ``rst_n``. The receivers'
credit counters must therefore be reset together with ``rst_n``, to avoid an
overrun of a receiver that still counts credits from before the reset.

In ``scan_mode`` the reset pins drive every reset of the block directly,
bypassing the synchronizers. The tester holds both high while it shifts.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Power comes in
from the chip's bumps on a mesh of M9 (vertical) and M8 (horizontal) straps,
2 um wide, with each rail every 25 um and VSS halfway between two VDD straps.
The VDD straps on M9 stand at x = 24 + 25k um and the VSS straps at
x = 36.5 + 25k um, from the die's lower left corner. M7 straps join M8 to the
slices' M6 supply pins and to the top's own M5 and M6 straps.

The IR analysis assumed one bump per rail every 50 um both ways, each on every
other M9 strap of its rail and modelled as feed points every 4 um along the
strap under a 16 um pad:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
     - Bumps
   * - VDD
     - 24 + 50i, i = 0 to 8
     - 25 + 50j, j = 0 to 5
     - 54
   * - VSS
     - 36.5 + 50i, i = 0 to 8
     - 50 + 50j, j = 0 to 4
     - 45

The top row of VDD bumps (y = 275) lies past the north edge and only feeds the
straps' ends there. If the chip's bumps land elsewhere, or fewer of them feed
the block, the drop figures below do not hold and the analysis must be run
again with the chip's positions.

The static drop is limited to 3% per rail. Because the drops of the two levels
add, it is shared as 0.5% inside the slice and 2.5% from the bumps to the
slice pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run record
   * - static drop in the slice
     - 0.5%
     - 0.17% (1.2 mV)
     - ``clean_rebuild``
   * - static drop in the top, worst of VDD and VSS
     - 2.5%
     - 1.97%
     - ``clean_rebuild``
   * - power on the workload, one slice
     - 
     - 18.4 mW, of which the SRAMs 15.3 mW
     - ``clean_rebuild``
   * - power on the workload, whole block
     - 
     - 154.6 mW, slices included
     - ``clean_rebuild``

The top's figures are from its run after the slice's had passed, so they
count each slice's own power. The worst drop through both levels is
1.97% + 0.17% = 2.14% of the 3%. The workload runs two arrivals and four
copies a cycle, and at 154.6 mW the block draws about 0.22 A at 0.7 V.

BIST over APB
-------------

One controller in the west strip runs March C- on all 32 macros at once, with
a solid and then a checkerboard background. It is started and read over APB:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Use
   * - 0x004
     - ``CTRL``
     - 0
     - ``drain``: closes every partial frame, to empty the block before a run
   * - 0x00C
     - ``STATUS``
     - 0
     - ``idle``: no frame, record or hand-off held anywhere in the block
   * - 
     - 
     - 1
     - ``bist_busy``
   * - 
     - 
     - 2
     - ``bist_done``: a run has ended since reset
   * - 
     - 
     - 3
     - ``init_busy``: the slices are clearing their queue state
   * - 0x010
     - ``BIST_CTRL``
     - 0
     - ``start``: write 1 to start a run (reads as ``bist_busy``)
   * - 0x014
     - ``BIST_FAIL``
     - 31:0
     - bit 4s + m set: macro m of slice s failed (m = 0 residue, 1 queue
       state, 2 frame bank 0, 3 frame bank 1)
   * - 0x018
     - ``BIST_CYCLES``
     - 15:0
     - ``clk`` cycles of the last run

A run overwrites the frame records, so it needs an empty block. A start is
taken right after reset, or while the block holds no frame, record, hand-off,
free word or descriptor. Any other start ends with ``apb_pslverr``, no run
starts, and the results of the last run stay. The block holds the descriptor
lanes for 8 cycles before it decides, and a descriptor still held at the check
(any with a non-empty fanout) makes the start refused. To test a block that has
carried traffic:

1. Stop sending descriptors.
2. Write 1 to ``CTRL`` and read ``STATUS`` until ``idle`` (bit 0) is 1, then
   write 0 to ``CTRL``.
3. Write 1 to ``BIST_CTRL``. If the write ends with ``apb_pslverr``, the
   block was not empty: go back to step 2. A start while a run is going is
   ignored, and each start that is taken clears the fail bits of the last run.
4. Read ``STATUS`` until ``bist_busy`` (bit 1) is 0. ``bist_done`` (bit 2)
   stays 1 from the first run after reset, so it cannot mark the end of a
   later run.
5. Read ``BIST_FAIL``. Zero means that all 32 macros passed.
6. Optionally read ``BIST_CYCLES``.

A run takes 5,129 cycles, about 6.0 us at 850 MHz (bench run ``bist`` on the
final netlists of the clean rebuild, record ``clean_rebuild``). After it the
slices clear their queue state again (``STATUS.init_busy``), and the
descriptor ready outputs stay low until they are done, so traffic can resume
without a further check.

Scan
----

Every flop is a mux-D scan flop except the two flops of each reset
synchronizer. The chains stay inside each instance, so the top and the eight
slices each bring their own to the 164 scan ports:

.. list-table::
   :header-rows: 1

   * - Port bits
     - Chains
     - Flops a chain
     - Shift clock
   * - 0
     - top chain 0
     - 63
     - ``apb_pclk``
   * - 35:1
     - top chains 1 to 35
     - 366 to 370
     - ``clk``
   * - 36 + 16s + i
     - chain i (0 to 15) of slice s (0 to 7)
     - 378 or 379
     - ``clk``

The top's chains hold 12,939 flops and each slice's 6,060. The longest chain
has 379 flops, so a full load takes 379 shift cycles, 3.79 us at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``, ``bist``
     - 0
     - 0
     - ``clk`` 850 MHz, ``apb_pclk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - both 100 MHz

``scan_en`` is also the test enable of every clock gate. ``scan_mode`` puts
the resets under pin control and feeds each SRAM's read data from scan
stand-in flops, which also observe its write data. The SRAMs themselves are
tested by BIST, not by scan. ``scan_en`` and ``scan_mode`` are buffered nets
with no register on the way and no budget. The constraints hold them at a
fixed value in each mode, so the tester must keep them steady through shift.
Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is not one of the three
timed modes.

The scan stage of each level writes its chain list, flop by flop from the scan
input to the scan output. Each flop drives the next one's scan input from its
QN output, since the kit's scan flops have no Q, so a pattern generator should
take the chains from the netlist rather than from the lists alone. A shift
through all 164 chains of the final netlists passes against the hand-off's
chain lists (``mfa_top.chains.txt``, ``mfa_slice.chains.txt``).

Hand-off views
--------------

``make handoff`` builds the views from the routed databases of both levels
into ``build/handoff/``. The views of each level are named after it
(``mfa_top``, ``mfa_slice``), with the corner or mode in the name where there is
one.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Use
   * - GDS
     - ``mfa_top`` with the eight slices merged in, and ``mfa_slice``
     - streamed into the chip's GDS (the top's file is complete on its own)
   * - LEF abstract
     - ``mfa_top``, ``mfa_slice``
     - the chip floorplan: outline, signal pins on their edges and layers,
       supply pins and obstructions. The top's supply pins are its VDD and VSS
       straps on M8 and M9, which the chip's bumps feed.
   * - Liberty, SS, TT and FF
     - ``mfa_top``, ``mfa_slice``
     - the chip's timing with the block as one cell, from the port timing of
       the routed top with the slices' views at the same corner
   * - netlist
     - ``mfa_top``, ``mfa_slice``
     - gate-level simulation and flat timing, with the top's netlist
       instantiating ``mfa_slice`` eight times
   * - SPEF, one for each level
     - ``mfa_top``, ``mfa_slice``
     - flat timing at every corner, with each slice's SPEF read by its
       instance path
   * - SDC for each mode and corner (``mfa_top.func.SS.sdc`` and so on)
     - ``mfa_top``, ``mfa_slice``
     - timing the block in place. Each file stands alone, with the clock
       arrivals that the project's constraints compute written in as numbers.
       The port delays refer to the register nearest the mean clock arrival,
       which moves with the corner, so each corner has a file of its own.
   * - pin orders
     - ``mfa_top``, ``mfa_slice``
     - comparison with the neighbours' frozen interface lists
   * - port budgets
     - ``mfa_slice``
     - the slice pins' budgets as numbers, for flat timing of the chip. In
       flat timing of the release 1.5 layout every slice pin is inside its
       budgets in ``func`` and ``bist``.
   * - chain lists (``mfa_top.chains.txt``, ``mfa_slice.chains.txt``)
     - ``mfa_top``, ``mfa_slice``
     - the flops of each chain from scan input to scan output (see Scan)
   * - spare-cell list (``mfa_top.spares.tsv``, ``mfa_slice.spares.tsv``)
     - ``mfa_top``, ``mfa_slice``
     - planning a metal-only ECO: every spare and tie cell with its cell,
       place, orientation, centre, tie net and cluster (see Spare cells)
   * - check report
     - all
     - the checks of the views against the routed design
   * - manifest
     - all
     - every file with its size, SHA-256, the stage that made it and the
       commit it was built from

ASAP7 has one set of extraction rules, so one SPEF for each level serves SS,
TT and FF. A gate-level simulation must use the project's corrected SRAM models
(the bench's ``tb/models``), because the kit's behavioural models OR the write
data into the old word.

``make handoff`` writes the manifest only after every check of the views
passes. The checks compare the top's Liberty arcs with flat timing at each
corner, within 8 ps at a 20 ps input slew and a 4 fF load, the abstracts'
signal pins and supply straps with the routed layout and the pin orders, the
GDS files with the layout, the netlists' instance counts with the databases,
and the slack of each hand-off SDC with that of the project's constraints. The
arcs of ``scan_en`` and ``scan_mode`` are listed and not judged, because every
mode holds both pins by case analysis. On the release layout they differ from
flat timing by at most 2.0 ps at every corner (record ``clean_rebuild``).
Their paths end inside the slices, where the slice's view and its netlist can
differ more, and on an earlier layout the ``scan_mode`` arcs differed by
19.3 ps at SS. A chip that needs these arcs should take them from flat
timing.

Spare cells
-----------

Both levels hold clusters of spare cells, placed so that every standard cell
of the level lies within 20 um (slice) or 25 um (top) of a spare of each type.
A cluster holds two ``SDFHx1`` scan flops, an ``ICGx1`` clock gate,
``INVx1``, ``INVx3``, ``BUFx2`` (two at the top), ``BUFx4``, ``NAND2x1``,
``NOR2x1``, ``XOR2x1``, ``XNOR2x1``, ``AOI21x1``, ``OAI21x1`` and
``AO22x1``, all RVT, with every input tied low through one of the cluster's
two ``TIELOx1`` cells and every output open. The slice has 27 clusters and
the top 59, of which the three at the crossings of the row and column
channels have taps of their own. No spare is used in release 1.5. The specification's
section "Release 1.2: spare cells" gives the mix, the reach and how far a fix
can reach at SS.

Each level's spare-cell list in the hand-off has one line per cell:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - ``spare_cNN_TYPE_I`` for a spare, ``spare_cNN_tie_J`` for a tie cell
   * - ``cell``
     - the library cell
   * - ``x_um``, ``y_um``, ``orient``
     - the placed origin and orientation, in the level's coordinates
   * - ``centre_x_um``, ``centre_y_um``
     - the cell's centre, from which the reach is measured
   * - ``tie_nets``
     - the nets on the spare's inputs (``spare_cNN_tie_J_low``), or ``-``
   * - ``cluster``
     - the cluster number

A slice's list is in the slice's own coordinates; a slice cell's place in the
chip follows from the instance's placement in the top's DEF. To plan a fix,
take the spares of the types that it needs nearest to the cells that it
touches, then in the ECO disconnect each used input from its tie net,
connect the spare's pins to the fix's nets, and route only those nets. The
tie cells and the unused spares stay, so the base layers do not change. The
specification gives what a fix must do with a spare flop or clock gate: its
clock pin joins a leaf net of its domain's tree, and hold is timed again; for
scan the flop either stays off the chains or is stitched into a chain of its
domain, which makes that chain one longer and inverts it once more, so the
chain list and the test patterns change. The project's sign-off of such a fix
keeps the base layers with the frozen check's ``base_layers``. A list of a
release built by such a fix adds a column ``used``, which marks the spares
that the fix took.

Estimates and unchecked items
-----------------------------

Some results rest on estimates, and some checks were not made or covered only
part of the design:

* The SRAMs have a typical timing view only, which every corner reads. Timing
  through them is an estimate and is derated by 10%, twice the figure used on
  every other cell. Their power, and the IR drop that it causes, rest on the
  same Liberty figures.
* The sign-off DRC runs on a draw of windows, 249 of the top die's 1,242 and
  36 of the slice's 121. Markers in rules that stock blocks break too are not
  judged (about 250,000 in 16 rules at the top and 24,500 in 11 at the slice).
  The project runs no DRC of its own.
* The clean rebuild of release 1.0 ended in SIGNOFF PASS on both levels. The
  top's first run there, started beside the slice's, failed only its check of
  the levels, because the slice had no passing run yet. The top's run made
  after the slice's had passed is the one that counts, and it took in the
  slices' power (see Power). ``make signoff`` has run the slice's sign-off
  before the top's since then.
* LVS ran as the sign-off command runs it, and the project has no LVS of its
  own.
* The simulations of the routed netlists (bench, March test, reset and scan
  shift) run without delays, so they judge function only. Timing rests on
  flat timing and the sign-off command.
* In release 1.5's sign-off runs the bench catches 28 of 30 mutants of the
  top and 27 of 30 of the slice, and 19 of 20 of the slice's control
  draws. Top mutants 1 and 23 change nothing at the ports: the first is
  equivalent, since stage two of the packer selects one slot at a time, and
  the second leaves a stale vector in an eligibility replica through a reset,
  where no frame can close until a new vector has replaced it (record
  ``r14_turn_reset``). Slice mutants 27, 29, 30 and control 109 (26, 28, 29
  and 109 in release 1.4) change no outcome that the specification bounds
  (record *Slice mutants and the workload run*).

The 1 GHz grade
---------------

Release 2.2 is the same block at 1 GHz (``mfa_top_g1000`` with
``mfa_slice_g1000``), built from release 1.5's RTL. Its outline, ports, pin
order, pins and bump positions are those above, so a chip floorplanned around
release 1.5 takes it unchanged. What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 2.2
   * - ``clk`` in ``func`` and ``bist``
     - 1,176 ps
     - 1,000 ps
   * - descriptor and unicast lanes, late budget
     - 470 ps
     - 400 ps (the block keeps 565 ps)
   * - frame descriptor, late budget
     - 530 ps
     - 451 ps (514 ps)
   * - buffer frees, late budget
     - 590 ps
     - 502 ps (463 ps)
   * - eligibility vector, late budget
     - 640 ps
     - 640 ps (325 ps)
   * - top's registers behind the ``clk`` pin at SS
     - 476.3 ps
     - 523.0 ps (45.0 ps of skew, 13.3 ps at the port registers)
   * - power on the workload
     - 154.5 mW
     - 183.3 mW
   * - static drop at the top (share 2.5%)
     - 1.39%
     - 1.64%

The chip's neighbours on the south edge run at the same 1 GHz clock. The
early budgets stay 0 ps, the APB and scan ports keep 30% of their 10 ns
clocks, and the resets stay asynchronous. The hand-off views of the grade
come from ``make handoff HANDOFF_RELEASE=2.2`` into ``build/handoff-2.2/``,
with the grade's chain and spare lists.
