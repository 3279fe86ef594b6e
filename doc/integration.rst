==========================
Beid-QM integration notes
==========================

Beid-QM is delivered as one hard block, the top ``beid_qm``, which holds four
copies of the hard partition ``qm_partition`` and eight counter register
files. The chip places ``beid_qm`` as a macro, feeds it power from its bumps
on M9, and connects its ports on four edges. The partitions never meet the
chip directly, but their views are handed over as well, because the top's
views and GDS are built from them. The ports, registers and every rule at
them are given in the Beid-QM interface, and the sizes, clocking and margins
in the Beid-QM specification.


Hand-off views
==============

``make handoff THREADS=8`` builds both levels and collects the views of
each into a folder of its own, ``build/handoff/LEVEL``, where ``LEVEL`` is
``qm_partition`` or ``beid_qm``. Every file of a level comes from its final
database in that build. The partition's folder holds exactly the files that
the top's stages, views and GDS read, and the top's folder holds the top
built against them.

.. list-table:: Files in each level's hand-off folder
   :header-rows: 1

   * - File
     - View
     - Written by
   * - ``LEVEL.gds``
     - GDS with the kit's cell layouts (the top's holds the partition's own GDS
       four times)
     - the GDS merge of the final DEF
   * - ``LEVEL.def``
     - DEF of the routed level
     - the final stage
   * - ``LEVEL.v``
     - netlist, with scan and the buffers and clock tree of the layout
     - the final stage
   * - ``LEVEL.lef``
     - abstract LEF
     - a session of its own
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Liberty timing model at SS, TT and FF
     - one session per corner
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the level's own nets
     - the corner's session, which extracts them for its timing model
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode
     - one session per mode

The Liberty models are written with constraints that hold the clocks alone
(``constraints/LEVEL/views.sdc``), so that the chip's own input drivers and
derates are not counted twice. Each model carries the level's own clock tree
as its shortest and longest clock paths, and the top's models hold the
partitions' models of the same corner. The typical models are there for
power analysis. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics.

The mode constraints are those that sign-off reads
(``constraints/LEVEL/func.sdc`` and ``shift.sdc``), read on the final
database with the slow corner's parasitics and written out with every value
resolved, so they need no other file. Their port delays count from the mean
clock arrival at the level's registers and name, as ``-reference_pin``, the
register whose clock arrives nearest that mean. In the top the partitions
are abstract views there, so that register is one of the top's own. The
flow's constraints (``flow.sdc``) are a budget for the layout stages and are
not meant for the chip.

Every view in a folder comes from the same final database as its GDS.
Before it copies a level, ``make handoff`` checks that each view was written
from that database and from the inputs as they are now, and it fails on a
missing file or a failed step. The Beid-QM flow (Hand-off views) describes
the checks.


Outline, pins and layers
========================

The top's die is 282.96 x 276.48 um in its final DEF, and the partition's
133.92 x 112.32 um. Both are rectangles. The top routes signals on M1 to M7
and keeps M8 and M9 for power. The partition routes on M1 to M6.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``enq_*`` and ``enq_rsp_*``
     - 144
     - M4
   * - east
     - ``deq_*`` and ``ret_*``
     - 184
     - M4
   * - north, in the channel between the upper partitions
     - ``reg_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - 87
     - M5
   * - north, over ``u_part0`` and ``u_part1``
     - ``free_*``
     - 112
     - M7
   * - south, in the channel between the lower partitions
     - ``scan_*``
     - 41
     - M5

``clk`` sits on the north edge within 1 um of the die's vertical centre line,
right above the clock root. The partition's 271 signal pins are on its south
edge on M5, and its ``clk`` pin is at x = 66.06 um. In the top, ``u_part0``
and ``u_part1`` stand in R0 north of the spine, and ``u_part2`` and
``u_part3`` in MX south of it, so every partition's pin edge faces the spine.

.. list-table:: Port budgets, counted from the mean clock arrival at the port registers
   :header-rows: 1

   * - Ports
     - Input or output delay
   * - ``enq_*``, ``enq_rsp_*``, ``free_*``
     - 0.50 ns
   * - ``deq_*`` in, ``deq_ready``
     - 0.45 ns
   * - ``ret_*``
     - 0.56 ns
   * - ``reg_*`` (``cfg_clk``)
     - 4.0 ns
   * - ``scan_*`` (shift mode)
     - 4.0 ns

