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


Changes after release 1.4
=========================

The current build changes the partition's RTL, so both layouts are built
again and every hand-off file changes. What the chip sees:

.. list-table:: Changes at the block's edge against release 1.4
   :header-rows: 1

   * - Item
     - Release 1.4
     - Current build
   * - top die (``beid_qm``)
     - 276.048 x 272.16 um (75,129 um2)
     - 270.000 x 267.84 um (72,317 um2)
   * - partition outline (``qm_partition``)
     - 130.032 x 110.16 um
     - 127.440 x 108.00 um
   * - top pins
     - 568 signal pins
     - the same ports and edges, placed again for the smaller die
   * - bumps and feed points
     - 50 um grid from (25, 25) um
     - the same grid, cut to the smaller die (1,200 VDD and 1,200 VSS feed
       points)
   * - spare cells
     - none
     - clusters of 13 spares at both levels (Beid-QM specification, Spare
       cells), fixed and tied off

The partitions are hardened at one queue count, which the macro
``QM_QUEUES`` sets for every source file (48 when it is not defined), and
the top's ``QUEUES`` must equal it. An injected parity error now cuts a queue
on any link that fills P1 or P2 directly, the second cell of a batch is
linked behind such a cut, and lost cells no longer count against their
queue's ``QUEUE_LIMIT`` (Beid-QM interface, Parity errors). No port
changes its width or timing. The chip's floorplan, pin assignment, bump map and routing
blockages must be taken again from the new LEF and DEF.


Release 1.4
===========

Release 1.4 recovers power and area at both levels and rebuilds both layouts
from the RTL, so every hand-off file changes. What the chip sees:

.. list-table:: Changes at the block's edge against release 1.3
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - top die (``beid_qm``)
     - 276.048 x 276.48 um (76,322 um2)
     - 276.048 x 272.16 um (75,129 um2)
   * - partition outline (``qm_partition``)
     - 130.032 x 112.32 um
     - 130.032 x 110.16 um
   * - top pins
     - 568 signal pins
     - the same ports and edges, placed again for the lower die; west and
       east pins move with the spine
   * - bumps and feed points
     - 50 um grid from (25, 25) um
     - the same grid, cut to the lower die (1,305 VDD and 1,200 VSS feed
       points)
   * - registers
     - index 7 of each partition is ``PEAK_HELD_CELLS``
     - unchanged, now built from the RTL rather than as an ECO

``PEAK_HELD_CELLS`` (word addresses 0x4007, 0x4107, 0x4207 and 0x4307) holds
the largest ``HELD_CELLS`` since reset or since the last write to it. A write
of any data loads it with the current ``HELD_CELLS``, so software clears it at
the start of a measurement by a write and reads it at the end (Beid-QM
interface, Registers).

Inside the block, a partition now relies on a rule at its dequeue inputs: a
cycle with two dequeues is followed by a cycle with none. The top's dequeue
arbiter guarantees it, so nothing changes at the chip's ports. It matters
only to anyone who drives a partition from other logic (Beid-QM interface,
partition ports).

The top's spine registers now sit behind clock gates of their own, and both
levels went through a threshold swap toward RVT, so the Liberty models' power
and the timing arcs differ from release 1.3's. The chip's floorplan, pin
assignment, bump map and routing blockages must be taken again from the new
LEF and DEF.

Hand-off views
==============

``make handoff THREADS=8`` builds both levels and collects the views of each
into a folder of its own, ``build/handoff/LEVEL``, where ``LEVEL`` is
``qm_partition`` or ``beid_qm``. Every file of a level comes from its final
database in that build (``build/LEVEL/final``). The partition's folder holds exactly the files that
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

The Liberty models are written with constraints that hold the clocks and the
on-chip variation derates (``constraints/LEVEL/views.sdc``). The model writer
applies the derates to the setup and hold arcs only, so a model's hold arc
carries the level's own tree and input paths with their variation, while the
clock-to-output arcs stay nominal and take the chip's own derates. No driving
cell is set, so the chip's input drivers are not counted twice. Each model carries the level's own clock tree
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

The top's die is 270.000 x 267.84 um (72,317 um2) and the partition's
127.440 x 108.00 um (13,764 um2), both rectangles, in the final DEF files of
the current build. The partition routes signals on M2 to M6
and leaves M1 to the cells' pins and rails. The top routes signals on M1 to
M7 and keeps M8 and M9 for power. Its M8 and M9 straps lie at minimum
spacing over the whole die, so no chip wire can cross the block on them.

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
edge on M5, and its ``clk`` pin is at x = 62.796 um. In the top, ``u_part0``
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
partition, with delay buffers before the partition's clock pin, and the
spine's own tree feeds the top's registers and the counter register files.
The top's tree is balanced against the partitions' own trees, as their views
give them.

The table below is written by the clock tree report (``make clock-tree-report``)
from flat timing of the top with the partitions' own netlists, so it shows
where each partition's tree really puts its registers. The caption names the
run that wrote it.

.. include:: clock_insertion.rst

The longest paths of each partition's own tree end at its register files,
whose clocks pass a clock gate of their own.

