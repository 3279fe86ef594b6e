ECO: PEAK_HELD_CELLS on the routed partition
============================================

Release 1.3 adds one register to each partition. Index 7, which read 0, becomes
``PEAK_HELD_CELLS``, the largest ``HELD_CELLS`` since reset or since the last write to it (Beid-QM
interface, *Registers* and *Where requests meet*). Software needs it to set ``RESERVE`` and
``QUEUE_LIMIT`` from real traffic. The partition was signed off and placed four times in a
signed-off top, so we made the change as an ECO on release 1.2's routed partition, and kept
release 1.2 buildable as it was.

What changed
------------

In the RTL, ``part_regs.sv`` gains the 13-bit register and its read path. The register loads
``HELD_CELLS`` when it is written or when ``HELD_CELLS`` is larger, and reads return it at index
7. The reference model and the testbench gain the register too. The three changes form one patch,
``eco/peak_held_cells.patch``, which ``make eco-source`` applies to a copy in
``build/eco/source``. ``rtl/``, ``model/`` and ``tb/`` keep release 1.2's design, and the
testbench there also carries the tests of the mutant classes (record *Mutant survivors by class*),
which change no part of the design.

In the layout, ``flow/qm_partition/peak_eco.tcl`` starts from release 1.2's final partition
database and finds every object it joins by query: the HELD_CELLS, cfg_we_q, cfg_valid_q,
cfg_addr_q and read data flops by register name, the reset net as the same-polarity net of
rst_q's buffer tree whose driver is nearest the register logic, each new flop's clock as the
leaf net of the HELD_CELLS flop of its bit (checked to come from ``clk`` through buffers alone),
and the scan chain from the release's chain file. It adds 71 cells.

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - Cells
     - Function
   * - 13 SDFHx1
     - the register, named as synthesis names it (``u_regs.peak_held_cells[i]$_SDFFE_PP0P_``)
   * - 13 INVx1
     - true value of each bit (SDFH has only QN)
   * - 1 OR2x2, 12 MAJx2
     - comparison ``HELD_CELLS > peak``, a ripple of majority gates from bit 0
   * - 13 AOI221xp5
     - next state: load on a write to index 7 or a larger held count, keep otherwise, 0 in reset
   * - 13 AO21x1
     - each read data bit ORed with its peak bit under the read select of index 7
   * - NOR3, AND2x4, NOR2, NAND2, NAND2x1p5, AND2x4
     - decode of index 7 for reads and writes, load and keep

The new flops join chain 1 right behind the start flop nearest the register logic
(``u_regs.parity_errors[6]``), in order of distance, so chain 1 grows from 1,783 to 1,796 flops and
stops inverting. The stage writes the chain file anew for the shift simulation.

How it was applied
------------------

.. image:: qm_partition_eco_routed.png
   :width: 400

The ECO'd partition as routed (the new cells lie among the register logic near the south edge).


The fillers come out, every start cell is locked and the new cells start at their HELD_CELLS or
read data flop; the detailed placer then moves only them to free sites, 1 to 12 um above the
partition's south edge between x = 37 and 64 um. 41,526 of the 41,631 fillers and decaps go back
where they stood, with their names, and 62 new fillers close the gaps. Global routing runs
incrementally from before the first edit. The wires of the 109 nets whose pins changed or that are
new are removed, and the detailed router routes them again with no marker and no antenna finding
(about 2 s). No timing or electrical repair was needed: on the stage's own extraction the worst
path through the new logic has +82.0 ps of setup at SS and +24.5 ps of hold at FF. The partition's
final stage, GDS merge and views then run on the ECO's database as on the release's.

The abstract LEF of the ECO'd partition equals release 1.2's byte for byte, which ``make
eco-partition`` checks, so the top's layout needs no change. Release 1.2's top database goes through
the top's final stage again with the ECO'd partition's views. Its DEF, netlist and database come
out equal to release 1.2's byte for byte (``make eco-top`` fails otherwise, as it did on a DEF
with one character changed), and only its GDS, which holds the partition four times, and its
Liberty models, which hold the partition's, differ.

Frozen figures
--------------

``signoff/qm_partition_eco.toml`` freezes release 1.2's routed partition (its final DEF, since
sign-off reads no database of this flow's schema): ports, pins, pin order, outline, placement and
the clock tree, except the thirteen new flops, which are the only new sinks of the tree. Its goals
bound the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
     - Reason for the bound
   * - ``cells_added``
     - at most 71
     - 71
     - the cells in the table above, none for repair
   * - ``cells_moved``
     - 0
     - 0
     - every start cell keeps its place
   * - ``nets_rerouted``
     - at most 140
     - 126
     - the 109 nets whose pins the ECO changed or that it made, and up to 31 neighbours that
       the router moves aside

Sign-off counts neither the removed nor the new fillers as cells (``cells_removed`` 0).

The top's configuration, ``signoff/beid_qm_eco.toml``, is written by ``eco/top_config.py`` from
release 1.2's. It freezes the ports, netlist and clock tree against release 1.2's final netlist.
Sign-off's frozen check refuses a start layout that equals the final one, which an unchanged top
is, so placement and wires are held by the byte comparison in ``make eco-top`` instead.

Before and after
----------------

Release 1.2's figures are those of its release run. Release 1.3's come from the whole sign-off
runs of the ECO'd partition and of the top with it (``runs/signoff.csv``), and the release run
gave the same figures (release record, *Release 1.3*). The flat timing and idle power rows come
from the project's own checks on each release's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - partition standard cells in the final netlist (flops)
     - 51,339 (7,134)
     - 51,410 (7,147)
   * - partition cell area, sign-off
     - 7,503.5 um2
     - 7,513.6 um2
   * - partition wire length
     - 383,217 um
     - 384,052 um
   * - partition setup at SS / hold at FF
     - +71.6 / +11.2 ps
     - +71.6 / +11.2 ps
   * - top setup at SS / hold at FF
     - +135.0 / +11.0 ps
     - +135.0 / +11.0 ps
   * - flat across both levels, setup at SS / hold at FF
     - +62.1 / +11.2 ps
     - +61.3 / +11.2 ps
   * - worst setup through the new logic (stage's own extraction, SS / FF hold)
     - none
     - +82.0 / +24.5 ps
   * - power, partition / block (TT, workload run)
     - 35.7 / 165.6 mW
     - 35.6 / 165.2 mW
   * - static IR drop, partition VDD / VSS
     - 0.32% / 0.28%
     - 0.32% / 0.27%
   * - static IR drop, top VDD / VSS
     - 0.62% / 0.64%
     - 0.62% / 0.64%
   * - idle over full load, block (partition, top alone)
     - 4.8% (1.0%, 30.4%)
     - 4.8% (1.0%, 30.6%)
   * - scan chains of the partition (flops)
     - 1,783, 1,783, 1,784, 1,784
     - 1,783, 1,796, 1,784, 1,784

The partition's worst path is the chase loop of release 1.2, which the ECO does not touch. The
new loads on the HELD_CELLS flops brought one path from them to a queue's occupancy to +62.3 ps
at the final stage's own timing, against +62.0 ps for the worst. The power figures moved by less
than 1%, because the workload run now also reads and writes index 7.

What was not checked
--------------------

The equivalence checks prove the ECO's netlist against the patched RTL with ``scan_en`` at 0.
The new flops' shift path is covered by the scan shift simulation, which passes every chain of
both levels. A separate run of the project's own equivalence script (``make equiv`` reaches only
the global placement) was made by hand on an earlier form of the ECO's netlist and proved it
equal to the patched RTL, and failed against release 1.2's RTL; it is not part of ``make
signoff``.
