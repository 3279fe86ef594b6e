Top idle power and the spine gates
==================================

The idle power check on the build at ``d3c7ee6`` (main's layouts of both levels) gave the top
alone 30.8% of its full-load standard-cell power. The block passed at 4.9%, but the top's own
share came from logic that had nothing to do in idle.

Cause
-----

We summed the top's power by register group and cell class on the check's own database, SPEF
and dumps (``make power-groups``). Logic cells are given to the registers they feed, in equal
shares where they feed several groups, and a clock buffer or gate to the registers behind it.

.. list-table:: Top alone, idle run, build at ``d3c7ee6``
   :header-rows: 1

   * - Class
     - Idle (mW)
   * - clock tree
     - 1.083
   * - clock gates
     - 0.125
   * - flops
     - 0.547
   * - logic
     - 0.012
   * - total
     - 1.767

The clock tree ran to all 328 gates that synthesis infers from load enables and to 486 flops
that saw every edge: the return registers (``ret_ptr`` alone 0.16 mW with its share of the
tree), the enqueue answers (0.09 mW), valid, credit and token bits, the counter units' valid
and read state, the register map, and flops such as ``access_wdata``, ``snapshot`` and
``clear_index`` whose load enable synthesis kept as a multiplexer. The counter read word
(256 flops behind inferred gates) cost 0.13 mW in tree and gates alone.

Fix
---

Each spine unit whose work can only come from a register of the top or of a partition got its
own clock gate (commit ``789cdfc``): four counter units, the crossbar with the enqueue answers,
four free pointer feeds, the return registers, the register access and the register map. The
enables and the reasons why each is exact stand in the specification, Clock gating and idle
power. The skid buffers, the dequeue request buffer, the synchronizers, the reset registers,
the partition gates and the register-file gates stay on the root. The top was rebuilt at
``9e0eb6e``, which also takes main's floorplan fix ``d3c7ee6``: without it the grid stage
stopped on "no M7 VDD and VSS pair straddles the centre line of u_part0", because the larger
netlist moved the die by one site step.

.. list-table:: Idle power check (``make idle-power``), standard cells at TT
   :header-rows: 1

   * - Level
     - Before: idle / load (mW)
     - Before share
     - After: idle / load (mW)
     - After share
   * - top alone
     - 1.767 / 5.733
     - 30.8%
     - 0.630 / 5.702
     - 11.0%
   * - partition, each
     - 0.119 / 9.911
     - 1.2%
     - 0.119 / 9.911
     - 1.2%
   * - block
     - 2.244 / 45.375
     - 4.9%
     - 1.107 / 45.344
     - 2.4%

After the change the clock tree draws 0.466 mW in idle, the gates 0.050 mW and the flops
0.092 mW, and 73 flops see every edge of ``clk``. At full load the top draws 1.073 mW in the
clock tree, 0.427 mW in gates, 1.590 mW in flops and 2.612 mW in logic (``make power-groups``
on the rebuilt top). The breakdown before the change was taken with the same scripts on the
idle run alone. The specification lists the floor by part,
of which the skid buffers take 0.283 mW and the dequeue buffer 0.116 mW.

The final stage of the rebuilt top reports setup +120.9 ps at SS (was +111.9 ps) and hold
+9.8 ps at FF (was +9.9 ps), with no negative slack at either corner.

Checks
------

* ``signoff run signoff/beid_qm.toml --only lock,design,bench,coverage``: all pass, lines
  99.1% and branches 98.7%.
* ``make gate-check``: all twelve runs pass, 672 gates under 676 rules, with a closed rule and a
  hold rule for each new gate.
* ``make gate-check GATE_RTL=build/badgate/rtl`` on a copy whose free pointer gate leaves
  ``part_rsp_valid`` out of its enable: every run fails, first with ``free pointer gate
  gate_check_tb.u_free2_hold: no clock edge at 174.72 ns, 0 cycles after its work arrived``,
  about 3,000 cycles before the testbench itself misses an enqueue answer.
* ``make xprop``: passes, no unknown control output after reset.
* ``signoff run signoff/beid_qm.toml --only mutants -j 2`` (default draw): 86.7% (26 of 30)
  and control 95% (19 of 20), against bars of 85% and 70%, the same as release 1.3's draw.
  Of the five survivors one is in the top (mutant 12, ``part_free_valid`` stuck at 1 in a
  partition gate's transfer term, which only keeps that gate open longer) and four are in the
  partition. The one mutant drawn in a new enable (106, the counter unit gate's first three
  terms stuck at 0) was caught by the ``burst`` run.

Not run: the whole sign-off of the top on the rebuilt layout (equivalence, timing with
sign-off's extraction, port budgets, IR drop and the rest), flat timing, scan shift and the
correlation checks.
