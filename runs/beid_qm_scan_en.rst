Top placement: scan_en into the partitions
==========================================

The first placement of the top (flow constraints as synthesized) missed setup on four paths, all
from the ``scan_en`` port to the partitions' ``scan_en`` pins::

   setup WNS -40.8 ps  TNS -117.3 ps
   -40.8     5     scan_en     u_part1/scan_en
   -31.5     5     scan_en     u_part3/scan_en
   -26.1     5     scan_en     u_part0/scan_en
   -19.0     5     scan_en     u_part2/scan_en

The port has a 448 ps input delay and the partition's view asks 482 ps of setup at its pin, since
``scan_en`` fans out to every scan flop and clock gate inside. That leaves about 140 ps for some
230 um of wire, which five repeaters cannot cover.

No functional path depends on ``scan_en``. The functional mode holds it low, and it only switches
between shift and capture, where both clocks run at 10 ns. The shift mode gives it 6000 ps after
its own 4000 ps input delay. We therefore gave its ``clk`` paths five cycles in the flow
constraints (5600 ps less the 448 ps input delay, so 5152 ps, inside what shift allows) and kept
hold on the launch edge. The sign-off modes are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Setup TNS
     - Worst path
   * - placement, one cycle for ``scan_en``
     - -40.8 ps
     - -117.3 ps
     - ``scan_en`` to ``u_part1/scan_en``
   * - placement, five cycles
     - met
     - 0
     - +90.3 ps, counter macro read data to its write data

Once the tree was built the same bound showed up a second time, on ``scan_en`` into the
``cfg_clk`` flops of the register port (see the clock tree record).
