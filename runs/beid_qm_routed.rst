Top routed to GDS
=================

This run takes the top from synthesis to GDS against the partition's final views (routed,
extracted, one timing view per corner), with the final settings: spine rows 8 um above and below
the counter macros, repair margins of the specification's stages and one delay buffer in each
partition branch. Each stage repairs with the slow and fast corners loaded together. The repair
on extracted wires found nothing to do and passed the layout through.

.. image:: beid_qm_routed.png
   :width: 400

.. list-table:: Stages, worst setup slack at SS and hold slack at FF
   :header-rows: 1

   * - Stage
     - Wires
     - Setup
     - Hold
     - Wall time (8 threads)
   * - placement
     - layer RC, ideal clocks
     - +131.1 ps
     -
     - 4 s
   * - clock tree
     - layer RC, M5 clock wires
     - +87.1 ps
     - +18.7 ps
     - 5 s
   * - global route
     - global route
     - +117.3 ps
     - met
     - 5 s
   * - detailed route, extracted
     - extraction
     - +129.5 ps
     - +8.1 ps
     - 5 s route, 2 s check, 2 s final
   * - sign-off (slack, both modes)
     - extraction, 5% OCV
     - +132.1 ps
     - +8.1 ps
     - 2.4 min

Synthesis to placement took 10 s and the GDS merge 45 s. Global route ended with no overflow
(tightest area 122%), and the router left no violation on M1 to M7. No signal wire runs on M8 or
M9. The die is 309.7 x 302.4 um, and the design area with the partitions is 77,608 um2 (85% of
the core).

The GDS merge takes the kit's cell layouts and the partition's own GDS, and a check compares
every placed block in the GDS with the DEF. On the first merge it failed::

   FAIL  u_part2 FS at 2.160 2.160: the GDS has qm_partition at ... m0 *1 2.16,2.16 ...
   check gds: 2 FAILED

The partition's LEF was passed by a relative path, which the DEF reader resolves from the DEF's
folder, so it fell back to a dummy macro of no size and placed the mirrored partitions 125 um
too low. With the absolute path all four placements pass. The counter register files have no
layout in the kit and stay empty.

Sign-off with ``--only slack,electrical,clocks`` on the final DEF passes every item of the three
groups. Each group reports one failure only, that its pending row has nothing left under it:

.. list-table::
   :header-rows: 1

   * - Group
     - Items passed
     - Figures
   * - slack
     - 36 of 37
     - setup +132.1 ps (func, SS), hold +8.1 ps (func, FF), shift setup +872 ps at SS
   * - electrical
     - 13 of 14
     - every switching port behind a buffer
   * - clocks
     - 16 of 17
     - latency 408 ps at SS, skew 19 ps, port skew 8 ps, slew 29 ps

The electrical group first failed on seven ports that met logic directly (``cfg_rst_n`` and
some ``deq_queue`` and ``deq_valid`` bits). Placement now puts a buffer at each port.

Not run or not met
------------------

The whole sign-off run (DRC, LVS, power, IR drop, routing trace) was not started here, and flat
timing across both levels was not run. The post-CTS worst slack (+87.1 ps) is 45 ps below
sign-off's, against the specification's 30 ps. On the worst path of an earlier run the register
file's clock was estimated 55 ps late at the tree stage, and the repair at global route resized
the data path by another 47 ps, although that path already met.
