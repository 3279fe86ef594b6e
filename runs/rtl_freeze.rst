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
``rtl/`` and is listed below with that reason. Release 1.3 was made as an ECO on release 1.2's
layout, and its change was folded into ``rtl/`` afterwards (below).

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
   * - ``9d3f05f``
     - Partition register index 7 becomes ``PEAK_HELD_CELLS`` in the RTL, the reference model
       and the testbench, as release 1.3 shipped it.
     - Release 1.3 made this change as a patch on a copy of the sources and an ECO on release
       1.2's routed partition. The sources now hold it, and the layouts are built from them.
       Equivalence run at ``9d3f05f`` (``tools/equiv.sh``, scan_en held low): the folded RTL
       against release 1.3's handed-off partition netlist, EQUIVALENT, 8 macros compared at
       their pins.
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
   * - ``678a7fa``
     - The queue table asks chase reads from its two dequeue lanes only, and the chase unit holds
       one read (``READ_HELD`` = 1). The follow reads, the per-queue reading flag and held
       entries 1 to 3 with their ordering go.
     - The hand-off sheet asks that every cell serve the function, and the dequeue rule at the
       partition's pins (interface, partition ports) leaves that logic unused: ``make
       chase-proof`` proves the rule from reset and ``make chase-check`` found no follow read and
       no second held read in the twelve testbench runs. The change was reviewed before its RTL
       was written (design review, change C1). The partition synthesizes to 44,622 cells
       (was 45,519), and the testbench, coverage, gate, four-state and chase checks pass.
   * - ``90e041d``
     - The queue count of both levels comes from the package, which takes ``QM_QUEUES`` when it
       is defined, and the top stops at elaboration when its ``QUEUES`` differs.
     - Tests at the top's ports with ``QUEUES`` = 64: every packet for queues 48 to 63 was dropped,
       because each partition took the package default of 48 while the register map took the
       top's 64. Passing ``QUEUES`` to the four instances (``1e4ab9d``) mended that, but sign-off
       builds a hardened partition's gate-level runs from its netlist, which has no parameter, and
       the partition's power and IR drop runs then failed to build (``Parameter not found:
       'QUEUES'``), so the instances take no override and the count has one source. No other
       instance falls back to a default. At 48 the top's synthesized netlist with the override
       was byte for byte that of ``b1a9aa4``.
   * - ``526ec60``
     - An injected parity error in the write of any direct fill (P1 or P2) cuts the queue at the
       old tail, and a batch's second cell is linked behind that cut. Admission takes a queue's
       occupancy as its table length plus its cells not yet linked, so cells lost to a cut, a
       discard or a bad direct fill leave it with the length.
     - Tests at the top's ports against the interface (Parity errors, Where requests meet,
       Enqueue): an injection on a P1 fill was taken and lost, a bad fill in a batch lost both
       cells, and cut cells counted against their queue's ``QUEUE_LIMIT`` until ``rst_n``, so a
       cut of a full queue blocked it. The partition synthesizes to 42,387 cells and 6,610 flops
       (44,622 and 7,042 before), since the per-queue 13-bit occupancy registers become 4-bit
       counts of cells on their way to the table.
   * - ``5cb0b77``
     - After a batch whose first cell is a bad direct fill, the tail keeps the end-of-packet bit of
       the batch's second cell, which follows the cut, where ``526ec60`` forced it to 1.
     - Review of the repair while the top's surviving mutants 25 and 92 were traced (mutant record,
       Default draw after the bad-fill repairs). No port shows the bit in that state, because the
       queue then knows every cell and the next link writes the bit before any cut can read it,
       so no test can fail on it.
