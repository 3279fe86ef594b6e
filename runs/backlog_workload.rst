Workload run with standing queues
=================================

The workload run is the run that measures the throughput and gives the activity for power. Until
release 1.1 it offered one enqueue and one dequeue per partition per cycle, and each dequeue went
to a queue that had a cell. A queue therefore held its cell only until the next dequeue of it, so
no cell was ever linked behind another one and no link went to the link RAM. The throughput of
1.000 per cycle was measured on the queue table alone, and the power window held no register-file
clock energy. A linked-list manager must keep its rate with standing queues, where every dequeue
chases its next pointer from the even and odd banks and every enqueue writes a link behind the
tail.

Cause
-----

We counted the link RAM's traffic with a copy of the testbench that also counts the partitions'
link write stages and macro read enables (kept in the build folder, not committed, because the
testbench may not reach inside the design). In the workload run at 914162a no partition wrote or
read a link in the 6,000-cycle window, and the whole run wrote two links per partition while it
drained::

    PROBE part 0 link writes 2 reads 0 (window: writes 0 reads 0)
    PROBE part 3 link writes 2 reads 0 (window: writes 0 reads 0)

The single_queue run gave the same, with six writes per partition outside its window.

Fix
---

The workload run now first builds 1,536 cells in every partition with its egress paused (1,541
cycles), then runs its 4,000-cycle window. In the window the dequeues go to queues with cells,
eight in a row to one queue, and every 16 cycles the traffic switches between one enqueue and one
dequeue a cycle and two of each every other cycle. The figures cover the window, and
``workload_start_ns`` and ``workload_end_ns`` bound it::

    backlog after 1541 cycles: 1536..1536 cells per partition, queues 12 to 53 cells deep, 190 of 192 queues at 16 to 64
    FIGURE link_writes 3955
    FIGURE link_chases 3744
    bursts of two in the window, lowest partition: 1000 enqueue and 1125 dequeue

The testbench counts a link write for every cell linked while another cell of its queue is still
queued, and a chase for every returned cell that had three or more cells ahead of it when it was
linked. The run fails when either count of a partition is under three quarters of the window. With
no build-up (1,536 cells changed to 0 in a scratch copy) it failed as it should::

    FIGURE link_writes 741
    FIGURE link_chases 0
    BENCH FAIL a partition wrote 741 and chased 0 links in 4000 cycles, so its queues were not standing

The counting copy agrees with the testbench's write count (partition 2: 3,955 in both). It saw
3,852 to 3,973 macro reads per partition in the window, split evenly over the banks (for
partition 0, 1,997 and 1,994 writes and 1,992 and 1,981 reads in the even and odd bank), and the
write queue held an entry in 107 to 122 cycles per partition, never more than one. The
testbench's chase count stays a little lower than the reads, because it leaves out the three
cells of each queue that were linked while the queue was short.

The old traffic became the ``shallow`` run, so that the bench keeps its twelve runs. It runs the
single-queue phase for 3,000 cycles and then the all-queue traffic for 4,000 cycles, and prints
its figures under ``single_*`` and ``shallow_*`` names, which the power window does not read. We
folded it into the single-queue run because both check the table alone with shallow queues, and
the single-queue run was one of the shortest.

Bursts of two showed one fault in the testbench. Its parity-choice check took the pointers that
the allocator had given by the response, three edges after the choice. When both cells of a pair
wanted one parity and the partition held one pointer of it, slot 0 took that pointer and slot 1
took the other parity, as the Beid-QM interface specifies. The check counted pointers that
arrived after the choice and failed::

    BENCH FAIL partition 1 queue 44 took parity 1 twice running with 6 pointers of parity 0 holding

The check now counts the pointers given by the edge of the choice, with the same limit of six.
The design was not changed. Against a scratch copy of the RTL whose slot 0 took the other parity
whenever it had one, the check still failed in the first cycles of the workload, shallow and burst
runs. A copy whose slot 0 gave up its preferred parity only when one pointer of it was left
passed those runs, before and after this change, because the testbench cannot tell that case
from the pointers in flight.

