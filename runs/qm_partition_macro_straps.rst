Partition routing at another thread count
=========================================

The partition's route stage left no marker at 8 threads, the count that every record uses. A build
of the same commit (``ceadc2f``) at 4 threads stopped at the route stage:

.. code-block:: text

   route: 22 routing violations on 31 nets
   FLOW FAIL: 22 routing violations left, see build/qm_partition/route/drc.rpt

   violation type   Short 5, Cut Spacing 5 (V5), Lef58EolKeepOut 6, Lef58SpacingEndOfLine 3,
                    Corner Spacing 2, Metal Spacing 1

Every marker lay in two spots, x 77.2 to 77.8 um and x 52.4 to 53.1 um, both at y 79 to 84 um, on
M4 to M6. The first is over ``u_ram.g_macro[4]`` (MY, pin edge at x 78.236), the second over
``u_ram.g_macro[3]`` (R0, pin edge at x 52.434). The macro grid's M5 straps started 1.2 um into the
grid's box (halo and macro) at a 2.4 um pitch, so the first strap of an R0 macro stood 0.2 um
inside the pin edge, and the last strap of an MY macro 0.96 um inside it. The macro's 128 pins sit
on M4 at a 48 nm pitch along that edge, and every one climbs to M5 or M6 within the first micron,
beside that strap. Which of the crowded pins the router finished depended on how the die was cut
between threads.

The straps now start 2.7 um into the box, which puts three straps per macro at 1.7, 4.1 and 6.5 um
from its left edge, and at least 1.7 um from the pin edge in both orientations. The macros' M4
rails are still crossed by three straps each.

.. list-table:: Partition route stage
   :header-rows: 1

   * - Build
     - Violations by iteration
     - Left
   * - straps from 1.2 um, 4 threads
     - 7755, 2191, 849, 686, 503, 435, 24, 15
     - 22
   * - straps from 2.7 um, 4 threads
     - 7865, 2255, 878, 614, 475, 413, 22, 4, 4, 1
     - 0
   * - straps from 2.7 um, 8 threads
     - 7865, 2255, 878, 614, 475, 413, 22, 4, 4, 1
     - 0

The two thread counts now give the same iterations. The make default is now 8 threads, the count
of every record, so a plain ``make signoff`` repeats them. The grid and IR checks were not run on
the 4-thread build; they run in the next whole sign-off run.
