Standard-cell power and cells by group and by unit
==================================================

This is the breakdown of the current design (main at ``9d3f05f``, both levels built to their final
views at 8 threads) that a power and area recovery starts from. It comes from two new own checks,
``make power-breakdown`` and ``make unit-cells``, run on a copy of that build. The figures are those
of ``make idle-power`` on the same copy: the testbench's idle and workload runs on the final
netlists, the top with the partition's netlist in all four instances, and report_power at the
typical corner with each level's final database and SPEF. That run gave the block an idle share of
4.9% (partition 0.119 against 9.911 mW, top alone 1.767 against 5.733 mW), so the limit of 15% holds.

Method
------

For each level and run, ``make power-breakdown`` starts one more timer session on the idle power
check's own inputs, dump and window, so nothing is simulated twice. It writes report_power of the
level, report_power for every instance of the block (physical cells included), and the block's
connectivity. ``flow/checks/power_breakdown.py`` then sorts every instance into a group and a unit
and adds up the timer's own per-instance figures. The check fails when a report section is missing,
a line of the instance report is not parsed, an instance has no power line or no group, or the
standard-cell groups differ by more than 0.5% from report_power's total less macros, in this
session or in the idle power check's report.

The groups are:

* clock tree: every buffer and inverter between the clock port and a clock pin of a flop, clock
  gate, register file or partition (the tree builder's ``clkbuf_*``, the register file clock
  buffers of the clock tree stage and the top's partition clock delay buffers);
* clock gates: the integrated clock gate cells, instantiated or inserted by synthesis;
* flops;
* combinational: every other logic cell, with the buffers of repair and hold fixing;
* tie, tap, end and filler cells;
* macros and partitions, reported apart and not in the standard-cell total.

Flops, latches, clock gates and register files keep their hierarchical names after synthesis, so
they take their unit from the name (first matching pattern in ``UNITS`` of the script). A flop that
matches no unit belongs to the level's root. The top's partition clock delay buffers are also taken
by name. Every other cell is attributed by this rule:

1. Follow the fan-out from the cell through combinational cells, buffers and unnamed clock gates up
   to the next flop, named clock gate or register file. The unit with the most distinct such
   endpoints wins, a tie going to the unit listed first.
2. If the fan-out cone reaches no endpoint (logic that only drives ports or partition pins), use
   the fan-in cone back to the previous endpoints, by the same majority.
3. A cell that neither cone reaches is counted on the line "not attributed". Cells without any
   signal pin (taps, end caps and fill) have their own line.

Note that a named clock gate ends a cone. A clock tree buffer above the queue table's per-entry
gates therefore sees 48 queue table endpoints, not the flops behind them, which is why the root
buffers of the partition's tree land on admission or the link RAM wrappers. Synthesis-inserted
gates (``clockgate$_N``) have no hierarchy and are attributed by the flops they clock.

``make unit-cells`` uses the same rule on the synthesized netlists (no hierarchical synthesis run
was made). It reads each netlist in the timer, dumps its connectivity and fails when the units do
not add up to the cell count of the flat netlist, counted the way ``make cell-report`` counts it.

Cells per unit after synthesis
------------------------------

.. list-table:: ``make unit-cells``, synthesized netlists at ``9d3f05f``
   :header-rows: 1

   * - Partition unit
     - Cells
     - Top unit
     - Cells
   * - queue table
     - 24,143 (53.0%)
     - crossbar
     - 1,839 (18.7%)
   * - link chase
     - 4,208 (9.2%)
     - dequeue arbiter
     - 806 (8.2%)
   * - admission
     - 6,628 (14.6%)
     - counters
     - 3,888 (39.6%)
   * - count delta
     - 6,390 (14.0%)
     - register port and decode
     - 1,219 (12.4%)
   * - registers
     - 2,351 (5.2%)
     - skid buffers
     - 1,465 (14.9%)
   * - link RAM wrappers
     - 895 (2.0%)
     - synchronizers and reset synchronizers
     - 12 (0.1%)
   * - root-level logic
     - 900 (2.0%)
     - free-pointer feed
     - 485 (4.9%)
   * - not attributed
     - 4
     - clock root
     - 87 (0.9%)
   * -
     -
     - the rest
     - 15 (0.2%)
   * -
     -
     - not attributed
     - 4
   * - all units, flat netlist
     - 45,519, 45,519
     - all units, flat netlist
     - 9,820, 9,820

The four cells not attributed at each level are buffers from a tie cell to an output port.

Partition power
---------------

.. list-table:: qm_partition, standard cells in mW (share of the level's total)
   :header-rows: 1

   * - Group
     - Idle
     - Workload
     - Cells (final)
   * - clock tree
     - 0.00244 (2.0%)
     - 1.42 (14.3%)
     - 402
   * - clock gates
     - 0.00492 (4.1%)
     - 0.179 (1.8%)
     - 568
   * - flops
     - 0.00493 (4.1%)
     - 2.58 (26.0%)
     - 7,147
   * - combinational
     - 0.107 (89.7%)
     - 5.73 (57.8%)
     - 43,198
   * - tie, tap, end and filler
     - 0.0000 (0.0%)
     - 0.0000 (0.0%)
     - 46,072
   * - standard cells (report_power: 0.119 and 9.91)
     - 0.119
     - 9.91
     - 97,387
   * - register files, apart
     - 1.03
     - 5.82
     - 8

.. list-table:: qm_partition by unit, mW (share)
   :header-rows: 1

   * - Unit
     - Idle
     - Workload
     - Cells (final)
   * - queue table
     - 0.0691 (57.9%)
     - 4.48 (45.2%)
     - 26,739
   * - link chase
     - 0.0182 (15.2%)
     - 1.12 (11.3%)
     - 4,621
   * - admission
     - 0.0170 (14.2%)
     - 1.63 (16.4%)
     - 7,080
   * - count delta
     - 0.00974 (8.2%)
     - 0.435 (4.4%)
     - 7,169
   * - registers
     - 0.00155 (1.3%)
     - 0.395 (4.0%)
     - 2,500
   * - link RAM wrappers
     - 0.00203 (1.7%)
     - 1.22 (12.3%)
     - 1,807
   * - root-level logic
     - 0.00172 (1.4%)
     - 0.632 (6.4%)
     - 1,419
   * - not attributed
     - 0
     - 0
     - 0

In idle the top's root gate stops the partition's clock, so every figure of the partition is
leakage. Its three largest consumers are then the queue table (0.0691 mW), the link chase
(0.0182 mW) and admission (0.0170 mW), roughly in proportion to their cells, and 89.7% of it is
combinational leakage. Under the workload the queue table still leads with 4.48 mW.

The partition's clock distribution costs the following under the workload. The root gate is not in
the partition but in the top's clock root (``u_clock_root``), whose four gates take 0.00796 mW
together.

.. list-table:: qm_partition clock distribution, workload, mW (share of the partition)
   :header-rows: 1

   * - Part
     - Cells
     - Idle
     - Workload
   * - buffers of the tree builder
     - 386
     - 0.00237
     - 1.39 (14.0%)
   * - register file clock buffers (clock tree stage)
     - 16
     - 0.0000733
     - 0.0284 (0.3%)
   * - queue table per-entry gates
     - 48
     - 0.00159
     - 0.0346 (0.3%)
   * - admission per-entry gates
     - 48
     - 0.00127
     - 0.0352 (0.4%)
   * - count delta per-entry gates
     - 48
     - 0.000838
     - 0.0281 (0.3%)
   * - register file read and write gates
     - 16
     - 0.00000479
     - 0.0111 (0.1%)
   * - gates inserted by synthesis
     - 408
     - 0.00122
     - 0.0705 (0.7%)

The tree itself, not the gates, is the cost: 1.39 mW against 0.180 mW for all 568 gates, because
the tree runs at the full clock rate whenever the partition's root gate is open.

Top power
---------

.. list-table:: beid_qm, standard cells in mW (share of the level's total)
   :header-rows: 1

   * - Group
     - Idle
     - Workload
     - Cells (final)
   * - clock tree
     - 1.08 (61.3%)
     - 1.22 (21.3%)
     - 123
   * - clock gates
     - 0.125 (7.1%)
     - 0.436 (7.6%)
     - 328
   * - flops
     - 0.546 (30.9%)
     - 1.70 (29.7%)
     - 2,260
   * - combinational
     - 0.0117 (0.7%)
     - 2.38 (41.4%)
     - 12,800
   * - tie, tap, end and filler
     - 0.0000 (0.0%)
     - 0.0000 (0.0%)
     - 41,677
   * - standard cells (report_power: 1.77 and 5.73)
     - 1.77
     - 5.73
     - 57,188
   * - register files and partitions, apart
     - 1.03
     - 4.99
     - 12

.. list-table:: beid_qm by unit, mW (share)
   :header-rows: 1

   * - Unit
     - Idle
     - Workload
     - Cells (final)
   * - crossbar
     - 0.315 (17.8%)
     - 1.46 (25.4%)
     - 2,647
   * - dequeue arbiter
     - 0.301 (17.1%)
     - 1.08 (18.8%)
     - 1,581
   * - counters
     - 0.596 (33.7%)
     - 0.839 (14.6%)
     - 6,152
   * - register port and decode
     - 0.259 (14.7%)
     - 0.269 (4.7%)
     - 2,132
   * - skid buffers
     - 0.193 (11.0%)
     - 1.51 (26.3%)
     - 2,606
   * - synchronizers and reset synchronizers
     - 0.00483 (0.3%)
     - 0.00481 (0.1%)
     - 18
   * - free-pointer feed
     - 0.0831 (4.7%)
     - 0.371 (6.5%)
     - 616
   * - clock root
     - 0.00392 (0.2%)
     - 0.125 (2.2%)
     - 132
   * - partition clock delay buffers
     - 0.0000028 (0.0%)
     - 0.0399 (0.7%)
     - 12
   * - the rest
     - 0.00920 (0.5%)
     - 0.00951 (0.2%)
     - 22
   * - not attributed
     - 0.000356 (0.0%)
     - 0.0336 (0.6%)
     - 105

The top's three largest consumers in idle are the counters (0.596 mW), the crossbar (0.315 mW) and
the dequeue arbiter (0.301 mW). Nearly all of the top's idle power is clock: its own tree keeps
running (1.08 mW, 61.3%), its flops take 0.546 mW of internal power from their clock pins, and its
308 synthesis-inserted gates 0.119 mW, while combinational logic takes 0.0117 mW. The heaviest
single cells in both runs are leaf buffers of the top's tree (``clkbuf_leaf_13_clk`` 0.0251 mW).
The 105 cells not attributed are buffers of repair (52 ``rebuffer``, 36 ``load_slew``, 16 ``output``
and one ``max_length``) on nets that run between the top's ports and the partitions' pins without
passing a register of the top, so no cone reaches an endpoint.

Running the checks
------------------

``make idle-power THREADS=8``, pinned to four cores of the shared machine, took 21 min 33 s on this copy, most of it the workload simulation
(a 3.7 GB dump) and the top's workload power run. ``make power-breakdown`` then took 5 min 45 s for
both idle runs and the partition's workload run, three at a time, and 7 min 12 s for the top's
workload run, each session rereading the dump of its run (the partition's idle run alone takes 28 s). ``make unit-cells`` takes about 10 s for both levels.

The check was seen to fail on bad input twice. The idle power report of the partition was cut to
its first 20 lines and ``make build/checks/power_breakdown/qm_partition_idle.rpt`` stopped with
``power_breakdown: no Total line in the level report build/checks/power/qm_partition_idle.rpt``
(the report was restored afterwards). The partition's instance report cut at 3,000,000 bytes gave
``line not parsed ... 0.0``, and cut at 90,000 lines gave ``7398 instances without power``; both
exit 1.

Not done here: no hierarchical synthesis run, so the cell counts per unit rest on the attribution
rule, and the shares of shared logic (a clock tree root buffer, a decoder that feeds two units) go
whole to one unit. The copy of main's build left out ``build/eco``, which this commit no longer uses,
to keep the disk from filling. All figures are at the typical corner, and the register files'
power rests on their typical-only models, so it is an estimate.

After the changes of release 1.4
--------------------------------

The release run of release 1.4 (``make signoff`` at ``3c97363``) ran the same checks on the
release's layouts. Each change of the release is set against the line of the breakdown that it
addresses: the chase change against the link chase unit and the partition's cells, the spine
gates against the top's idle clock tree and the units behind them, the threshold swap against
leakage (in idle the partition draws leakage only), and the queue table gating study against the
partition's clock tree and flops, where the present structure was kept.

.. list-table:: Partition, mW at TT, before (``d3c7ee6``) and after (release 1.4)
   :header-rows: 1

   * - Line
     - Workload before
     - Workload after
     - Idle before
     - Idle after
   * - clock tree
     - 1.42
     - 1.47
     - 0.00244
     - 0.00301
   * - clock gates
     - 0.179
     - 0.181
     - 0.00492
     - 0.00513
   * - flops
     - 2.58
     - 2.50
     - 0.00493
     - 0.00290
   * - combinational
     - 5.73
     - 5.35
     - 0.107
     - 0.0308
   * - standard cells
     - 9.91
     - 9.50
     - 0.119
     - 0.0418
   * - queue table
     - 4.48
     - 4.31
     - 0.0691
     - 0.0241
   * - link chase
     - 1.12
     - 0.858
     - 0.0182
     - 0.00285
   * - admission
     - 1.63
     - 1.62
     - 0.0170
     - 0.00925
   * - count delta
     - 0.435
     - 0.471
     - 0.00974
     - 0.00354
   * - registers
     - 0.395
     - 0.421
     - 0.00155
     - 0.000742
   * - link RAM wrappers
     - 1.22
     - 1.20
     - 0.00203
     - 0.000628
   * - root-level logic
     - 0.632
     - 0.624
     - 0.00172
     - 0.000768

.. list-table:: Top alone, mW at TT, before (``d3c7ee6``) and after (release 1.4)
   :header-rows: 1

   * - Line
     - Workload before
     - Workload after
     - Idle before
     - Idle after
   * - clock tree
     - 1.22
     - 1.17
     - 1.08
     - 0.565
   * - clock gates
     - 0.436
     - 0.438
     - 0.125
     - 0.0549
   * - flops
     - 1.70
     - 1.58
     - 0.546
     - 0.0908
   * - combinational
     - 2.38
     - 2.60
     - 0.0117
     - 0.00309
   * - standard cells
     - 5.73
     - 5.79
     - 1.77
     - 0.714
   * - crossbar
     - 1.46
     - 1.56
     - 0.315
     - 0.00865
   * - dequeue arbiter
     - 1.08
     - 1.15
     - 0.301
     - 0.120
   * - counters
     - 0.839
     - 0.431
     - 0.596
     - 0.0317
   * - register port
     - 0.269
     - 0.110
     - 0.259
     - 0.0309
   * - skid buffers
     - 1.51
     - 1.85
     - 0.193
     - 0.473
   * - synchronizers
     - 0.00481
     - 0.0120
     - 0.00483
     - 0.0120
   * - free-pointer feed
     - 0.371
     - 0.446
     - 0.0831
     - 0.00794
   * - clock root
     - 0.125
     - 0.163
     - 0.00392
     - 0.0212

The top's idle figure fell from 1.77 to 0.714 mW, and its clock tree from 1.08 to 0.565 mW,
because the crossbar, counters, register port and free-pointer feeds no longer clock in idle.
What still clocks is the floor that the record on the spine gates names: the skid buffers, the
dequeue request buffer, the synchronizers and the partition gates. The skid buffers' share rises
in both runs partly because the tree buffers that now feed only the ungated skid buffers are
attributed to them by their fan-out cones. The partition's idle figure is leakage only, and the
threshold swap and the smaller netlist take it from 0.119 to 0.042 mW. Under the workload the
partition falls by 0.41 mW, most of it in the link chase unit (removed logic) and in the
combinational logic.
