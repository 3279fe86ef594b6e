Release 1.3
===========

Release 1.3 is the design at commit ``5789ec716be9a6facf3048b7b9fdef083c318b59`` on ``main``. It
is release 1.2 with one ECO: partition register 7 becomes ``PEAK_HELD_CELLS`` (record *ECO:
PEAK_HELD_CELLS*, run E1). What is handed off is the ECO'd partition and release 1.2's top with it.
The testbench also carries tests by class for the mutant review draws (record *Mutant survivors
by class*, run C14), which change no part of the design.

Release run (5789ec7)
---------------------

A clean clone of ``5789ec7`` (``git clone``, an empty build folder, 8 threads, no HOME) ran::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

end to end. The target rebuilt release 1.2's levels from the checkout and checked their GDS
against the release's SHA-256, applied the ECO's patch and its stage, built the top with the
ECO'd partition, ran ``signoff run --release`` on both handed-off configurations, each with its
own ``--out``, and then ran the project's own checks on the ECO's build with the patched sources.

.. code-block:: text

   ==== make release-base THREADS=8
   build/qm_partition/final/qm_partition.gds: OK
   build/beid_qm/final/beid_qm.gds: OK
   release-base: both levels rebuild to release 1.2's GDS
   ==== make eco-partition THREADS=8
   eco: the ECO'd partition's abstract equals release 1.2's
   ==== signoff run signoff/qm_partition_eco.toml --out build/eco/signoff/qm_partition --release
   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed        (28 of 30, control 20 of 20)
   PASS  record       33 of 33 items passed
   SIGNOFF PASS qm_partition-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ==== make eco-top THREADS=8
   eco: the top's final DEF and netlist equal release 1.2's
   ==== signoff run signoff/beid_qm_eco.toml --out build/eco/signoff/beid_qm --release
   PASS  frozen       3 of 3 items passed        (ports, netlist, clock_tree: 0 changes)
   PASS  mutants      2 of 2 items passed        (26 of 30, control 19 of 20)
   PASS  levels       1 of 1 items passed
   PASS  record       34 of 34 items passed
   SIGNOFF PASS beid_qm-eco: 31 passed; not applicable: antenna, rebuilt, faults
   ==== own checks on build/eco with the patched sources
   SCAN SHIFT PASS   partition 4 chains (chain 1: 1,796 flops), top 20 chains, 0 errors
   CORRELATION PASS  qm_partition: post-CTS 70.3 ps, sign-off 71.6 ps, difference -1.3 ps
   CORRELATION PASS  beid_qm: post-CTS 113.8 ps, sign-off 135.0 ps, difference -21.2 ps (limit 30 ps)
   XPROP PASS, GATE CHECK PASS (twelve runs), CELL REPORT PASS
   IDLE POWER PASS   block 4.8% (2.223 of 45.850 mW), partition 1.0%, top alone 30.6%
   FLAT TIMING PASS  func: setup +61.3 ps at SS, hold +11.2 ps at FF
   signoff: every step passed

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - qm_partition (ECO'd)
     - beid_qm
   * - setup / hold slack, SS / FF
     - +71.6 / +11.2 ps
     - +135.0 / +11.0 ps
   * - flat across both levels, setup at SS / hold at FF
     - +61.3 / +11.2 ps
     -
   * - cell area (sign-off), die area
     - 7,513.6 um2, 14,605 um2
     - 2,146.6 um2, 76,322 um2
   * - power (TT, workload run with standing queues)
     - 35.6 mW
     - 165.2 mW for the block
   * - static IR drop, VDD / VSS
     - 0.32% / 0.27%
     - 0.62% / 0.64%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - mutants caught, all / control (default draw)
     - 28 of 30 / 20 of 20
     - 26 of 30 / 19 of 20
   * - line / branch coverage
     - 99.1% / 98.6%
     - 99.1% / 98.7%
   * - link writes / chases in the 4,000-cycle window, lowest partition
     - 3,950 / 3,751
     - same run
   * - idle over full-load standard-cell power
     - 1.0% (0.104 of 10.0 mW)
     - 30.6% alone, 4.8% for the block (2.22 of 45.9 mW)

The ECO stage's own log in this build reports 71 cells added and 109 nets routed again, as in
the ECO record. The ECO's GDS in this build equals, byte for byte, the one built in the working checkout for the
ECO record, where the ECO'd levels' whole runs recorded the figures in ``runs/signoff.csv``; the
record check found every figure of both levels within 2% of them.

Release bars in runs of their own
---------------------------------

After the release run, the same clean clone ran the release bars once more on each handed-off
configuration, one whole run at a time, each with its own ``--out``, against the build that
``make signoff`` had left::

   signoff run signoff/qm_partition_eco.toml --release --out build/eco/release/qm_partition
   signoff run signoff/beid_qm_eco.toml --release --out build/eco/release/beid_qm

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 287 s
   PASS  bench        15 of 15 items passed, 194 s
           note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS qm_partition-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       3 of 3 items passed, 50 s
   PASS  bench        16 of 16 items passed, 191 s
           note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 89 s
   PASS  drc          3 of 3 items passed, 1493 s
           note: the deck ran on 157 of the die's 784 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1676 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS beid_qm-eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition took 22 minutes and the top 28. Each gave the figures of the release run: setup
+71.6 and +135.0 ps, hold +11.2 and +11.0 ps, power 35.6 and 165.2 mW, IR drop 0.32% and 0.64%,
mutants 28 of 30 (20 of 20) and 26 of 30 (19 of 20), coverage 99.1% and 98.6% at the partition
and 99.1% and 98.7% at the top. The top's surviving mutant 30 (``queue_table.sv:333``, a queue's
waiting flag held at 0) is one that the chase read argument makes unreachable (record *Mutant
survivors by class*, run C15).

