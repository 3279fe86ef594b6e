Signal routing from M2 and repeatable builds
============================================

Cause
-----

Sign-off run 5 left one marker of deck rule V0.M1.AUX.3, and the deck had checked only 36 of
the die's 168 windows. We rebuilt the partition from the last commit before this change and
counted the rule over the whole GDS with KLayout (the deck's own V0 and M1 layers, no
sampling). It found two markers, both in windows that ``signoff run --only drc`` also drew:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
        at (18.60, 18.50) in qm_partition, (19.41, 60.62) in qm_partition
   note: the deck ran on 36 of the die's 168 windows; --seed draws others

Read in the GDS, each marker is the V0 of a cell pin (A2 of an AOI22x1 at the first) with
router metal of the same net on M1 against it. The cells' M1 pins sit on a 27 nm grid, between
the M1 tracks (offset 9 nm, pitch 36 nm). At the first marker the net ran two M1 wires on the
tracks at x = 18.585 and 18.621 um, one on each side of the 18 nm pin at 18.594 to 18.612 um.
At the second the router drew the wire 3 nm off the pin and added a 7 nm patch. Either way the
merged M1 over the V0 became wider than the V0, which the rule forbids. The router is content
because the metal belongs to the pin's own net.

The partition's global route already used M2 to M6, but the route and ECO stages let the
detailed router go down to M1. The two M1 corner-spacing markers of the record on router
markers also sat on such M1 wires.

Fix
---

The route and ECO stages now route signals from M2, so M1 keeps only the cells' own shapes and
the router reaches each pin with a via from M2. Both stages stop on any router marker again.

Two builds of one commit
------------------------

We built commit ``5b9766b`` twice at 8 threads, in two separate checkouts and build folders,
and compared every stage's outputs. The netlists, DEF files, SPEF, reports and router marker
reports were identical from synthesis to the final stage, and the logs differed only in run
times, the path of the build folder and the router's progress lines, which it prints by the
clock. The first difference was the merged GDS, whose library and cell records carry the time
of writing. The GDS merge now writes no timestamps, and two merges of the final DEF, run half
an hour after the build, gave files identical to each other and to the build's GDS. The router itself gave the same wires and
the same four markers both times, in 428 s and 349 s. The earlier counts of 0, 1, 4, 7 and
102 therefore came from changed inputs (netlist, layer RC table, floorplan) and not from the
builds themselves. Other thread counts were not compared.

Results
-------

The fix was first run on the route stage of commit ``5b9766b`` alone (same global route), and
then on a whole build after the RTL change that gates the register-file clocks. The DRC row
comes from ``signoff run signoff/qm_partition.toml --only drc`` on the whole build:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 160 s
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
           qm_partition:drc:rule/V0.M1.AUX.3: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5b9766b``, M1 to M6
     - ``5b9766b``, M2 to M6
     - gated register-file clocks, M2 to M6
   * - router markers after route
     - 4 (2 M1 corner spacing, 2 M6 shorts)
     - 0
     - 0
   * - detailed route wall time
     - 428 s
     - 19 s
     - 6 s
   * - signal wire segments on M1 in the DEF
     - present
     - not counted
     - 0
   * - V0.M1.AUX.3, deck's 36 windows
     - 2
     - not run
     - 0
   * - V0.M1.AUX.3, whole GDS
     - 2
     - not run
     - 0
   * - setup and hold at SS and FF, flow's extraction
     - met
     - met
     - met

What was not run
----------------

The whole-GDS count of V0.M1.AUX.3 is a KLayout run outside the project (ten minutes), and it
is not part of the flow. It found the two markers on the layout before the fix and none after.
No whole sign-off run was made on the new layout, and the pending row of the DRC marker is
still listed, which is why the ``drc`` group above fails. The top still routes signals on M1
and was not checked for this rule.
