Threshold swap for leakage
==========================

Repair sizes cells up to LVT and SLVT wherever a path is short, and never back. On the routed
layouts of commit ``d3c7ee6`` the partition kept 13.6% SLVT and 21.6% LVT with 70 ps of setup
slack left at SS, and the SLVT cells alone leak about 40 times as much as RVT at SS (AND2x2:
96.2 nW against 2.26 nW, mean over the Liberty states). We added a layout stage ``vt`` between the
repair on extracted wires and the final database at both levels (``flow/LEVEL/vt.tcl``, with the
common part in ``flow/vt/swap.tcl``). It extracts the routed database as the repair stage does,
loads SS, FF and TT together, and moves cells SLVT to LVT and LVT to RVT, highest saving first,
in batches of 200 and two rounds (a cell moved to LVT in the first round can go on to RVT in the
second).

A swap is tried only where the worst setup slack through the cell is at least the setup margin,
and kept only if, after the batch is timed again incrementally, the paths through it still hold
20 ps of setup and the level's hold margin (10 ps in the partition, 5 ps at the top), or hold no
worse than before. If the whole block then falls below a margin, because a changed pin load
slowed a neighbouring path, the rest of the batch goes back as well. The stage ends with a check
that fails it if the worst setup at SS lies below the setup margin, the worst hold at FF below
the hold margin, or any loaded corner misses. Cells on clock nets (915 in the partition, 434 at
the top) keep their threshold, since a slower tree buffer or clock gate moves every arrival behind
it. Fill and decap cells keep theirs too, because the kit's Liberty gives them no leakage. Before
any swap, the stage compares each master with its target in the kit's LEF (size, pin names and
every pin shape per layer) and fails on a difference. None was found. The DEF of the new final
database differs from the repair stage's only in the masters of 12,227 components, with every
placement and wire unchanged.

The saving that orders the swaps is the mean leakage of each cell over its Liberty states at SS.
The leakage figures below are the leakage column of ``report_power`` at SS and TT, with no
activity given, since leakage needs none. "Standard cells" leaves out the register-file macros,
whose one model leaks 1.03 mW at every corner. At the top the partitions are timing views and
count no leakage.

Margin
------

The stage times the flow's own extraction, and sign-off extracts afresh. On the layouts of
``d3c7ee6``, sign-off (``--only slack,power``) read the worst setup path at SS 10.7 ps above the
final stage in the partition (+80.7 against +70.0 ps) and 5.5 ps above at the top (+117.4 against
+111.9 ps). Release 1.1 gave 9.5 and 6.1 ps. So far, then, the flow has read worse than sign-off.
The swap brings many paths down to the margin, not only the worst one, so we took a 20 ps margin:
sign-off should read about 25 to 30 ps, and a path that correlated 20 ps the other way would
still meet. Hold keeps the margins the levels already use. The partition needs 10 ps, because
flat timing at the top reads its boundary registers' hold 4 to 6 ps worse.

Results
-------

Partition: ``make vt LEVEL=qm_partition THREADS=8`` on main's routed partition at ``d3c7ee6``,
then ``make final views``. Top: rebuilt from synthesis on the new partition views (``make final
LEVEL=beid_qm THREADS=8``, 214 s in all), so its "before" column is the rebuilt top's repair
stage, not main's top. Commit ``6f8eee1``, 8 threads.

.. code-block:: text

   vt: cells moved from SLVT: 5701
   vt: cells moved from LVT: 7541
   vt: swaps undone: 15348
   vt: leakage at slow (report_power): 1.7285 to 1.3131 mW, standard cells 0.6973 to 0.2819 mW (59.6% less)
   vt: timing after: slow setup 20.0 hold 38.0, fast setup 318.4 hold 13.1, typical setup 221.3 hold 23.9
   vt: margin check passed, slow setup at least 20 ps, fast hold at least 10 ps