Landing checks
--------------

``.ci/run`` passed on a clean clone of ``a1d3ebc`` (the release commit with documents only added)
with an empty environment, in about 40 minutes while the release run ran beside it at a higher
priority. Its mutant run alone took 36 minutes there, since the top's twelve bench runs take
55 to 84 s under load against sign-off's advice of 40 s.

DRC around the ECO
------------------

Sign-off's DRC runs its deck on a draw of 36 of the partition's 168 windows, and the ECO's cells
lie between x = 37 and 64 um and y = 1 and 12 um. The drc check alone ran with seeds 11 to 16 on
the working build, whose ECO'd GDS equals the release build's, each with its own ``--out``. The
windows of the release run and of these draws together cover the whole ECO area, in windows of
about 10.5 um: x = 27 to 75 um below y = 10 um and x = 27 to 66 um from y = 9 to 19 um. Every draw
passed with no marker beyond the kit's stock ones. The top's GDS differs from release 1.2's only inside the partitions, and its
release run's draw passed.

What stays open
---------------

Nothing is open at either level in sign-off, and ``signoff/pending`` holds no item. These
weaknesses stay, each written down where named:

* The mutant review draws stay under the bar for all mutants at both levels. Judged on this
  release's testbench (run C15), seeds 11, 23 and 37 give the partition 27, 21 and 22 of 30 and
  the top 25, 23 and 25 of 30, and seed 53, drawn once after the tests, the partition 24 of 30
  (15 of 20) and the top 23 of 30 (13 of 20). Seed 37's partition mutant 12
  (``queue_table.sv:443``) survives because the follow read that it stops is never asked in the
  block, as shown after the release by a proof and a check on every testbench run (record
  *Mutant survivors by class*, design review V4). The draws judge release 1.2's RTL with the
  tests by class. The patched design was judged on the default draw only.
* A clock gate that closes early (a hold count cut short, an idle report one cycle early) reaches
  no port in any run, so no testbench check can see it; the gate check's new hold rule sees a
  hold count cut short on the RTL.
* Sign-off's frozen check holds the top's ports, netlist and clock tree against release 1.2; its
  placement and wires are held by the byte comparison of ``make eco-top``, since the check
  refuses a start layout equal to the final one.
* The DRC deck samples windows of each die, as in every release.
