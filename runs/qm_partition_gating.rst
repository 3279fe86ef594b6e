Queue table clock gating
========================

The queue table's flops sat behind up to three gates in series: the partition's root gate in
the top's clock root, the RTL's gate of each queue entry (``g_entry[q].u_gate``, open on reset,
chase data, dequeue or link of that queue) and the gates that synthesis infers from load
enables. Synthesis also inferred gates behind the entry gates, because most fields of an entry
reload only in some of the cycles in which the entry's gate is open. Nobody had measured what
each level saves or costs, so we built the partition with two other structures and compared
all three on their final databases.

Method
------

All three builds start from commit ``6918541`` with the partition built to its final database
at 8 threads. The builds are:

* present: main's partition build at ``6918541``, copied;
* no inferred gates in the queue table: synthesis with ``PART_GATING_EXCEPT=u_table.*``, so
  the entries keep their RTL gate and every field keeps its load-enable multiplexer;
* no entry gates: a copy of the RTL with the entry gate removed and the entry's registers
  loaded on ``entry_enable`` instead, so that synthesis gates each field by its own load
  enable. This copy was never committed.

The new target ``make gate-levels`` (``flow/checks/gate_levels.tcl``) walks the clock net from
every queue table flop up to the partition's clock pin and sorts the flops by the gates on
the way. It reads clock arrival at the flops' clock pins from the timer (late rising arrival,
propagated clock, final SPEF), once at SS and once at FF. Under the idle power check's dumps
and windows it prices every cell on these chains with report_power and takes each gate's open
share from the activity of its output (edges against two per period). A buffer belongs to the
level of the nearest gate above it, and a buffer that also feeds other units is counted as
shared. The partition totals come from ``make idle-power`` and ``make power-breakdown`` run on
each build (typical corner). The measurement sessions outside make ran at 4 threads. The target
was seen to fail once: with ``UNIT=u_none.`` it stops with ``gate_levels: no flop under
u_none.`` and make stops with exit 2.

Results
-------

.. list-table:: qm_partition final databases at ``6918541``, three gating structures
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Present (entry gate and inferred gates)
     - Entry gate only
     - Inferred gates only
   * - queue table flops by gates above them
     - 1,200 entry, 2,304 entry and inferred, 1 none
     - 3,504 entry, 1 none
     - 3,312 inferred, 193 none
   * - logic cells (without taps and fill)
     - 49,914
     - 51,676
     - 50,479
   * - clock gates in the partition
     - 568
     - 184
     - 712
   * - clock tree buffers (tree builder)
     - 414
     - 326
     - 259
   * - queue table clock arrival SS, mean (min to max), ps
     - 214.2 (204.4 to 222.3)
     - 192.8 (177.3 to 205.7)
     - 191.0 (180.9 to 198.7)
   * - queue table skew SS / FF, ps
     - 17.8 / 12.8
     - 28.4 / 20.8
     - 17.8 / 12.6
   * - queue table clock arrival FF, mean (min to max), ps
     - 125.0 (118.3 to 131.2)
     - 112.4 (104.7 to 125.5)
     - 111.4 (106.2 to 118.8)
   * - partition clock latency, min to max, ps (clock report)
     - 101.2 to 300.1
     - 85.9 to 295.4
     - 90.4 to 277.1
   * - worst setup slack SS / hold slack FF, ps
     - 61.0 / 15.8
     - 55.4 / 14.3
     - 55.1 / 11.0
   * - clock tree, workload, mW
     - 1.47
     - 1.23
     - 2.69
   * - clock gates, workload, mW
     - 0.181
     - 0.145
     - 0.386
   * - flops, workload, mW
     - 2.52
     - 2.09
     - 2.71
   * - standard cells, workload, mW
     - 9.64
     - **8.82**
     - 11.46
   * - standard cells, idle, mW
     - 0.0887
     - 0.118
     - 0.0859

