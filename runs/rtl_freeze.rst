RTL freeze
==========

The RTL is frozen at commit ``063c51f`` ("Set 48 queues per partition"). No file under
``rtl/`` has changed since. On this RTL:

- the twelve testbench runs pass on the RTL and, from three random starts and all ones, on the
  synthesized and final netlists of the partition (gate-level simulation of partition sign-off
  run 5 and top run T7);
- line and branch coverage pass at both levels;
- the final netlists are proved equal to the RTL (equivalence and RTL checks of both runs), and
  the partition's netlist after global placement is proved equal by the landing checks;
- the scan shift through all twenty chains, the four-state run after reset and the flat
  timing across both levels pass.

What stays open on the frozen RTL is in the open items: the mutant scores at both levels, one
DRC marker in the partition, and what the records of the top's last run list. A later RTL
change needs a reason from a report, a review or a failing test, and goes in as an ECO patch
under ``eco/`` with its own sign-off configuration.
