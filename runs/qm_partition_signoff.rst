Whole sign-off runs of the partition
====================================

Runs 1 and 2 checked the final database of the 59,500-cell netlist and runs 3 and 4 that of the
netlist of about 47,000 cells, each with ``signoff run signoff/qm_partition.toml --out
build/signoff/qm_partition``. Runs 2 to 4 were recorded (``--record``) into ``signoff.csv``, which
holds the last.

Run 1
-----

Timing, clocks, equivalence and the DRC deck passed. These failed on the layout:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: cfg_valid, deq_valid[0], ...
   OPEN  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _009419_ to _009483_ on M6 at 58.524 94.160 um
   OPEN  routing      4 of 12 items passed
           fail rules/Lef58EolKeepOut/M5: 3 ... _009481_ and _009483_ at 58.464 94.064 um

The port buffers miss is ours: seven inputs went straight into logic. The clock tree stage now
puts a buffer on every data input (``buffer_ports -inputs``, 110 buffers) before the tree is
built. The short and most markers sat at the pins of ``u_ram.g_macro[3]``, under a macro strap in
the halo, and the grid change in the record on pin access removed them.

Note that a second make call with another thread count rebuilt the final database while run 1
was going, because the stage stamps hold the thread count. Run 1's figures are therefore only
indicative. Run 2 was made from one build at 8 threads, and nothing was rebuilt during it.

Run 2
-----

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (126.66, 63.85)
   OPEN  routing      5 of 9 items passed
           fail rules/Lef58EolKeepOut/M5: 3 ... _009336_ and _009337_ at 22.176 91.456 um
   SIGNOFF FAIL qm_partition (not signed off): 18 passed; failed: drc, lvs, record; open: design,
   coverage, mutants, gatesim, routing, power, ir

``lvs`` and ``record`` failed only because their open items no longer failed, and those rows
are now removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack, func, SS
     - +70.5 ps
     - +71.1 ps
   * - hold slack, func, FF
     - +10.9 ps
     - +11.9 ps
   * - clock latency (mean)
     - 210 ps
     - 215 ps
   * - clock skew
     - 21.8 ps
     - 26.6 ps
   * - port skew
     - 5.1 ps
     - 10.7 ps
   * - clock slew (typical)
     - 30.7 ps
     - 30.4 ps
   * - router markers
     - 11
     - 8
   * - DRC markers beyond stock
     - 0
     - 1
   * - LVS shorts
     - 1
     - 0
   * - utilization (cells, taps, macros)
     - 68.5%
     - 68.3%

Run 3
-----

The floorplan fix in the record on pin access cleared the router. Routing, LVS,
timing, power and the IR drop passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (33.52, 69.53)
   OPEN  gatesim      0 of 24 items passed
   OPEN  mutants      0 of 2 items passed
   SIGNOFF FAIL qm_partition (not signed off): 19 passed; failed: design, coverage, power, ir,
   drc, electrical; open: mutants, gatesim

``design``, ``coverage``, ``power`` and ``ir`` failed only because their open items no longer
failed, and those rows are now removed. The last flop of scan chain 2 also feeds logic, so it
drove the port and that logic together. The clock tree stage now buffers every data output as
well as every input.

.. list-table:: Run 3
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +68.4 ps
   * - hold slack, func, FF
     - +11.8 ps
   * - clock latency (mean), skew, port skew
     - 197 ps, 26.7 ps, 13.9 ps
   * - clock slew (typical)
     - 30.3 ps
   * - router markers, DRC markers beyond stock
     - 0, 1
   * - cell area, utilization
     - 7,601 um2, 68.8%
   * - power (macros 59.5 mW of it)
     - 65.8 mW
   * - static IR drop (limit 1.5%)
     - 0.49% (3.5 mV)

The flow's post-CTS setup slack at SS was +46.1 ps for the run-2 database and +50.2 ps for the
run-3 database, so sign-off came out 25 ps and 18 ps better, inside the 30 ps that the
specification allows. The flow's own extraction of the routed block met setup and hold at SS and
FF in both.

Run 4
-----

