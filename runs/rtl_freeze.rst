RTL freeze
==========

The RTL was frozen at commit ``063c51f`` ("Set 48 queues per partition"). On that RTL:

- the twelve testbench runs passed on the RTL and, from three random starts and all ones, on the
  synthesized and final netlists of the partition (gate-level simulation of partition sign-off
  run 5 and top run T7);
- line and branch coverage passed at both levels;
- the final netlists were proved equal to the RTL (equivalence and RTL checks of both runs), and
  the partition's netlist after global placement was proved equal by the landing checks;
- the scan shift through all twenty chains, the four-state run after reset and the flat
  timing across both levels passed.

Until release, an RTL change with a reason from a report, a review or a failing test goes into
``rtl/`` and is listed below with that reason. ``eco/`` is kept for a change asked for as an ECO
on a released design.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``f4640f3``
     - The RAM wrappers gate each register file's read clock with its read enable and its write
       clock with its write enable (two clock gates per macro).
     - Top run T7's power report: the register files' Liberty charges 1.345 pJ on every edge of
       rclk and wclk, read or not, so the 40 macros drew about 240 mW of the top's 321 mW and set
       the static IR drop. The partition's power fell from 65.8 to 27.0 mW (macros 59.5 to
       21.0 mW) in a ``--only equiv,power,ir,slack,clocks,electrical`` run on the rebuilt
       partition, with setup +72.6 ps, hold +11.8 ps and equivalence passing.
   * - ``f4640f3``
     - The link write queue holds two entries per bank instead of four (``WRITE_QUEUE_DEPTH``).
     - Design review (frozen design): the enqueue token bucket keeps a bank's backlog within two
       entries, so entries three and four were never written and were unreachable logic. The
       RTL assertion ``write_queue_overflow`` fails if a bank's queue would pass its depth, and
       the model's worst case bounds the backlog.
   * - ``789cdfc``
     - Clock gates on the top's spine units (four counter units, the crossbar and response
       registers, four free pointer feeds, the return registers, the register access and the
       register map), and the ``cfg_clk`` port registers load only while ``reg_req`` is high.
     - Idle power check on the build at ``d3c7ee6``: the top alone idled at 30.8% of its full
       load (1.767 of 5.733 mW), 1.08 mW of it in the clock tree, with 486 flops and all 328
       inferred gates on the root. After the change the top alone idles at 11.0%
       (0.630 of 5.70 mW, top rebuilt at ``9e0eb6e``). The testbench and coverage pass,
       the gate check passes with a rule and a hold rule for each new gate, and the four-state
       run passes.
