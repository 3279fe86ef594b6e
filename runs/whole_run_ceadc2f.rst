Whole sign-off run at ceadc2f
=============================

``make signoff THREADS=8`` on a fresh build folder at ``ceadc2f``, the first run of the whole
target as one command, with the gated register-file clocks, the two-entry write queue, signals
routed from M2 and power grid 2.

.. code-block:: text

   SIGNOFF FAIL qm_partition (not signed off): 27 passed; failed: record; open: mutants
   SIGNOFF FAIL beid_qm (not signed off): 26 passed; failed: ir, record; open: mutants, levels
   signoff: failed steps: both signoff runs, correlation (both levels), flat-timing, clock-tree-report

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - qm_partition
     - beid_qm
   * - setup slack, SS with OCV
     - +71.1 ps
     - +97.8 ps
   * - hold slack, FF
     - +8.6 ps
     - +7.9 ps
   * - power, typical corner, workload
     - 27.0 mW
     - 129.7 mW (block)
   * - static IR drop, VDD / VSS
     - 0.31% / 0.30%
     - error / 0.83%
   * - mutants caught, all
     - 24 of 30
     - 23 of 30
   * - die area
     - 14,605 um2
     - 76,322 um2
   * - idle share of full-load cell power
     - 1.3%
     - 30.8% alone, 6.6% with the partitions

What failed, and what followed:

* ``record``, both levels: ``runs/signoff.csv`` still held the figures of partition sign-off run 5
  and top run T7 (power 65.9 and 321.0 mW, die areas before the gating). The figures are recorded
  again from the run of the release commit.
* ``ir``, top, VDD: ``power.sources: ['M9', 274.25, 19.0] lies on no wire of VDD``. The feed points
  in the configuration were written for the die of run T7 (282.96 um), and the gated netlist gives
  a 276.048 um die, whose grid has no VDD strap under a bump column at 274.25 um. The points are
  now rewritten from the grid stage, and that stage fails when the configuration lists other
  points. VSS, whose points all still lay on straps, measured 0.83% at 129.7 mW.
* ``correlation``: post-CTS slack 49.1 ps (partition) and 48.6 ps (top) below sign-off's, and the
  top's M7 capacitance -9.7%. Causes and fixes are in the layer RC record (post-CTS slack, third
  round of the top).
* ``flat-timing`` and ``clock-tree-report`` did not run: their log folder did not exist in a fresh
  build folder, so the shell could not open the log. The correlation check wrote its verdict and
  then stopped on the same fault. All three now create their folder.
* ``mutants`` stays open at both levels.

Also read in this run: the top's M7 pairs no longer straddled the centre lines of ``u_part0`` and
``u_part2`` (68.60 and 69.21 um against 67.18 um), because the pitch had been set for the wider
partition of run T7. The worst VSS drop lay there. The pitch and offset are now set for the
130.032 um partition, and the grid stage checks every centre line.

In the workload run no read or write enable of a partition's register files is asserted, since its
queues stay within the cells that the queue table holds, so the partition's 27.0 mW holds no
register-file clock energy. Scan shift, the four-state check, the cell report and idle power
passed.