.. list-table:: Threshold swap, before and after (commit 6f8eee1)
   :header-rows: 1

   * - Figure
     - Partition, before
     - Partition, after
     - Top, before
     - Top, after
   * - RVT cells
     - 33,273 (64.8%)
     - 40,814 (79.5%)
     - 13,971 (84.4%)
     - 15,612 (94.3%)
   * - LVT cells
     - 11,097 (21.6%)
     - 9,257 (18.0%)
     - 1,547 (9.3%)
     - 866 (5.2%)
   * - SLVT cells
     - 6,965 (13.6%)
     - 1,264 (2.5%)
     - 1,032 (6.2%)
     - 72 (0.4%)
   * - Cells moved (from SLVT / from LVT)
     -
     - 5,701 / 7,541
     -
     - 960 / 1,641
   * - Leakage at SS, standard cells / with macros (mW)
     - 0.6973 / 1.7285
     - 0.2819 / 1.3131
     - 0.1202 / 1.1514
     - 0.0530 / 1.0842
   * - Leakage at TT, standard cells / with macros (mW)
     - 0.1008 / 1.1320
     - 0.0325 / 1.0637
     - 0.0154 / 1.0466
     - 0.0051 / 1.0363
   * - Setup WNS at SS, swap stage (ps)
     - +70.0
     - +20.0
     - +117.6
     - +20.4
   * - Hold WNS at FF, swap stage (ps)
     - +13.1
     - +13.1
     - +10.4
     - +10.4
   * - Final stage, setup / hold (ps)
     - +70.0 / +13.1
     - +20.0 / +13.1
     - +111.9 / +9.9 (main)
     - +20.4 / +10.4
   * - Sign-off, setup / hold (ps)
     - +80.7 / +13.8
     - +21.5 / +13.4
     - +117.4 / +10.1 (main)
     - +25.3 / +10.0
   * - Sign-off leakage / total power (mW)
     - 1.1386 / 35.57
     - not finished
     - 1.0475 / 22.47 (main)
     - 1.0365 / 22.63
   * - Stage run time, 8 threads
     -
     - 89 s
     -
     - 13 s

Sign-off figures are from ``signoff run signoff/LEVEL.toml --only slack,power``: before on a copy
of main's build at ``d3c7ee6`` (1,409 s for the partition and 258 s for the top), after on the build of ``6f8eee1`` (426 s for the top at two cores; the partition's slack check passed after 1,746 s, and its power check had not finished when this record was written).

The margin check was seen to fail once. The top's stage was run by hand on its repair database
with ``SETUP_MARGIN=130``, above the block's +117.6 ps. Every batch went back, and the stage
stopped with ``FLOW FAIL: slow setup 117.6 ps is below the 130 ps margin`` (exit 1, no database
written).

On the swapped partition sign-off read setup only 1.5 ps above the final stage (+21.5 against
+20.0 ps), against 10.7 ps before the swap, and at the top 4.9 ps (+25.3 against +20.4 ps). The
gap of the old worst path did not carry over to the new ones, so the margin, not the gap, is what
keeps sign-off above 20 ps. At the top the total power rose from 22.47 to 22.63 mW, but that top
was synthesized again on the new partition views and has 527 more cells than main's, so the
figures are not a like-for-like comparison.

Not checked
-----------

Only the slack and power checks of sign-off were run, not a whole sign-off, so DRC, LVS,
electrical limits and the clock checks have not judged the swapped layouts. The kit's DRC deck
has only one threshold-layer rule (layers must not overlap), which a swap inside one footprint
can't break. Dynamic power also changes, since RVT pins have slightly different capacitance, and
sign-off's total power above shows the net effect. The stage takes fill and decap cells as they
are, about 10,000 of them LVT or SLVT in the partition, because their leakage is not modelled.

Margin bounded by the correlation target
----------------------------------------

At 20 ps the swap put sign-off 47 ps below the clock-tree stage's worst path at both levels
(partition +68.1 against +21.5 ps), against the 30 ps that the specification allows between
them, because the swap spends slack that the tree stage saw. From ``b18d632`` the setup margin is
the tree stage's worst path less 25 ps wherever that is higher than 20 ps. In the release run of
release 1.4 this margin is 43.1 ps in the partition and 63.8 ps at the top. The swap there moved
7,412 partition cells (3,717 from SLVT, 3,695 from LVT) and 2,644 top cells, cut standard-cell
leakage at SS from 0.533 to 0.291 mW in the partition and from 0.130 to 0.067 mW at the top, and
left SLVT at 2.9% and 1.1% of logic cells. Sign-off read +44.5 and +65.3 ps, 23.6 and 23.5 ps
below the tree stage, and the whole run judged the swapped layouts: DRC, LVS, electrical limits
and clocks pass at both levels.
