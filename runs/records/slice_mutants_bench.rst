Slice mutants and the workload run
==================================

The slice's sign-off draws its mutants in ``mfa_slice`` and simulates them on
the top's bench, so each mutant sits in all eight slices. It runs only the
runs that the slice's design description lists, which is the workload run
alone. A sequence in any other run catches nothing at this level, so the new
sequences below were added at the end of the workload run, after its figures
are taken and after the BIST that empties every queue. They use slice 0.

``signoff run signoff/mfa_slice.toml --only mutants -j 4`` before them left
four survivors in each set::

    all: 26 of 30 caught, control: 16 of 20 caught
    survivor 26 (all): rtl/mfa_slice.sv:418: dbg_rsp_residue[30] stuck at 0 in 'if (rsp_valid) begin'
    survivor 28 (all): rtl/mfa_refcount_engine.sv:226: bit 0 of '~entry_done' inverted in '~entry_live & ~entry_done'
    survivor 29 (all): rtl/mfa_residue_splitter.sv:317: 'slot_valid[slot_head]' stuck at 0 in 'slot_valid[slot_head] & !slot_desc[slot_head]'
    survivor 30 (all): rtl/mfa_frame_packer.sv:181: u_packer.quiet_slots[0] stuck at 0
    survivor 109 (control): rtl/mfa_frame_packer.sv:259: the round-robin step condition stuck at 0
    survivor 111 (control): rtl/mfa_refcount_engine.sv:301: 'hit[0][victim] || hit[1][victim]' inverted in victim_safe
    survivor 112 (control): rtl/mfa_residue_splitter.sv:311: 'loss_any[slot_head]' stuck at 0 in frame_valid
    survivor 113 (control): rtl/mfa_skid.sv:27: u_frame_records.skid_valid stuck at 0

New sequences
-------------

``port_race`` fills the top's frame merge and the slice's frame port with five
one-cell frames, lets two descriptors wait in frame slots and a frame of
copies alone stream, so that every in-progress entry of the reference-count
engine is in use, and then races two events whose meeting cycle is set by an
offset. Each mode runs at three offsets around the cycle where its events
meet, because that cycle depends on how the packer's slots are filled.

