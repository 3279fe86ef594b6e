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

Not done
--------

* The partition's seed-11 before figure was not run again on the old testbench.
* The bench time after the change is scaled from a loaded machine, not measured on a quiet one.
* Seed 11 stays under the bar for all mutants at both levels (25 of 30 each). The top's five
  survivors are the clock-gate class and four that no port sequence reaches. The partition's
  include two reachable ones, 16 and 10 (table above), for which no case was written in the
  time.
* No test was written against the survivors of seeds 23 and 37 (section above).
