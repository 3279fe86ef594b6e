Repairs of the queue count, bad direct fills and lost cells
===========================================================

Tests at the top's ports against the interface, at 48 and at 64 queues, found four defects in
the RTL of the release 1.5 candidate (``51b03c4``, record *Release 1.5 candidate*), and a fifth
in the flat timing check. Each repair below has a directed case that fails on the RTL before it
and passes after it (specification, Verification).

* **Queue count.** Under ``QUEUES`` = 64 each partition took the package default of 48 and
  dropped every packet for queues 48 to 63, while the register map took 64. Passing ``QUEUES``
  to the four instances mended the case, but sign-off builds a hardened partition's gate-level
  runs from its netlist, which has no parameter, and the partition's power and IR drop runs then
  stopped with ``Parameter not found: 'QUEUES'``. The count therefore has one source: the
  package takes ``QM_QUEUES`` when it is defined, the partitions take the package's count, and
  the top stops at elaboration when its ``QUEUES`` differs (``90e041d``). Case
  ``queues_above_48`` runs at 64 queues under ``make bench-64``, which CI runs.
* **Bad direct fill of P1.** An injected parity error on a link that filled P1 was taken and
  lost, because the table judged the write only when it filled P2. Every direct fill of P1 or
  P2 now cuts at the old tail (``526ec60``, case ``bad_fill_second_cell``).
* **Bad direct fill in a batch.** The cut set the queue to two cells whatever the batch's second
  link was, so both new cells were lost. The lost cell now drops out inside the table's link
  step, and the second cell follows the cut as the next link (``526ec60``, case
  ``bad_fill_batch``).
* **Lost cells and QUEUE_LIMIT.** Admission's per-queue occupancy fell only on dequeues, so cut,
  discarded and bad-fill cells counted against ``QUEUE_LIMIT`` until ``rst_n``. Admission now
  takes a queue's occupancy as its table length plus its cells not yet linked, and lost cells
  leave it at the table edge that drops them, as dequeued cells do (``526ec60``, case
  ``lost_cells_leave_occupancy``). The 13-bit occupancy register of each queue becomes a 4-bit
  count, and the partition synthesizes to 42,387 cells (44,622 before) at that commit.
* **Flat timing.** The flat run read the top's constraints, which derate only the counter
  macros, so the 32 link RAMs took the general 5% in place of 10%. It now applies the
  partition's register-file derates as well, and fails unless it finds both (seen failing on a
  constraint file without them).

A review of the repair while the mutant draws were traced found one more term in the new code:
after a batch whose first cell is a bad fill, the tail's end-of-packet bit was forced to 1 where
the second cell's bit belongs (``5cb0b77``). No port shows it (mutant record, Default draw
after the bad-fill repairs).

First run (63fd2da)
-------------------

A clean clone of ``63fd2da`` ran ``make signoff THREADS=8`` beside the landing checks in
5,519 s. The layouts were new (the partition's outline fell from 130.032 x 110.16 um to
127.008 x 108.0 um), and four steps failed:

.. code-block:: text

   FAIL  record       28 of 34 items passed
           fail synth_cells: 42387, recorded as 44622 (within 892)
   SIGNOFF FAIL qm_partition (not signed off): 27 passed; failed: record
   FAIL  levels       0 of 1 items passed
   FAIL  record       33 of 35 items passed
   SIGNOFF FAIL beid_qm (not signed off): 27 passed; failed: levels, record
   M6: capacitance -5.6%, limit 5%                      CORRELATION FAIL   (partition)
   M2: capacitance -8.6%, limit 5%
   M3: capacitance -6.6%, limit 5%                      CORRELATION FAIL   (top)

