Static IR drop of the top
=========================

Top run T7 missed the static drop limit of 1.5% per rail: 4.75% (33.3 mV) on VDD at
``u_part3`` and 5.18% (36.2 mV) on VSS at ``u_part2``. The block drew 321 mW in that run.

Where the drop sits in T7
-------------------------

The IR analysis takes each partition's current (94.1 mA per net at 65.9 mW) from one point on
every one of its 22 M6 pins per net, at the partition's centre line (x = 68.904 and 214.056 um).
We read the split from T7's ``ir/NET.current.csv`` with ``flow/beid_qm/ir_split.py``. It walks
from the sink to a feed point against the current and sums current times resistance on each
metal segment, with the kit's sheet resistance and the width of the strap or pin. The rest of the
reported drop is put on the vias. The split of M8 against M9 depends on the walk, so only their
sum is given.

.. list-table:: Split of the worst drops in T7, mV
   :header-rows: 1

   * - Sink
     - Drop
     - M6 pin of the partition
     - M7
     - M8 and M9
     - counter rails and straps (M4 to M6)
     - vias (rest)
   * - VDD, ``u_part3`` centre
     - 33.3
     - 11.9
     - 2.5
     - 18.5
     -
     - 0.4
   * - VDD, ``u_part2`` centre
     - 22.1
     - 1.7
     - 2.7
     - 17.9
     -
     - -0.2
   * - VDD, counter macro ``g_count[1]`` drop RAM
     - 21.9
     -
     - 2.0
     - 14.5
     - 3.7
     - 1.8
   * - VSS, ``u_part2`` centre
     - 36.2
     - 16.8
     - 0
     - 19.1
     -
     - 0.4
   * - VSS, ``u_part3`` centre
     - 27.7
     - 6.5
     - 0
     - 20.3
     -
     - 1.0
   * - VSS, counter macro ``g_count[2]`` enqueue RAM
     - 23.2
     -
     - 0.4
     - 17.4
     - 3.7
     - 1.7

The M6 part is the pin run between the centre line and the nearest M7 strap of its net. With
M7 at a 10.8 um pitch, a VDD strap passed 0.56 um from the centre of ``u_part0`` and ``u_part2``
and 4.2 um from that of ``u_part1`` and ``u_part3``, and the partition drops differ by the same
11 mV (22.1 against 33.3 mV). Inside the partition the current is spread along each pin, so
this part is an effect of the analysis, but it is the one that sign-off judges. The M8 and M9
mesh, at 16% of each layer per net, carries the largest share in every case.

Grids built
-----------

Grid 1 puts M7 in VDD and VSS pairs (0.544 um at 0.072 um spacing) every 5.376 um, with a pair
straddling each partition's centre line, and M8 and M9 straps of 1.5 um at 1 um spacing (30% per
net). The M9 straps run a quarter pitch east of the VDD bumps and west of the VSS bumps, so a pad
lands on three straps of its net. Grid 2 keeps the M7 pairs and makes M8 and M9 straps of 0.46 um
at 0.04 um spacing (46% per net), since below 0.5 um the kit asks only its minimum spacing. A
pad then lands on 14 to 16 straps of its net.

.. list-table:: Grids
   :header-rows: 1

   * - Grid
     - M8 and M9 per net
     - M7
     - feed points VDD / VSS
     - router markers
     - M7 signal wire
     - drop VDD / VSS
   * - T7
     - 1.6 um every 10 um, 16%
     - 0.544 um every 10.8 um per net
     - 108 / 90
     - 0
     - 8,460 um
     - 4.75% / 5.18%
   * - 1
     - 1.5 um every 5 um, 30%
     - pairs every 5.376 um
     - 306 / 270
     - 0
     - 7,061 um
     - not measured
   * - 2
     - 0.46 um every 1 um, 46%
     - pairs every 5.376 um
     - 1,692 / 1,440
     - 0
     - 8,982 um
     - 1.23% / 1.40%

Both grids built and routed with no router marker at the last iteration of the route stage, and
the free-pointer pins found their M7 tracks between the straps (112 pins).

Grid 2 passes at the full 321 mW (run ``--only power,ir`` with the partitions counted at the
65.9 mW of their own run):

.. code-block:: text

   drop/VDD pass 1.2304 % (at most 1.5), 8.61 mV at g_count[1].u_stat_count.u_drop_ram.u_macro (207.652, 137.04)
   drop/VSS pass 1.4013 % (at most 1.5), 9.81 mV at g_count[2].u_stat_count.u_enq_ram.u_macro (75.028, 137.04)

The worst point has moved from the partitions' centres to the counter macros in the spine. The
split of grid 2's drop has not been read yet.

What failed
-----------

The first IR runs of grid 1 counted each partition with only its Liberty view's power (57.3 mW
for the block), not the 65.9 mW of its own run. Sign-off takes a partition's power from a report
whose inputs hold the partition GDS's digest, and the build had merged that GDS again, which
changes its bytes. A partition run of power and LVS on the current GDS gave 65.9 mW again, but
grid 1 had been replaced by then, so no valid drop of grid 1 was measured. The drop at the gated
register-file clocks was not analysed.
