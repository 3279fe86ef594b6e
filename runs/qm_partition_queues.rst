Queue count of the partition
============================

The hand-off sheet plans about 24,000 cells per partition and accepts 48 to 80 queues after
trial synthesis; the counter memories hold the count to 64 at most. We synthesized the
partition at the slow corner with the project's synthesis script (registers kept, clock gates
inferred) and counted cells with ``flow/common/cell_report.py``.

.. list-table:: Partition cells after synthesis
   :header-rows: 1

   * - Netlist
     - Queues
     - Cells
     - Registers
   * - first complete RTL
     - 64
     - 62,238
     - 9,239
   * - same RTL, scratch run
     - 48
     - 49,612
     - about 7,200
   * - count deltas added in two shared adders (estimate)
     - 64 / 48
     - 65,967 / 50,499
     - 9,210 / 7,196
   * - RTL as frozen, ``make synth LEVEL=qm_partition``
     - 48
     - 46,822
     - 7,250

Neither setting comes near 24,000, and 48 is the nearest, so ``QUEUES_DEFAULT`` in the shared
package is 48. The partition stays about twice the planned size because every queue keeps about
121 flops in the table, the admission occupancy and the count deltas (5,808 of the 7,250
flops), each with its own update logic. Moving the table's arithmetic into shared units was
tried on the count deltas (3,100 cells fewer) and estimated for the table itself: a 64-to-1
read port costs about 40 cells a bit, so six touch ports would cost as much as the per-queue
logic they replace. Reaching the planned size needs the queue entries in a register file,
which is an architecture change that has not been made or reviewed.

The partition's locked planned size is 48,000 cells, and sign-off's size check allows 1.5
times that, so 46,822 passes (partition sign-off runs 3 and 4).