The record failed on the figures that the repairs moved, and the top's levels check on the
partition's verdict. The smaller outline moved the wires against the layer table. Setting
every layer to that run's extraction gave a partition whose threshold swap stopped the flow
(``slow setup 34.6 ps is below the 41.3 ps margin``, the tree stage's worst path less 25 ps),
and a top whose M5 read -6.7%. The table now takes the mean of two layouts wherever a layer
moved past 5% (``c779fd0``). Rebuilt with it, the partition read within 4.8% and the top within
3.5%, with post-CTS setup 24.6 and 17.0 ps from sign-off's. Every other step of the first run
passed, flat timing included.

Sign-off run (c779fd0)
----------------------

A clean clone of ``c779fd0`` (an empty build folder, 8 threads, an empty HOME) ran::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

from 19:36 to 20:45 UTC (4,097 s), alone on the machine. The
run recorded its figures in ``runs/signoff.csv`` (committed after it), so its record check is
not applicable. A later run judges them.

.. code-block:: text

   ==== signoff run signoff/qm_partition.toml --out build/signoff/qm_partition --record
   PASS  bench        15 of 15 items passed      (the runs took 49 s in all)
   PASS  mutants      2 of 2 items passed        (29 of 30, control 18 of 20)
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS qm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ==== signoff run signoff/beid_qm.toml --out build/signoff/beid_qm --record
   PASS  bench        16 of 16 items passed      (the runs took 53 s in all)
   PASS  mutants      2 of 2 items passed        (26 of 30, control 19 of 20)
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS beid_qm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   scan shift: 4 chains, 0 errors                SCAN SHIFT PASS
   scan shift: 20 chains, 0 errors               SCAN SHIFT PASS
   qm_partition: post-CTS 68.5 ps, sign-off 43.9 ps, difference +24.6 ps   CORRELATION PASS
   beid_qm: post-CTS 107.1 ps, sign-off 90.1 ps, difference +17.0 ps       CORRELATION PASS
   qm_partition: 49828 logic cells, 1157 spares (2.32%), 178 tie cells     SPARE CHECK PASS
   beid_qm:      16483 logic cells, 1391 spares (8.44%), 214 tie cells     SPARE CHECK PASS
   XPROP PASS, GATE CHECK PASS (12 runs), PROOF PASS, CHASE CHECK PASS, CHASE UNIT PASS
   CELL REPORT PASS, UNIT CELLS PASS
   beid_qm idles at 13.1% of its full load, limit 15%             IDLE POWER PASS
   POWER BREAKDOWN PASS
   func: setup +39.7 ps at SS, hold +11.0 ps at FF; boundary hold, flat against the top's
         sign-off: into 117.8 / 116.6 ps at SS, 46.6 / 45.5 ps at FF, out 48.9 / 49.7 ps at FF
                                                                   FLAT TIMING PASS
   signoff: every step passed

Every setup and hold figure in this record takes in paths through the register files and is an
estimate (*Beid-QM integration notes*, Register file timing).

The pictures ``qm_partition_routed_c779fd0.png`` and ``beid_qm_routed_c779fd0.png`` beside this
record show the routed levels, with the spare clusters in green. They were drawn from the working
build, whose final DEF files equal the run's byte for byte. The run's clock tree report wrote the
integration notes' clock insertion table (``doc/clock_insertion.rst``, committed after the run):
the chip balances against 444 ps at SS and 265 ps at FF. Flat setup at SS (+39.7 ps) now lies
4.2 ps under the partition's own sign-off, where the candidate's flat run, with the link RAMs at
the general 5%, read 0.1 ps under it.

Before and after
----------------

The before column is the release run of the release 1.5 candidate (``51b03c4``); the after
column is the sign-off run above.

.. list-table:: Release 1.5 candidate (before) against the repaired build (after)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Candidate ``51b03c4``
     - ``c779fd0``
   * - cells after synthesis, partition / top
     - 44,622 / 9,884
     - 42,689 / 9,852
   * - flops, partition
     - 7,042
     - 6,610
   * - placed cells, partition / top (sign-off)
     - 51,615 / 18,501
     - 51,183 / 18,600
   * - spares and tie cells, partition / top
     - 1,183 and 182 / 1,430 and 220
     - 1,157 and 178 / 1,391 and 214
   * - cell area, partition / top (sign-off)
     - 7,498.3 / 2,404.6 um2
     - 7,308.3 / 2,406.7 um2
   * - partition outline, top die
     - 130.032 x 110.16 um, 276.048 x 272.16 um
     - 127.440 x 108.0 um, 270.000 x 267.84 um
   * - utilization, partition / top (sign-off)
     - 71.3% / 84.8%
     - 72.8% / 84.9%
   * - standard-cell leakage at SS / TT, partition (threshold swap stage)
     - 0.284 / 0.033 mW
     - 0.296 / 0.035 mW
   * - standard-cell leakage at SS / TT, top (threshold swap stage)
     - 0.090 / 0.010 mW
     - 0.086 / 0.010 mW
   * - SLVT share of the final netlist, partition / top
     - 2.9% / 1.8%
     - 2.6% / 1.4%
   * - standard-cell power at full load, partition / top alone (sign-off, TT)
     - 9.27 / 5.63 mW
     - 8.80 / 5.54 mW
   * - block power at full load (top's sign-off)
     - 162.8 mW
     - 160.9 mW
   * - setup slack at SS, partition / top (estimates)
     - +44.6 / +71.7 ps
     - +43.9 / +90.1 ps
   * - hold slack at FF, partition / top (estimates)
     - +16.2 / +8.9 ps
     - +14.8 / +11.0 ps
   * - flat timing, setup at SS / hold at FF (estimates)
     - +44.5 / +6.0 ps (link RAMs at the general 5%)
     - +39.7 / +11.0 ps (link RAMs at 10%)
   * - clock insertion / skew at SS, partition (sign-off)
     - 194.1 / 42.4 ps
     - 191.4 / 41.9 ps
   * - clock insertion / skew at SS, top (sign-off)
     - 439.8 / 35.6 ps
     - 444.0 / 24.7 ps
   * - idle over full load: partition, top alone, block
     - 0.4%, 12.7%, 2.1%
     - 0.5%, 13.1%, 2.2% (limit 15%)
   * - post-CTS setup against sign-off, partition / top
     - 24.9 / 12.6 ps
     - 24.6 / 17.0 ps (limit 30 ps)
   * - worst layer capacitance against extraction, partition / top
     - within 5% / M7 -6.9%
     - 4.8% (M6) / 3.5% (M5), limit 5%
   * - static IR drop, worse rail, partition / top
     - 0.30% / 0.70%
     - 0.29% / 0.73%
   * - mutants caught, all / control, partition
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
   * - mutants caught, all / control, top
     - 27 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
   * - line / branch coverage, partition and top
     - 99.1% / 98.6%, 99.1% / 98.7%
     - 99.1% / 98.6%, 99.1% / 98.7%
   * - bench time as sign-off measured it, partition / top
     - 52 / 89 s (under load)
     - 49 / 53 s

The partition's cells after synthesis rose from 42,387 at ``526ec60`` to 42,689 at ``c779fd0``,
since synthesis reads the layer table too. The top's M7 correlation miss of the candidate is gone:
M7 reads -1.1% against the mean of ``c7d288e``.

Mutants
-------

The default draws' survivors in the new code are all in the tail's end-of-packet bit after a cut
or a bad fill, or in the after-cut step's fill terms: the top's 25 and 92 and the partition's 1
and 111. None can change a port, because the next link writes the bit before any cut can read it
(mutant record, Default draw after the bad-fill repairs). The review draws (seeds 11, 23, 37 and
73) were not run on this build.

What was not done, or stays open
--------------------------------

* The review draws were not run on the repaired RTL and testbench.
* The bench at 64 queues runs the one case written for 64 queues. The model's ``--queues 64``
  still fails two 48-queue cases, and its ``--check`` stops on that error.
* Where the testbench switches its content checks off for a partition with parity errors, it no
  longer judges on its own that the queue limit forced a drop, since lost cells leave the
  occupancy without a return. The model's cases keep an exact admission answer for every cell.
* The top's spares are 8.44% of its logic cells, above the customary 1 to 2%.
* The DRC deck samples windows of each die.
