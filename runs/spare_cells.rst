Spare cells
===========

Release 1.4 had no spare cell at either level. We added a layout stage ``spares`` between global
placement and legalization at both levels (``flow/LEVEL/spares.tcl``, with the common part in
``flow/spares/spares.tcl``), a check of the final DEF (``make spare-check``) and a scan record of
the spare flops, which stay outside the chains. The plan and its derivation are in the Beid-QM
specification (Spare cells). Every figure below is from the build at commit ``3cdaf28`` in a
build folder of its own, started from a copy of release 1.4's clean build. Synthesis and every
stage before ``spares`` were taken over unchanged (the partition's global placement DEF is
byte-equal to release 1.4's), and both levels were built from ``spares`` to their final views
(``make final views picture LEVEL=qm_partition THREADS=8``, then the same for ``beid_qm`` on the
new partition views, which also runs the top's synthesis again). The "without" columns are
release 1.4's build at ``3c97363``, whose design and flow equal ``836af53``'s.

How the plan settled
--------------------

The spares stage took several builds to settle. A cluster of two
rows (about 3.8 um wide) found no room in the partition's 2.1 um rows between the register-file
pairs, where the taps leave about 1.7 um, and fell back up to 31.5 um from its grid point; four
rows still fell back 14.0 um. Eight rows (1.35 um wide, the flop) fit everywhere. With the grid
kept only where global placement had put logic, the partition's final DEF failed the reach by
four clock buffers that the clock tree stage puts beside the register-file pins
(``clkbuf_macro_8`` to ``11``, 13.2 to 14.0 um), and the top's placement failed it by 24 cells,
mostly repair buffers, in the channels and at the spine's edges (up to 15.8 um), so both levels now cover their
rows as well as their cells. Logic cells that global placement leaves over a partition or macro
no longer keep a grid point: one such point put a top cluster 94.5 um from it. Grid points over
the lower partitions then left spine rows near their edge 13.3 um from the nearest cluster
(``load_slew6540`` in the top's final DEF), so the stage now adds a cluster at the farthest row
spot or cell until every one is within the reach less half the sampling step.

Pitches tried on the spares stage of both levels, clusters at partition and top:

.. list-table::
   :header-rows: 1

   * - Pitch
     - Partition
     - Top
     - Total
   * - 10.0 um
     - 95
     - 137
     - 232
   * - 10.5 um (kept)
     - 91
     - 110
     - 201
   * - 11.0 um
     - 93
     - 112
     - 205
   * - 12.0 um
     - 141
     - 138
     - 279
   * - 12.5 um
     - 133
     - 137
     - 270

Above 11 um the grid's own reach comes close to the 12.5 um limit, and the added clusters
outnumber the points saved.

Results
-------

.. list-table:: Without and with spares
   :header-rows: 1

   * - Figure
     - Partition without
     - Partition with
     - Top without
     - Top with
   * - clusters, spares, tie cells
     - none
     - 91, 1,183, 182
     - none
     - 110, 1,430, 220
   * - spares as a share of logic cells (final DEF)
     -
     - 2.36% of 50,230
     -
     - 8.53% of 16,766
   * - farthest logic cell from a cluster centre
     -
     - 10.96 um
     -
     - 11.21 um
   * - cell area and utilization, placement
     - 9,430 um2, 68%
     - 9,596 um2, 69%
     - 61,141 um2, 84%
     - 61,381 um2, 84%
   * - cell area and utilization, final
     - 9,649 um2, 70%
     - 9,850 um2, 71%
     - 61,499 um2, 85%
     - 61,707 um2, 85%
   * - logic cells after the threshold swap (RVT, LVT, SLVT)
     - 39,434, 9,059, 1,441
     - 41,174, 8,959, 1,482
     - 15,922, 1,014, 189
     - 16,515, 2,133, 280
   * - standard-cell leakage after the swap, SS and TT
     - 0.2914, 0.0342 mW
     - 0.2840, 0.0334 mW
     - 0.0665, 0.0068 mW
     - 0.0837, 0.0092 mW
   * - setup and hold WNS, final stage
     - +43.1, +15.8 ps
     - +44.5, +14.7 ps
     - +64.1, +17.1 ps
     - +84.3, +15.2 ps

The area and utilization lines are the stages' ``report_design_area``, which counts the top's
partitions and macros as cells. The leakage lines are the threshold swap stage's
``report_power`` at SS and TT on the flow's extraction. The top's partitions are timing views
there and count no leakage. The partition's leakage fell although it gained 1,183 LVT and RVT
spares, because the repair and swap of this build left fewer cells faster than RVT elsewhere.
By the Liberty's mean over input states a cluster leaks 0.141 uW at SS, so the partition's
spares leak about 12.8 uW of its 284 uW, and the top's about 15.5 uW of its 84 uW, most of the
top's rise of 17 uW. The swap left the spares alone (``vt: round 1, ... 1001 dont_touch cells
kept`` in the partition and 1,210 at the top, the 11 LVT gates of each cluster).

Spares by type, each level (from the spare check):

.. code-block:: text

   qm_partition: AO22x1_L 91, AOI21x1_L 91, AOI22x1_L 91, BUFx4_L 91, INVx2_L 182, NAND2x1_L 182,
                 NAND3x1_L 91, NOR2x1_L 91, SDFHx1_R 182, TIEHIx1_R 91, TIELOx1_R 91, XOR2x1_L 91
   beid_qm:      AO22x1_L 110, AOI21x1_L 110, AOI22x1_L 110, BUFx4_L 110, INVx2_L 220, NAND2x1_L 220,
                 NAND3x1_L 110, NOR2x1_L 110, SDFHx1_R 220, TIEHIx1_R 110, TIELOx1_R 110, XOR2x1_L 110

The pictures ``qm_partition_spares.png`` and ``beid_qm_spares.png`` beside this record show the
placed levels of this build with the clusters highlighted, drawn by ``flow/LEVEL/picture.tcl``
as the picture targets run it (partition at 700 and top at 800 pixels wide).

Spare check
-----------

``make spare-check`` on both final DEFs:

.. code-block:: text

   spare check: qm_partition, build/qm_partition/final/qm_partition.def
         50230 logic cells, 1183 spares (2.36% of the logic cells), 182 tie cells
   pass  every logic cell within 12.50 um (Manhattan) of a cluster centre: farthest 10.96 um (remap8486, cluster 51)
   pass  the 1365 spare and tie cells of build/qm_partition/spares/qm_partition.def stand unchanged (0 moved, changed or gone, 0 added)
   SPARE CHECK PASS
   spare check: beid_qm, build/beid_qm/final/beid_qm.def
         16766 logic cells, 1430 spares (8.53% of the logic cells), 220 tie cells
   pass  every logic cell within 12.50 um (Manhattan) of a cluster centre: farthest 11.21 um (load_slew8316, cluster 28)
   pass  the 1650 spare and tie cells of build/beid_qm/spares/beid_qm.def stand unchanged (0 moved, changed or gone, 0 added)
   SPARE CHECK PASS

The CI form (``make spare-check SPARE_LEVELS=qm_partition SPARE_STAGE=place``) passes on the
legalized partition in about 4 s, and the spares stage adds about 6 s ahead of CI's placement, as does the floorplan check with the list of flops outside the chains
(``every scan flop in exactly one chain or listed outside them (7224 flops, 7042 chained, 182
listed)``). Before that list, the floorplan check failed on the spare flops (``7198 flops, 7042
chained``).

The check was run once on each of four bad inputs, made from the partition's final DEF in
``build/checks/spares/bad`` and given to ``flow/checks/spare_check.py`` with the make target's
arguments. Each failed:

.. list-table::
   :header-rows: 1

   * - Input
     - How it was made
     - Result
   * - one cluster removed
     - every component line of ``spare_40_*`` deleted
     - FAIL on reach (17.20 um, ``_62511_``) and on the comparison (15 gone)
   * - a floating spare input
     - ``( spare_40_3 A )`` taken off net ``spare_40_low``
     - FAIL, ``spare_40_3/A input on None``
   * - a line that cannot be read
     - ``+ FIXED`` of ``spare_40_5`` spelt ``+ FIXD``
     - FAIL, ``component spare_40_5 has no placement``
   * - a missing DEF
     - a path with no file
     - FAIL, ``missing input``

Each run exited 1 with ``SPARE CHECK FAILED``.

Sign-off
--------

Both final layouts with spares went through sign-off with ``--only``, each with its own output
folder in the build folder, on the build at ``3cdaf28``:

.. code-block:: text

   signoff run signoff/qm_partition.toml --only timing,structure,equiv,rtl,power,ir,placement,routing,size,drc,lvs -j 8 --out BUILD/so_qm_partition_x
   signoff run signoff/beid_qm.toml --only timing,structure,equiv,rtl,power,ir,placement,routing,size -j 5 --out BUILD/so_beid_qm_x

The top ran with five cores while the partition's run finished on three. The partition passed
all 18 checks that these groups hold:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  rtl          6 of 6 items passed, 622 s
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  constrained  19 of 19 items passed, 1420 s
   SIGNOFF PARTIAL qm_partition (not signed off): 18 passed; not run: lock, design, bench, coverage, mutants, gatesim, crossings, frozen, macros, grid, antenna, rebuilt, levels, goals, faults, record

The top passed all 16 checks of its groups:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  rtl          6 of 6 items passed, 117 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  power        4 of 4 items passed, 300 s
   PASS  clocks       16 of 16 items passed, 354 s
   PASS  constrained  19 of 19 items passed, 355 s
   SIGNOFF PARTIAL beid_qm (not signed off): 16 passed; not run: lock, design, bench, coverage, mutants, gatesim, crossings, frozen, macros, grid, antenna, drc, lvs, rebuilt, levels, goals, faults, record

So the tied-off spare flops leave no unclocked register or unconstrained endpoint that sign-off
fails (``constrained`` passes at both levels with the same 39,458 timed endpoints in the
partition as release 1.4), the extra cells pass the structure, equivalence and register checks,
and in the partition DRC finds no marker beyond the kit's stock ones (17,101 stock markers
against release 1.4's 16,183, for 1,681 more placed cells) and LVS is clean.

.. list-table:: Sign-off figures, release 1.4 against this build
   :header-rows: 1

   * - Figure
     - Partition, release 1.4
     - Partition, spares
     - Top, release 1.4
     - Top, spares
   * - setup WNS at SS, func
     - +44.5 ps
     - +44.6 ps
     - +65.3 ps
     - +86.6 ps
   * - hold WNS at FF
     - +15.6 ps
     - +16.2 ps
     - +10.4 ps
     - +10.9 ps
   * - clock skew
     - 27.8 ps
     - 42.4 ps
     - 27.9 ps
     - 54.0 ps
   * - placed cells, cell area
     - 49,934, 7,298 um2
     - 51,615, 7,498 um2
     - 17,125, 2,214 um2
     - 18,928, 2,422 um2
   * - utilization
     - 69.9%
     - 71.3%
     - 84.5%
     - 84.8%
   * - leakage at TT, macros included
     - 1.068 mW
     - 1.067 mW
     - 1.038 mW
     - 1.041 mW
   * - power at TT, workload run
     - 35.17 mW
     - 35.08 mW
     - see below
     - see below
   * - static IR drop, worse rail
     - 0.34%
     - 0.30%
     - 0.70%
     - 0.58%, see below
   * - DRC beyond stock markers, LVS
     - none, clean
     - none, clean
     - none, clean
     - none, clean

The power check runs at TT only, so SS leakage comes from the threshold swap stage (Results).
A run with ``--only`` leaves out the ``levels`` group, which in release 1.4's whole run brought
the partitions' own power into the top's figures (163.2 mW in all, 157.5 mW of it in partitions
and counter macros). Here the partitions count only through their Liberty views, so the top's
total (22.4 mW) and IR drop (0.58%) do not compare with release 1.4's. Its own cells do:
internal 6.99 to 6.89 mW, switching 2.49 to 2.48 mW and clock 1.59 to 1.58 mW. Clock skew rose
at both levels (the clocks check, which holds it, passed at both), which the flat timing below
has to show is harmless across the hierarchy.

Flat timing across both levels (``make flat-timing``, both final netlists with their own SPEF)
passes: setup +44.5 ps at SS and hold +8.9 ps at FF, against +43.1 and +2.7 ps for release 1.4.

.. code-block:: text

   mode    corner    setup WNS    setup TNS   hold WNS     hold TNS  no RC  (ps)
   func    slow           44.5          0.0       22.8          0.0      0
   func    fast          314.6          0.0        8.9          0.0      0
   FLAT TIMING PASS

The scan shift check (``make scan-shift``) passes on both final netlists with the spares: the
partition's 4 chains and the top's 20 with 0 errors, and its scan plan prints the lists of flops
outside the chains (``182 flops outside every chain, none of them shifted`` in the partition and
220 at the top). The list's readers fail on a bad list: the scan plan on a flop without a reason
(``flop without a reason``) and on a listed flop that a chain holds (``is also in a chain``), and
the floorplan check on a list one flop short (``7224 flops, 7042 chained, 181 listed``).

The top's DRC and LVS ran afterwards on their own (``signoff run signoff/beid_qm.toml --only
drc,lvs -j 8 --out BUILD/so_beid_qm_drc``): ``PASS  lvs  7 of 7 items passed, 508 s``, and
``PASS  drc  3 of 3 items passed, 1575 s``, on 157 of the die's 784 windows, with 325,136 stock
markers against release 1.4's 323,581.

What was not run
----------------

Not run: the groups that a whole sign-off run adds (bench, coverage, mutants, gate-level
simulation, crossings, grid, antenna, goals and the rest listed above), the correlation, idle
power and power breakdown checks on these layouts, and a metal fix that uses a spare. The spare
flops' scan stitching by a fix is described in the specification but was not tried. Equivalence
and the register check passed with the spares in the netlists, but neither was run on a netlist
where a spare is in use.
