Release 1.4
===========

Release 1.4 is the design at commit ``3c97363c29d64d8b3abd885a25b8f77def2f72ee`` on ``main``. It recovers power and area at
both levels of release 1.3:

* Release 1.3's ECO is folded into the sources, so ``PEAK_HELD_CELLS`` is part of the RTL, the
  model and the testbench, and both layouts are built from ``rtl/``. Synthesis of the folded RTL
  was proved equivalent to release 1.3's handed-off partition netlist (RTL freeze record).
* The queue table asks chase reads from its two dequeue lanes only and the chase unit holds one
  read, since the dequeue arbiter lets no dequeue follow a pair (design review, change C1).
* The top's spine units sit behind clock gates of their own (record *Top idle power and the
  spine gates*).
* The queue table keeps its entry gates with the gates that synthesis infers behind them, chosen
  from three structures by measurement (record *Queue table clock gating*).
* A threshold swap toward RVT runs after the repair on extracted wires, within a setup margin
  that keeps the post-CTS slack within 30 ps of sign-off's (record *Threshold swap for
  leakage*).
* The partition's outline is derived again at 54% from the new netlist, and the top's channel,
  M7 straps and spine straps are placed from where the partitions stand.

The testbench and directed cases are release 1.3's, locked, and did not change.

Release run (3c97363)
---------------------

A clean clone of ``3c97363`` (``git clone``, an empty build folder, 8 threads, no HOME) ran::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

end to end in about 100 minutes, beside other runs on the machine. The target built both levels from the checkout, ran ``signoff run
--release`` on each, each with its own ``--out`` (``build/signoff/LEVEL``), and then ran the
project's own checks.

.. code-block:: text

   ==== make final views LEVEL=qm_partition THREADS=8
   ==== signoff run signoff/qm_partition.toml --out build/signoff/qm_partition --release
   PASS  goals        4 of 4 items passed        (synth_cells 44622, at most 44622)
   PASS  mutants      2 of 2 items passed        (29 of 30, control 19 of 20)
   SIGNOFF PASS qm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ==== make final views LEVEL=beid_qm THREADS=8
   check gds: PASS
   ==== signoff run signoff/beid_qm.toml --out build/signoff/beid_qm --release
   PASS  goals        5 of 5 items passed
   PASS  record       35 of 35 items passed
   SIGNOFF PASS beid_qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS   partition 4 chains, top 20 chains, 0 errors
   CORRELATION PASS  qm_partition: post-CTS 68.1 ps, sign-off 44.5 ps, difference +23.6 ps (limit 30 ps)
   CORRELATION PASS  beid_qm: post-CTS 88.8 ps, sign-off 65.3 ps, difference +23.5 ps
   XPROP PASS
   GATE CHECK PASS   twelve runs, 672 gates under 676 rules, 0 edges in closed cycles
   PROOF PASS        dequeue pairs, EQUIVALENT from reset
   CHASE CHECK PASS  12 runs, 219223 cycles with dequeues, 41474 with two, 1174 with a held read
   CHASE UNIT PASS   1,136 cycles, 16 held reads taking a queued write, 6 resets on a held read
   CELL REPORT PASS  partition 44,622 cells after synthesis (SLVT 17.3%), top 9,883 (2.8%)
   UNIT CELLS PASS
   IDLE POWER PASS   block 2.0% (0.881 of 43.802 mW), partition 0.4%, top alone 12.3% (limit 15%)
   POWER BREAKDOWN PASS
   FLAT TIMING PASS  func: setup +43.1 ps at SS, hold +2.7 ps at FF
   signoff: every step passed

Before and after
----------------

The before column is release 1.3's design laid out again from the folded sources at
``d3c7ee6`` (the partition then re-derived its outline at 54% from the patched netlist), judged by
``signoff run --only size,power,slack,clocks``, ``make idle-power`` and ``make power-breakdown``,
with release 1.3's own figures in brackets where its release run gave them. The after column is
the release run above.

