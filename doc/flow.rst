=============
Beid-QM flow
=============

Both levels go from RTL to GDS through our own stages. Synthesis writes a netlist, and the
layout stages follow it: floorplan (with the swap to scan flops), taps and power grid, global
placement (with the scan stitching), spare cells, repair and detailed placement, clock tree,
global route, detailed route, repair on extracted wires, the threshold swap and the final
database. Each layout stage is a Tcl script in ``flow/LEVEL/`` that keeps to OpenROAD's
commands, takes its settings from ``flow/LEVEL.mk``, reads the database of the stage before it
and writes its own to ``build/LEVEL/STAGE``. The spare cell plan is shared by both levels, so
its settings stand in the Makefile (Beid-QM specification, Spare cells). The partition ``qm_partition`` is built first, because the top
``beid_qm`` places it four times as a hard block and reads its views. Which tool runs each step
is kept in ``tools/README.rst``.

Make decides what to redo by content, not by date. Every stage has a stamp
(``flow/common/stamp.py``) that holds the sha256 of each input file and the text of its
settings, the tool's version and the thread count among them. A stamp is rewritten only when
that text changes, so a comment added to a script redoes the stages that read it, and a stage
rerun that writes the same database redoes nothing after it. Note that builds must use the
same ``THREADS`` to share stages.


Technology set-up
=================

Nothing from the kit is copied into the project or edited. ``flow/tech/make_tech.py`` reads the
installed ASAP7 platform (``$FLOW_HOME/platforms/asap7``) and three files of ours, and writes the
set-up that every stage reads into ``build/tech``. It stops on any file that it can't find. Its
stamp holds the script, the three files, the kit's path, the threshold flavours (RVT, LVT, SLVT)
and the two register file macros, so a change to any of them writes the set-up again.

.. list-table:: Files written by the technology set-up
   :header-rows: 1

   * - File
     - Contents
     - Taken from
   * - ``setup.tcl``
     - Liberty files of each corner (slow SS, typical TT, fast FF), flavour by flavour in the
       order RVT, LVT, SLVT, the macros last because the first file sets the units; cell and
       macro LEFs, cell GDS, site, tap and tie cells, the clock gate ``ICGx1_ASAP7_75t_R``, fill
       and decap cells, and the two don't-use lists
     - the kit's ``lib/NLDM``, ``lef`` and ``gds``; the cell lists below
   * - ``rc.tcl``
     - resistance and capacitance per layer from the kit's extraction rules, via resistance,
       and the layers of the signal and clock wire estimates; it then reads the level's own file
     - the kit's ``rcx_patterns.rules`` and ``setRC.tcl``
   * - ``rc_qm_partition.tcl``, ``rc_beid_qm.tcl``
     - the same with the level's measured capacitance in place of the rules' figure, and the
       signal estimate over every layer listed for the level
     - ``flow/tech/layer_capacitance.csv``
   * - ``tracks.tcl``
     - routing tracks of M1 to M9
     - the kit's ``openRoad/make_tracks.tcl``

The kit ships two FF releases of the RVT SIMPLE library, and the set-up takes the older one,
which matches the other corners. From the rules, a layer's capacitance is the mean of the row at
minimum spacing and the row with one free track between wires, since a placed block routes about
half its neighbour tracks. That single figure turned out 13 to 55% off on our layouts, which is
why each level has its own table (see `Layer RC`_).

A stage's stamp holds ``setup.tcl``, ``rc.tcl``, ``tracks.tcl`` and its own level's RC file only,
so a new table for the top leaves the partition's stages as they are.


Cell lists
==========

``flow/tech/dont_use.txt`` bars cells from every step (synthesis, repair, clock tree and
placement), and ``flow/tech/dont_use_synth.txt`` bars more in synthesis alone. Each line is a
pattern and its reason, and the set-up refuses a line without a reason. Every pattern covers the
cell in all three flavours (``_ASAP7_75t_R``, ``_L`` and ``_SL``), and the kit's three cell
libraries hold the same 212 cells, so each name below stands for three.

