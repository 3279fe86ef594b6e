Router markers in the partition
===============================

After the pin-access fixes of the floorplan (record on pin access), the router's marker count
on the partition moved between runs: 7, 102, 0, 1 (sign-off run 4) and 4 on the layout built
with the second round of measured layer capacitance.

.. code-block:: text

   violation type: Corner Spacing   net _022280_   (24.606, 64.154) on M1
   violation type: Corner Spacing   net _025829_   (96.210, 25.814) on M1
   violation type: Short            _007280_ and _007465_   (53.269, 80.960) on M6
   violation type: Short            _007479_ and _007480_   (53.269, 83.200) on M6
   [WARNING DRT-9910] 4 violations are left after 25 rounds

The two corner spacings sit on signal wires that the detailed router laid on M1 in the rows,
and the shorts in the channel between the second pair of register files.

We tried an ECO stage that takes the wires off the marker nets and routes them again around the
finished wiring. With the wires destroyed before the incremental global route, and again with
one pin of each net disconnected and joined again inside it, the detailed router left all five
nets open (five ``Open`` markers instead of four spacing markers), so the global router did not
guide them anew. That stage is not kept.

The count did not vary from build to build. Two builds of one commit in separate folders gave
the same four markers and the same wires, so the earlier counts followed changes of the
netlist, the layer RC table and the floorplan. For a while the route and ECO stages let up to
ten markers through to sign-off.

The detailed router was allowed down to M1 while global route planned on M2 to M6. With signal
routing from M2 in the route and ECO stages, the same global route of the same commit routed
with no marker in 19 s instead of 428 s, and so did the layout after the RTL change that gates
the register-file clocks (6 s). Both stages again stop on any marker. The record on signal
routing from M2 has the figures, and the deck's V0.M1.AUX.3 markers that the M1 wires caused.
