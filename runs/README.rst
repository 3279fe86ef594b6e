Runs
====

The partition ``qm_partition`` is laid out by the flow's own stages (``make final views
LEVEL=qm_partition THREADS=8``). Every run below used 8 threads. WNS and TNS are setup figures at
the slow corner (SS), and hold is the worst hold slack over SS and FF. These and the slack figures
of the records are estimates, since they take in paths through the register files (*Beid-QM
integration notes*, Register file timing). "Met" means no negative slack, with the worst slack in
brackets where it was recorded. Area is the cell area that the stage reports, fill excluded, and
for a sign-off run the sign-off's own cell area (no fill or taps). A record of each run that
decided something sits beside this file, and the routed layout of run 9 is shown in
``qm_partition_routed.png``.

Runs 1 to 4 used the 69,400-cell netlist, runs 5 and 6 one of 59,500 cells and runs 7 to 9 one of
about 47,000 cells. All three have the same ports and behaviour.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Area (um2)
     - Record
   * - 1
     - clock tree
     - -81.1
     - -145,981
     - met
     - not routed
     - not routed
     - 13,118
     - `Register files on the clock tree <qm_partition_cts_macro_clock.rst>`_
   * - 2
     - clock tree
     - met (+24.3)
     - 0
     - met
     - not routed
     - not routed
     - 12,520
     - same record
   * - 3
     - detailed route
     - met
     - 0
     - met
     - 0
     - 1,766
     - 12,533
     - `Pin access at the register files <qm_partition_route_pin_access.rst>`_
   * - 4
     - detailed route
     - met
     - 0
     - met
     - 0
     - 17
     - 12,533
     - same record
   * - 5
     - sign-off run 1
     - met (+70.5)
     - 0
     - +10.9
     - 0
     - 11
     - 9,843
     - `Whole sign-off runs <qm_partition_signoff.rst>`_
   * - 6
     - sign-off run 2
     - met (+71.1)
     - 0
     - +11.9
     - 0
     - 8
     - 9,807
     - same record
   * - 7
     - detailed route
     - met (+38.5 after the tree)
     - 0
     - met
     - 0
     - 102
     - 9,954
     - `Pin access at the register files <qm_partition_route_pin_access.rst>`_
   * - 8
     - sign-off run 3
     - met (+68.4)
     - 0
     - +11.8
     - 0
     - 0
     - 7,601
     - `Whole sign-off runs <qm_partition_signoff.rst>`_
   * - 9
     - sign-off run 4
     - met (+78.9)
     - 0
     - +14.2
     - 0
     - 1
     - 7,664
     - same record
   * - 10
     - ECO of the router markers
     - met
     - 0
     - met
     - 0
     - 4, then 5 opens
     - not reported
     - `Router markers <qm_partition_router_markers.rst>`_
   * - 11
     - sign-off run 5
     - met (+66.1)
     - 0
     - +16.8
     - 0
     - 0
     - 7,651
     - `Whole sign-off runs <qm_partition_signoff.rst>`_, `layer RC <layer_rc_correlation.rst>`_

The sign-off runs report slack from their own extraction. Runs 1 to 4 report the flow's own
estimate at the stage reached.

Top
---

