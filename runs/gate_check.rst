Clock gate check
================

Clock gating is a requirement, and the idle power limit rests on it, but no run failed when a
gate stayed open in cycles where the design means it closed. An extra edge on a register that
reloads its own value, or on a register file that is neither read nor written, changes no
output, so the testbench passes, and sign-off's mutant analysis counts a power-saving enable
whose extra loads nothing uses as a change of no output. The idle power check would see an open gate only as a higher idle figure, on the
netlists and in the idle window alone.

Fix
---

The specification now gives a rule for each class of gate, in Clock gating and idle power,
section When a gate must be closed. Each rule names what can be seen at the pins of the unit or
macro that the gate serves, never the gate's own enable. ``make gate-check`` applies them. Its
top ``gate_check_tb`` (``tests/gating``) holds the unchanged testbench as ``tb`` and one monitor
per gate and rule, which reaches the gated clock and the unit's pins by hierarchical name. A
monitor counts the gated clock's rising edges and judges each cycle at the next falling edge of
the root clock. An edge in a cycle that its rule marks closed is an ``$error``, and the run ends
with ``GATE CHECK FAIL``. A run passes only with ``BENCH PASS`` and ``GATE CHECK PASS``, and
``GATE CHECK PASS`` needs every class to have had gates and closed cycles to judge. The rule at
the block's ports is the one exception, because the traffic runs never leave the ports quiet
for 80 cycles, and it must judge closed cycles in the idle run. The target runs every entry of
the testbench's list (twelve runs), one after the other, on the RTL folder that ``GATE_RTL``
names (``rtl`` by default), and fails at the end with the runs that failed.

The guard was seen to fail once before the exception was written. With every class held to it
in every run, nine runs (``workload``, ``single_queue``, ``burst``, both reset runs and the four
random seeds) stopped with ``ERROR: gate check: no partition gate, quiet ports judged closed``,
and only ``cases``, ``congestion`` and ``idle``, which have quiet stretches, passed.

Bad inputs
----------

Each bad input is a copy of ``rtl/`` outside the repository with one change, checked with
``make gate-check THREADS=4 GATE_RTL=<copy>/rtl GATE_DIR=<copy>/check`` at commit ``64cad7f``.
The testbench passed every run of every copy except where the table says otherwise. Every copy
failed the gate check in all twelve runs. The figure is the number of edges in closed cycles
in the idle run.

.. list-table::
   :header-rows: 1

   * - Change
     - Rule that failed
     - Idle run
   * - queue entry 7's gate enable held at 1 (``queue_table``, ``g_entry[7].u_gate``)
     - queue entry gate, entry 7 of each partition
     - 1,382
   * - occupancy entry 9's gate enable held at 1 (``admit``)
     - occupancy entry gate
     - 1,386
   * - counter delta entry 11's gate enable held at 1 (``count_delta``). The extra edges clear
       the entry, so the testbench failed too in ``cases``, ``congestion`` and ``random``
       seed 4
     - counter delta gate
     - 1,386
   * - ``admit`` reports busy with the link delay line's valid bits inverted
     - partition gate at its pins and at the block's ports
     - 41,166 and 19,756
   * - one free pointer valid stuck at 1 in the clock root's ``transfer`` (``beid_qm``)
     - the same two
     - the same
   * - the hold count term of the partition gate's enable at 1 (``clock_root``)
     - the same two
     - the same
   * - the partition gate's idle term inverted (``clock_root``)
     - the same two
     - the same
   * - ``part_regs`` busy stuck at 1
     - the same two
     - the same
   * - ``part_regs`` busy inverted
     - the same two
     - the same
   * - read gate enable at 1 in ``ram_1r1w_128x64`` (link RAM)
     - register file read gate
     - 11,687
   * - write gate enable at 1 in ``ram_1r1w_128x64``
     - register file write gate
     - 11,685
   * - read gate enable at 1 in ``ram_1r1w_64x64`` (counter RAM)
     - register file read gate
     - 85,230
   * - write gate enable at 1 in ``ram_1r1w_64x64``
     - register file write gate
     - 84,070

With a partition gate held open, every cycle that the rule marks closed had an edge (41,166 of
41,166 in the idle run). The queue entry copy shows why the partition gate matters most in the
idle run: entry 7 is clocked only while its partition's clock runs, which is 1,382 cycles of
the run. The thirteen copies' checks took 56 to 98 s each, 16 minutes in all.

Passing run
-----------

``make gate-check THREADS=4`` on the unchanged RTL (commit ``7412e78``) passed in 84 s of wall
time on a machine loaded to about 11 (78 s before, at ``2dce6af``). The ``cases`` run takes
about 27 s of that, ``idle`` 1 s and each of the others 3 to 7 s.

.. list-table:: Idle run, per rule
   :header-rows: 1

   * - Rule
     - Gates
     - Closed cycles
     - Closed windows
     - Latest edge after its event
   * - partition gate at its pins
     - 4
     - 41,166
     - 65
     - 15 cycles
   * - partition gate at the block's ports
     - 4
     - 19,756
     - 24
     - 20 cycles (bound 80)
   * - queue entry gate
     - 192
     - 2,042,267
     - 595
     - same cycle
   * - occupancy entry gate
     - 192
     - 2,042,470
     - 410
     - same cycle
   * - counter delta gate
     - 192
     - 2,042,470
     - 408
     - same cycle
   * - register file read gate
     - 40
     - 426,245
     - 75
     - same cycle
   * - register file write gate
     - 40
     - 425,083
     - 85
     - same cycle

.. code-block:: text

   gate check: 660 gates under 664 rules, 7039457 closed cycles in 1662 windows, 0 edges in closed cycles
   gate check: 660 gates under 664 rules, 7030858 closed cycles in 60125 windows, 0 edges in closed cycles
   gate check: 660 gates under 664 rules, 8218894 closed cycles in 54715 windows, 0 edges in closed cycles
   gate check: 660 gates under 664 rules, 6834053 closed cycles in 54032 windows, 0 edges in closed cycles
   gate check: 660 gates under 664 rules, 152104456 closed cycles in 91453 windows, 0 edges in closed cycles

These are the last lines of the ``idle``, ``workload``, ``congestion``, ``random`` seed 1 and
``cases`` runs, in that order.

No partition gate had an edge later than its hold count allows, apart from the two edges after
an output message, so the hold count of 15 covers the partition's internal work in every run. The latest edge at the block's ports came
20 cycles after the last port transfer, against the 80 of the rule.

Not checked
-----------

* Gates that synthesis infers from load enables exist only in netlists, and a netlist keeps
  neither their names nor those of the RTL's gates, so no rule is checked on a netlist.
  Sign-off's netlist runs and the idle power check's netlist runs do not look at gate edges.
* The runs are the testbench's twelve, in the simulator only. How much of each rule's closed
  cycles they reach is not measured.
* The 80 cycles of the rule at the block's ports are derived, with margin, and not proven.
* ``scan_en`` stays low, so the shift mode is not run. That a gate opens where it must is left
  to the testbench.
* The gate check was measured alone. Its place in the landing checks, after the testbench's
  sign-off run, adds about 80 s at 4 threads to that branch, and a whole landing run with it
  was not made.
