Mutant survivors by class
=========================

After the directed cases of the earlier closure the top still missed its mutant bar on the
default draw (25 of 30, at least 26), and review draws with ``--seed 11`` left the top at 23 of
30 with its control set under 70%. We grouped the survivors of the default draw and of seed 11
by what they change, wrote tests for each class from the interface rules, and scored the new
testbench again. The new tests were written against the top's default draw and its seed-11
draw, and against the partition's seed-11 survivors of an earlier review run. The RTL is
unchanged.

Cause
-----

Each survivor we could reach needed a sequence that no run made:

* No run counted two queues of one partition in the same cycle while both had open deltas, and
  no run let one delta reach its top bit alone (the earlier ``delta_flush`` case fills the packet
  and byte deltas together). The deltas' reads, writes and flush requests in enqueue slot 1 were
  therefore barely tried.
* No counter read met an automatic flush of its own queue in the next cycle, so the counters'
  sum of two back-to-back messages was never used.
* No parity cut met the link of the cut packet's last cell, and none met a direct fill of the
  third cell that carried an injected error.

Reading the survivors also showed that several belong to no reachable class. The chase-read
flag survivors hold the flag in reset (``rst_q`` stuck at 0), they do not lose its reset, and
the flag matters only for a dequeue that meets its own queue's held chase read. The
follow-read survivors matter only for chase data that arrives at a queue short of two known
cells without a dequeue. Neither can happen. A read is held only when another read takes its
macro, and the dequeue arbiter lets no request leave in the cycle after two left together, so
the next dequeue of the held queue always meets its data. The model now checks this in its
one-macro worst case (``model/qm_model.py --check``): 48 random runs of 4,000 cycles give no
such read and no such dequeue, while the table whose links fill only two cells gives both
(40 and 72).

Classes and new tests
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - New test
     - What it does
   * - Count deltas over their width
     - ``delta_terms_every_queue``
     - On every queue, 16 one-byte packets fill the packet deltas while the byte deltas stay low,
       and two nine-cell packets fill the byte deltas while the packet deltas stay low, first
       admitted and then dropped (``QUEUE_LIMIT`` 0). Two queues go together, one cell each in a
       pair of cycles, and swap enqueue slots halfway. They differ in cell size and run one
       packet apart, so their sums differ in every cycle that counts both. Every counter word
       is then read, both halves.
   * - Counter read meeting a flush
     - task ``read_meets_flush`` in the cases run
     - For one queue of each partition, 1,500 single-cell packets of 60 to 240 bytes, and twelve
       counter reads with a wait growing by a cycle, so that some forced flushes follow an
       automatic flush of the queue in the next cycle. The word is read at rest afterwards, once
       with the cells enqueued and once dropped.
   * - Cut meeting a link
     - ``discard_meets_link_every_queue``
     - On every queue, a cut of a packet in its middle in the cycle in which the packet's last
       cell is linked, so the discard ends in the cycle in which it starts, and a new packet is
       kept.
   * - Cut meeting a bad direct fill
     - ``cut_meets_bad_fill_every_queue``
     - On every queue, a cut in the cycle in which the first cell of a new packet is linked in
       slot 1 and fills the third known cell with an injected error. Slot 0 takes the first cell
       of another queue, which writes no entry, so the injection goes to slot 1. The fill cuts
       again, and the rest of that packet is discarded.
   * - Clock gates held open
     - none here
     - None in the testbench, which may not reach inside the design. ``make gate-check``
       (record *Clock gate check*) fails on each change of this class.

The three cases are written by the model's generator and committed with their generated hex.
The testbench runs them in its ``cases`` run at its four partition shifts, so every queue of
every partition takes each sequence. Two rules that the cases need were not stated, and
the interface now gives them (Beid-QM interface, sections Parity errors and Where requests
meet): a link that fills the third cell directly has its own write's parity checked, and a
link in the cycle of a cut of its queue is handled as the next link after the cut.

We also tried a reset while every pipe dequeues a deep queue, for a lost reset of the
chase-read flag. It caught none of the drawn mutants, whose flags are held in reset, and we
dropped it to keep the bench time.

Each new test failed on a mutant before it was kept. We rebuilt the mutant testbench of each
draw with the new testbench and ran the ``cases`` run on one mutant at a time
(``+signoff_mutant=N``). Sign-off's own mutant runs then failed in the same places (the top's
seed-11 mutants 0, 29, 92 and 110 and default mutant 25), and also on the partition's seed-11
mutant 98, whose packet delta lost 16 packets in ``delta_terms_every_queue``.

.. list-table:: Failures seen
   :header-rows: 1

   * - Test
     - Draw, level, mutant
     - Change
     - First failure
   * - ``cut_meets_bad_fill_every_queue``
     - default, top, 25
     - ``queue_table.sv:288``, slot 1's kept link ignored for the tail's end-of-packet bit after
       a cut, in partition 1
     - lane 2 queue 41 returned pointer 3694, the model expects cell 225
   * - ``delta_terms_every_queue``
     - seed 11, top, 0
     - ``count_delta.sv:153``, slot 1 always reads queue 41's dropped-packet delta, in
       partition 3
     - register 0x3851 reads 0x00001c00, the model says 0x00001200
   * - ``delta_terms_every_queue``
     - seed 11, top, 29
     - ``count_delta.sv:223``, queue 27's dropped-packet delta takes bit 2 of slot 1's sum
       whenever it is written, in partition 3
     - register 0x3837 reads 0x00001e00, the model says 0x00001200
   * - ``read_meets_flush``
     - seed 11, top, 92
     - ``stat_count.sv:95``, the last enqueued-byte delta of partition 1's counters loaded
       without a message
     - counter 0x102a (pipe 1 queue 21 enqueue bytes) reads 224760, expected 224850
   * - ``discard_meets_link_every_queue``
     - seed 11, top, 110
     - ``queue_table.sv:151``, a slot 0 link ignored when the discard decides, in partition 3
     - lane 6 queue 7 answered empty, the model says a cell

