Whole sign-off run of the top
=============================

Top run T7 is the first whole run of ``signoff run signoff/beid_qm.toml --out
build/signoff/beid_qm --record``, on the top rebuilt against the partition's final views of
partition sign-off run 5, with the scan stitching fix below. It was recorded.

An earlier whole run on the same layout without that fix found the only new fault of the
structure check:

.. code-block:: text

   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers":
        scan_out[16], scan_out[17], scan_out[18], scan_out[19]

The RTL ties the top's own scan outputs low, and synthesis put a buffer after each tie. The
stitching took the port off that net, but the buffer stayed, driving a net that kept the port's
name, so the written netlist had two drivers on each port. The top's stitching now sweeps ties
and buffers that drive nothing (four buffers and a tie on this netlist).

.. code-block:: text

   PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics, equiv,
         rtl, gatesim, structure, crossings, placement, grid, macros, routing, drc, lvs, power,
         size, design, bench, coverage
   OPEN  mutants   fail all: 70 % (at least 85), 21 of 30 caught
   OPEN  ir        fail drop/VDD: 4.7526 % (at most 1.5), 33.3 mV at u_part3 (214.056, 58.5)
                   fail drop/VSS: 5.1781 % (at most 1.5), 36.2 mV at u_part2 (68.904, 58.884)
   OPEN  levels    fail qm_partition: build/signoff/qm_partition/report.json says FAIL

Items of checks listed as passed above failed only on rows of the open-items list under which
nothing failed any more; those rows are removed. The first IR run of T7 could not run, because
the feed points in the configuration had been rounded to 0.1 um and three of them lay 20 nm past
the straps at the die's northern edge; the figures above come from ``--only power,ir`` after
the points were written with the grid stage's three decimals.

.. list-table:: Top run T6 (64-queue partition, three groups only) against T7
   :header-rows: 1

   * - Figure
     - T6
     - T7
   * - setup WNS at SS
     - +132.1 ps
     - +122.2 ps
   * - hold WNS at FF
     - +8.1 ps
     - +10.0 ps
   * - clock latency, skew, port skew
     - 382, 22, 9.5 ps
     - 390, 18.4, 10.3 ps
   * - post-CTS setup WNS, difference to sign-off
     - +87.1 ps, 45 ps
     - +101.9 ps, 20.3 ps
   * - static IR drop VDD / VSS
     - not run
     - 4.75% / 5.18%

IR drop is the top's real miss. With the bumps assumed 50 um apart per net, the block draws
4.1 W/mm2 (321 mW over 0.078 mm2, the partitions included), and the drop peaks between bump
rows, in the lower partitions. A trial with 4 um M8 and M9 straps stopped at the grid stage
(PDN-0107: M8 takes at most 2 um), so the next grid must add straps per net at 2 um or less, or
take the chip's real bump map. The flat timing across both levels on these final netlists
passes: setup +65.7 ps at SS, hold +9.3 ps at FF.
