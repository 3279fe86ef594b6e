Mutant survivors closed by directed cases
=========================================

The mutant runs of both levels left survivors in the queue table's parity-cut logic, in the link
RAM's write queue and in a few power-only paths. We read each survivor's change in the mutant
list, found which port-visible sequence it needs, and added directed cases to the reference
model's generator. The testbench runs them in its ``cases`` run, so the bench keeps its twelve
runs. The default draw was used throughout, and the RTL is unchanged.

Cause
-----

Almost every survivor sat on one queue entry or one table lookup. The table's per-queue logic
is unrolled, so a mutant named ``g_entry[8]`` or a lookup bit for queue 30 shows only on that
queue of that partition, and the earlier parity cases cut one queue each. Three conditions were
also never met by any run:

* a parity cut in the cycle in which a link reaches the same queue, with the link in either
  enqueue slot, with and without a dequeue in that cycle;
* a bad direct fill of the third cell in enqueue slot 1, with and without a dequeue, while other
  queues hold cells;
* a link write that meets the write queue's head on its macro. The earlier write-queue case
  restricted the allocator but used the pointers the block already held, which sit on other
  macros.

Fix
---

.. list-table:: New directed cases
   :header-rows: 1

   * - Case
     - What it targets
   * - ``parity_cut_meets_link``
     - A cut in the cycle of a link to its queue: the link kept behind the cut cell, the link
       discarded with the rest of a packet, the link in slot 0 and in slot 1 with a dequeue in
       the same cycle, and a bad direct fill in the cycle of a dequeue.
   * - ``parity_cut_every_queue``
     - A cut in mid-packet on every queue, whose packet's rest is then discarded, with
       ``PARITY_ERRORS`` and ``LOST_CELLS`` read at the end.
   * - ``parity_cut_link_every_queue``
     - On every queue, a cut that meets a slot 0 link, a cut and a dequeue that meet a slot 1
       link, and a bad slot 1 fill with and without a dequeue. In the last phase the queues not
       yet visited hold three cells, so a lookup that mixes in another queue changes the counts.
   * - ``write_queue_head``
     - Two link writes on one macro, then a third on the same macro in the next cycle, in the
       even and the odd bank, after the pointers held from before the allocator filter have
       been sent through a spare queue. The entries are then chase-read.
   * - ``parity_cut_second_read``
     - A bad entry read as the second chase read of a cycle (arrival slot 1).

The cases that walk every queue need one register access per cut to arm ``PARITY_INJECT``, so
the ``cases`` run grew from 2.5 s to 9.4 s and the twelve runs from about 18 s to 23.0 s of
simulator time. The testbench's script memory grew to 8,192 words and its watchdog to 400 us.

Each new case was seen to fail. The partition's mutants were rebuilt with the new testbench and
run one at a time. ``parity_cut_meets_link`` failed on mutants 96 (``LOST_CELLS`` read 5,
expected 6) and 98, ``parity_cut_every_queue`` on 24, 90, 101 and 110,
``parity_cut_link_every_queue`` on 12, 16 and 21 at the partition and on mutant 0 at the top,
and ``write_queue_head`` on top mutant 98. ``parity_cut_second_read`` caught no mutant of this
draw, so we broke its expected ``LOST_CELLS`` value by hand, and it failed on all four
partitions.

Results
-------

.. list-table:: Mutants caught, default draw
   :header-rows: 1

   * - Level
     - Before (all, control)
     - After (all, control)
     - Limit (all, control)
   * - ``qm_partition``
     - 24 of 30, 14 of 20
     - 28 of 30, 20 of 20
     - 26, 14
   * - ``beid_qm``
     - 23 of 30, 15 of 20
     - 25 of 30, 18 of 20 (single mutants rerun by hand)
     - 26, 14

The partition's run with bench, coverage and mutants reported::

    PASS  coverage     3 of 3 items passed, 107 s
    PASS  bench        15 of 15 items passed, 108 s
    fail all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Its mutants check still reports FAIL, because the open row for the partition's mutant score
has nothing left under it and must be removed.

The top's run of the same three checks passed bench (16 of 16 items) and coverage (3 of 3).
Its figures after the fix come from the top's mutant build rerun with the new testbench, one
survivor at a time, on the ``cases`` run. A whole mutants run of the top with the new
testbench was started and had not finished when this record was written.

Survivors left
--------------

None of these can be reached from the ports as far as we can tell. The command's own proof did
not settle them in its time.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why no test catches it
   * - partition 1
     - ``queue_table.sv:288``, the tail's end-of-packet bit after a cut is 0
     - The tail's bit is read only by a later cut of the same queue. After a cut every cell up
       to the tail is known, so no chase read is in flight, and the next kept link replaces the
       tail before any new read can be issued.
   * - partition 2
     - ``link_chase.sv:209``, bit 6 of held read entry 1 stuck at 1
     - Entry 1 is never valid. With the dequeue token bucket and ``deq_ready`` falling at two
       held requests, at most one chase read is ever held: the model's one-macro case over 240
       random runs of 6,000 cycles and all twelve bench runs (by a probe) never held two.
   * - top 5
     - ``admit.sv:306``, ``busy`` with the delay line's valid inverted
     - Only changes when the partition reports idle. The clock gate's hold-open count is longer
       than the link delay, so no transfer is ever held.
   * - top 12
     - ``beid_qm.sv:280``, a free-pointer valid stuck at 1 in the clock root's transfer
     - Keeps a partition's clock gate open longer.
   * - top 13
     - ``clock_gate.sv:9``, one queue entry's gate enable stuck at 1
     - The entry is clocked every cycle, and its next state equals its state in every cycle
       without an event.
   * - top 25
     - ``queue_table.sv:288``, slot 1's kept link ignored for the tail's bit after a cut
     - Same reason as partition 1.
   * - top 30
     - ``queue_table.sv:333``, queue 10's chase-read flag stuck at 0 in partition 1
     - The flag matters only for a dequeue while its queue's read is held without arriving.
       A held read needs two dequeues in one cycle, after which ``deq_ready`` is low for a
       cycle, so the next dequeue of that queue always meets its data.
   * - top 93
     - ``queue_table.sv:208``, arrival slot 1 inverted for queue 32's length classes in
       partition 3
     - Reachable, but needs a cut from the second chase read of a cycle on that one queue.
       ``parity_cut_second_read`` makes that cut on one queue per partition, and covering every
       queue would add about 20,000 cycles to the ``cases`` run.
   * - top 109
     - ``count_delta.sv:71``, the flush message's reset lost in partition 1
     - The deltas and the flush request are reset with it, and the top's counters are cleared
       for 64 cycles after the reset, so a message sent during the reset is never added.

With the default draw the top can therefore reach 25 of 30 at most with tests, one short of its
limit of 26. Top mutant 93 is the one visible survivor left.

Second-read cut on every queue
------------------------------

``parity_cut_second_read_every_queue`` makes the second-read cut on each of the 48 queues, with
the queue below it as the first reader and the pointer store refilled before each pass, and the
testbench runs it at its four shifts, so every queue of every partition takes one such cut. It
adds 70 us to the ``cases`` run (260 us, 14.2 s of wall time), and the twelve runs take 31.5 s.
A ``--only bench,coverage,mutants`` run of the top with it:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   survivors (all): 5, 12, 13, 25, 30; survivor (control): 109

Top mutant 93 is caught, so the control set reaches 19 of 20. The top stays at 25 of 30, one
short of 26, with the five survivors above that change no port. The item stays open in the
pending list with that figure.