Results
-------

Each figure comes from a ``signoff run ... --only bench,coverage,mutants -j 6`` (default
draws) or ``--only mutants -j 6 --seed 11`` (review draws) of the level named, at commit
``5a18590`` with the new tests and before the workload run took standing queues, and for the
before column from the runs named in the note below. The default draws of the release
testbench are in the record of release 1.2.

.. list-table:: Mutants caught (all, control)
   :header-rows: 1

   * - Draw
     - Level
     - Before
     - After
     - Bar
   * - default
     - ``beid_qm``
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26, 14
   * - default
     - ``qm_partition``
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 26, 14
   * - seed 11
     - ``beid_qm``
     - 23 of 30, 14 of 20
     - 25 of 30, 16 of 20
     - 26, 14
   * - seed 11
     - ``qm_partition``
     - 25 of 30, 16 of 20
     - 25 of 30, 17 of 20
     - 26, 14

The before figures of the default draws are those of release 1.1. The top's seed-11 before
figure is our own run on the commit before the new tests (``mut_top_s11_base``), which proved
one more control mutant equivalent than the earlier review run (13 of 20). The partition's
seed-11 before figure is that of the earlier review run, which we did not repeat on the old
testbench.

The top's default run reported::

   PASS  bench        16 of 16 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 152 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   fail pending/all: nothing fails under the pending row beid_qm:mutants:all: remove the row

so the top's mutant row left the pending list. The partition's default run passed bench (15 of
15), coverage (3 of 3) and mutants (28 of 30, 20 of 20).

Bench time
----------

