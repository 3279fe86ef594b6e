Pin access at the register files
================================

Runs 3 and 4 (69,400-cell netlist), run 6 (59,500 cells) and runs 7 and 8 (46,800 cells) took
the clock-tree database through global and detailed route on M1 to M6.

Run 3
-----

Global route ended without overflow (29.5% of the routing resource in use, M3 and M4 the
fullest at 33%). Detailed route stopped with 1,766 markers, all on M4 and V4/V5 at four
x positions:

.. code-block:: text

   Violations left: 941 Metal Spacing on M4, 392 Lef58SpacingEndOfLine on M4, 192 Corner Spacing on M4, ...
     28 at ( 16.58 108.10 ) - ( 16.68 109.42 ): pins or wires hemmed in by obstructions or supply wires
     27 at ( 53.73 108.10 ) - ( 53.86 109.34 ): pins or wires hemmed in by obstructions or supply wires

Those are the pin edges of the four mirrored (MY) register files. Their pins are 24 nm squares
on the macro edge, and the M5 tracks run every 48 nm. At the mirrored macros an M5 track crossed
each pin, so the router reached the pins with a V4 via whose M4 enclosure reached into the macro
and met the macro's own M4 supply rails. At the R0 macros the pins fell between tracks.

Fix 1 (run 4): the floorplan steps each macro out by whole sites until its pin strip lies between
M5 tracks. The mirrored macros moved 0.108 um. Markers fell to 17, all but two at the pins of
two R0 macros.

Run 4 to run 6
--------------

The remaining markers sat where the macro grid's first M5 strap pair fell in the halo just
outside the pin edge of an R0 macro (0.2 to 0.4 um from the pins), with its V5 vias, so the pins
there were hemmed in by supply wires. The macro straps were offset 0.6 um into the grid's box,
which starts 1 um outside the macro.

Fix 2 (run 6): the macro straps start 1.2 um into the box, so the first pair lies inside the macro
and none lies within 1.5 um outside any pin edge. The V4 and V5 shorts to the supply went away.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
     - Run 6
   * - router markers
     - 1,766
     - 17
     - 7
   * - global route overflow
     - 0
     - 0
     - 0

Run 6 to run 8
--------------

Run 6 left seven markers, which the router now put down to "more nets than tracks": two M1 corner
spacings under AOI221x1 cells, two V4 cut spacings at the pin edge of ``u_ram.g_macro[3]``,
three M5 end-of-line keep-outs at ``u_ram.g_macro[1]`` and one V5 cut spacing near
``u_ram.g_macro[5]``.

On the smaller netlist (run 7) the outline shrank, the macros moved, and the router left 102
markers, nearly all M4 shorts and spacings to the M4 rails just inside the pin edge of the four
R0 macros:

.. code-block:: text

   Violations left: 34 Metal Spacing on M4, 32 Short on M4, 30 Lef58SpacingEndOfLine on M4, ...
     6 at ( 20.57 82.23 ) - ( 20.62 83.49 ): pins or wires hemmed in by obstructions or supply wires

This time the pins were clear of the M5 tracks but an M3 track (offset 9 nm, pitch 36 nm) ran
through every R0 pin strip, and the router reached the pins from below with the same result.
Checking the earlier runs, the two R0 macros that failed in run 4 had an M3 track through their
pins too, but so did the two that routed clean, so a crossed pin does not always fail.

Fix 3 (run 8): the floorplan keeps every pin strip between the tracks of both M3 and M5. The
route then closed with no marker in 9 s of detailed routing, and the route and ECO stages
allow no marker again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
     - Run 8
   * - router markers
     - 7
     - 102
     - 0
   * - global route overflow
     - 0
     - 0
     - 0

Tried and dropped: routing the marked nets again after destroying their wires left them open (no
guides), and keeping vias inside the M4 pins (``-via_in_pin_bottom_layer M4``) changed nothing.