.. list-table::
   :header-rows: 1

   * - Sequence
     - What it builds
     - Catches
   * - ``port_race`` mode 0
     - the frame port opens, so that the fifth frame's descriptor, its last
       hand-off, is taken in the cycle another frame closes
     - 111, which lets a victim hit by a descriptor take be written back with
       nothing owed, so that frame is never freed
   * - ``port_race`` mode 1
     - a frame that loses its whole multicast set closes last and its one
       shrink copy is taken as another frame closes (the sequence that catches
       the top's control mutant 109)
     - 29, whose dropped descriptor's slot never retires, so the frame port
       stops and the run hangs
   * - ``port_race`` mode 2
     - the first waiting descriptor names a destination that a shrink removes
       in the cycle the descriptor moves into the frame port
     - 112, which lets the descriptor leave with the lost destination while a
       shrink copy goes to it as well
   * - ``slice_shed``, already in the stress run
     - a descriptor loads into the frame port while the take of the one before
       still waits for its record bank
     - 113, which drops the second record, so the take of one descriptor is
       counted against the next frame

Each catch was first shown on a copy of the RTL carrying the mutant in the
work folder, then in the sign-off run.

Results
-------

The RTL change that lets takes fill an update queue to two words only, and
lets a close without copies skip the copy-set check, moved the draw. The
slot-retire mutant is now number 30, the quiet-slot mutant is no longer
drawn, and two new ones came in. ``signoff run signoff/mfa_slice.toml --only
mutants -j 4`` on that RTL with the new sequences::

    PASS  mutants      2 of 2 items passed, 431 s
    survivor 21 (all): rtl/mfa_refcount_engine.sv:100: 'return_record[5:0] == 6'(b)' stuck at 1, in the logic of u_handoff.u_refcount.g_used[5].group_d
    survivor 26 (all): rtl/mfa_slice.sv:418: dbg_rsp_residue[30] stuck at 0 in 'if (rsp_valid) begin'
    survivor 28 (all): rtl/mfa_refcount_engine.sv:229: bit 0 of '~entry_done' inverted in '~entry_live & ~entry_done'
    survivor 29 (all): rtl/mfa_refcount_engine.sv:524: bit 0 of a constant inverted in 'update_count <= 3'd1', in the logic of u_handoff.u_refcount.queue_low
    survivor 109 (control): rtl/mfa_frame_packer.sv:259: the round-robin step condition stuck at 0

.. list-table::
   :header-rows: 1

   * - Set
     - Before
     - After
     - Bar
   * - all
     - 26 of 30
     - 26 of 30
     - 26
   * - control
     - 16 of 20
     - 19 of 20
     - 14

Control mutants 111, 112 and 113 are caught by the new sequences, and the
slot-retire mutant (now 30) hangs the workload run. The workload run is about
1,400 cycles (2%) longer. It also gives the activity for the power check,
which now includes these short races after the BIST.

Survivors
---------

26, the held value of the slice's ``dbg_rsp_residue`` bit 30. The register is
loaded in the cycle of each debug response and held until the next, and the
mutant clears bit 30 of the held word one cycle after the response. At the top,
the column register that takes the response opens its clock gate only in
cycles with ``dbg_rsp_valid`` high, or in reset, when it clears. It never sees
the held word, so no top output changes and no test of the top's bench can see
the mutant. Only ``scan_en``, the gate's test enable, opens it in other
cycles, which is a scan shift in the netlist.

28, entry 0 of the in-progress set taken as free only while it is done. Entry
0 can only become done after it was live, and live only after it was free, so
from reset on it is never used and the engine works with three entries. A
frame that finds no entry is counted in its record bank, as happens in the RTL
when all four are in use, so every hand-off and free word is still counted. The
mutant moves only the cycle in which some words leave, because takes of frames
without an entry go through the bank's read-modify-write. Where a vector change
falls in a moved cycle, the frame or descriptor follows the vector of its new
cycle, as the specification allows for any close or shrink.

29, the take limit of an update queue lowered from two words to one. Takes of
frames without an entry are then taken into the queue only while it is empty.
The bank serves one read-modify-write every other cycle, and the queue still
empties at that rate, so such a frame's takes are counted at the same pace and
shrink events still find room. As for 28, only the cycles move.

Control 109, the packer's round-robin pointer never steps, so every
displacement of a partial frame hits slot 0. The displaced queue's state is
written back to its residue and queue-state words and read from there on its
next cell, so every cell still joins the same frame and every frame closes by
the same rules. What moves is the cycle in which later cells of that queue are
taken, because a miss holds the SRAM port for a cycle, and a moved close
follows the vector of its cycle.

We found no bound of the specification that the moved cycles of 28, 29 and 109
break. With each of them the workload run still measures two arrivals and four
copies a cycle and a worst shrink latency of 8 cycles, and a check written
from the specification cannot catch them, so we added none.

21, the clear of record 342's bit in the free bitmap whenever any record of
its group of 64 (320 to 383) returns, is now caught by a run of its own,
``records``, which the slice's design description lists after ``workload``.
The mutant only shows when 342 is still held as the allocation pointer comes
round to it. The workload run's stall with all 512 records parked came close:
a trace showed records 320 to 337 returning while 342 was still parked, but
with the pointer already past it at 354 to 407. A sequence that parks all 512
records with one-cell frames and fetches them back while closes wait (about
3,000 cycles) left the pointer ahead of the fetches as well.

``records`` does not rely on parking. From reset the pointer takes records in
order, so a chain of one-cell frames in one queue of slice 0, each closed by
the next cell of a set with the same key, takes records 0 to 340. Three frames
of 40 copies alone then take 341 to 343 with the lane credits withheld, so
their copies stay in the slice and the three keep their records. The chain
goes on with 540 frames that have no copies. They leave at the frame port and
return their records, 344 to 383 first, while the pointer laps the ring. With
the mutant, the first of those returns clears 342's bit, and the chain frame
that closes when the pointer reaches 342 again takes it. That close writes
the chain frame's first cell and count over the held frame's record, so when
the held frame's copies leave, its free word names the chain frame a second
time. The chain frame is freed twice and the held frame never is. The run also
fails if any of the three held frames is freed before the credits come back,
so that a change that lets their copies out early cannot leave the lap
unchecked. It takes 4,429 cycles (0.3 s).

The mutant check's run of 21 on the slice's sign-off configuration::

    21,all,caught,test=records,"rtl/mfa_refcount_engine.sv:100: 'return_record[5:0] == 6'(b)' stuck at 1, ..."
    ERROR cycle 3153 (3707340): free1: frame 102f4 freed twice
    ERROR cycle 4450 (5233200): records: 1 frames or empty cells still owed hand-offs or a free word

``signoff run signoff/mfa_slice.toml --only lock,design,bench,coverage,mutants
-j 4`` with the new run::

    PASS  bench        5 of 5 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 292 s
    all: 27 of 30 caught (90%), control: 19 of 20 caught (95%)

Survivors 26, 28, 29 and control 109 are as above. Lines are covered at 98.7%
and branches at 98.9%.