The twelve runs were timed one after another on the same machine, from the testbench before
the new tests (built by the seed-11 base run) and after them (built by the top's default run),
within a few minutes of each other at a load average near 7:

.. list-table::
   :header-rows: 1

   * - Testbench
     - ``cases`` run (simulated)
     - ``cases`` run (wall)
     - Twelve runs (wall)
   * - before
     - 260 us
     - 27.0 s
     - 54.6 s
   * - after
     - 443 us
     - 38.7 s
     - 64.1 s

The earlier record measured 14.2 s for the old ``cases`` run on a quiet machine, against 27.0 s
here, so the 11.7 s it gained is about 6 s on a quiet machine, and the twelve runs come to about
38 s against 31.5 s before. That figure is scaled and was not measured quietly. Sign-off's own
bench check, which runs them side by side, reported 71 s in all (51 s for the old testbench
earlier the same day). The testbench's watchdog went from 400 us to 800 us for the longer
``cases`` run.

Survivors left
--------------

None of the survivors below changes a port that a test can reach as far as we can tell, and
sign-off's proof did not settle them in its time. The clock-gate class keeps a clock running
that the design would stop. It changes no port and no register, only a gated clock, and the gate
check fails on each such change (record *Clock gate check*, where the same changes were made by
hand in copies of the RTL), but sign-off's mutant runs do not run that check.

.. list-table::
   :header-rows: 1

   * - Draw, level, number
     - Change
     - Why no test catches it
   * - default top 5, 12, 13; seed-11 top 17, 18, 107, 108
     - ``admit.sv:306``, ``beid_qm.sv:280``, ``clock_gate.sv:9``, ``clock_root.sv:33``,
       ``ram_1r1w_128x64.sv:34``, ``part_regs.sv:146``: a gate enable, or an idle or transfer
       term behind one, held open
     - Clock-gate class. Each of these changes fails ``make gate-check``.
   * - default top 30, seed-11 top 96
     - ``queue_table.sv:333`` and ``:334``, one queue's chase-read flag stuck at 0 or held in
       reset
     - The flag only stops a second read for a dequeue that meets its own queue's held read,
       which never happens (model check above).
   * - seed-11 top 28
     - ``queue_table.sv:443``, known cell 0 of queue 33 forced on for chase data in slot 1
     - It only changes the follow read of chase data for a queue with no known cell, and a
       queue with cells always knows its head.
   * - default top 109
     - ``count_delta.sv:71``, the flush message's reset lost in partition 1
     - The deltas and the flush request are reset with it, and the top's counters are cleared
       for 64 cycles after the reset, so a message sent during the reset is never added.
   * - seed-11 top 8
     - ``stat_count.sv:175``, partition 2's flush request set by the top's reset
     - The request is dropped one cycle after the top's reset ends, and the partition takes it
       at the edge at which its own registered reset still clears its input register.
   * - seed-11 top 19
     - ``ram_1r1w_64x64.sv:34``, bit 59 (packet count bit 19) of partition 0's enqueue counter
       written as 0
     - It needs 524,288 packets on one queue, 0.59 ms at one packet per cycle, more than all
       twelve runs simulate together. Counters cannot be written, so no run can start near the
       bit.
   * - seed-11 top 100
     - ``queue_table.sv:485``, the running value of the tail end-of-packet lookup dropped at one
       queue
     - The link's queue select is one-hot, so the value before the selected queue is always 0.
   * - default partition 1
     - ``queue_table.sv:288``, the tail's end-of-packet bit after a cut with no link kept is 0
     - The bit is read only by a later cut of that queue or by a bad fill in the cut's cycle.
       After a cut every cell up to the tail is known, so no read is in flight, the next kept
       link replaces the tail first, and a bad fill needs a kept link.
   * - default partition 2
     - ``link_chase.sv:209``, bit 6 of held read entry 1 stuck at 1
     - At most one chase read is held at a time, so entry 1 is never valid.
   * - seed-11 partition 8, 93
     - ``ram_1r1w_128x64.sv:34``, ``admit.sv:306``: a read gate enable, or a busy term behind
       the partition's gate, held open
     - Clock-gate class. Each of these changes fails ``make gate-check``.
   * - seed-11 partition 25, 91
     - ``queue_table.sv:334``, queue 26's chase-read flag held at 0
     - As default top 30.
   * - seed-11 partition 26, 108
     - ``queue_table.sv:452``, the follow read issued beside a dequeue of its queue, or with its
       length test forced
     - Both change only chase data for a queue short of two known cells without a dequeue,
       which never comes (model check above).
   * - seed-11 partition 16
     - ``queue_table.sv:151``, a discard cleared by any slot 0 link of its queue
     - Reachable: it needs a cell in the middle of the discarded packet linked in slot 0 after
       the cut, on the mutated queue. No case does that on every queue yet.
   * - seed-11 partition 10
     - ``queue_table.sv:498``, a cut from chase data in arrival slot 1 not seen by a slot 0 link
       of its queue
     - Reachable: it needs the second chase read of a cycle to fail in the cycle of a link to
       its queue. No case makes that cut together with a link yet.

Review draws of the release testbench
-------------------------------------

Two further seeds, 23 and 37, were drawn on the testbench of release 1.2 (commit ``9bc608c``,
which adds the standing-queue workload run to the tests above), with ``signoff run ... --only
mutants -j 4 --seed N``. No test was written against them.

.. list-table:: Review draws, mutants caught (all, control)
   :header-rows: 1

   * - Draw
     - ``beid_qm``
     - ``qm_partition``
   * - seed 11 (at ``5a18590``)
     - 25 of 30, 16 of 20
     - 25 of 30, 17 of 20
   * - seed 23
     - 23 of 30, 18 of 20
     - 20 of 30, 17 of 20
   * - seed 37
     - 25 of 30, 15 of 20
     - 22 of 30, 13 of 20

Both levels stay under the bar for all mutants in the review draws. Their survivors were read
from the mutant list but not each taken to a test or a reason, so they are listed here as
weaknesses of the testbench by class:

* Clock gates held open or closed early: seed 23 top 11 (``clock_root.sv:25``, a bit of the
  hold count stuck at 0) and 18 (``beid_qm.sv:280``, a flush request inverted in the transfer
  term), partition 0 (``link_chase.sv:307``, ``busy`` held), 6 (an occupancy entry's gate
  enable at 1), 8 (a link RAM write gate enable at 1) and 95 (``qm_partition.sv:371``, the
  idle report ignoring a held enqueue). Those that hold a gate open fail the gate check. A
  hold count cut short, or an idle report given one cycle early, closes a gate earlier than
  the design means; the gate check judges only that a gate is closed when it must be, and no
  test yet catches these.
* Chase read selection between two reads on one macro: seed 23 partition 13
  (``link_chase.sv:103``), 15 (``:220``), 29 (``:159``) and 92 (``:131``), top 23
  (``link_chase.sv:192``), and partition 7 (``link_ram.sv:95``, the write queue's merged
  address). These need two chase reads or two link writes on one macro in one cycle, with a
  pending read or a parity error beside them, which the standing-queue workload makes only
  rarely.
* Known-cell bookkeeping of the queue table: seed 23 top 21 (``queue_table.sv:483``), 24
  (``:127``), 30 (``:563``), 102 (``:290``) and 110 (``:307``), partition 14 (``:395``).
* Counters over their full width: seed 23 partition 21 (``count_delta.sv:157``, a dropped-byte
  delta bit 4) and 25 (``admit.sv:225``, bit 8 of a queue's occupancy, which needs 256 cells on
  one queue).
* Seed 37 at the top: 15 (``clock_root.sv:33``, a hold-count bit ignored, so the partition gate
  may close early) and 16 (``beid_qm.sv:280``, the transfer term inverted) of the clock-gate
  class; 23, 95 (``queue_table.sv:218``, ``:222``) and 109 (``:296``) of the known-cell and tail
  bookkeeping; 92 (``link_ram.sv:68``, the write queue's head conflict) and 94
  (``link_chase.sv:160``) of two accesses on one macro; 30 (``count_delta.sv:157``, a dropped-byte
  delta bit 11) of the counters; 0 (``deq_arb.sv:72``, the lane of a dequeue entry behind two
  that leave) and 104 (``admit.sv:111``, an enqueue valid held in the admission decision).
* Seed 37 at the partition, which also misses the control bar (13 of 20): 5, 30 and 90
  (``qm_partition.sv:371``, the idle report held or dropped, ``admit.sv:219``, an occupancy
  gate enable held in reset) of the clock-gate class; 1, 12, 17, 95, 97, 100, 101, 107 and 109
  (``queue_table.sv`` lines 572, 443, 442, 505, 152, 261, 222, 208, 295) of the known-cell,
  discard and cut bookkeeping; 4 and 24 (``link_chase.sv:192``, ``:194``) of held chase reads;
  14 (``queue_table.sv:333``, bit 12 of a queue's length, which needs 4,096 cells on one queue).
* Free pointer offer: seed 23 top 2 (``admit.sv:128``).
* Register writes: seed 23 partition 97 (``part_regs.sv:105``, a write to ``PARITY_STATUS``
  inverted).

Tests for the review draws
--------------------------

The review draws of seeds 23 and 37 left both levels under the bar for all mutants, and the
partition's seed 37 also under the control bar. Seed 37's partition mutant 12
(``queue_table.sv:443``) survived every run. We took the survivors by class again, wrote tests
from the interface rules for each class on every queue, and judged them on the draws of seeds
23 and 37 at both levels and of seed 11 at the partition. The RTL is unchanged.

Cause of the survivors
~~~~~~~~~~~~~~~~~~~~~~

Each survivor that we reached needed a sequence that no run made:

* A cut in mid-packet whose packet goes on had its rest linked only after the cut, never in the
  cut's own cycle. The discard then runs through the table's plain path, and the path that
  decides a discard in the cycle of a cut with a link beside it was not tried on a middle cell.
* The second chase read of a cycle failed parity only with no link of its queue in that
  cycle.
* No run let a queue pass 255 cells, so bit 8 of its occupancy, its length and ``HELD_CELLS``
  never rose.
* Each random run checked the dropped-byte count of six queues at rest, and few queues were
  dropped there at all.
* ``PARITY_STATUS`` was always read after the error, so its index was never the partition's
  last register access when the error was kept.
* No check looked for a missing edge of the partition gate, and the testbench cannot see one
  within the hold count (section Clock gates below).

New tests by class
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Test
     - What it does
     - First failure seen
   * - Discard after a cut
     - ``parity_cut_every_queue`` (changed)
     - On every queue, a middle cell of the cut packet is linked in the cut's cycle and another
       after it, each alone in enqueue slot 0, then the last cell. All three must be discarded.
     - seed 11, partition, 16 (``queue_table.sv:151``, queue 37): lane 0 queue 37 returned
       pointer 1256, the model expects cell 165
   * - Cut from the second chase read
     - ``cut_second_read_meets_link`` (new)
     - Two dequeues send reads to both banks in one cycle, and the second read fails parity in
       the cycle in which a middle cell of its queue is linked in slot 0, so that cell is
       discarded and counts in ``LOST_CELLS``. ``PARITY_STATUS`` is cleared and read just
       before the error and must then hold the cut cell.
     - seed 11, partition, 10 (``queue_table.sv:498``): ``LOST_CELLS`` reads 2, the model says
       3; seed 23, partition, 97 (``part_regs.sv:105``): ``PARITY_STATUS`` reads 0, the model
       says the cut cell
   * - Cuts, held reads and links on one macro
     - ``random_cuts_one_macro`` (new)
     - Random packets of one to four cells, paired cells, drops at ``QUEUE_LIMIT`` 12 and
       dequeues on both lanes on one partition, with every pointer in macro 0 of its bank, so
       that reads and writes meet on one macro in most cycles. Each of 24 bursts starts with a
       parity error on the next link of one queue, in turn every other queue. The model writes
       the traffic and every answer.
     - no drawn survivor failed on it alone
   * - Occupancy and length past bit 8
     - task ``every_queue_over_256`` in the ``congestion`` run
     - Every queue of every partition is offered 260 cells against a ``QUEUE_LIMIT`` of 258,
       is drained, and takes one more cell once empty.
     - seed 23, partition, 25 (``admit.sv:225``, queue 41): the 259th cell admitted at
       occupancy 258
   * - Dropped-byte deltas
     - task ``every_drop_count`` in each ``random`` run
     - Reads the dropped-byte count of every queue of one partition at rest, partition
       ``seed - 1``.
     - a copy of the RTL whose slot 1 loses bit 4 of the dropped-byte sum: pipe 0 queue 0
       reads 5357, expected 5389 (``random`` seed 1)
   * - Partition gate hold count
     - hold rule of ``make gate-check``
     - Each of the 16 cycles that start with a transfer at the partition's pins must end with
       an edge of the partition gate.
     - a copy of the RTL whose hold count loads 14: 61 cycles without an edge in the ``idle``
       run, first 15 cycles after a transfer, while the testbench passed

Each "first failure" is from one run of one case or run on the mutant testbench of the draw,
rebuilt with the new testbench (``+signoff_mutant=N``), or from a hand-made copy of the RTL in
the build folder. The model writes the cases with their hex, and ``model/qm_model.py --check``
holds the stored hex to the model. The model now orders the two cells of a partition by the
crossbar's rotating priority, which the random case needs. Every stored case came out the same
with it.

Clock gates
~~~~~~~~~~~

Only the partition gate has a hold count (15 cycles, ``clock_root``). It is loaded by a
transfer in the top register that feeds the partition, and the gate stays open while it runs,
while the transfer is there and while the partition reports busy. We derived its worst case
from the pipeline and then measured both guards on copies of the RTL in the build folder, with
the twelve runs' traffic:

* The idle report is registered, so it goes low at the second edge after a transfer. The count
  must therefore give that edge, and from then on the idle report alone keeps the gate open.
  A count of 1 would do while the idle report is right.
* With the idle report stuck at idle, the count alone must cover the partition's work after its
  last transfer (input register, admission, the link delay, the write queue, chase reads and a
  flush). Copies with the idle report stuck at idle and counts of 4, 6, 8 and 10 passed the
  ``workload``, ``burst`` and ``random`` seed 1 runs, and the count of 4 also ``idle`` and
  ``congestion``. Counts of 2 and 1 failed (``QUEUE_LIMIT of partition 0 reads 0, expected
  1024`` and ``ret_valid[1] with no request due``).

So the bound of 15 is not tight in either direction. Each guard covers the work alone, and a
gate closes early only if both fail together. A hold count cut short by one, and an idle
report given one cycle early, change no edge that the partition needs, and no port sequence
can show them. The testbench therefore has no test for them. The gate check's new hold rule
holds the count itself, and it fails on the copy whose count loads 14, on which the testbench
passes. It runs outside sign-off's mutant check, so the drawn survivors of this class stay in
the table below. ``make gate-check THREADS=2`` at ``601c092`` passed all twelve runs in the
simulator, with every bench run passing beside it, 660 gates under 664 rules and no held cycle
without an edge (1,314 held cycles in the ``idle`` run, 198,436 in ``cases``).

Figures of the review draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each after figure comes from ``signoff run signoff/LEVEL.toml --only mutants -j N --seed S
--out build/mut_LEVEL_S`` at the commit named. The before figures of seeds 23 and 37 at the
partition are our own runs on release 1.2 (``0eb2269``, the same testbench as ``9bc608c``),
which gave the figures of the section above again. The other before figures are those of the
section above.

.. list-table:: Review draws, mutants caught (all, control)
   :header-rows: 1

   * - Draw
     - Level
     - Before
     - After
     - Commit of the after figure
   * - seed 11
     - ``qm_partition``
     - 25 of 30, 17 of 20
     - 30 of 30, 19 of 20 (one more hung, so caught)
     - working tree between ``9cbf098``'s parents, see below
   * - seed 23
     - ``qm_partition``
     - 20 of 30, 17 of 20
     - 21 of 30, 17 of 20
     - ``c4539c5``
   * - seed 37
     - ``qm_partition``
     - 22 of 30, 13 of 20
     - 22 of 30, 13 of 20
     - ``c4539c5``
   * - seed 11
     - ``beid_qm``
     - 25 of 30, 16 of 20
     - not run
     -
   * - seed 23
     - ``beid_qm``
     - 23 of 30, 18 of 20
     - 23 of 30 (one of them hung), 18 of 20 (one hung)
     - ``601c092``
   * - seed 37
     - ``beid_qm``
     - 25 of 30, 15 of 20
     - 25 of 30, 16 of 20
     - ``601c092``
   * - default
     - ``qm_partition``
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (one hung)
     - ``601c092``
   * - default
     - ``beid_qm``
     - 26 of 30, 19 of 20
     - 26 of 30 (four hung), 19 of 20 (one hung)
     - ``601c092``

The partition's seed-11 after figure came from a run of ``-j 3`` on the working tree before the
first of these commits, with an earlier form of the new cases (a separate every-queue discard
case in place of the change to ``parity_cut_every_queue``, and 48 bursts of random traffic
instead of 24). It was not repeated on a commit, and the top's seed 11 was not run, for lack of
time. The partition's seeds 23 and 37 ran with ``-j 3`` at ``c4539c5``, one commit before the
``PARITY_STATUS`` read. That read was then seen to fail seed 23's mutant 97 on its own, so the
seed-23 figure at the last commit should be 21 of 30 and 18 of 20, which no whole run
confirms. The top ran with ``-j 3`` at ``601c092``, whose testbench, model and cases are those
of ``c4ab5c6``. The default draws ran with ``--only lock,design,bench,coverage,mutants -j 2``
at ``601c092``, and both pass their bars. Their other checks passed too: the partition's bench
15 of 15 ("the runs took 67 s in all") and coverage 3 of 3, the top's bench 16 of 16 (63 s)
and coverage 3 of 3. A hung mutant is one whose run passed its time-out, which sign-off counts
as caught.

Against the before figures the new tests caught the partition's seed-23 mutants 25 and 97 (the
latter by a single run) and the top's seed-37 control mutant 104 (``admit.sv:111``, an enqueue
valid held in the admission decision, in the ``cases`` run). In the seed-11 run of the working
tree they also caught mutants 16 and 10, which the record had left reachable, and 8, 25, 26, 91,
93 and 108, which it had counted as out of reach (see below). Seed 37's partition mutant 12 still
survives.

After every test above was committed, seed 53 was drawn once at both levels at ``601c092``
(``signoff run signoff/LEVEL.toml --only mutants -j 2 --seed 53``), and no test was written
against it. The top caught 23 of 30 (three of them hung) and 13 of 20 in
control, under both bars. Its survivors repeat the classes above: follow reads and their length
test (``queue_table.sv:443`` and ``:444``), the clock gates' hold count and idle report
(``clock_root.sv:26``, ``qm_partition.sv:371`` and ``:372``), the write queue's merged address
(``link_ram.sv:89``), the count deltas' batch term (``count_delta.sv:143``), known-cell terms
(``queue_table.sv:127``, ``:222``, ``:309``) and a reset value of the dequeue arbiter's
``ret_eop`` (``deq_arb.sv:117``). The partition caught 24 of 30 and 15 of 20, under the bar for all
mutants and over the control bar. Its survivors: known-cell and follow-read terms
(``queue_table.sv:127``, ``:218``, ``:222``, ``:450``), a queue entry's discard flag held in
reset and an entry gate enable held open (``queue_table.sv:334``, ``:309``), a read data bit of
the chase (``link_chase.sv:290``) and its first pick (``:127``), an occupancy gate enable
(``admit.sv:219``), bit 10 of ``LOST_CELLS`` (``part_regs.sv:97``, which needs 1,024 lost
cells) and one bit of a flushed dropped-packet delta (``count_delta.sv:85``). So the new tests
do not carry the testbench over the bar on a fresh draw at either level.

Chase reads after a dequeue pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seed 37's partition mutant 12 forced bit 1 of the known cells that the queue table's follow
read saw for queue 4's chase data in arrival slot 1. A follow read was the one that chase data
asked for when it arrived, without a dequeue of its queue, at a queue that knew fewer than two
cells (``read_valid[2+r]`` of the table up to release 1.3). The mutant could only stop such a
read, and the table never asked one in the block, so no sequence at the ports could catch it.
The same argument led to the chase change (change C1 in the Beid-QM design review), which took
the follow reads, the per-queue ``reading`` flag and held read entries 1 to 3 out of the RTL at
``678a7fa``. The argument, by induction over the cycles of one partition from its reset:

1. Dequeue pairs. A partition whose pins take two dequeues in one cycle takes none in the next.
   ``deq_arb`` loads ``deq_ready`` from the number of requests held after each edge and drops
   it once two are held, and the oldest request leaves in every cycle, so two requests leave
   together only when they are the whole buffer and nothing was taken in their cycle. The token
   bucket does not give the rule, because the oldest request leaves whatever the tokens. ``make
   chase-proof`` proves it on ``deq_arb`` from its reset with every input free afterwards.
2. Held reads. Reads come from the two dequeue lanes only, and two of them meet on a macro only
   in a cycle with two dequeues. The one that loses is held and goes out alone in the next
   cycle, which has no dequeue, before its queue can be dequeued again. So at most one read is
   held at a time.
3. Known cells. A queue that waits for chase data knows exactly two cells. The dequeue that asks
   the read leaves two known, links fill the first three cells directly and never fill a queue
   that waits, a cut ends the wait, and by step 2 no dequeue of the queue comes between the read
   and its data, except in the cycle of the data, where the dequeue asks the next read itself.
4. So chase data that the table takes always arrives at a queue that knows two cells. The data
   of a read asked from chase data that failed parity is cancelled on return and never reaches
   the table, which matters because that read's queue was cut and may know one cell.

The checks of the chase change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL now asserts the three rules that remain, each off while the partition's registered
reset is asserted: ``pair_then_idle`` at the partition's dequeue pins (against the partition's
own dequeue input register), ``one_read_kept`` in the chase unit and ``chase_two_known`` on the
chase data that the table takes. ``make chase-check`` holds every run of the sign-off bench to
the same rules with monitors beside the unchanged bench, as the gate check does, and now looks at
the partition's pins (``u_partN.deq_valid`` as the top drives them) instead of the removed
follow reads and read flags. Each run prints its counts and fails without dequeues to judge.
The make target then adds the ``CHASE COUNTS`` lines of the twelve runs and fails when a line is
missing or when the runs together have no pair, no held read or no chase data.

