Top global route: room over the counter macros
==============================================

The first global route of the top stopped with congestion (``GRT-0116``). The router's summary::

   3% of the die asks for more than detailed routing can fill, up to 262% near (96.9, 159.6) um
   1034 nets must cross the edge of the area from (0.0, 0.0) to (92.9, 287.3) um, but at these
   settings the router counts 891 tracks across it

The crowded gcells all lay over the western counter macros (``x`` from 50 to 101 um). Every
east-west net from the west pins and from pipes 0 and 2 crosses the spine there, and the
macros block M1 to M4 over 28 of the spine's 32.4 um. Over the partitions no horizontal layer is
free, so M6 over the macros and two thin strips of rows above and below them were all that was
left.

We kept rows above and below the macros (``MACRO_CLEARANCE``) in place of moving the macros out
of the spine, where they serve their own pipe's counters. With 6 um the global route closed and
the router left no violation, but once the tree stage repaired to a larger margin the router left
94 markers, 66 of them on M6 over the macros. With 8 um the spine is 47.5 um high and the die
309.7 x 302.4 um. The spine's cell utilization drops to 11%, which costs nothing but area.
Channels between the partitions stay at 11.7 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Overflow after global route
     - Tightest area
     - Wire length
   * - clearance 1 um
     - 32.4 um
     - congestion, stopped
     - 262%
     - 319,056 um
   * - clearance 6 um
     - 43.2 um
     - 0 (after three extra passes)
     - 120%, at the eastern pairs
     - 264,346 um
   * - clearance 8 um
     - 47.5 um
     - 0
     - 122%, at the western pairs
     - 249,291 um

Detailed routing of the 8 um layout ended with no violation with either repair margin.

Before these runs the grid stage had stopped on the smaller partition (146.9 x 125.3 um), because
the M9 straps ended at the last M8 strap, below the pad of the northern bump row. They now run to
the die's edge.
