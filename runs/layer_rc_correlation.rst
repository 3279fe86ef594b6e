Layer RC against extraction
===========================

The hand-off sheet asks that the flow's pre-route wire capacitance per layer lie within 5% of
extraction and its resistance within 10%, and that post-CTS setup WNS lie within 30 ps of
sign-off's, on the routed block at each level. ``make correlation LEVEL=L`` compares the layer
RC that the stages read (``build/tech/rc_L.tcl``) with the per-layer mean of the routed
database's extraction, over layers that carry at least 2% of the wire.

First layout (48 queues, capacitance from the kit's rules with half-filled neighbour tracks):

.. code-block:: text

   qm_partition  M2 -19.1%  M3 +16.8%  M4 +3.9%  M5 +34.9%  M6 +21.1%   (capacitance)
   beid_qm       M2 +13.4%  M3 +53.2%  M4 +23.9% M5 +51.2%  M6 +35.7%  M7 +55.1%
   resistance within 0.1% on every judged layer of both levels

The rules give one figure per layer, but the partition's lower layers run between full tracks
and the top's between mostly empty ones, so no single table fits both levels. The technology
set-up now writes a file per level (``flow/tech/layer_capacitance.csv``, the mean extracted
capacitance of each layer on that level's routed database), and every stage reads its level's
file. The second round took the partition's figures from the layout built with the first. Each
level's signal estimate also averages all its routing layers instead of M2 to M4, because the
estimate over the densest layers read setup 36.5 ps pessimistic after the clock tree against
sign-off (partition sign-off run 4: post-CTS +42.4 ps, sign-off +78.9 ps).

.. list-table:: Partition, last layout (partition sign-off run 5)
   :header-rows: 1

   * - Layer
     - Wire
     - Capacitance, flow / extraction (fF/um)
     - Difference
   * - M2
     - 17.4%
     - 0.2427 / 0.2392
     - +1.5%
   * - M3
     - 31.2%
     - 0.1764 / 0.1775
     - -0.6%
   * - M4
     - 21.5%
     - 0.2056 / 0.2052
     - +0.2%
   * - M5
     - 17.6%
     - 0.1695 / 0.1703
     - -0.5%
   * - M6
     - 12.1%
     - 0.1732 / 0.1728
     - +0.2%

Resistance agrees within 0.1%, and post-CTS setup WNS at SS (+52.0 ps) lies 14.1 ps below
sign-off's (+66.1 ps), inside the 30 ps allowed: ``CORRELATION PASS`` for the partition. The
top's figures are in the record of its last run.

Stage margins of the partition's flow (``flow/qm_partition.mk``): placement repairs to 0 ps of
setup; the clock tree stage to +15 ps of setup and +15 ps of hold; global route to +10 ps of
setup and +20 ps of hold, because the flow's extraction read up to 5 ps less hold at FF than the
routed estimate; the ECO stage repairs only a check that misses, to 0 ps.

Second round of the top
-----------------------

The top's table took every judged layer from T7's extraction, and the top was rebuilt on the
gated register-file clocks. ``make correlation LEVEL=beid_qm`` on that layout, against a
``--only power,ir,slack,clocks`` run of it:

.. code-block:: text

   M2  16.6%  0.1698 / 0.1676  +1.3%      M5  14.2%  0.1438 / 0.1480  -2.8%
   M3  21.8%  0.1323 / 0.1368  -3.3%      M6  16.3%  0.1578 / 0.1586  -0.5%
   M4  26.3%  0.1772 / 0.1770  +0.1%      M7   4.5%  0.1390 / 0.1326  +4.8%
   setup worst slack, func at SS: post-CTS 56.3 ps, sign-off 115.5 ps, difference -59.2 ps (limit 30 ps)
   CORRELATION FAIL

Every layer now lies within 5%. The slack difference moved from 20.3 to 59.2 ps: after the clock
tree the worst path runs from a counter macro's read data (its clock now one gate and buffer
later) through the counter adder to ``read_word``, with three hold buffers, and the global-route
stage's sizing of all cells recovers 60 to 80 ps on it (134.9 ps on the same path at the final
stage with the flow's own extraction). The item stays open.

Post-CTS slack against sign-off
-------------------------------

The whole sign-off run at ``ceadc2f`` left both levels outside the 30 ps:

.. code-block:: text

   qm_partition  post-CTS +22.0 ps   sign-off +71.1 ps   difference -49.1 ps
   beid_qm       post-CTS +49.2 ps   sign-off (run T7's layout) +115.5 ps

The causes differ by level. In the partition the clock-tree stage repaired to its 15 ps margin and
stopped, and global routing then read the same paths 34 ps worse (post-CTS +22.0 ps, global-route
estimate before repair -11.7 ps, a clock-gate enable of ``u_ram.g_macro[3]`` with a 113 ps slew on
its ENA). The global-route stage's repair then resized 13,712 cells and left +45 ps, so the clock
tree stage's database was not the one that the later stages timed. In the top the clock-tree
stage's hold repair put three hold buffers on a counter macro's read path (``read_word``) after
setup had been repaired, and only the global-route stage's sizing recovered it.

The fixes are in the flow. The partition's clock-tree stage now repairs setup to 45 ps, the 34 ps
that global routing takes plus that stage's 10 ps. Both levels' clock-tree stages repair setup a
second time after the hold buffers, to the same margin. Measured with ``signoff run --only slack``
on the rebuilt layouts (macro straps from 2.7 um, 8 threads):

.. list-table:: Setup slack at SS, ps
   :header-rows: 1

   * - Level
     - Placement
     - Clock tree
     - Global route
     - Final (flow extraction)
     - Sign-off
     - Post-CTS less sign-off
   * - qm_partition, before
     - +52.5
     - +22.0
     - +45.0
     - +62.8
     - +71.1
     - -49.1
   * - qm_partition, after
     - +83.1
     - +68.0
     - +27.0
     - +58.9
     - +61.3
     - +6.7
   * - beid_qm, before
     - +114.9
     - +49.2
     - +94.2
     - +94.9
     - +115.5 (T7)
     - -66.3
   * - beid_qm, after
     - +82.1
     - +78.2
     - +97.9
     - +92.1
     - +102.9
     - -24.7

Hold at FF after the change: +16.3 ps in the partition and +10.1 ps at the top (sign-off).

Third round of the top
----------------------

The same run at ``ceadc2f`` read the top's M7 at -9.7% and, on the rebuilt layout above, M6 at
-6.1% and M7 at -12.1%. Power grid 2 (M7 pairs over the partitions' centre lines, M8 at 46% per
net) puts more grounded metal beside and above the top's M6 and M7 signal wires than the grid of
run T7, from which the second round was taken. The table now takes every judged layer of the top
from that rebuilt layout. Built again with it:

.. code-block:: text

   M2  16.6%  0.1722 / 0.1706  +0.9%      M5  15.6%  0.1452 / 0.1406  +3.3%
   M3  21.0%  0.1372 / 0.1408  -2.5%      M6  17.2%  0.1680 / 0.1675  +0.3%
   M4  25.7%  0.1755 / 0.1739  +0.9%      M7   3.7%  0.1581 / 0.1653  -4.4%
   setup worst slack, func at SS: post-CTS 101.5 ps, sign-off 127.8 ps (--only slack), difference -26.3 ps

Every judged layer lies within 5% and the slack within 30 ps. M7 carries 3.7% of the wire and
stays the closest to its limit. The figures of record are those of the next whole sign-off run.

Fourth round of the top, and its clock-tree margin
--------------------------------------------------

Release 1.0 read the top's M7 at -6.5% (the correlation check of its whole run). The third round
had been measured on a layout whose signals still routed from M1, and routing from M2 moved the
top's M7 wires. The fourth round takes every judged layer of the top from the release layout's
extraction (``make correlation LEVEL=beid_qm`` on a rebuild of ``8fd5e4c``, which reproduced the
release's figures: post-CTS 88.0 ps, M7 -6.5%). Built again with it, at 8 threads:

.. code-block:: text

   M2  14.6%  0.1694 / 0.1676  +1.1%      M5  18.9%  0.1468 / 0.1477  -0.6%
   M3  17.5%  0.1326 / 0.1369  -3.2%      M6  17.3%  0.1717 / 0.1674  +2.6%
   M4  27.8%  0.1754 / 0.1781  -1.5%      M7   3.9%  0.1692 / 0.1647  +2.7%
   setup worst slack, func at SS: post-CTS 102.1 ps, sign-off 132.4 ps (--only slack), difference -30.3 ps

Every layer now lies within 3.2%, but the slack missed the 30 ps by 0.3 ps. We timed the
post-CTS worst path (``g_ingress[2].u_skid.out_data[12]`` to ``g_ingress[0].u_skid.out_valid``)
in the databases of each later stage, on the placement estimate, and on the flow's extraction of
the final database:

.. code-block:: text

   clock-tree database, placement estimate              102.1 ps
   global-route database, placement estimate            138.7 ps   (also route, ECO and final)
   final database, the flow's extraction                125.0 ps   (worst path of that endpoint)

The estimate is not what moves: on one database it reads 13.7 ps above extraction. The layout
changes between the stages. The clock-tree stage's setup repair sizes every cell for slack and
area: it sized 1,958 cells down and 268 up, most of them on paths that met (stage log). The
global-route stage's repair, which sizes the same way, then sized 887 cells up and 23 down, and
the endpoint flop of this path grew from SDFHx1 to SDFHx2. Neither stage's margin (30 and 20 ps)
comes near this path's slack, so the sizing, not the repair of failing paths, sets the gap.

A higher clock-tree margin keeps more of that slack at the tree. Both were built from the same
partition and compared on the same checks:

.. code-block:: text

   margin 45 ps: post-CTS 113.8 ps, sign-off 135.0 ps, difference -21.2 ps, hold at FF +11.0 ps
   margin 60 ps: post-CTS 126.6 ps, sign-off 142.6 ps, difference -16.0 ps, hold at FF +11.5 ps

The final design area differed by 10 um2 (62,556 and 62,566 um2, against 62,580 at 30 ps). The
top now uses 45 ps, as the partition does, which leaves 8.8 ps to the 30 ps limit. A rebuild of
the committed flow in the main checkout gave the same 113.8 and 135.0 ps.