Every build met setup and hold at both corners at global route and in the final database
(WNS 0). The skew of the entry-gate-only build includes ``inject_pending``, the one flop of the
table without a gate, 15 ps ahead of the rest at SS. Its entry flops alone have 21.1 ps.

The queue table's own clock under the workload:

.. list-table:: Queue table clock by level, workload, mW (``make gate-levels``)
   :header-rows: 1

   * - Level
     - Present
     - Entry gate only
     - Inferred gates only
   * - buffers that also feed other units
     - 0.151 (12)
     - 0.195 (10)
     - 0.895 (71)
   * - buffers above the first gate, table only
     - 0.107 (9)
     - 0.0464 (4)
     - 0.980 (68)
   * - buffers behind the entry gates
     - 0.116 (250)
     - 0.0900 (159)
     - none
   * - entry gates (48)
     - 0.0387
     - 0.0424
     - none
   * - inferred gates
     - 0.0404 (384)
     - none
     - 0.275 (576)
   * - flops
     - 0.691
     - 0.269
     - 0.881
   * - open share of the entry gates, mean (min to max)
     - 5.4% (3.6 to 6.5)
     - 5.4% (3.6 to 6.5)
     - none
   * - open share of the inferred gates
     - 2.1% (1.1 to 2.9)
     - none
     - 3.2% (1.1 to 6.5)

In idle the root gate stops the partition's clock, every gate reports an open share of 0, and
the queue table's clock cells draw leakage only (6.3 µW present, 3.2 µW entry gate only).

Decision
--------

We keep the present structure: the entry gates, with the gates that synthesis infers behind
them (``PART_GATING_EXCEPT`` left empty in the partition's make file). Without the inferred
gates the workload cost 0.82 mW (8.5%) less, most of it in the queue table's flops (0.69 to
0.27 mW) and in the tree (1.47 to 1.23 mW, 88 fewer buffers). We take it that behind an inferred
gate a flop's data pin follows the next-state logic in every cycle, while with the multiplexer
it changes only when the entry loads, but we did not split the flops' figure further. The price
is 1,762 more logic cells (the multiplexers and more hold buffers), 5.6 ps of setup slack and
0.029 mW more idle leakage. The release that this measurement serves recovers area as well as
power, and its goal holds the partition's synthesized cells at 44,622, the patched count of
release 1.3 less the chase logic that it removes. The entry-gate-only structure would synthesize
to about 46,400 cells, above even release 1.3's 45,519, so it would undo the area that the
chase change recovered and more. The present structure also keeps the lower idle figure and the
better skew. The setting stays in the make file, and the table above gives what it would buy.

Removing the entry gates is the worst of the three under the workload (11.46 mW, 1.82 mW
above the present structure), although it has the fewest tree buffers and the lowest idle
figure. Synthesis put 576 small gates into the queue table, and the tree runs at the full
clock rate down to every one of them: the 139 buffers above them take 1.87 mW, against 0.26 mW
above the entry gates of the present structure, and the partition's tree takes 2.69 mW in all.
193 flops of the table got no gate at all.

The RTL is unchanged, so the bench, the gate check and the X-propagation check were not rerun
for the decision. The no-entry-gate copy passed ``make xprop`` and ``make gate-check``, with
the queue rule moved onto a model gate on ``entry_enable`` in the check's own testbench, and a
copy of it with entry 7's enable held at 1 failed the gate check in all twelve runs. That model
gate took the block's root clock, not the partition's, and neither run was repeated after it
was changed to the partition's clock. Nothing of that copy was committed.

Not measured
------------

The entry-gate-only structure was measured on the build made with
``PART_GATING_EXCEPT=u_table.*`` on the command line, and synthesis with that setting gives a
netlist identical to that build's, byte for byte. The partition's views, the top and the block's idle ratio
were not rebuilt, and no sign-off run was made on the new netlist. The equivalence check and sign-off's
RTL check were not run on it either. Power is at the typical corner only, and the power of the
register files is left out, as in the idle power check.
