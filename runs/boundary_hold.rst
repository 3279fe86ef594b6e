Hold across the partition boundary
==================================

In release 1.4 flat timing read hold at FF at +2.7 ps, the top's sign-off +10.4 ps and the
partition alone +15.6 ps, where release 1.3 had the top and flat timing within 0.2 ps. We read
the worst hold paths that cross a partition pin in both directions, in flat timing of release
1.4's build (``build/checks/flat`` of the release run) and in the top's sign-off of the same
layout (its ``sta.tsv``, which holds the worst path of every endpoint), and then traced the same
paths stage by stage in our own sessions on both.

Two different things were mixed in the headline figures.

The +2.7 ps path is not a boundary path. It runs from the input port ``enq_bytes[8]`` to a
crossbar skid register at the top. Its input delay counts from the mean clock arrival at the
registers, and in flat timing the partitions' 28,200 registers, which the top's tree clocks 15
to 20 ps ahead of its own, are part of that mean. The reference register is then a queue entry in
``u_part2`` at 242.1 ps, where sign-off, which sees the partitions as views, takes a skid
register of the top at 261.4 ps. The data path is the same cell for cell, so the whole 19.3 ps
lies in the reference (+2.7 ps flat, +22.0 ps in our session of the top). The same effect reads
output paths 50 to 60 ps worse for setup in flat timing (``free_ready[3]``, +17.4 ps at SS on
the first rebuilt top).

Across the boundary, release 1.4 read:

