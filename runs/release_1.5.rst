Release 1.5 candidate
=====================

The candidate for release 1.5 is commit ``51b03c4`` on ``main``. It keeps the RTL of release 1.4
and adds to it:

* spare cells at both levels, placed by a new ``spares`` stage between global placement and
  legalization and held to their plan by ``make spare-check`` (specification, chapter Spare
  cells; record *Spare cells*);
* the on-chip variation derates in the constraints of the partition's timing views, so that the
  top's sign-off and flat timing agree on hold across the boundary, and a flat timing check that
  holds them to 3 ps of each other (record *Hold across the partition boundary*);
* the integration notes' clock insertion table, written by the clock tree report;
* a reference model whose chase reads follow the specification (two read requesters, one held
  read);
* a shorter partition bench and three new directed cases for reachable survivor classes, and the
  review draws judged again (mutant record, section Review draws of release 1.4 judged again).

**The candidate is not declared release 1.5.** Its release run passed both sign-offs and every
own check but one: the top's wire capacitance on M7 read 6.9% below the flow's table, against
the 5% correlation target. Release 1.4 remains the latest release.

Release run (51b03c4)
---------------------

A clean clone of ``51b03c4`` (an empty build folder, 8 threads, no HOME) ran::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

beside the landing checks and mutant draws on the same machine, from 07:44 to 09:47 UTC.
The target built both levels from the checkout, ran ``signoff run --release`` on each with its
own ``--out``, and then ran the project's own checks.

.. code-block:: text

   ==== signoff run signoff/qm_partition.toml --out build/signoff/qm_partition --release
   PASS  bench        15 of 15 items passed      (the runs took 52 s in all)
   PASS  mutants      2 of 2 items passed        (29 of 30, control 19 of 20)
   PASS  goals        4 of 4 items passed
   PASS  record       34 of 34 items passed
   SIGNOFF PASS qm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check gds: PASS
   ==== signoff run signoff/beid_qm.toml --out build/signoff/beid_qm --release
   PASS  bench        16 of 16 items passed      (the runs took 89 s in all)
   PASS  mutants      2 of 2 items passed        (27 of 30, control 18 of 20)
   PASS  goals        5 of 5 items passed
   PASS  record       35 of 35 items passed
   SIGNOFF PASS beid_qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift: 4 chains, 0 errors                SCAN SHIFT PASS
   scan shift: 20 chains, 0 errors               SCAN SHIFT PASS
   qm_partition: post-CTS 69.5 ps, sign-off 44.6 ps, difference +24.9 ps   CORRELATION PASS
   beid_qm: post-CTS 84.3 ps, sign-off 71.7 ps, difference +12.6 ps
            M7 3.5% of the wire, flow 0.1692 fF/um, extraction 0.1817 fF/um
            M7: capacitance -6.9%, limit 5%      CORRELATION FAIL
   qm_partition: 50230 logic cells, 1183 spares (2.36%), 182 tie cells   SPARE CHECK PASS
   beid_qm:      16339 logic cells, 1430 spares (8.75%), 220 tie cells   SPARE CHECK PASS
   XPROP PASS, GATE CHECK PASS, PROOF PASS, CHASE CHECK PASS, CHASE UNIT PASS
   CELL REPORT PASS, UNIT CELLS PASS
   beid_qm idles at 12.7% of its full load, limit 15%             IDLE POWER PASS
   POWER BREAKDOWN PASS
   func: setup +44.5 ps at SS, hold +6.0 ps at FF; boundary hold, flat against the top's
         sign-off: into 55.9 / 55.1 ps, out 50.5 / 51.1 ps at FF (0.8 ps apart at most)
                                                                   FLAT TIMING PASS
   signoff: failed steps:
     make correlation LEVEL=beid_qm THREADS=8

Every setup and hold figure in this record takes in paths through the register files and is an
estimate (*Beid-QM integration notes*, Register file timing).

Spare cells
-----------

Both levels carry the plan of the specification's chapter Spare cells: clusters of 13 spares
(two INVx2, two NAND2x1, NOR2x1, NAND3x1, AOI21x1, AOI22x1, AO22x1, XOR2x1 and BUFx4 at LVT,
two SDFHx1 at RVT) with a TIELOx1 and a TIEHIx1 of their own, every input tied low and every
output open, fixed from the spares stage on. The spare check of the release run found every
logic cell within 12.5 um of a cluster centre (partition 10.96 um, top 11.21 um) and every spare
and tie cell where the spares stage put it.