The longer runs also broke sign-off's coverage build. That build inlines every test into the run
control's process and then splits the process into functions, and the split left the power-up
fork's join in one function and its declaration in another::

    Vbench___024root__2.cpp:23:80: error: '__Vfork_1__sync' was not declared in this scope

The testbench at 914162a built, so we moved the power-up release of ``cfg_rst_n`` into a process
of its own, which the run control waits for, and the coverage build compiles again.

Results
-------

.. list-table:: Workload run, lowest partition, before and after
   :header-rows: 1

   * - Figure
     - 914162a (shallow queues)
     - 697a4c6 (standing queues)
   * - enqueues / dequeues per cycle
     - 1.000 / 1.000
     - 1.000 / 1.000
   * - largest dequeue latency in the window
     - 4
     - 4
   * - link writes / chases in the window
     - 0 / 0 (counting copy)
     - 3,955 / 3,744
   * - window
     - 6,000 cycles, 149.0 to 6,869.0 ns
     - 4,000 cycles, 1,874.9 to 6,354.9 ns

The shallow run at 697a4c6 gave 1.000 and 1.000 at 4 cycles in both phases, with no link write
or chase. The rate and latency hold with standing queues, so no pipeline stage or bank conflict
limits the partition at one enqueue and one dequeue per cycle with bursts of two.

Every run passed in sign-off's bench check (``--only design,bench -j 4``) of the top and of the
partition, and on the RTL in the simulator, where the workload and shallow runs printed the same
figures. The times below are the CPU times that the top's bench check reports for each run and
adds up. The machine was loaded by other work (load average 5 before and 13 after), so
the ``cases`` run, which did not change, took 22.0 s before and 29.1 s after.

.. list-table:: Bench check run times, s
   :header-rows: 1

   * - Run
     - 914162a
     - 697a4c6
   * - workload
     - 2.5
     - 2.5
   * - single_queue, then shallow
     - 1.4
     - 3.1
   * - burst
     - 1.6
     - 1.6
   * - idle
     - 1.0
     - 1.3
   * - reset_clk
     - 4.2
     - 5.1
   * - reset_cfg
     - 2.0
     - 2.5
   * - cases
     - 22.0
     - 29.1
   * - congestion
     - 2.2
     - 3.0
   * - random, seeds 1 to 4
     - 1.7, 2.6, 2.4, 1.7
     - 2.4, 2.5, 2.5, 2.5
   * - all twelve
     - 45.2
     - 58.1

To compare under one load, we ran the two builds of the bench one run after the other, twice.
The twelve runs took 46.7 s before and 50.8 s after, then 49.0 s and 52.6 s. The workload run
took the same time (2.5 and 2.0 s), and the shallow run 1.1 to 1.6 s more than the single-queue
run. On the 31 s that the twelve runs took when the every-queue cases were added, that comes to
about 34 s. At 638f924, with the power-up release moved, the bench check gave the same figures
and 60.3 s in all at a load average of 9, and coverage reached 99.1% of lines and 98.7% of
branches at the top (99.1% and 98.6% at the partition). All twelve runs passed at 638f924 on the
RTL in the simulator at four threads as well, in 61 s of wall time, with the same workload
figures.

The top's mutant check (``--only mutants -j 4``) at 638f924 caught 25 of 30 and 19 of 20 in
control logic, as before. Its five survivors are those of the pending list, so the standing
queues did not reach the chase-read flag of ``queue_table.sv:333`` either.

The netlist runs (sign-off's gate simulation and the idle power check) and the power and IR
analysis were not run at 638f924. They ran on the new window in the whole run of release 1.2
(record *Release 1.2*): every gate-level run passed, the partition's power rose from 27.3 to
35.7 mW and the block's from 130.4 to 165.6 mW, the drops to 0.32% (partition) and 0.64% (top),
and the block's idle share fell from 6.6% to 4.8% against the higher full-load figure.