.. list-table:: Barred cells, as the patterns match the kit's cell LEFs
   :header-rows: 1

   * - Pattern
     - Cells
     - Where
     - Why
   * - ``*x1p*_ASAP7_*``
     - NAND2x1p5, NOR2x1p5
     - every step
     - Their pins crowd one track and congest routing. The kit's own flow bars them too.
   * - ``*xp*_ASAP7_*``
     - A2O1A1Ixp33, A2O1A1O1Ixp25, AOI211xp5, AOI21xp33, AOI21xp5, AOI221xp5, AOI222xp33,
       AOI22xp33, AOI22xp5, AOI311xp33, AOI31xp33, AOI31xp67, AOI321xp33, AOI322xp5, AOI32xp33,
       AOI331xp33, AOI332xp33, AOI333xp33, AOI33xp33, FILLERxp5, HAxp5, HB1xp67, HB2xp67,
       HB3xp67, HB4xp67, INVxp33, INVxp67, MAJIxp5, NAND2xp33, NAND2xp5, NAND2xp67, NAND3xp33,
       NAND4xp25, NAND4xp75, NAND5xp2, NOR2xp33, NOR2xp67, NOR3xp33, NOR4xp25, NOR4xp75,
       NOR5xp2, O2A1O1Ixp33, O2A1O1Ixp5, OAI211xp5, OAI21xp33, OAI21xp5, OAI221xp5,
       OAI222xp33, OAI22xp33, OAI22xp5, OAI311xp33, OAI31xp33, OAI31xp67, OAI321xp33,
       OAI322xp33, OAI32xp33, OAI331xp33, OAI332xp33, OAI333xp33, OAI33xp33, XNOR2xp5, XOR2xp5
       (62 cells)
     - every step
     - The fractional drive sizes, barred by the kit for the same reason. The pattern also
       takes the HB delay cells from hold repair, which uses buffers instead. FILLERxp5 is still
       placed, because the fill step names its cells itself (14,507 of them in the partition of
       sign-off run 5).
   * - ``DFFHQx4_ASAP7_*``
     - DFFHQx4
     - every step
     - No scan twin, since SDFH has only QN, so full scan could not cover it.
   * - ``DFFLQx4_ASAP7_*``
     - DFFLQx4
     - every step
     - No scan twin, as DFFHQx4.
   * - ``DFFASRHQNx1_ASAP7_*``
     - DFFASRHQNx1
     - every step
     - Asynchronous set and clear and no scan twin, while every register of the design resets
       synchronously.
   * - ``DHLx*_ASAP7_*``
     - DHLx1, DHLx2, DHLx3
     - every step
     - The design has no latches, so a latch from synthesis would be a fault.
   * - ``DLLx*_ASAP7_*``
     - DLLx1, DLLx2, DLLx3
     - every step
     - As DHL. The scan stitching places its own lockup latches if a chain ever needs one.
   * - ``ICGx*DC_ASAP7_*``
     - ICGx2p67DC, ICGx4DC, ICGx5p33DC, ICGx6p67DC, ICGx8DC
     - every step
     - Duty-cycle variants of the clock gate, five times the area of ICGx1 for the same
       function.
   * - ``SDFH*_ASAP7_*``
     - SDFHx1, SDFHx2, SDFHx3, SDFHx4
     - synthesis
     - Scan flops are swapped in after the floorplan, and a scan flop used as a mux-flop would
       confuse the swap.
   * - ``SDFL*_ASAP7_*``
     - SDFLx1, SDFLx2, SDFLx3, SDFLx4
     - synthesis
     - As SDFH.

That is 78 cells per flavour in every step and 86 in synthesis. The kit's own flow also bars
every scan flop and every clock gate. We let the layout stages use them, because the scan swap
places SDFH flops and the clock gating needs ICGx1.


Layer RC
========

The stages estimate wires with the per-layer figures below. Resistance is the kit's, and
capacitance is the mean of extraction over each level's routed nets, kept in
``flow/tech/layer_capacitance.csv``. A layer that carries less than 2% of a level's wire keeps
the rules' figure and is not judged. The partition's figures are the second round, measured on
a layout built with the first, and the top's M2 to M6 were the fourth, measured on the layout of
release 1.0, whose signals start on M2. Wires move with the table, so a layer that later read
more than 5% off takes the mean of two layouts' extraction: the top's M7 after the spare cells,
and the partition's M6 and the top's M2 to M6 after the smaller outline of the repaired RTL. The
rules' figures and the first differences are in the Beid-QM specification (Flow margins and
correlation), and the run records *Layer RC against extraction* and *Repairs of the queue count,
bad direct fills and lost cells* tell how the table came about.

The table compares each figure with extraction of the final databases of the sign-off run at
``c779fd0`` (``make correlation``). The limits are 5% for capacitance and 10% for resistance.

.. list-table:: Per-layer wire RC of the flow against extraction (sign-off run at c779fd0)
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Partition C (fF/um)
     - Partition wire, C off extraction
     - Top C (fF/um)
     - Top wire, C off extraction
   * - M1
     - 31.29
     - 0.1875 (rules)
     - 0.0%, not judged
     - 0.1875 (rules)
     - 0.0%, not judged
   * - M2
     - 29.71
     - 0.2427
     - 15.9%, -1.5%
     - 0.1830
     - 14.2%, +0.5%
   * - M3
     - 31.29
     - 0.1764
     - 26.9%, -4.0%
     - 0.1387
     - 17.4%, -1.7%
   * - M4
     - 18.04
     - 0.2056
     - 22.6%, +3.1%
     - 0.1763
     - 28.3%, -2.5%
   * - M5
     - 18.99
     - 0.1695
     - 19.7%, -4.4%
     - 0.1496
     - 19.1%, -3.5%
   * - M6
     - 11.88
     - 0.1783
     - 14.9%, +4.8%
     - 0.1707
     - 17.5%, +0.6%
   * - M7
     - 12.51
     -
     -
     - 0.1755
     - 3.5%, +2.8%

Resistance matched extraction within 0.2% on every judged layer of both levels. Vias take the kit's
figures (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8). M8 and M9
carry power only.

