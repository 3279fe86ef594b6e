Register files on the clock tree
================================

Runs 1 and 2 built the partition's clock tree on the placed database (69,400-cell netlist),
with the slow and fast corners loaded together. Placement had met setup at SS by +58.9 ps with
ideal clocks.

Run 1
-----

The register files' clock pins (``rclk``, ``wclk``) were taken off the clock net before the tree
was built and then hung on the nearest register leaf net, as planned for ASAP7. The tree itself
was good. The macros were not:

.. code-block:: text

   [INFO CTS-0901]  Latency 224.6 - 244.2 ps, skew 19.6 ps, largest slew at a register 45.0 ps
   cts: u_ram.g_macro\[7\].u_ram.u_macro/rclk on clknet_leaf_136_clk, 61.1 um from its buffer
            537.3 network latency u_ram.g_macro[7].u_ram.u_macro/rclk
   timing: slow  setup WNS  -218.0 ps  TNS -699587.9 ps  hold WNS  -136.6 ps

Each clock pin of the register file loads 25 fF (Liberty), so one macro is 50 fF, more than a
whole register leaf. Four macros landed on one BUFx4 leaf 60 um away, and their clock came
300 ps after the flops. Setup repair then spent itself on the macro paths and stopped at
-81.1 ps, and hold repair added 6,197 buffers.

Fix
---

Each register file now gets a BUFx8 of its own, placed in the pin channel beside its clock pins
and fed from the net one level above the nearest ungated register leaf (``flow/qm_partition/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - macro clock latency (SS)
     - 537 ps
     - 311 ps
   * - setup WNS at SS after repair
     - -81.1 ps
     - +24.3 ps
   * - hold after repair (SS, FF)
     - met
     - met
   * - hold buffers
     - 6,197
     - 963
   * - cell area
     - 13,118 um2
     - 12,520 um2

The macros still arrive about 70 ps after the flops' mean, because the nearest ungated leaf is
up to 58 um away (the table's entry flops near the macro row sit behind clock gates). That
costs hold buffers on the write side and gives setup margin on the address side, and both
corners meet, so it was left.

On the 59,500-cell netlist the same stage gives a register latency of 239.9 to 255.0 ps, a tree
skew of 15.1 ps (52.7 ps by the timer, with the clock gates' branches) and a post-CTS setup slack
of +46.1 ps at SS, with hold met at SS and FF.