.. list-table:: Release 1.3's design laid out again (before) against release 1.4 (after)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before (``d3c7ee6``; release 1.3 in brackets)
     - After (release run)
   * - partition cells after synthesis
     - 45,519 (45,519)
     - 44,622 (goal at most 44,622)
   * - partition cells by unit: queue table, link chase, admission, count delta, registers,
       link RAM wrappers, root logic
     - 24,143, 4,208, 6,628, 6,390, 2,351, 895, 900
     - 24,652, 2,190, 7,056, 6,504, 2,402, 904, 910
   * - top cells after synthesis
     - 9,820 (9,926)
     - 9,883
   * - top cells by unit: crossbar, arbiter, counters, register port, skid buffers,
       synchronizers, free-pointer feed, clock root
     - 1,839, 806, 3,888, 1,219, 1,465, 12, 485, 87
     - 1,851, 809, 3,940, 1,197, 1,474, 12, 492, 89
   * - cell area, partition / top (sign-off)
     - (7,513.6 / 2,146.6 um2)
     - 7,297.6 / 2,214.1 um2
   * - die area, partition / top
     - 14,654 / 76,441 um2 (14,605 / 76,322 um2)
     - 14,324 / 75,129 um2
   * - standard-cell power at full load, partition / top alone (sign-off, TT, workload)
     - 9.76 / 5.61 mW (9.83 / 5.79 mW)
     - 9.37 / 5.66 mW
   * - standard-cell power in idle, partition / top alone (idle power check)
     - 0.119 / 1.767 mW (0.104 / 1.80 mW)
     - 0.042 / 0.714 mW
   * - idle over full load: partition, top alone, block
     - 1.2%, 30.8%, 4.9% (1.0%, 30.6%, 4.8%)
     - 0.4%, 12.3%, 2.0%
   * - standard-cell leakage at SS / TT, partition
     - 0.697 / 0.101 mW
     - 0.291 / 0.034 mW (0.533 / 0.075 mW before the swap on the new netlist)
   * - standard-cell leakage at SS / TT, top
     - 0.120 / 0.015 mW
     - 0.067 / 0.007 mW (0.130 / 0.016 mW before the swap)
   * - SLVT share of logic cells in the final netlist, partition / top
     - 13.6% / 6.2% (11.6% / 8.4%)
     - 2.9% / 1.1%
   * - clock insertion / skew at SS, partition (sign-off)
     - 196.9 / 56.0 ps
     - 194.3 / 27.8 ps
   * - clock insertion / skew at SS, top (sign-off)
     - 441.2 / 27.9 ps
     - 463.9 / 27.9 ps
   * - setup slack at SS, partition / top
     - +80.7 / +117.4 ps (+71.6 / +135.0 ps)
     - +44.5 / +65.3 ps
   * - hold slack at FF, partition / top
     - +13.8 / +10.1 ps (+11.2 / +11.0 ps)
     - +15.6 / +10.4 ps
   * - post-CTS setup against sign-off, partition / top
     - (1.3 / 21.2 ps)
     - 23.6 / 23.5 ps (limit 30 ps)
   * - static IR drop, worse rail, partition / top
     - (0.32% / 0.64%)
     - 0.34% / 0.70%
   * - mutants, default draw, partition / top
     - (28 of 30 and 20 of 20 / 26 of 30 and 19 of 20)
     - 29 of 30 and 19 of 20 / 27 of 30 and 18 of 20

The setup slack falls because the threshold swap spends it: its margin is the clock-tree
stage's worst path less 25 ps, which keeps the post-CTS figure within the 30 ps correlation
target. The SLVT share before the swap is that of the final netlist of the before build
(record *Threshold swap for leakage*). Cells per unit come from the attribution rule of ``make
unit-cells``, which assigns shared logic to one unit by its fan-out cone, so cells move between
units when the logic around them changes. The flat count falls by the 897 cells of the removed
chase logic, and the link chase unit alone by 2,018.

Power and cells by unit
-----------------------

``make power-breakdown`` and ``make unit-cells`` ran in the release run, and the record *Standard-cell
power and cells by group and by unit* (section After the changes of release 1.4) sets every line
against the before build. The partition's standard cells draw 9.50 mW under the workload (9.91
before) and 0.042 mW in idle (0.119), the top alone 5.79 mW (5.73) and 0.714 mW (1.77). The top's
idle clock tree fell from 1.08 to 0.565 mW, and its counters, crossbar and register port from
0.596, 0.315 and 0.259 to 0.032, 0.009 and 0.031 mW in idle. Under the workload the link chase
unit fell from 1.12 to 0.858 mW. In the flat timing check, hold at FF is +2.7 ps across the
boundary (+11.2 ps in release 1.3), which meets but with little room, and setup +43.1 ps at SS.
The clock tree report puts the partitions' registers 9 to 12 ps early at SS (late derate)
against the top's registers.