This run checked the layout with buffers on every data output, 20 ps of hold kept at global
route, and the ECO stage's one hold buffer (below). Electrical, LVS and DRC passed, and so did
the gate-level runs and power, which the bench now builds for.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M1: 1 ... _042054_ at 54.962 48.162 um
   OPEN  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
   SIGNOFF FAIL qm_partition (not signed off): 23 passed; failed: gatesim, drc; open: mutants, routing

``gatesim`` and ``drc`` failed only because their open items no longer failed, and those rows are
now removed, so the open items hold exactly the two misses above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - setup slack, func, SS
     - +68.4 ps
     - +78.9 ps
   * - hold slack, func, FF
     - +11.8 ps
     - +14.2 ps
   * - clock latency (mean), skew, port skew
     - 197, 26.7, 13.9 ps
     - 191, 35.5, 18.8 ps
   * - clock slew (typical)
     - 30.3 ps
     - 31.0 ps
   * - router markers, DRC markers beyond stock
     - 0, 1
     - 1, 0
   * - cell area, utilization
     - 7,601 um2, 68.8%
     - 7,664 um2, 69.0%
   * - power, static IR drop
     - 65.8 mW, 0.49%
     - 65.7 mW, 0.50%

The flow's post-CTS setup slack at SS for run 4's database was +42.4 ps, 36.5 ps below sign-off's
+78.9 ps, so this run misses the 30 ps that the specification allows for that correlation, where
runs 2 and 3 met it. The cause is not traced yet. Global-route repair runs between the two
figures, and in run 4 it also kept 20 ps of hold where runs 2 and 3 kept 10 ps.

What failed or went unchecked
-----------------------------

The last whole run leaves one router marker (an M1 corner spacing at an AOI221x1 pin in a
crowded row, which the route stage lets through) and mutants caught at 73.3% (at least 85%).
Both stand in the open items. Run 2's and run 3's DRC marker (rule V0.M1.AUX.3) did not appear in
run 4, whose deck also checked 39 of the die's 195 windows. Padding AOI221x1 by a site before the
global-route legalization was tried and moved no cell, so it was dropped.

The repair branch of the ECO stage was first tried on a constraint with the setup uncertainty
raised to 110 ps (slack -15.7 ps at SS). Setup repair resized six cells, but the detailed route
that followed ended with 7,744 markers, almost all M1 spacing. On the output-buffered layout it
then ran for real: the flow's extraction read hold at FF 5.0 ps short on one scan input
(``enq_bytes_q[2]/SI``), one hold buffer went in, and the route after it left an M6 short. With
20 ps of hold kept at global route the same end still read -4.6 ps, and this time the ECO route
left only the AOI221x1 marker that the route stage had already left.

Run 5
-----

The layout built with the second round of measured layer capacitance and the signal estimate
over M2 to M6 (record on layer RC). The router left no marker on this build, the ECO stage found
both corners met on extracted wires, and the run was recorded.

.. code-block:: text

   PASS  routing      6 of 7 items passed       (the seventh is the stale pending row, since removed)
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (41.55, 33.88)
           note: the deck ran on 36 of the die's 168 windows
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  slack, clocks, electrical, sdc, constrained, exceptions, equiv, rtl, gatesim, lvs,
         power, ir, coverage, crossings, structure, placement, grid, macros, size
   SIGNOFF FAIL qm_partition (not signed off): 24 passed; failed: routing, drc; open: mutants

.. list-table:: Run 4 against run 5
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - setup WNS at SS
     - +78.9 ps
     - +66.1 ps
   * - hold WNS at FF
     - +14.2 ps
     - +16.8 ps
   * - post-CTS setup WNS, difference to sign-off
     - +42.4 ps, 36.5 ps
     - +52.0 ps, 14.1 ps
   * - router markers
     - 1
     - 0
   * - DRC deck markers beyond a stock block's
     - 0 (other windows)
     - 1 (V0.M1.AUX.3)
   * - static IR drop
     - 0.50%
     - 0.49%
   * - mutants caught
     - 22 of 30
     - 23 of 30

The DRC marker lies inside AO21x1 ``_077216_`` near its left edge, beside AO22x1 ``remap9204``.
Its cause has not been read from the layout, and it stays an open item. The deck samples windows,
so a run with another ``--seed`` may find markers elsewhere; that has not been run.
