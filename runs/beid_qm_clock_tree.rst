Top clock tree: balancing the spine against the partitions
==========================================================

The clock enters at the north pin, runs down the channel to ``clock_root`` at the centre of the
spine and splits there into the spine's own tree and the four gated partition branches. Each
partition's view carries its own tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk`` (176 and 253 ps at SS for a 40 ps edge, 110 and 156 ps at FF). The tree builder
balances against these, and the counter macros are taken off the tree before it is built and hung
on buffers beside the nearest register leaf afterwards.

Placed views
------------

The first tree was built against the views of the placed partition. Its ``clk`` pin there loads
1.5 pF, the sum of every register clock pin, since that partition had no tree yet. Each root gate
then drove that load directly and the builder delayed everything else to match::

   Latency 983.6 - 1082.0 ps, skew 98.4 ps, largest slew at a register 2589.1 ps, wire 5630 um
   Path depth 6 - 35

Such views say nothing about the top's tree, so we built the later trees on views written from
the routed partition, whose ``clk`` pin loads 9.4 fF.

``scan_en`` into ``cfg_clk``
----------------------------

After the tree the port budgets count from the ``clk`` registers' mean arrival, about 500 ps at
SS. The flow's one-cycle bound from ``scan_en`` to the ``cfg_clk`` flops ignores clock latency on
the capture side only, so it left 170 ps for the 280 um to the register port::

   slow  setup WNS  -216.2 ps  TNS  -14241.2 ps  hold WNS   -82.0 ps
   -38.0     4     scan_en     u_reg_port.reg_rdata[2]$_DFFE_PP_/SE     (after repair)

We bounded it at the same five ``clk`` cycles as the ``clk`` side, which the shift mode's 10 ns
covers. After that the tree stage met both corners.

Partition branches
------------------

With the routed views the builder balanced the top's registers between the partition's
shortest and longest paths, nearer the longest one (the register files). The partition's port
registers are its earliest flops: in its own final database they sit 185 ps after its clock pin
at SS (176 to 191 ps) and 116 ps at FF. That left the top's port registers about 65 ps after the
partition's port registers at SS. The partition's budgets allow 50 ps between the two.

The tree stage now puts delay buffers (``BUFx4_ASAP7_75t_R``) before each partition's clock pin,
one at a time, measured on the placement estimate at SS. Aimed at zero, two buffers per branch
ended 11 ps late on one layout and, on a layout with a deeper spine tree, three buffers ended 50
ps late after extraction. The estimate reads the top's deep tree 10 to 30 ps later than
extraction does, and a partition's short branch only about 5 ps later. The aim is therefore 20
ps early at the tree stage, and a buffer goes in only while the gap exceeds half of what the last
one took up. One buffer per branch now does it.

.. list-table:: Clock arrival after extraction, ps (partition pins as the mean of the four)
   :header-rows: 1

   * - Sinks
     - SS, no branch delay
     - SS
     - FF, no branch delay
     - FF
   * - partition clock pins
     - 191.6
     - 224.4
     - 116.3
     - 131.3
   * - partition port registers (pin + 185 or 116)
     - 377.0
     - 409.8
     - 231.8
     - 246.8
   * - top's registers at partition ports (831), mean
     - 441.8
     - 405.5
     - 272.5
     - 245.1
   * - top's port registers minus partition's
     - +64.8
     - -4.3
     - +40.7
     - -1.7
   * - top's registers (2131), min to max
     -
     - 399.3 to 440.6
     -
     - 239.4 to 262.4
   * - counter macro clock pins (16), min to max
     -
     - 434.3 to 441.2
     -
     - 259.3 to 263.0

The columns without branch delay come from the first routed top (spine rows 6 um), the others
from the routed top of the final settings (spine rows 8 um, stage margins of the
specification). Timing at the tree stage there (after repair, estimated wires) was +87.1 ps setup
at SS and +18.7 ps hold at FF, against +30 and +10 ps for the stage. Before repair hold missed by
56 ps at SS and 41 ps at FF.

Not checked
-----------

The partition's port-register latency comes from one scratch session on its final database; the
flow itself goes by the view's shortest path, which is 9 ps earlier at SS. Flat timing across
both levels was not run here.
