PEAK_HELD_CELLS in the model and the testbench
==============================================

Partition register 7 became ``PEAK_HELD_CELLS`` in the ECO's patch (``eco/peak_held_cells.patch``). The testbench of release 1.2
still expected register 7 to read 0, so every one of its twelve runs failed on the new RTL
(56 reads of register 7 in all, each with a nonzero value). We gave the reference model and
the testbench the register as the interface states it (Beid-QM interface, Partition registers
and Where requests meet), showed that each new check fails on a faulty copy of the RTL, and ran
the mutant check of both levels again. The RTL is unchanged.

Model
-----

The model's partition takes the held count into the peak at each edge before that edge's cells,
reads the peak and loads it with the held count on a write. ``model/qm_model.py --check`` adds
two checks. Over 3,000 edges in which partition 0 fills and drains while index 7 is written at
random, the register must equal the largest held count from its load to the edge before, and it
did with no mismatch. A partition whose register reads the held count must fail the same
comparison, and it did on 2,544 edges. Two faulty copies of the model failed the first check,
one whose write loads nothing (2,061 mismatches) and one that takes the count after the edge's
cells (1,696).

Testbench
---------

The bench counts a cell two edges after the partition does, at its response or its return, and
a dequeue and an admission may not reach the bench in the order in which the partition counted
them. A read of index 7 is therefore judged between two running maxima of the bench's held
count: one from the end of the last write to index 7 (or from the reset), taken as the port is
granted, and one from the start of that write, taken at the acknowledge. At rest the two are
equal and the read must be exact. The new checks are:

* every read of index 7 against those bounds, including the background reads of every run;
* a write and a read of index 7 at every partition in the workload run's window, which admits
  and dequeues a cell per partition in every cycle, and at one partition in each phase of the
  random runs. The write data is all ones, which a register loaded from it would show;
* a read of index 7 raised in the first ``cfg_clk`` cycle after power-up in every run, after
  ``rst_n`` alone in the ``reset_clk`` run and after both resets in the ``reset_cfg`` run, each
  of which must read 0. Traffic raises the peak first and is stopped before the reset;
* in the ``congestion`` run, partition 0 with ``RESERVE`` 0 and ``QUEUE_LIMIT`` 4096 takes 4,095
  cells and then one more, so that every pointer of its pool is held. The peak must read 4095
  and 4096 at rest, still 4096 once 3,096 cells have left, and the 1,000 cells that remain
  after a write.

Faulty copies of ``part_regs.sv`` were run in the workload, random (seed 1), congestion,
reset_clk, reset_cfg and idle runs on the first version of the patch's testbench (the full-pool
task then used partition 3).
Every copy failed, and the correct RTL passed the same runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
     - First failure
   * - comparison reversed
     - all six
     - workload: partition 0 reads 1538, expected 1539..1540
   * - write does not load
     - random, congestion
     - congestion: partition 3 reads 402, expected 0..0
   * - reset value 1
     - all six
     - the first read after reset gives 1
   * - read returns ``HELD_CELLS``
     - all but reset_clk
     - congestion: partition 3 reads 1000, expected 4096..4096
   * - peak follows ``HELD_CELLS`` down
     - all but reset_clk
     - congestion: partition 3 reads 1000, expected 4096..4096
   * - write loads its data
     - workload, random, congestion
     - workload: partition 0 reads 8191, expected 1539..1540
   * - top bit lost
     - congestion
     - partition 3 reads 0, expected 4096..4096
   * - reset lost
     - reset_clk, reset_cfg, congestion
     - reset_clk: partition 2 reads 26 in the first read after ``rst_n``

The check that the pool really filled (4,096 held cells) and the check that the peak is nonzero
before a reset are guards on the tests themselves. The second failed with the reversed
comparison. The first was not seen to fail.

Mutants
-------

``signoff run ... --only bench,coverage,mutants -j 3`` on the default draw:

.. list-table::
   :header-rows: 1

   * - Level, testbench
     - All
     - Control
     - Survivors in ``part_regs.sv``
   * - top, first version
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - none
   * - partition, patch as released
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - none

The top's survivors are the same kinds as at release 1.2: a busy term, a clock-gate enable, a
free-pointer valid in the clock root's transfer term, one queue entry's chase-read flag and the
count deltas' flush valid held in reset. The partition's two survivors are a tail end-of-packet
term after a cut and one held chase-read address bit. The default draw put no mutant in the peak
register at either level. The mutants drawn in ``part_regs.sv`` (the parity status twice at the
top, the ``QUEUE_LIMIT`` address compare and the read valid's reset at the partition) were all
caught. The top was not run again on the released patch,
which moves the full-pool task from partition 3 to partition 0.

Bench time
----------

Sign-off's bench took 55 s for the twelve runs at the top and 56 s at the partition, under a
load average near 7 (79 s in the release 1.2 run). The ``cases`` run alone takes 33 s of it and
did not change. The new
tasks add about 5,000 cycles to the ``congestion`` run and a few hundred cycles to every other
run.

Not run
-------

All twelve runs also pass in the simulator on the released patch (three threads, the ``cases`` run 26 s
and the others 1 to 8 s each). The gate-level runs and the clock gate check were not run here.
The interface's table under Where requests meet did not parse at first, because the parity
choice row had lost its first cell when the two ``PEAK_HELD_CELLS`` rows were added. The row was
mended, and the testbench follows the rows as written.
