Lydney-MFA units
================

This page fixes the module boundaries inside ``mfa_slice`` and ``mfa_top`` and
the signals between the units. Behaviour at the ports is in the interface
specification. Every flop has the synchronous active-low reset ``rst_n``, apart
from the two flops of each reset synchronizer.

Module map
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Job
   * - ``mfa_slice``
     - slice
     - pin registers, reset and BIST registers, unit wiring
   * - ``mfa_frame_packer``
     - slice
     - ``OPEN_FRAMES`` open frames in flops, append, close decisions, victim choice
   * - ``mfa_bitmap_update``
     - slice
     - scheduling of the residue and queue-state SRAMs: miss read, write-back,
       idle sweep, debug read, clear after reset and BIST
   * - ``mfa_handoff``
     - slice
     - wiring of the three units below, ports ``copy0_``, ``copy1_``, ``frm_``, ``free_``
   * - ``mfa_residue_splitter``
     - slice
     - multicast set and copy set at close, shrink of waiting frames, copy generation
   * - ``mfa_refcount_engine``
     - slice
     - record free list, in-progress counts in flops, record banks, release
   * - ``mfa_output_fifo``
     - slice
     - frame queue, copy queues, free queue and the port registers
   * - ``mfa_sram``
     - slice
     - one per macro: macro, BIST and scan muxes, stand-in and observation flops,
       BIST comparator
   * - ``mfa_top``
     - top
     - reset synchronizers and pipeline, slices, unit wiring, scan port wiring
   * - ``mfa_queue_hash``
     - top
     - queue key of a descriptor
   * - ``mfa_dispatcher``
     - top
     - input registers, hash, staging per slice, registered ``desc*_ready``
   * - ``mfa_elig_broadcast``
     - top
     - port register and a replica register per column
   * - ``mfa_output_merge``
     - top
     - copy, frame and free merges with the free-word fence
   * - ``mfa_copy_merge``, ``mfa_frame_merge``, ``mfa_free_merge``
     - top
     - the three merge trees
   * - ``mfa_bist_controller``
     - top
     - March C- sequencer, result collection
   * - ``mfa_apb_slave``
     - top
     - APB protocol in ``apb_pclk``, 4-phase request into ``clk``
   * - ``mfa_registers``
     - top
     - register file in ``clk``, debug window, status
   * - ``mfa_fifo``, ``mfa_skid``
     - both
     - flop FIFO and two-entry skid buffer
   * - ``mfa_sync``, ``mfa_reset_sync``, ``mfa_clock_gate``
     - both
     - synchronizer, reset synchronizer, clock gate wrappers

Common blocks
-------------

``mfa_fifo #(WIDTH, DEPTH)``: ports ``clk``, ``rst_n``, ``in_valid``,
``in_ready``, ``in_data[WIDTH-1:0]``, ``out_valid``, ``out_ready``,
``out_data[WIDTH-1:0]``, ``count[$clog2(DEPTH+1)-1:0]``. ``in_ready`` is high
while the FIFO is not full, ``out_valid`` while it is not empty. The storage is
flops behind a clock gate.

``mfa_skid #(WIDTH)``: the same handshake ports without ``count``. ``in_ready``,
``out_valid`` and ``out_data`` come straight from flops, so it registers a
valid/ready interface in both directions.

``mfa_sync``: ports ``clk``, ``d``, ``q``; two flops, no reset.

``mfa_reset_sync``: ports ``clk``, ``rst_async_n``, ``scan_mode``,
``rst_sync_n``. Asserted asynchronously, released after two ``clk`` edges. In
``scan_mode`` the output follows ``rst_async_n`` so that reset is under port
control.

``mfa_clock_gate``: ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``;
the kit's integrated clock gate, with ``test_enable`` tied to ``scan_en``.

SRAM wrapper
------------