.. list-table:: Spares by type, each level (spare check of the release run)
   :header-rows: 1

   * - Cell
     - ``qm_partition``
     - ``beid_qm``
   * - INVx2, NAND2x1, SDFHx1 (two a cluster)
     - 182 each
     - 220 each
   * - NOR2x1, NAND3x1, AOI21x1, AOI22x1, AO22x1, XOR2x1, BUFx4
     - 91 each
     - 110 each
   * - TIELOx1, TIEHIx1
     - 91 each
     - 110 each
   * - clusters, spares, tie cells
     - 91, 1,183, 182
     - 110, 1,430, 220

The pictures ``qm_partition_routed_51b03c4.png`` and ``beid_qm_routed_51b03c4.png`` beside this
record are the routed levels with the spare clusters highlighted in green: the top's from the
release run, the partition's from the working build, whose final DEF equals the release run's
byte for byte.

Before and after
----------------

The before column is the release run of release 1.4 (``3c97363``, record *Release 1.4*); the
after column is the release run above.

.. list-table:: Release 1.4 (before) against the release 1.5 candidate (after)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Candidate ``51b03c4``
   * - cells after synthesis, partition / top
     - 44,622 / 9,883
     - 44,622 / 9,884
   * - placed cells, partition / top (sign-off)
     - 
     - 51,615 / 18,501
   * - spares and tie cells, partition / top
     - none
     - 1,183 and 182 / 1,430 and 220
   * - cell area, partition / top (sign-off)
     - 7,297.6 / 2,214.1 um2
     - 7,498.3 / 2,404.6 um2
   * - die area, partition / top
     - 14,324 / 75,129 um2
     - 14,324 / 75,129 um2 (outlines unchanged)
   * - utilization, partition / top (sign-off)
     - 
     - 71.3% / 84.8%
   * - utilization at the final stage, partition / top (with spares and without, spare record)
     - 70% / 85%
     - 71% / 85%
   * - standard-cell leakage at SS / TT, partition (threshold swap stage)
     - 0.291 / 0.034 mW
     - 0.284 / 0.033 mW
   * - standard-cell leakage at SS / TT, top (threshold swap stage)
     - 0.067 / 0.007 mW
     - 0.090 / 0.010 mW
   * - SLVT share of the final netlist, partition / top
     - 2.9% / 1.1%
     - 2.9% / 1.8%
   * - standard-cell power at full load, partition / top alone (sign-off, TT)
     - 9.37 / 5.66 mW
     - 9.27 / 5.63 mW
   * - block power at full load (top's sign-off, register files and partitions included)
     - 163.2 mW
     - 162.8 mW
   * - standard-cell power in idle, partition / top alone (idle power check)
     - 0.042 / 0.714 mW
     - 0.040 / 0.730 mW
   * - idle over full load: partition, top alone, block
     - 0.4%, 12.3%, 2.0%
     - 0.4%, 12.7%, 2.1% (limit 15%)
   * - setup slack at SS, partition / top (estimates)
     - +44.5 / +65.3 ps
     - +44.6 / +71.7 ps
   * - hold slack at FF, partition / top (estimates)
     - +15.6 / +10.4 ps
     - +16.2 / +8.9 ps
   * - flat timing, setup at SS / hold at FF (estimates)
     - +43.1 / +2.7 ps
     - +44.5 / +6.0 ps
   * - worst boundary hold at FF, flat against the top's sign-off
     - into the partitions 72.7 / 79.6 ps (6.9 apart)
     - into 55.9 / 55.1 ps, out 50.5 / 51.1 ps (0.8 apart at most, goal 3)
   * - clock insertion / skew at SS, partition (sign-off)
     - 194.3 / 27.8 ps
     - 194.1 / 42.4 ps
   * - clock insertion / skew at SS, top (sign-off)
     - 463.9 / 27.9 ps
     - 439.8 / 35.6 ps
   * - post-CTS setup against sign-off, partition / top
     - 23.6 / 23.5 ps
     - 24.9 / 12.6 ps (limit 30 ps)
   * - worst layer capacitance against extraction, partition / top
     - 4.3% / 4.5%
     - within 5% / M7 -6.9% (limit 5%)
   * - static IR drop, worse rail, partition / top
     - 0.34% / 0.70%
     - 0.30% / 0.70%
   * - line / branch coverage, partition and top
     - 99.1% / 98.6%, 99.1% / 98.7%
     - 99.1% / 98.6%, 99.1% / 98.7%
   * - bench time as sign-off measured it, partition / top
     - 72 to 92 s
     - 52 / 89 s (under load)

The clock skew rose at both levels. The spares stand fixed in the rows before the tree is built,
and the tree builder then places its buffers around them. The clocks check still passes, and
hold at FF stays positive at both levels. The top's swap now keeps 17 ps, not 25, below the tree
stage's worst path, so it leaves more LVT and SLVT cells than in release 1.4, which is most of
the top's rise in leakage. The top's spares add about 16 uW at SS, by the Liberty means.

Mutants
-------

Every draw below ran on the candidate's testbench and RTL (the top's seeds 23 and 37 at
``1140e71``, whose testbench and cases equal the candidate's; the others at ``51b03c4``), with
``signoff run signoff/LEVEL.toml --only mutants --seed S``.

.. list-table:: Mutant draws, caught (all, control); the release 1.4 testbench in brackets
   :header-rows: 1

   * - Draw
     - ``qm_partition``
     - ``beid_qm``
   * - default (release run)
     - 29 of 30, 19 of 20 (same)
     - 27 of 30, 18 of 20 (same)
   * - seed 11
     - 29 of 30, 18 of 20 (same)
     - 26 of 30, 16 of 20 (same)
   * - seed 23
     - 22 of 30, 18 of 20 (same)
     - 24 of 30, 18 of 20 (23, 18)
   * - seed 37
     - 25 of 30, 16 of 20 (25, 14)
     - 25 of 30, 17 of 20 (25, 16)
   * - seed 73 (once, at the end)
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20

Seeds 11 and 73 meet both bars at both levels, as do the default draws. Seeds 23 and 37 stay
under the bar for all mutants (85%) at both levels. Every control bar (70%) is met. The
partition's seed-37 mutant 97 (the length classes during a discard) is reachable and still
survives the bad-fill case. The
survivors are in the mutant record by class. Of the partition's seed-23 survivors, the reachable
ones are two (13 and 20), so that draw can reach 24 of 30 at most.

What was not done, or stays open
--------------------------------

* The top's M7 wire capacitance misses the 5% correlation target (-6.9%). M7 carries 3.5% of the
  top's wire, and its extracted capacitance moves with the layout: a fifth round that set the
  table to this layout's 0.1817 fF/um gave a layout whose M7 read 0.1693 (+7.3%). The sixth
  round, committed as ``c7d288e``, takes the mean of the two (0.1755 fF/um). The top rebuilt with
  it in the working build reads M7 at +3.3% and post-CTS setup 20.1 ps from sign-off's
  (``signoff run --only slack``: +72.1 ps setup, +9.8 ps hold, estimates), and flat timing and
  the spare check pass on it. The partition does not change. A release run from a clean checkout of that
  commit is still to be made; it did not fit in this round of work.
* Review draws 23 and 37 stay under the bar for all mutants at both levels.
* The top's bench takes 89 s and the partition's 52 s in the release run, against the 40 s that
  sign-off advises. The top replays each every-queue case on every copy of the partition.
* A bad direct fill that meets a second cell of the same queue in one cycle: the RTL loses both
  cells, and the model keeps the second. The interface can be read both ways, so no case was
  committed for it, and the top's seed-23 mutant 27 survives.
* The top's spares are 8.75% of its logic cells, above the customary 1 to 2%, because the reach
  of 12.5 um has to cover the top's thin logic along the spine and the channels.
* No metal fix was tried on a spare.
* ``make signoff`` ran ``signoff run --release`` on each level inside the release run, each with
  its own ``--out``; the two were not repeated as separate commands.
* The DRC deck samples windows of each die.

The clock tree report of this run wrote the integration notes' clock insertion table
(``doc/clock_insertion.rst``, committed after the run): the chip balances against 440 ps at SS
and 260 ps at FF. The worst flat hold path at FF (+6.0 ps) is an input port path, whose input
delay counts from a mean arrival that takes in the partitions' registers (record *Hold across
the partition boundary*).