The top's clock tree record explains how the branch delay was chosen. When
the partition is rebuilt, its views change, and the top's tree and branch
delay must be built again against them.


Register file timing
====================

The link RAMs of each partition (``fakeregfile_128x64``) and the counter RAMs
of the top (``fakeregfile_64x64``) are timed on the kit's models. The kit gives
each a typical view only (0.7 V, 25 C), with flat tables. Read data follows
``rclk`` by 218 ps, and every input needs 50 ps of setup and 50 ps of hold, at
every slew from 9 to 227 ps and every load from 5 to 500 fF. Both
levels' constraints reuse that view at SS and FF and derate the register
files' own delays by 1.10 late and 0.90 early, in place of the general 5%.
The derate reaches the read access alone, so the 50 ps checks stay as the
model gives them. Every setup and hold figure of either level, and of flat
timing, takes in paths through the register files and is therefore an
estimate. The real memories must meet the timing below at SS and at FF alike,
since that is what those figures assume.

.. list-table:: Register file timing assumed at SS and at FF, both macros, ps
   :header-rows: 1

   * - Arc
     - Kit model
     - Derate
     - Timed
   * - ``rclk`` to ``rdata_out``, latest (setup paths)
     - 218
     - 1.10
     - 239.8
   * - ``rclk`` to ``rdata_out``, earliest (hold paths)
     - 218
     - 0.90
     - 196.2
   * - setup of ``raddr_in`` and ``ren_in`` to ``rclk``
     - 50
     - none
     - 50
   * - setup of ``waddr_in``, ``wdata_in``, ``wmask_in`` and ``wen_in`` to
       ``wclk``
     - 50
     - none
     - 50
   * - hold of every input
     - 50
     - none
     - 50

Because the tables are flat, the slews and loads of the layout do not move
these values. In the layouts named below, the clock pins see 36 to 42 ps
of slew at SS, the inputs up to 204 ps (the write mask of the link RAMs), and
the read data drives at most 11.4 fF. Flat timing applies the partition's
derate to the link RAMs as well, beside the top's constraints.

The 10% is the budget we hold the real memories to, not a property of the
kit's models. We did not derive it from the kit's corners. It is the derate
that sign-off requires on an instance with a typical view only. The kit's own
cells move much further. At the first point of their ``cell_rise`` tables the
RVT ``DFFHQNx1``, ``BUFx4`` and ``INVx1`` slow by 1.47, 1.41 and 1.44 from TT
to SS, and speed up to 0.72, 0.76 and 0.75 at FF. A register file that slowed
like them would read in 307 to 320 ps at SS, or 323 to 336 ps with the general
5%. That is 83 to 96 ps later than the 239.8 ps timed, more than the slack
that either level keeps on its paths from read data (below).

.. list-table:: Slack at the register files, ps
   :header-rows: 1

   * - Paths
     - ``fakeregfile_128x64`` (partition)
     - ``fakeregfile_64x64`` (top)
   * - from read data, setup at SS
     - +44.6 (to a queue entry's tail pointer), +44.6 to +51.0 over the
       eight macros
     - +78.9 (to a counter's read word), +78.9 to +86.9 over the eight
       macros
   * - chase loop, read data to read address, setup at SS
     - +62.0
     - no such loop
   * - to ``raddr_in`` / ``ren_in``, setup at SS
     - +54.5 / +111.9
     - +569.2 / +624.5
   * - to ``waddr_in`` / ``wdata_in`` / ``wmask_in`` / ``wen_in``, setup at SS
     - +177.4 / +63.2 / +62.3 / +304.0
     - +217.6 / +89.1 / tied high / +357.3
   * - to any input, hold at FF
     - +44.7 (``wdata_in``)
     - +32.6 (``wdata_in``)
   * - from read data, hold at FF
     - +266.2
     - +148.2

The figures come from ``signoff run --only slack`` on each level of a build
of ``b1a9aa4``, in which the partition is unchanged since the release 1.5
candidate and the top is built with the M7 table of ``c7d288e`` (setup +44.6
/ +72.1 ps, hold +16.2 / +9.8 ps). The rows on the inputs are the worst
endpoint slacks of those runs. The chase loop and the paths from read data
come from a timing session on the same database, parasitics and constraints,
which agrees with the sign-off runs at every register file pin.

The table was not measured again on the current build, whose sign-off run at ``c779fd0`` gives
worst setup slacks of +43.9 ps in the partition and +90.1 ps in the top, and worst hold slacks of
+14.8 and +11.0 ps.

In the build of ``b1a9aa4``, the link RAMs' read access, as timed with the derate, may grow by 44.6 ps
at SS before the partition fails setup, and the chase loop alone could absorb
62.0 ps. The counter RAMs' read access may grow by 78.9 ps. At FF a real
memory may need up to 44.7 ps more hold than the model in the partition, and
32.6 ps more in the top.


Power
=====

The partition's supply pins are its M6 straps (``VDD`` and ``VSS``), which
run the whole core width at a 5.4 um pitch, so the top's M7 straps can drop
vias onto them anywhere. In the top, M7 runs in ``VDD`` and ``VSS`` pairs
every 5.376 um over the whole die. M8 and M9 carry straps of 0.46 um at
minimum spacing, alternating by net, so each net covers 46% of each layer.

The chip must feed the block on M9 as follows:

* One bump per net on a square grid of 50 um, the first ``VDD`` bump at
  (25, 25) um from the block's origin and every ``VSS`` bump 25 um east of a
  ``VDD`` bump.
* A pad of 16 um over each bump, landing on the M9 straps of its net beneath
  it, which the top's grid feeds at three points each. A pad lands on 16
  straps inside the die and on as few as 7 where it overhangs the die's
  edge (grid stage log of the whole sign-off run at ceadc2f).

The static IR drop limit of 3% per rail is shared equally between the top and
the partition (1.5% each), because their drops add. Most of the top's drop
lies in spreading the current through the M8 and M9 mesh from each bump.
That part grows with the square of the bump pitch (about 5.5 times from 50 to
100 um), so the top's 1.5% share holds only with a feed at least as dense as
above. A sparser or shifted bump map needs the top's grid built and analysed
again, and 50 um is our assumption until the chip's bump map is known.

.. list-table:: Static IR drop against the 1.5% share of each level
   :header-rows: 1

   * - Level
     - Power (sign-off analysis)
     - Drop VDD / VSS
     - Run
   * - partition
     - 35.7 mW
     - 0.32% / 0.28%
     - release 1.2
   * - top, ungated register files
     - 321 mW
     - 1.23% / 1.40%
     - ``--only power,ir`` run on the top's grid 2 (record on the top's IR
       drop)
   * - top, gated register files
     - 165.6 mW
     - 0.62% / 0.64%
     - release 1.2

The sign-off analysis runs at the typical corner on the workload run's
activity, and counts each register file at its Liberty power plus 2.5 mW
(128x64) or 1.5 mW (64x64). The workload run keeps standing queues, in which
a partition writes and chases its links in both banks in nearly every cycle,
so the figures include the register files' clock energy (4.9 mW per partition
in release 1.2). Until release 1.1 the run kept every queue within the cells
that the queue table holds, and the partition drew 27.3 mW.