At ``f665afc`` (``make chase-check THREADS=8``, RTL of ``678a7fa``) all twelve runs passed::

  chase-check: 12 runs, 219223 cycles with dequeues, 41474 with two, 1174 with a held read, 89435 chase data

Added over the four partitions and twelve runs:

.. list-table:: Chase check, all twelve runs
   :header-rows: 1

   * - Figure
     - Release 1.2's RTL, check of ``0146a60`` (run C15)
     - Chase change, check of ``f665afc`` (run C17)
   * - cycles judged
     - 488,264 at the table
     - 514,367 at the pins
   * - cycles with dequeues, with two
     - 214,281, 41,097
     - 219,223, 41,474
   * - cycles with a held read (without a dequeue at the table)
     - 960
     - 1,174 (1,174)
   * - held reads and new reads taking a queued write
     - not counted
     - 0 and 526
   * - chase data (beside two dequeues), cancelled data
     - 88,807, not counted
     - 89,435 (3,178), 212
   * - faults
     - none of five
     - none of three

The figures differ partly because the testbench gained ``cut_beside_dequeue_pair_every_queue``
after run C15 and because the pin rule is judged one cycle ahead of the table. No run makes a
held read that takes its data from the write queue, so the repeated comparison of a held read
with the pending writes (review row C1c) is still untried.