The clock tree's wires are estimated on M5, which carries the trunks (``CLOCK_WIRE_LAYER`` in
each level's settings), and each level's signal estimate averages all the layers listed for it.


Stage margins
=============

Each repair stage repairs to the setup and hold margins set in ``flow/LEVEL.mk``
(``SETUP_MARGIN``, ``HOLD_MARGIN``), with the slow and fast corners loaded together from the clock
tree on. The targets that these margins serve, and the reason for each, are derived in the
Beid-QM specification (Flow margins and correlation). The table gives the margins and the worst
slack that each stage left, read from the stage logs and reports of the build of release 1.1
(commit ``045423d``, 8 threads) and from that release's whole sign-off run. The partition's
layout is that of release 1.0, and its figures are unchanged. Setup is at SS, hold
the worst over SS and FF.

.. list-table:: Repair margins and slack after each stage, ps (release 1.1)
   :header-rows: 1

   * - Stage
     - Partition margins, setup / hold
     - Partition slack, setup / hold
     - Top margins, setup / hold
     - Top slack, setup / hold
   * - placement, layer RC, ideal clocks
     - 0 / none
     - +52.4 / not reported
     - 0 / none
     - +93.0 / not reported
   * - clock tree, layer RC, propagated clocks
     - 45 / 15
     - +70.3 / +15.0
     - 45 / 10
     - +113.8 / +9.9
   * - global route, global-route RC
     - 10 / 20
     - +27.4 / +20.0
     - 20 / 5
     - +128.9 / +9.9
   * - detailed route
     - not repaired
     - met / met
     - not repaired
     - met / met
   * - repair on extracted wires
     - 0 / 0, only on a miss
     - nothing to repair
     - 5 / 5, only on a miss
     - nothing to repair
   * - threshold swap, the flow's extraction (commit ``6f8eee1``, margin 20 ps)
     - 20 / 10
     - +20.0 / +13.1
     - 20 / 5
     - +20.4 / +10.4
   * - final database, the flow's extraction
     - none
     - +62.1 / +11.2
     - none
     - +128.9 / +11.2
   * - sign-off, its own extraction, 5% OCV
     - 0 / 0
     - +71.6 / +11.2
     - 0 / 0
     - +135.0 / +11.0

The hold figures after the clock tree and global route are the hold repair's own result, and the
final ones come from the final stage's worst hold path at FF. The clock-tree stages repair setup a
second time after their hold buffers. The partition's global-route stage reads its paths about
40 ps lower than the clock-tree stage, because the global-route estimate is longer than the
placement estimate, and it only repairs what falls under its 10 ps. At the top the clock-tree
stage sizes cells on met paths down for area as far as its margin, and the global-route stage
sizes the worst of them up again, which is why the top's clock-tree margin is 45 ps (record on
layer RC). The detailed route stage
reports only whether each corner meets. Synthesis is given no margin, because its report times
ideal clocks with wires by fanout.

The threshold swap repairs nothing. After the repair on extracted wires it moves cells SLVT to LVT
and LVT to RVT, highest leakage saving first, wherever the paths through the cell keep its
margins at SS and FF with OCV, and it fails if any path ends below them. Its setup margin is
20 ps, or the clock-tree stage's worst path less 25 ps where that is higher, so that the post-CTS
slack stays within 30 ps of sign-off's. Its row comes from the
build of commit ``6f8eee1``, where it lowered the partition's standard-cell leakage at SS by 60%
(run record *Threshold swap for leakage*). The other rows still hold release 1.1's figures, taken
before the stage existed.

Post-CTS setup slack lies 1.3 ps from sign-off's in the partition and 21.2 ps in the top, within
the 30 ps that the specification allows (correlation check of release 1.1).


Hand-off views
==============

``make handoff THREADS=8`` builds both levels as far as needed and collects every hand-off view
of each into ``build/handoff/LEVEL``. The files are listed in the Beid-QM integration notes
(Hand-off views). Each view is written from the final database in a session of its own: the
abstract LEF, one session per corner for its timing model and SPEF, and one per mode for the
constraints, which are written out with every value resolved on the built tree.

A view can't be older than its database. The views stamp (``build/LEVEL/final/views.stamp``)
holds the content of the final database and of all that the views read (constraints, scripts,
the kit's extraction rules and, for the top, the partition's views), and each view session writes
a record with the sha256 of that stamp and of the files it wrote. The GDS has its own stamp over
the final database, the DEF and what the merge reads. Before it copies anything,
``make handoff`` checks for each level that:

* every input named in the final stage's, the GDS's and the views' stamps still has the content
  that the stamp holds;
* the database, DEF and netlist are newer than the final stage's stamp, and the GDS newer than
  its own;
* every view still has the content that its session recorded against the current views stamp.

It then writes the level's folder anew and compares every copy with its source. Last, it checks
that every partition file named in the top's stamps (stages, views and GDS) equals the copy in
the partition's hand-off folder, so the top in the hand-off was built from exactly the partition
that is handed off. Any failed check, missing file or failed session stops ``make handoff`` with
a message naming the level and the file.
