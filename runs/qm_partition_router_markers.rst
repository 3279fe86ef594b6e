Router markers in the partition
===============================

After the pin-access fixes of the floorplan (record on pin access), the router's marker count
on the partition moved between runs as the netlist and the wire estimate changed: 7, 102, 0,
1 (sign-off run 4) and 4 on the layout built with the second round of measured layer
capacitance.

.. code-block:: text

   violation type: Corner Spacing   net _022280_   (24.606, 64.154) on M1
   violation type: Corner Spacing   net _025829_   (96.210, 25.814) on M1
   violation type: Short            _007280_ and _007465_   (53.269, 80.960) on M6
   violation type: Short            _007479_ and _007480_   (53.269, 83.200) on M6
   [WARNING DRT-9910] 4 violations are left after 25 rounds

The two corner spacings sit at crowded M1 pins in the rows, and the shorts in the channel
between the second pair of register files, where that pair's 400 pins leave.

We tried an ECO stage that takes the wires off the marker nets and routes them again around the
finished wiring. With the wires destroyed before the incremental global route, and again with
one pin of each net disconnected and joined again inside it, the detailed router left all five
nets open (five ``Open`` markers instead of four spacing markers), so the global router did not
guide them anew. That stage is not kept. The route and ECO stages now let up to ten markers
through so that the level reaches sign-off, where each marker fails the routing check and
stands in the open items with its place. Not tried yet: padding only the cells at the two M1
markers before detailed placement, and a wider channel for the second macro pair.

The layout of partition sign-off run 5, rebuilt from synthesis with the same scripts, routed
with no marker, and sign-off's routing check passed on it. The count still varies from build to
build, so the limit of ten at the route and ECO stages stays, and any marker that reaches
sign-off fails there.