.. code-block:: text

   into u_part0, FF   flat      g_free[0].u_free_feed.part_free_ptr[1] -> u_part0/free_ptr_q[1]    72.7 ps
                      sign-off  same start, endpoint u_part0/free_ptr[1] (the view's hold arc)  79.6 ps
   out of u_part2, FF flat      u_part2/u_count.flush_enq_bytes[6] -> g_count[2]...msg_enq_bytes[6]  52.5 ps
                      sign-off  same path through the view's clock-to-output arc              53.0 ps

Out of the partitions the views agree. Into them they read 6.9 ps high at FF and 12.5 ps at
SS. On ``free_ptr[1]`` the launch and the data up to the pin are identical in both (304.8 ps),
and the partition's clock pin sees the same top tree and spine gate (163.7 ps). The difference is
all in the view's hold arc, 57.6 ps, where the flat netlist gives 64.9 ps for the same thing: the
partition's tree to the capture register at the late derate (112.5 ps), its library hold time,
less the input buffer and three hold buffers at the early derate (54.0 ps). The views'
constraints held the clock alone, on the
reasoning that derates would otherwise be counted twice at the top. That holds for delay arcs,
but the top cannot derate a check arc, so the partition's own tree and input paths had no OCV
in any check at the pins.

We also checked the other candidates. The views are written from the final database, after the
threshold swap, and each corner in a session of its own with its own extraction. The clock tree
paths in the fast view (about 98 and 155 ps at a sharp edge, without derates) match flat timing's
own tree of each partition at the derates (93.2 ps early, 162.7 ps late). The spine gates and delay buffers
before each pin are the top's cells and are timed alike in both.

Fix
---

The views' constraints (``constraints/LEVEL/views.sdc``) now carry the sign-off derates of
``common.sdc``. The timing model writer applies them to the setup and hold arcs only. On the
unchanged partition every clock-to-output arc and both clock tree paths came out the same, and
the hold arcs rose by 7.9 to 12.5 ps at FF and 13.7 to 22.2 ps at SS (setup arcs 7.7 to 16.4 and
13.2 to 33.2 ps). The hold arc of ``free_ptr[1]`` became 66.0 ps, against 64.9 ps flat. The
top's views for the chip got the same change. With the new views on release 1.4's own top
layout, the worst path into ``u_part0`` reads 71.6 ps against 72.7 ps flat, and over the 1,000
boundary pins that have a hold path at FF, the view and flat timing differ by -0.1 ps on average
(+3.8 ps before).

New views change the top's synthesis and timing-driven placement, so the top was rebuilt from
synthesis (``make beid_qm-final beid_qm-views THREADS=8``). The new placement left a scan output
(``u_part3/scan_out[0]`` to ``scan_out[12]``) 58.2 ps at SS after the repair on extracted wires,
which the tree stage's estimate had read at +155.7 ps, and the threshold swap stopped because
the layout was already under its margin (61.9 ps, the tree stage's 86.9 ps less 25). The repair
on extracted wires at the top now aims at the swap's margin plus 5 ps. Its repair branch had never
run before and stopped on reading its own database again, which it no longer does. The rebuilt
top repaired that path to 71.2 ps, and the swap then ended at 62.0 ps.

Sign-off (``--only timing``) then read +53.6 ps at SS, 33.3 ps below the tree stage, against the
30 ps target. Its worst paths were free-pointer inputs, which it read 12.2 ps below the final
stage (``free_ptr[43]``: +65.8 ps in the flow, +53.6 ps at sign-off). Its reference register sits
8.4 ps later and its capture clock 7.8 ps later, and its input driver takes 13.1 ps more (41.8
against 28.7 ps into the port's net). The top's swap and repair on extracted wires now keep 17 ps
below the tree stage's worst path instead of 25 ps (``ae12a8b``). The repair brought the slow
corner to +75.0 ps, the swap ended at +70.0 ps with 38.1% less standard-cell leakage at SS (39.8%
with 25 ps), and sign-off read +63.4 ps, 23.5 ps from the tree stage.

Check
-----

``make flat-timing`` now also compares the worst register-to-register hold path across the
boundary, each way, with the top's sign-off run of the same layout (``FLAT_SIGNOFF``, by
default ``build/signoff/beid_qm``), and fails when they lie more than 3 ps apart at any mode and
corner, when a figure is missing or unread, when the sign-off run timed another DEF, or when a
view is newer than that run. Port paths are left out because of the reference above. Flat timing
reads the top's own nets from that sign-off run's extraction, because the flow's extraction read
the top's clock tree 4 to 8 ps faster at SS and put 3.7 ps between the two on the worst path out
of the partitions at SS, with the views agreeing.

We showed it failing twice. With views written the old way (release 1.4's ``views.sdc`` and
``views.tcl``, whose fast view is byte for byte release 1.4's) put into our build of the first
rebuilt top (``7c7541e``), a sign-off timing run on them and flat timing against it gave::

   func    fast    into      65.7      72.9    +7.2  g_free[0].u_free_feed.part_free_ptr[4]$_DFFE_PP_/QN to u_part0/free_ptr_q[4]$_DFF_P_/D
   func fast: boundary hold into the partitions 65.7 ps flat, 72.9 ps at sign-off, more than 3 ps apart
   FLAT TIMING FAIL

On release 1.4's build and sign-off, read in place, it fails into the partitions by 6.9 ps at FF
and 12.5 ps at SS.

Results
-------

Before is the release run of ``3c97363`` (release 1.4). After is our build: the partition's
layout unchanged with new views, the top rebuilt at ``ae12a8b``, the top's sign-off with
``--only timing``, and flat timing and the clock tree report at ``ae12a8b``.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.4
     - After
   * - flat hold, FF, worst path
     - +2.7 (input port)
     - +10.0
   * - boundary hold into the partitions, FF, flat / sign-off
     - +72.7 / +79.6
     - +65.7 / +64.5
   * - boundary hold out of the partitions, FF, flat / sign-off
     - +52.5 / +53.0
     - +62.9 / +63.7
   * - top sign-off hold, FF
     - +10.4
     - +11.9
   * - top sign-off setup, SS
     - +65.3
     - +63.4
   * - flat setup, SS
     - +43.1
     - +30.3 (output port)
   * - partition sign-off hold / setup
     - +15.6 / +44.5
     - unchanged layout, not run again
   * - top post-CTS setup against sign-off
     - 23.5
     - 23.5

At SS the boundary reads +159.9 / +158.9 into and +155.3 / +155.9 out of the partitions. The
top's sign-off timing (slack, corners, clocks, electrical, parasitics, constrained, exceptions
and sdc) passed, and the top's tree puts the partitions' registers 22 to 24 ps ahead of its own at
SS and 8 to 14 ps at FF (clock tree report).

What failed or was not run
--------------------------

The 17 ps room rests on one layout. Where sign-off's extraction and port drivers part further
from the flow's, the top can miss the correlation target again, and the cause of the port
driver's 13.1 ps was not traced.

Only the timing checks of sign-off ran on the rebuilt top, and nothing on the partition, whose
layout did not change. The threshold swap's leakage saving at the top and the idle power check
were not measured again beyond the swap's own report. The top's GDS was merged and its checks passed, but DRC, LVS, power, IR,
equivalence, the benches and scan shift were not run on it. Flat timing still counts port
budgets from a mean that takes in the partitions' registers, so its port paths differ from
sign-off's (above), and the flow's extraction of the top differs from sign-off's.