Goals of the release
--------------------

The release's own sign-off configurations hold three goals that the locked limits do not:
the partition's cells after synthesis at most 44,622 (release 1.3's 45,519 less the 897 cells of
the chase logic that the change removed), and each level's standard-cell power in the workload
run below release 1.3's (9.834 mW for the partition, 35.65 mW less 25.81 mW of register files;
5.789 mW for the top alone, 165.24 mW less 159.45 mW of register files and partitions). They
express the purpose of this release, so they belong to its configurations rather than to the
specification's limits. Idle power has no sign-off figure, so the idle power check holds its goals:
the top alone at most 15% of its full load, and each level's idle and full-load standard-cell
power below release 1.3's idle power check (partition 0.104 of 10.0 mW, top alone 1.80 of
5.90 mW).

.. code-block:: text

   qm_partition goals: die_area_um2 14324 (at least 13200, at most 15400)
                       synth_cells 44622 (at most 44622)
                       standard_cell_power_mw 9.3657 (at most 9.834)
   beid_qm goals:      die_area_um2 75129 (at most 79800)
                       standard_cell_power_mw 5.6619 (at most 5.789)
   idle power check:   beid_qm idles at 12.3% of its full load, limit 15%
                       qm_partition against release 1.3: idle 0.042 < 0.104 mW, full load 9.504 < 10 mW
                       beid_qm against release 1.3: idle 0.714 < 1.8 mW, full load 5.786 < 5.9 mW
                       IDLE POWER PASS

Every goal is met. The partition's cell goal is met exactly, with no margin: the count is the
one the goal was derived from, and any structure that adds cells (such as the entry-gate-only
gating of the queue table, 1,762 cells more) misses it.

Mutants
-------

The default draws meet both bars at both levels: the partition catches 29 of 30 (19 of 20 in
control) and the top 27 of 30 (18 of 20). The review draws of seeds 11, 23 and 37, judged on this
release's RTL with the locked testbench, and seed 61, drawn once at the end with no test written
against it, are in the record *Mutant survivors by class* (section Review draws on release
1.4), with every survivor by class.

.. list-table:: Mutant draws on release 1.4's RTL, caught (all, control)
   :header-rows: 1

   * - Draw
     - ``qm_partition``
     - ``beid_qm``
   * - default (release run)
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - seed 11
     - 29 of 30, 18 of 20
     - 26 of 30, 16 of 20
   * - seed 23
     - 22 of 30, 18 of 20
     - 23 of 30, 18 of 20
   * - seed 37
     - 25 of 30, 14 of 20
     - 25 of 30, 16 of 20
   * - seed 61 (once, at the end)
     - 27 of 30, 15 of 20
     - 26 of 30, 17 of 20

The default draws and seeds 11 and 61 meet both bars at both levels. Seeds 23 and 37 do not meet
the bar for all mutants at either level, and the partition's seed 37 is also under the control
bar. The review draws are not release bars, so they are recorded here and in the mutant record
and not on the pending list.

What was not done, or stays open
--------------------------------

* ``make signoff`` ran ``signoff run --release`` on each level inside the release run, each with
  its own ``--out``. The two release runs were not repeated as separate commands after it.
* The review draws of seeds 23 and 37 stay under the bar for all mutants at both levels, and the
  partition's seed 37 under the control bar. The testbench is locked in this release, so their
  reachable survivors are listed by class in the mutant record, with no new case.
* The testbench's twelve runs took 72 to 92 s in the sign-off checks of this release, against
  the 40 s that sign-off advises.
* The reference model still models the follow reads and the four held reads. It is judged at
  the ports, where the change makes no difference, and it was not changed.
* The integration notes' table of clock insertion is still that of the whole sign-off run at
  ``ceadc2f``. This release's figures are in the clock tree report of the release run.
* The queue table's entry-gate-only structure would save 0.82 mW per partition under the
  workload, but it costs 1,762 cells and misses the release's cell goal, so it was not taken.
* The DRC deck samples windows of each die.
* ``make power-groups`` (the top's power by register group, used to find the idle causes) and
  ``make power-breakdown`` overlap. Both are kept, and only the second runs in ``make signoff``.
* The chase unit's own bench runs in the simulator only, not in Verilator.