Spare cells
===========

Both levels carry spare cells for fixes in metal alone. They stand in
clusters of 13 spares and two tie cells (specification, Spare cells): two
inverters, two 2-input NAND gates, a 2-input NOR, a 3-input NAND, an AOI21,
an AOI22, an AO22 (a 2:1 multiplexer with one of the inverters on its
select), an XOR, a buffer and two scan flops. The gates are LVT and the
flops RVT. Every logic cell has a cluster centre within 12.5 um, measured as
wires run. Each partition holds 91 clusters over its whole core,
and the top 110 in the spine and channels, none inside a partition.
Every spare instance is named ``spare_C_N`` (cluster C), and the cluster's
tie-low net ``spare_C_low``.

Every spare input is tied low through its cluster's own tie-low cell, and
every output is open, so the spares change no path. The spare flops have
their clock pins tied low and stand outside the scan chains. To use a spare,
a fix moves the spare's input pins from the tie-low net to the logic it
changes, routes the spare's output to the new load, and leaves the unused
inputs tied. A fix with a spare flop also connects its clock pin to the
nearest leaf net of the register tree and its ``SE`` pin to ``scan_en``,
stitches it into the nearest chain, and runs the scan shift check again. The
changed level's views and GDS are then written again, and the top is
rebuilt on a changed partition's views. A fix on the top alone leaves the
partitions' views as they are.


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
crosses into ``clk`` and back. With neither reset applied, ``reg_ack`` rises
at the 6th ``cfg_clk`` edge at the latest, counting the first edge with
``reg_req`` high as edge 1 (Beid-QM interface, Register port). An access
raised during or just after a reset waits longer, until the counters have
been cleared. The requester must not time out sooner.


What is not signed off
======================

Both levels of the current build are signed off: the run at ``c779fd0`` gives SIGNOFF PASS for
``qm_partition`` and for ``beid_qm`` with it, the project's own checks pass for both, and the
pending list (``signoff/pending``) holds no item. Release 1.4 was signed off in the same way with
``signoff run --release``. The specification's Status section gives the measured results. What
the checks leave out:

* The register files have no layout in the kit, so their cells in both
  levels' GDS are empty, and every timing and power figure that passes
  through a register file rests on its typical-only model and is an
  estimate (Register file timing gives what the timing assumes).
* The DRC deck samples windows of each die, so a marker outside them is not
  seen. Both levels route signals from M2, which removed the one class
  (V0.M1.AUX.3) that the samples had shown at either level. Draws with four
  further seeds at the top and two at the partition found nothing beyond the
  stock markers, and together covered about half of each die.
* Sign-off judges the mutants of one draw. Review draws with other seeds
  leave both levels under the bar for all mutants (the mutant record lists
  the survivors by class).
* The clock gating rules are checked on the RTL only, because the netlists
  lose the gates' names.
* The 50 um bump pitch is an assumption until the chip's bump map is known.