Both checks were seen to fail on a bad input, a copy of ``deq_arb`` in the build folder whose
ready flag allows two requests in the buffer (``count_next <= 3'd2``), so that a single request
can leave in the cycle after a pair:

* ``make chase-proof CHECK_SOURCE=build/bad_arb/`` gave ``Verdict: NOT-EQUIVALENT (exit 1)``,
  ``Found difference for PO: violation``.
* ``make chase-check GATE_RTL=build/bad_arb/rtl`` failed 10 of the twelve runs. The monitor
  failed 8 of them with 3,479 dequeues in the cycle after two, and the RTL assertion
  ``pair_then_idle`` fired 3,478 times beside them. In ``burst`` and ``cases`` the monitor saw no
  such cycle, and the runs failed on the bench alone, which checks ``deq_ready`` against the
  buffer. Only ``shallow`` and ``idle`` passed. The first lines of the workload run::

    ERROR: tests/chase/chase_check_tb.sv:78: chase check: partition 0 takes dequeues 01 in the cycle after two
    ERROR: build/bad_arb/rtl/part/qm_partition.sv:113: [ProcAssertFail] concurrent assertion failed
    CHASE COUNTS dequeues 16164 pairs 4 held 1 arrivals 15868
    CHASE CHECK FAIL: 4

  No run of that copy led to a second kept read or to chase data at a queue short of two known
  cells, so those two rules were seen to pass on it but not to fail.

The sum over the runs was seen to fail on the ``shallow`` run's log alone, which has dequeues but
no pair, held read or chase data (``chase-check: a count over the runs is missing or zero``). That
was the target's awk line run by hand on the one log, not a make run.

The mutants that the earlier records gave this reason (follow reads: partition 37's 12 and 17,
partition 11's 26 and 108, the top's seed-11 28; the ``reading`` flag: partition 11's 25 and 91,
the top's seed-23 24 and 110, and the top's seed-11 96 on its reset; held entries 1 to 3:
partition 37's 4 and 24, the top's seed-23 23; the second pick's order among three candidates:
partition 23's 29) changed logic that the chase change removed, so they cannot be drawn again.

Review draws on the testbench of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above came from working trees or from commits before the last tests. The six
review draws were therefore run again on one commit, ``94cd17e``, whose testbench, model and
cases are those of release 1.3 (``5789ec7``), on release 1.2's RTL as before: ``signoff run
signoff/LEVEL.toml --only mutants -j 2 --seed S --out ...``, six runs side by side, 27 to 51
minutes each. No test was written after them.

.. list-table:: Review draws at ``94cd17e``, mutants caught (all, control)
   :header-rows: 1

   * - Draw
     - ``qm_partition``
     - ``beid_qm``
   * - seed 11
     - 27 of 30, 17 of 20: passes both bars
     - 25 of 30, 16 of 20: under the bar for all
   * - seed 23
     - 21 of 30, 18 of 20: under the bar for all
     - 23 of 30 (one more proved equivalent, one set aside), 18 of 20: under the bar for all
   * - seed 37
     - 22 of 30, 13 of 20: under both bars
     - 25 of 30 (two more proved equivalent), 16 of 20: under the bar for all

Survivors: partition 11: 8, 25, 26 and 91, 93, 108; partition 23: 0, 6, 7, 8, 13, 14, 15,
21, 29 and 92, 95; partition 37: 1, 4, 5, 12, 14, 17, 24, 30 and 90, 95, 97, 100, 101, 107,
109; top 11: 8, 17, 18, 19, 28 and 96, 100, 107, 108; top 23: 2, 11, 18, 21, 23, 24, 30 and
102, 110; top 37: 0, 15, 16, 23, 30 and 92, 94, 95, 109. Against the earlier figures, the
partition's seed 23 now catches the ``PARITY_STATUS`` write mutant 97 (18 of 20 in control, as
the earlier record expected), the partition's seed 11 gives 27 of 30 where the working tree had
30 of 30 (26 and 108 survive, see above), and the other draws repeat their figures. The top's
seed 11 ran for the first time. Of the 59 survivors, 13 are unreachable by the argument of the
section above.

A cut on lane 1 beside a dequeue pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's seed-37 control mutant 94 (``link_chase.sv:160``) loses the error flag of candidate
5, the read asked by the dequeue on lane 1, when that read is the second pick. A dequeue asks
its read with the flag set when its queue's chase data arrives in the same cycle with a parity
error, and the flag cancels the read. Without it the read goes out, its data reaches a queue
that no longer waits, and the table takes a cell behind the cut as the queue's next known cell.

The case ``cut_beside_dequeue_pair_every_queue`` makes this sequence on every queue of
partition 0, with the allocator held to macro 0 of each bank. A queue takes five cells with an
injected error in the link of its fourth, so its third cell's entry is bad, and the queue
before it takes four. A single dequeue on lane 1 reads the bad entry, and in the cycle of its
data at the table lane 0 dequeues the queue before while lane 1 dequeues the cut queue again.
Each queue takes an even number of cells per pass, so lane 0's read goes to the even bank and
the cut queue's to the odd one, as the model checks for every pass. The cut queue then takes a
new cell, which must follow the cut cell. The model writes every dequeue answer,
``PARITY_STATUS`` after the first pass, and ``PARITY_ERRORS`` (48) and ``LOST_CELLS`` (96) at
the end. Queue 0 pairs with the last queue, so at every queue offset of the testbench's shifts
47 of the 48 passes have the cut queue above the other.

We checked the sequence in a copy of the RTL in the build folder, with a monitor in
``qm_partition`` (not committed) that counts the cycles in which ``read_valid[1]``,
``read_error[1]`` and ``u_chase.second_pick[5]`` are all 1. In the ``cases`` run of the
testbench at ``dd1c206`` it counted 47 such cycles in ``u_part0``, one for each of the
partition's queues 1 to 47 as lane 1's queue, all in the new case. No other case makes one.

The seed-37 top mutant testbench was rebuilt with the testbench and cases of ``dd1c206`` (the
draw's own build command, with the sources of this branch), and its ``cases`` run was given the
new case alone (``+case=cut_beside_dequeue_pair_every_queue``). With ``+signoff_mutant=94`` it
fails on every pass of partition 0, 47 times, first with::

  [376.880 ns] cycle 337 BENCH FAIL case: lane 1 queue 37 returned pointer 1192, the model expects cell 30

As we read the table, the returned pointer is the cut queue's fifth cell, lost in the cut,
where the model expects the new cell. The same run passes without the plusarg and with
``+signoff_mutant=200``, which is not drawn, and it passes in the simulator on the RTL too. The
whole seed-37 draw at the top then ran again at ``54daef0`` (``signoff run signoff/beid_qm.toml
--only mutants -j 3 --seed 37``, 33 minutes): 25 of 30 and 17 of 20, with mutant 94 caught in
the ``cases`` run and the other survivors as before (0, 15, 16, 23, 30 and 92, 95, 109).

The new case adds 37 us to the ``cases`` run (470 us at ``94cd17e``, 507 us now). Sign-off's
bench check at ``dd1c206`` (``signoff run signoff/beid_qm.toml --only lock,design,bench,coverage
-j 3``) passed 16 of 16 items, and coverage 3 of 3, with "the runs took 67 s in all", as in
the record above. A first form of the case that cleared and read ``PARITY_STATUS`` on every
pass added 72 us to the ``cases`` run, and the same check then reported 75 s.

Survivors of the review draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Draw, level, number
     - Change
     - Why no test catches it
   * - top 37: 15, 16; top 23: 11, 18; partition 23: 0, 6, 8, 95; partition 37: 5, 30, 90
     - ``clock_root.sv:25`` and ``:33`` (a hold-count bit stuck or ignored),
       ``beid_qm.sv:280`` (the transfer term inverted), ``link_chase.sv:307`` and
       ``qm_partition.sv:371`` (busy or the idle report held, dropped or ignoring a held
       enqueue), ``clock_gate.sv:9``, ``ram_1r1w_128x64.sv:34``, ``admit.sv:219`` (a gate
       enable held at 1)
     - Clock-gate class. Those that hold a gate open are the kind that the gate check's closed
       rules fail on (record *Clock gate check*). A hold count cut short or an idle report
       given early changes no edge that the partition needs (section Clock gates above), and
       the hold rule is the kind of check that sees the first. None of these mutants was put
       through the gate check itself.
   * - partition 37: 12, 17
     - ``queue_table.sv:443`` and ``:442``, bit 1 of the known cells forced to 1, or bit 1 of
       the length classes forced to 0, for chase data of queue 4 (12) or of the selected
       queue (17) in arrival slot 1
     - Each can only stop a follow read, and the table never asks one in the block (section
       Chase reads after a dequeue pair): no test can catch them.
   * - partition 11: 25, 26, 91, 108; top 11: 28; top 23: 24, 110
     - ``queue_table.sv:334``, ``:452``, ``:443``, ``:127``, ``:307``: a queue's waiting flag
       cleared, or held off for a queue that knows one cell; a follow read's dequeue or length
       term forced on; a known bit forced for slot 1's chase data
     - Unreachable: chase data always finds two known cells, and no queue is dequeued while
       its read is out (section Chase reads after a dequeue pair).
   * - top 11: 96
     - ``queue_table.sv:334``, the waiting flag of partition 1's queue 30 not cleared by reset
     - Reachable: a reset at the pins while that queue waits for chase data, then at least
       four cells on it and a dequeue. No case makes it.
   * - partition 37: 1; partition 23: 14, 21
     - ``queue_table.sv:572``, ``:395`` and ``count_delta.sv:157``, one bit of a one-hot OR
       chain forced on its input from the queues before (pin A), or on the selected queue's
       arm for a cell the table does not know
     - The value ahead of the selected queue is always 0, so forcing it changes nothing
       (partition 23: 21, partition 37: 1), or the change needs a dequeue at a queue whose head
       is unknown (partition 23: 14), which the model's checks never give.
   * - partition 37: 4, 24; partition 23: 29; top 23: 23
     - ``link_chase.sv:192``, ``:194``, ``:159``: held read entries after the first, or the
       order of the second pick among several eligible reads
     - At most one read is held at a time, and a cycle has at most two candidates (section
       Chase reads after a dequeue pair), so held entries 1 to 3 are never valid and the second
       pick never has two eligible reads to order. No test can catch them.
   * - partition 23: 92
     - ``link_chase.sv:131``, the first read's error flag forced to 1 when one candidate is the
       first pick
     - It survived every run, while held entry 0 and both dequeue reads are first picks in
       thousands of cycles (figures of the chase check), so its candidate is most likely one
       that is never valid (held entries 1 to 3 or a follow read). The index was not read from
       the mutated netlist.
   * - top 37: 94
     - ``link_chase.sv:160``, the error flag of a dequeue's read on lane 1 lost when it is the
       second pick
     - Caught by ``cut_beside_dequeue_pair_every_queue``, in a single run at ``dd1c206`` and in
       the whole seed-37 draw at ``54daef0`` (section A cut on lane 1 beside a dequeue pair).
   * - partition 37: 14
     - ``queue_table.sv:333``, bit 12 of queue 38's length stuck at 0
     - It needs 4,096 cells on that queue, about 8,200 cycles to fill and drain, and a draw
       may pick any queue. The congestion run takes every queue past bit 8 only.
   * - top 37: 30
     - ``count_delta.sv:157``, bit 11 of partition 0's dropped-byte base stuck at 0 (output of
       the OR)
     - Reachable: a dropped-byte delta of a queue at 2,048 bytes or more meeting another drop
       in the same cycle. The delta flushes as bit 11 rises, so only a drop in the cycle of
       its own flush meets it. Not made in the time.
   * - partition 23: 7, 13, 15; top 37: 92
     - ``link_ram.sv:95`` and ``:68`` (the write queue's merged address and head conflict),
       ``link_chase.sv:103`` (one read bypass from the write queue), ``:220`` (a read enable
       raised for an unused second read)
     - Two writes or a write and a read of one macro in the exact positions of the write queue
       that these need, which neither the random case nor the workload made. The extra read
       enable reads data that nothing uses.
   * - partition 23: 97
     - ``part_regs.sv:105``, a status write decoded from a read
     - Caught by ``cut_second_read_meets_link`` at ``9cbf098`` in a single run, after the
       draw's whole run at ``c4539c5``.
   * - partition 37: 95, 97, 100, 101, 107, 109; top 37: 23, 95, 109; top 23: 21, 24, 30,
       102, 110
     - ``queue_table.sv`` lines 505, 152, 261, 222, 208, 295, 218, 296, 483, 127, 563, 290,
       307: known-cell, discard, tail and fill-error terms, each in the logic of one output
     - Not analysed one by one in the time. Several change a term only where the table's
       other state already decides the output (for example a slot written while its known
       bit stays 0), and some may need a cut or fill error in a cycle that no case makes.
   * - top 37: 0; top 23: 2
     - ``deq_arb.sv:72`` (the lane of an entry behind two that leave), ``admit.sv:128`` (one
       free pointer entry of partition 1 offered as 0)
     - Not analysed in the time.

Bench time of the new tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulated time of the twelve runs, from Verilator builds of the release testbench (the
seed-37 base run's testbench) and of ours at ``c4539c5``:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - New
   * - ``cases``
     - 443 us, 38.4 s
     - 468 us, 33.8 s
   * - ``congestion``
     - 14 us, 2.0 s
     - 29 us, 6.6 s
   * - ``random``, each seed
     - 12 us, 1.5 to 1.9 s
     - 17 us, 1.7 to 2.3 s
   * - twelve runs, wall time added up
     - 59.8 s
     - 62.6 s

The wall times were taken three runs at a time beside other work, at a load average of 6 to
10, so they compare only roughly. Sign-off's bench check of the partition at ``601c092``
reported 15 of 15 items passed and "the runs took 67 s in all" (71 s in the record of release
1.2's tests).

Not done
--------

* The partition's seed-11 before figure was not run again on the old testbench.
* The bench time after the change is scaled from a loaded machine, not measured on a quiet one.
* The review draws judged at ``94cd17e`` (section Review draws on the testbench of release 1.3)
  leave the top under the bar for all mutants at seeds 11, 23 and 37 and the partition at
  seeds 23 and 37, the partition's seed 37 also under the control bar. Seed 37's partition
  mutant 12 survives and is unreachable from the ports (section Chase reads after a dequeue
  pair). Reachable survivors without a case: the top's seed-11 96, and those of the write
  queue, the counters' upper bits and the known-cell terms in the table above that were not
  analysed one by one. The top's seed-37 94 is now caught (25 of 30 and 17 of 20 in that draw
  at ``54daef0``), and the other review draws were not run again on the new case.
* The clock-gate survivors were not run through the gate check one by one.
* Seed 53 fails the bar for all mutants at both levels (top 23 of 30 and 13 of 20, partition
  24 of 30 and 15 of 20), and its survivors were not taken further, by rule.