Every input is budgeted for a ``BUFx4_ASAP7_75t_R`` driver and every output
for a 10 fF load. Every top port is registered next to its pin, behind one
buffer.


Clock insertion
===============

Inside the top the clock runs from the north pin down the channel to the
clock root in the centre of the spine. There one gated branch leaves for each
partition, with one delay buffer before the partition's clock pin, and the
spine's own tree feeds the top's registers and the counter register files.
The top's tree is balanced against the partitions' own trees, as their views
give them, so that the registers on both sides of each partition boundary
see the clock within a few ps.

.. list-table:: Clock insertion in the top's final database, ps (insertion report)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - partition clock pins
     - 215 to 216
     - 126
   * - the partitions' own trees (from their views)
     - 163 to 232
     - 103 to 143
   * - partition registers
     - 378 to 448
     - 228 to 269
   * - top registers at partition ports, mean
     - 380
     - 229
   * - all top registers
     - 370 to 419
     - 221 to 248
   * - counter register file clock pins
     - 407 to 419
     - 242 to 248

The chip balances its ``clk`` against the mean insertion of the top's
registers, 381 ps at SS and 229 ps at FF, since the top's port registers are
the ones that meet the chip's own. The ``cfg_clk`` tree is small (66 to 139
ps in the top's clock report) and is asynchronous to ``clk``.

The top's clock tree record explains how the branch delay was chosen. When
the partition is rebuilt, its views change, and the top's tree and branch
delay must be built again against them.


Power
=====

The partition's supply pins are its M6 straps (``VDD`` and ``VSS``), which
run the whole core width (1.08 to 132.84 um) at a 5.4 um pitch, so the top's
M7 straps can drop vias onto them anywhere. The top's M7 straps (0.544 um at
a 10.8 um pitch) cross the partitions, and M8 and M9 straps (1.6 um at a 10
um pitch per pair) cover the die. The block is fed on M9 at the chip's bumps,
which the grid takes on a square grid of 50 um per net at an offset of 25 um,
with ``VSS`` half a pitch east of ``VDD``, and three feed points under each
16 um pad. The 50 um pitch is an assumption until the
chip's bump map is known, and a different pitch or offset needs the top's
grid built again.

The static IR drop limit of 3% per rail is shared equally between the top and
the partition (1.5% each). The partition measured 0.49% in its sign-off run
3. The top's drop has not been analysed yet.


Resets and the register port
============================

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer of their own domain, and both clocks must run during
a reset. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. While a domain is in reset
none of its ports accepts a transfer. After ``rst_n`` rises, ``deq_ready``
and ``free_ready`` rise within 8 cycles and ``enq_ready`` after the counters
have been cleared (68 cycles in the ``reset_clk`` run). The buffer allocator
must be reset with the block, because every pointer that the block held is
free again.

The register port runs a four-phase handshake on ``cfg_clk``: the requester
raises ``reg_req`` with the other fields stable, the block raises
``reg_ack``, the requester lowers ``reg_req``, and the block lowers
``reg_ack`` within two ``cfg_clk`` edges. The next request may rise once
``reg_ack`` is low. An access takes several ``cfg_clk`` cycles because it
crosses into ``clk`` and back. The testbench saw ``reg_ack`` at most 8 edges
after ``reg_req`` in its runs, and 14 for a counter read under congestion.
The requester must not time out sooner than that.


What is not signed off
======================

Neither level is signed off. Each open item is listed with its figure in the
project's pending list (``signoff/pending``), and the specification's
measured results give the rest. As this note is written, these are open:

* The partition's last recorded sign-off run (run 3) failed on one DRC marker
  of rule V0.M1.AUX.3, on an unbuffered ``scan_out[2]`` (fixed in the flow
  since, not yet through a whole run), on the mutant score (66.7% against
  85%) and on gate-level simulation from an all-ones start.
* The top has had only the slack, electrical and clock groups of sign-off
  (top run T6, against the earlier 64-queue partition). DRC, LVS, the power
  analysis, the IR drop and the routing trace have not been run on it.
* Flat timing across both levels misses hold at FF by 3.8 ps (flat timing
  check).
* The top's post-CTS setup slack is 45 ps below sign-off's, against the
  30 ps allowed (top run T6).
* The per-level layer capacitance table has not been checked against
  extraction of a rebuilt layout.
* The counter register files have no layout in the kit, so their cells in
  the top's GDS are empty, and every timing figure that passes through a
  register file rests on its typical-only model and is an estimate.
