Shift mode: scan_en timed as an input
=====================================

Both sign-off modes used to hold ``scan_en`` by case analysis, so its own paths (the fan-out to
every scan flop's SE pin and every clock gate's test pin, and the fall from shift to capture) were
timed only by the flow's five-cycle budget. We took the case analysis out of the ``shift`` mode of
both levels and gave ``scan_en`` the shift budget of every other port: 5 ns at the partition's pin,
4 ns as a ``clk`` input at the top. The ``func`` mode still holds it low. Both runs are
``--only timing`` on the last complete build, without any rebuild.

The partition passed every timing check on the first try. The top's first run failed setup in
``shift`` at every corner on 34 endpoints, all in the register port's ``cfg_clk`` flops::

   fail setup/shift/SS: -3.977 ns (at least 0), scan_en to u_reg_port.reg_rdata[21]$_DFFE_PP_/SE;
        34 of 8472 endpoints miss, by 130 ns in all

The crossing bounds from ``clk`` ended on whole cells (``-to [get_cells *u_reg_port*reg_rdata*]``
and ``*u_ack_sync*``). Once ``scan_en`` is a ``clk`` input, its paths to the SE pins of those 32 read
data flops and both acknowledge synchronizer stages fell under the 1,120 ps bound, and its hold check
there under the false path. We made all four clock crossing pairs end on their flops' D pins. In
``func``, where ``scan_en`` is held, they cover the same 170 endpoints as before, and the second run
passed.

.. list-table:: Timing checks of the ``shift`` mode
   :header-rows: 1

   * - Run
     - Level
     - ``scan_en`` endpoints
     - Worst ``shift`` setup at SS
     - Exceptions (excepted endpoints)
     - Verdict of the timing group
   * - last whole run (case analysis)
     - partition
     - 0
     - +4.677 ns
     - 2 (0)
     - pass
   * - ``part_1``
     - partition
     - 7,797
     - +4.479 ns, ``scan_en`` to an entry flop's SE
     - 1 (0)
     - pass
   * - last whole run (case analysis)
     - top
     - 0
     - +0.908 ns
     - 14 (340)
     - pass
   * - ``top_1``, crossings to whole cells
     - top
     - 2,576
     - -3.977 ns, ``scan_en`` to ``reg_rdata[21]`` SE
     - 13 (408)
     - fail (slack)
   * - ``top_2``, crossings to D pins
     - top
     - 2,576
     - +0.908 ns, a ``cfg_clk`` to ``clk`` crossing bound
     - 13 (340)
     - pass

.. list-table:: Worst ``scan_en`` slack in ``shift`` (``part_1``, ``top_2``)
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
   * - partition
     - SS
     - +4.479 ns
     - +63.5 ps
   * - partition
     - TT
     - +4.620 ns
     - +43.9 ps
   * - partition
     - FF
     - +4.689 ns
     - +32.1 ps
   * - top
     - SS
     - +4.966 ns
     - +85.3 ps
   * - top
     - TT
     - +5.269 ns
     - +61.4 ps
   * - top
     - FF
     - +5.440 ns
     - +41.0 ps

The worst partition setup ends on ``u_table.g_entry[35].entry_least[3]`` at SS and on a clock gate's
SE in ``u_admit`` at TT and FF. The worst hold ends on ``deq_queue_q[10]`` SE. At the top both ends
lie in the register port (``reg_rdata[21]`` SE for setup, ``access_wdata[19]`` SE for hold). The four
partition pins have +5.133 ns (``u_part1``) to +5.253 ns setup at SS and +126 ps (``u_part2``) to
+177 ps hold at FF, against the pin's setup and hold in the partition's timing views.

The scan shift testbenches now leave shift for one capture edge and come back, and fail when the
``clk`` edges around a change of ``scan_en`` lie less than 5.6 ns apart. With a one-cell stand-in
for the partition, the bench passed at the 10 ns shift clock and failed with ``clk`` at 1.12 ns::

   scan_en: 2 changes, 2 too close to a clk edge
   SCAN SHIFT FAIL

On the partition's final netlist (``make scan-shift LEVEL=qm_partition``) it passed, and on the top's
with the partition's netlist in all four instances (20 chains) as well::

   scan shift: 4 chains, 0 errors
   scan_en: 2 changes, 0 too close to a clk edge
   SCAN SHIFT PASS

Left open: the whole sign-off runs record 2 and 14 exceptions and the old endpoint counts in
``runs/signoff.csv``, so the next whole run's record check will see 1 and 13 and more timed endpoints
(40,435 and 14,882) until the figures are recorded again. Every stage stamp of the top holds all of
its SDC files, so the next build redoes the top's layout. The partition's stamps hold only its flow
constraints, which did not change.
