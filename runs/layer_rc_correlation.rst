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