``mfa_sram #(WIDTH)`` holds ``fakeram_256x64`` for ``WIDTH`` 64,
``fakeram7_256x32`` for 32 and ``fakeram7_256x34`` for 34.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - clock, also to the macro
   * - ``func_ce``, ``func_we``, ``func_addr[7:0]``
     - in
     - functional access
   * - ``func_wdata[WIDTH-1:0]``
     - in
     - goes to the macro's write data with no gate
   * - ``func_rdata[WIDTH-1:0]``
     - out
     - one gate per bit: macro output, or the scan stand-in flops in
       ``scan_mode``, or the BIST write data while ``bist_active``
   * - ``bist_active``, ``bist_valid``, ``bist_write``, ``bist_addr[7:0]``,
       ``bist_pattern[1:0]``, ``bist_clear``
     - in
     - registered copies from the slice pins
   * - ``bist_fail``
     - out
     - sticky compare failure
   * - ``scan_mode``, ``scan_en``
     - in
     - test controls

The address, chip-enable and write-enable pins each pass one mux gate whose
select is ``bist_active``. During BIST the units that drive ``func_wdata`` pass
``func_rdata`` through unchanged (their write-data select is a flop set from
``bist_active``), so the macro's write data is the BIST pattern and the
one-cycle update loop holds exactly one test gate, on the read data. The
comparator reads the macro output directly and checks, in the cycle after a
BIST read, the expected pattern of that read's address.

The BIST data bit ``i`` at address ``a`` is
``pattern[0] ^ (pattern[1] & (i[0] ^ a[0]))``.

Slice
-----

The frame packer and bitmap update unit form the front of the slice. The
packer and the arrival skid buffer take the front reset, a register that is low
while ``rst_n`` is asserted and from the cycle in which the SRAM wrappers first
pass the BIST data (the ``bist_active`` pin or its registered copy is high)
until one cycle after the copy falls. The skid buffer also stays in reset while
the queue state is cleared. The front hands closing frames and empty cells to
``mfa_handoff``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``close_valid``, ``close_ready``
     - 1
     - one closing frame
   * - ``close_fanout``
     - 64
     - fanout set of the frame
   * - ``close_first``
     - 20
     - first cell
   * - ``close_count``
     - 4
     - cells, 1 to 8
   * - ``close_class``
     - 3
     - class
   * - ``close_queue``
     - 8
     - queue index (key bits 10:3)
   * - ``close_sequence``
     - 4
     - sequence number of the frame
   * - ``empty_valid``, ``empty_ready``
     - 1
     - a cell with an empty fanout to return
   * - ``empty_cell``
     - 20
     - its cell pointer

``mfa_handoff`` also takes the registered ``elig_valid`` and ``elig_vector``,
``slice_id``, the BIST signals for the two record banks, ``scan_mode`` and
``scan_en``, and the pulse ``init``, which restores the full free list after
BIST. It drives the slice's ``copy0_``, ``copy1_``, ``frm_`` and ``free_`` ports
straight from its port registers, and ``idle``. ``close_ready`` is low until
``elig_valid`` is high.

Top
---

``mfa_output_merge`` takes the eight slices' ``copy0_``, ``copy1_``, ``frm_`` and
``free_`` ports as flattened vectors (slice ``s`` in bits ``[s*W +: W]``) and
drives the block's ``ucast*``, ``frame_`` and ``free*`` ports, and ``idle``. Its
first register stage is the top end of each slice port. From release 1.4 it also takes
the reset synchronizer's output (``sync_rst_n``), which holds its valid
outputs low while ``rst_n`` is asserted.

``mfa_bist_controller`` ports: ``clk``, ``rst_n``, ``start``, ``busy``,
``done``, ``cycles[15:0]``, ``fail[31:0]``, ``slice_fail[31:0]`` (from the
slices' ``bist_fail`` ports, slice ``s`` in bits ``4s+3:4s``), ``bist_active``,
``bist_valid``, ``bist_write``, ``bist_addr[7:0]``, ``bist_pattern[1:0]``,
``bist_clear``. The command reaches the slices through ``BIST_PIPE`` register
stages in ``mfa_top`` (3: controller output, column, slice pin), which the
controller counts when it waits for the last compare.