The top ``beid_qm`` is laid out by ``make final views LEVEL=beid_qm THREADS=8`` against the
partition's views. Its runs take a minute or two from synthesis to GDS, so each row is a whole
run up to the stage reached. Area here is the top's own cell area, the design area less the four
partitions and the eight counter macros. Rows T1 to T3 used the views of the placed partition
(150.3 x 127.4 um), the others its final views (146.9 x 125.3 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Area (um2)
     - Record
   * - T1
     - placement
     - -40.8
     - -117.3
     - not timed
     - not routed
     - not routed
     - 1,890
     - `scan_en into the partitions <beid_qm_scan_en.rst>`_
   * - T2
     - placement
     - met (+90.3)
     - 0
     - not timed
     - not routed
     - not routed
     - not reported
     - same record
   * - T3
     - global route
     - met
     - 0
     - met
     - stopped, 262% at the western counters
     - not routed
     - not reported
     - `Room over the counter macros <beid_qm_global_route.rst>`_
   * - T4
     - signoff slack, electrical, clocks
     - met (+106.7)
     - 0
     - +9.4
     - 0
     - 0
     - 2,241
     - `Clock tree <beid_qm_clock_tree.rst>`_, `routed top <beid_qm_routed.rst>`_
   * - T5
     - detailed route
     - met
     - 0
     - met
     - 0
     - 94
     - not reported
     - `Room over the counter macros <beid_qm_global_route.rst>`_
   * - T6
     - signoff slack, electrical, clocks
     - met (+132.1)
     - 0
     - +8.1
     - 0
     - 0
     - 2,131
     - `Routed top <beid_qm_routed.rst>`_

T7 is the whole sign-off run of the top on the 48-queue partition (`whole sign-off run <beid_qm_signoff.rst>`_):
setup +122.2 ps at SS, TNS 0, hold +10.0 ps at FF, no overflow, no router marker, cell area
2,090 um2, and static IR drop 4.75% (VDD) and 5.18% (VSS) against 1.5%.

T4 and T6 report sign-off's own extraction, the others the flow's estimate at the stage reached.

Closure runs
------------

These runs followed T7 and partition sign-off run 5. Each ran on one level with ``--only``, or
was a build compared with another, or (C10) a simulation of the RTL, and each has its record.

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
     - Record
   * - C1
     - Gated register-file clocks and a two-entry write queue on the partition: power 65.8 to
       27.0 mW, setup +72.6 ps, hold +11.8 ps, equivalence passes (``--only
       equiv,power,ir,slack,clocks,electrical``)
     - `RTL freeze <rtl_freeze.rst>`_
   * - C2
     - Two builds of one commit match from synthesis to the final stage; the GDS differed only in
       its dates. Routing signals from M2 leaves no router marker and no V0.M1.AUX.3 marker
     - `Router markers <qm_partition_router_markers.rst>`_, `route layers <qm_partition_route_layers.rst>`_
   * - C3
     - Split of T7's IR drop, and the top grid with M7 pairs over each partition's centre line and
       narrow M8 and M9 straps: 1.23% (VDD) and 1.40% (VSS) at T7's 321 mW
     - `Top IR drop <beid_qm_ir.rst>`_
   * - C4
     - scan_en timed as an input in the shift mode at both levels: every timing check passes
       (``--only timing``), worst scan_en setup +4.479 ns and hold +32.1 ps at the partition
     - `scan_en in the shift mode <shift_mode_scan_en.rst>`_
   * - C5
     - Second round of the top's layer table: M7 +4.8% against extraction (was +10.8%), post-CTS
       setup WNS 59.2 ps below sign-off's
     - `Layer RC <layer_rc_correlation.rst>`_
   * - C6
     - The first whole ``make signoff`` at ``ceadc2f``: both levels fail on the run table's old
       figures, the top's IR on feed points of the old die, and both correlations; flat timing and
       the clock tree report could not open their logs
     - `Whole run at ceadc2f <whole_run_ceadc2f.rst>`_
   * - C7
     - At 4 threads the partition's route stage left 22 markers beside two macros' pin edges, where
       an M5 macro strap stood within 1 um; with the straps 1.7 um clear, 4 and 8 threads route
       alike with none
     - `Partition routing at another thread count <qm_partition_macro_straps.rst>`_
   * - C8
     - Clock-tree stages repair setup again after hold, the partition's to 45 ps, and the top's
       layer table takes a third round on grid 2: post-CTS slack 6.7 ps (partition) and 26.3 ps
       (top) from sign-off's, every judged layer within 5% (``--only slack``)
     - `Layer RC <layer_rc_correlation.rst>`_
   * - R1
     - Release 1.0 at ``8fd5e4c`` from a clean checkout: the partition signs off, the top is open
       on its mutant score (25 of 30) and misses its M7 capacitance (-6.5%); the first attempt at
       ``f2e5db3`` found a V0.M1.AUX.3 marker at the top, which now routes from M2
     - `Release 1.0 <release_1.0.rst>`_
   * - C9
     - Fourth round of the top's layer table, from the release layout, and a 45 ps setup margin
       at the top's clock tree: every judged top layer within 3.2%, post-CTS setup 21.2 ps from
       sign-off's (30.3 ps at the old 30 ps margin), sign-off setup +135.0 ps (``--only slack``)
     - `Layer RC <layer_rc_correlation.rst>`_
   * - R2
     - Release 1.1 at ``045423d`` from a clean checkout: the partition signs off, the top is open
       on its mutant score alone (25 of 30), and every own check passes at both levels (post-CTS
       setup 21.2 ps from sign-off at the top, flat hold +11.2 ps)
     - `Release 1.1 <release_1.1.rst>`_
   * - C10
     - Clock gating rules of the specification checked on the RTL over the testbench's twelve
       runs (``make gate-check``): 660 gates, no edge in a closed cycle, 78 to 84 s at 4
       threads; each of 13 copies of the RTL with one gate held open failed in every run
     - `Clock gate check <gate_check.rst>`_
   * - C11
     - The workload run with standing queues (``--only design,bench``): 1,536 cells per partition
       first, then 1.000 enqueues and 1.000 dequeues per cycle at latency 4 with 3,955 link
       writes and 3,744 chases in the 4,000-cycle window, where the old run wrote none; the old
       traffic became the shallow run
     - `Workload with standing queues <backlog_workload.rst>`_
   * - C12
     - Directed cases and two bench tasks by class of surviving mutant: the top's default draw
       catches 26 of 30 (control 19 of 20) and its mutant row leaves the pending list, the
       partition stays at 28 of 30 (20 of 20); seed 11 gives 25 of 30 at both levels (16 and 17
       of 20); the twelve runs about 38 s (``--only bench,coverage,mutants``, ``--only mutants
       --seed 11``)
     - `Mutant survivors by class <mutants_classes.rst>`_
   * - R3
     - Release 1.2 at ``d64b6db``: the same layouts as release 1.1 with the new verification;
       both levels pass the release bars, the top's mutants 26 of 30 on the default draw, power
       35.7 mW per partition and 165.6 mW for the block with standing queues, IR 0.32% and
       0.64%; DRC draws with further seeds clean; review draws of the mutants under the bar
     - `Release 1.2 <release_1.2.rst>`_
   * - C13
     - ``PEAK_HELD_CELLS`` in the model and the testbench: every read judged against the held
       count since its load, first reads after each reset, a partition filled to 4,096 cells;
       eight faulty copies of the register each fail; the top's default draw 26 of 30 (control
       19 of 20), the partition's 28 of 30 (20 of 20), on the patched design
     - `PEAK_HELD_CELLS <peak_held_cells.rst>`_
   * - C14
     - Tests by class for the review draws of seeds 23 and 37: cuts meeting middle cells and a
       discarded link beside the second chase read, random traffic with parity errors on one
       macro per bank, every queue past 256 cells, dropped-byte counts at rest and a hold rule
       in the gate check. Default draws still pass (28 and 26 of 30); review draws stay under
       the bar (partition 21 and 22, top 23 and 25 of 30), and seed 37's partition mutant 12
       survives
     - `Mutant survivors by class <mutants_classes.rst>`_
   * - E1
     - The ECO of release 1.3 on release 1.2's routed partition (``make eco-partition``,
       ``eco-top``): 71 cells added, none moved, 126 nets routed again, abstract and the top's
       layout unchanged; whole sign-off runs of both ECO'd levels pass (partition 29 checks, top
       30), setup +71.6 and +135.0 ps, hold +11.2 and +11.0 ps, power 35.6 and 165.2 mW
     - `ECO: PEAK_HELD_CELLS <eco_peak_held_cells.rst>`_
   * - R4
     - Release 1.3 at ``5789ec7``: release 1.2 rebuilt to its own GDS, the ECO applied, and both
       handed-off levels pass the release bars inside ``make signoff`` (partition 30 checks,
       top 31 with frozen, levels and record) and again in runs of their own; every own check
       passes on the ECO's build
     - `Release 1.3 <release_1.3.rst>`_
   * - C15
     - Chase reads after a dequeue pair: ``make chase-proof`` proves on the arbiter from reset
       that two dequeues reach a partition only with none in the next cycle (eqcheck, about
       3 s), and ``make chase-check`` finds in all twelve testbench runs no follow read, no
       second held read and no chase data at a queue short of two known cells (960 cycles with
       a held read, 88,807 chase data); both fail on an arbiter that keeps two requests. Seed
       37's partition mutant 12 and 12 more review-draw survivors are unreachable from the
       ports. The six review draws judged again at ``94cd17e``: partition 27, 21 and 22 of 30,
       top 25, 23 and 25 of 30
     - `Mutant survivors by class <mutants_classes.rst>`_
   * - C16
     - A directed case on every queue: a parity cut meets lane 1's dequeue while lane 0 dequeues
       the queue before, so the cancelled read is the chase unit's second pick. The top's
       seed-37 control mutant 94 fails on it; that draw gives 25 of 30 and 17 of 20 at
       ``54daef0`` (was 16 of 20). The twelve runs took 67 s in sign-off's bench check
     - `Mutant survivors by class <mutants_classes.rst>`_
   * - C17
     - The chase change at ``678a7fa``: ``make chase-proof`` and ``make chase-check`` (check of
       ``f665afc``) pass, with no dequeue after a pair at any partition's pins, no second kept
       read and no chase data short of two known cells over 41,474 pairs, 1,174 cycles with a
       held read and 89,435 chase data; both fail on an arbiter that lets a dequeue follow a
       pair. The partition synthesizes to 44,622 cells (was 45,519). Sign-off's bench and
       coverage checks, the gate and four-state checks pass, and the default mutant draw gives
       29 of 30 and 19 of 20
     - `Mutant survivors by class <mutants_classes.rst>`_
   * - C18
     - Directed reads of the chase unit with the link RAM (``make chase-unit`` at ``413d7f6``):
       32 held reads whose entry waits in the write queue or lands at their edge take the
       written entry (16 with the write still queued after it), resets on held, paired and lone
       reads leave no chase data after them and the reads that follow work, and reads from
       corrupt data are dropped or cancelled while the held read beside them arrives. 1,136
       cycles in 0.3 s; fails on a held read not compared with the waiting writes and on four
       other bad copies of the chase unit
     - `Mutant survivors by class <mutants_classes.rst>`_
   * - C19
     - Spine clock gates on the top: the top alone idles at 11.0% of full load (0.630 of
       5.70 mW, was 30.8%), the block at 2.4% (was 4.9%); the rebuilt top's final stage gives
       setup +120.9 ps and hold +9.8 ps; bench, coverage, gate check and four-state run pass
     - `Top idle power and the spine gates <top_idle_gating.rst>`_
   * - C20
     - Standard-cell power by group and unit and cells per unit, on the build at ``d3c7ee6``
       (release 1.3's design laid out again): partition 9.91 mW under the workload and
       0.119 mW idle, queue table 4.48 mW and 24,143 cells; top alone 5.73 and 1.77 mW, 1.08 mW
       of the idle figure in the clock tree (``make power-breakdown``, ``make unit-cells``)
     - `Power breakdown <power_breakdown.rst>`_
   * - C21
     - Threshold swap stage on the routed databases at ``6f8eee1``, margin 20 ps: partition
       standard-cell leakage at SS 0.697 to 0.282 mW, SLVT 13.6% to 2.5%; sign-off then read
       47 ps below the clock-tree stage at both levels, so the margin became the tree stage's
       worst path less 25 ps (43.1 ps in the partition of the chase change, ``b18d632``)
     - `Threshold swap for leakage <vt_recovery.rst>`_
   * - C22
     - Queue table clock gating, three structures to the partition's final database at
       ``6918541``: entry gates with inferred gates 9.64 mW under the workload, entry gates
       only 8.82 mW with 1,762 more cells, inferred gates only 11.46 mW; the first is kept for
       the release's cell goal (``make gate-levels``, ``make power-breakdown``)
     - `Queue table clock gating <qm_partition_gating.rst>`_
   * - C23
     - Review draws of seeds 11, 23 and 37 on the RTL of release 1.4 with the locked testbench:
       partition 29, 22 and 25 of 30 (18, 18 and 14 of 20), top 26, 23 and 25 of 30 (16, 18 and
       16 of 20); seed 61 drawn once at the end on ``3c97363``: partition 27 of 30 (15 of 20),
       top 26 of 30 (17 of 20), both bars met; survivors listed by class
     - `Mutant survivors by class <mutants_classes.rst>`_
   * - C24
     - Hold across the partition boundary: the views' hold arcs left out OCV and read 6.9 ps high
       into the partitions at FF; with the derates in the views' constraints and the top rebuilt
       (``ae12a8b``), flat timing and the top's sign-off (``--only timing``) agree within 1.2 ps
       each way at SS and FF, and flat timing fails beyond 3 ps. The top's swap keeps 17 ps below
       the tree stage (was 25), which put post-CTS setup 23.5 ps from sign-off's (33.3 with 25)
     - `Hold across the partition boundary <boundary_hold.rst>`_
   * - C25
     - Spare cells at both levels (``3cdaf28``, built from release 1.4's stages before the new
       ``spares`` stage): partition 91 clusters, 1,183 spares (2.4% of its logic cells), top 110
       clusters, 1,430 spares (8.5%), every logic cell within 11.21 um of a cluster against
       12.5 um; ``make spare-check`` passes and fails on four bad inputs; sign-off with
       ``--only`` passes every check run at both levels (DRC and LVS included, setup +44.6 and
       +86.6 ps, hold +16.2 and +10.9 ps); scan shift passes at both levels
     - `Spare cells <spare_cells.rst>`_
   * - C26
     - Shorter bench and cases for the reachable classes of C23, RTL of release 1.4: partition's
       runs 710 to 410 us simulated (62 to 54 s), top's 710 to 743 us; default draws unchanged
       at ``da41e85`` (partition 29 of 30 and 19 of 20, top 27 of 30 and 18 of 20); seed 37
       partition 25 of 30 and 16 of 20 (``da41e85``), top 25 of 30 and 17 of 20 (``1140e71``);
       seed 23 partition 22 of 30 and 18 of 20 (``da41e85``), top 24 of 30 and 18 of 20
       (``1140e71``); the review bars for all mutants are still missed by one to three
     - `Mutant survivors by class <mutants_classes.rst>`_
   * - C27
     - Top's M7 wire capacitance, fifth and sixth rounds: the candidate's top read M7 at -6.9%
       against the table's 0.1692 fF/um; with that layout's 0.1817 the rebuilt top read +7.3%
       (0.1693); with the mean, 0.1755, it reads +3.3%, post-CTS setup 20.1 ps from sign-off's
       (``--only slack``: +72.1 ps, hold +9.8 ps), flat timing and the spare check pass
       (working build at ``c7d288e``)
     - `Release 1.5 candidate <release_1.5.rst>`_
   * - R5
     - Release 1.4 at ``3c97363`` from a clean checkout (``make signoff THREADS=8
       SIGNOFF_FLAGS=--release``): both levels SIGNOFF PASS with the release's goals (partition
       44,622 cells, 9.37 mW; top 5.66 mW), every own check passes (idle: block 2.0%, partition
       0.4%, top alone 12.3%; post-CTS 23.6 and 23.5 ps from sign-off; flat hold +2.7 ps)
     - `Release 1.4 <release_1.4.rst>`_
   * - R6
     - Release 1.5 candidate at ``51b03c4`` from a clean checkout (``make signoff THREADS=8
       SIGNOFF_FLAGS=--release``): both levels SIGNOFF PASS (partition +44.6 / +16.2 ps, top
       +71.7 / +8.9 ps), every own check passes but the top's correlation (M7 -6.9%, limit 5%);
       spare check, idle (block 2.1%), scan shift and mutant draws in the record
     - `Release 1.5 candidate <release_1.5.rst>`_
   * - C28
     - Repairs of the queue count, bad direct fills and lost cells, first whole run at ``63fd2da``
       from a clean checkout: the partition's outline falls to 127.008 x 108.0 um (42,387 cells);
       both sign-offs fail only on the record (and the top on the partition's verdict);
       correlation misses at both levels (partition M6 -5.6%, top M2 -8.6%, M3 -6.6%); a table
       from that run's extraction stops the partition's threshold swap (34.6 against a 41.3 ps
       margin) and reads the top's M5 at -6.7%; the mean of two layouts reads within 4.8% and
       3.5%
     - `Repairs of the queue count, bad direct fills and lost cells <repairs_parity_admission.rst>`_
   * - R7
     - Sign-off run at ``c779fd0`` from a clean checkout (``make signoff THREADS=8
       SIGNOFF_FLAGS=--record``), not a release: both levels SIGNOFF PASS (partition +43.9 /
       +14.8 ps, 42,689 cells, 8.80 mW; top +90.1 / +11.0 ps, 5.54 mW), every own check passes
       (idle: block 2.2%; post-CTS 24.6 and 17.0 ps from sign-off; flat +39.7 / +11.0 ps, boundary within 1.2 ps)
     - `Repairs of the queue count, bad direct fills and lost cells <repairs_parity_admission.rst>`_
