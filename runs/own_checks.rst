Project checks on the final layouts
===================================

These are the project's own checks, for what the sign-off command does not measure. Each ran on
the final netlists of partition sign-off run 5 and top run T7 unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``make scan-shift LEVEL=qm_partition``
     - every chain shifts
     - 4 chains, 0 errors (SCAN SHIFT PASS)
   * - ``make scan-shift LEVEL=beid_qm``, partitions as their final netlists
     - every chain shifts
     - 20 chains, 0 errors (SCAN SHIFT PASS)
   * - ``make xprop``, RTL from an all-X start
     - no unknown control output after reset
     - none in 639 cycles (XPROP PASS)
   * - ``make cell-report``
     - SLVT at most 35% at each level
     - partition 12.6% synthesized, 9.8% placed; top 2.9% and 5.9%; partition starting
       utilization 53.9%, 60.7% placed
   * - ``make flat-timing``, both levels flat with their final SPEFs
     - setup and hold met in every mode and corner
     - func: setup +65.7 ps at SS, hold +9.3 ps at FF; shift: setup +904.6 ps, hold +9.3 ps
   * - ``make clock-tree-report``
     - reported, no limit
     - clk at SS: top registers 352.8 to 469.0 ps, partition clock pins 179.0 to 217.2 ps,
       partition registers 334.4 to 468.2 ps; partition registers 0.8 to 18.4 ps before the top's
   * - ``make correlation LEVEL=qm_partition``
     - capacitance within 5%, resistance within 10%, post-CTS WNS within 30 ps
     - PASS: 1.5%, 0.1%, 14.1 ps
   * - ``make correlation LEVEL=beid_qm``
     - same
     - FAIL: M7 capacitance +10.8% (other layers within 2.4%), resistance 0.1%, 20.3 ps
   * - ``make idle-power``
     - idle standard-cell power at most 15% of full load
     - block 6.6% (partition 1.5%, top alone 23.0%): idle 2.48 mW against 37.38 mW at full
       load, typical corner (an earlier build read 5.8%)

``make power-breakdown`` and ``make unit-cells`` split the idle power check's figures and the
synthesized cells by group and by unit; their first record is ``runs/power_breakdown.rst``.

The top alone idles at 23.0% because its own clock tree keeps running; the limit is judged on
the block, where the gated partitions dominate.

Landing checks
--------------

``.ci/run`` was run on a clean clone with an empty home folder, as the landing checks run it.
The last full run took 31 minutes under a loaded machine, against an aim of 20: the testbench's
twelve runs (5 minutes under load), the mutants (14 minutes) and, for the top's early run, the
partition's route to its final views. It found two faults of its own, both fixed: the
equivalence target read the partition's settings before they were defined, and the floorplan
check ran on the global placement, where 131 cells still overlap the macro halos before
legalization. After the fixes ``make ci-equiv ci-floorplan ci-early`` passed on that clone
(equivalence proved in 19 s; the top's early run, after all three partition views were
written, PARTIAL with sdc, constrained and exceptions passing). A last full ``.ci/run`` on a
fresh clone of the landed commits, with an empty home folder and the machine otherwise idle,
exited 0 in 18 minutes 21 seconds: design and bench PASS, mutants OPEN on their listed item,
floorplan check PASS, and both early runs PARTIAL with every check they run passing.
