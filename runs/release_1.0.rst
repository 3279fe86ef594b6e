Release 1.0
===========

Release 1.0 is the design at commit ``8fd5e4cba17d8e4c5956e4d9a8ac818d35c9889d`` on ``main``. The release was run as the
hand-off sheet asks: a clean checkout of the release commit, one ``make signoff THREADS=8`` end to
end, then ``signoff run --release`` on each level against that build.

First attempt (f2e5db3)
-----------------------

A clean checkout of ``f2e5db3`` went through ``make signoff`` as far as the top's sign-off run,
which was then stopped, because the top had failed on a DRC marker that needed a flow change.

.. code-block:: text

   SIGNOFF PASS qm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  drc     fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
                 at (99.19, 119.47) in beid_qm; stock blocks have none
   FAIL  record  fail power_mw: 130.33, recorded as 21.283 (within 0.426)
   OPEN  mutants fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL beid_qm (not signed off): 26 passed; failed: drc, record; open: mutants

The top's route and ECO stages still routed signals from M1 (6,213 M1 wire segments in its final
DEF), which is how the partition had got the same marker. They now start on M2 as the partition's
do, and the rebuilt top has no M1 wire segment and no router marker. The top's power figure in
the run table had been recorded by a ``--only`` run, in which the partitions count only by their
Liberty views; it was recorded again with the partition's whole run present (130.4 mW). Also
measured in that attempt: top IR drop 0.47% (VDD) and 0.52% (VSS), partition 0.31% and 0.24%.

Release run (8fd5e4c)
---------------------

A clean checkout of ``8fd5e4c`` (``git clone``, an empty build folder, 8 threads) ran ``make
signoff`` in 57 minutes:

.. code-block:: text

   SIGNOFF PASS qm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN beid_qm (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
     mutants  all: 83.333 % (at least 85), 25 of 30 caught; control: 95 % (at least 70), 19 of 20
     levels   qm_partition: build/signoff/qm_partition/report.json says PASS
   SCAN SHIFT PASS (both levels), XPROP PASS, CELL REPORT PASS, IDLE POWER PASS, FLAT TIMING PASS
   CORRELATION PASS  qm_partition: post-CTS 70.3 ps, sign-off 71.6 ps, difference -1.3 ps
   CORRELATION FAIL  beid_qm: M7: capacitance -6.5%, limit 5%
                     post-CTS 88.0 ps, sign-off 117.5 ps, difference -29.5 ps (limit 30 ps)
   signoff: failed steps: make correlation LEVEL=beid_qm THREADS=8

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - qm_partition
     - beid_qm
   * - setup / hold slack, SS / FF
     - +71.6 / +11.2 ps
     - +117.5 / +10.4 ps
   * - flat across both levels, setup at SS / hold at FF
     - +62.1 / +3.6 ps
     -
   * - power (TT, workload run)
     - 27.3 mW
     - 130.4 mW (block)
   * - static IR drop, VDD / VSS
     - 0.31% / 0.24%
     - 0.47% / 0.52%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - die area
     - 14,605 um2
     - 76,322 um2
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 25 of 30 / 19 of 20
   * - line / branch coverage
     - 99.1% / 98.6%
     - 99.1% / 98.7%

The top's M7 miss follows from the last change before the release. Its layer table had been
measured on a layout routed from M1, and routing from M2 moved M7 from -3.0% to -6.5% (M7 carries
4.0% of the top's wire). The item is in the pending list with its figure. The partition is signed
off. The top is not, on its mutant score and on this correlation figure.

Release bars
------------

``signoff run --release`` then ran on each level in a checkout of the same commit, against the
build of the run above.

.. code-block:: text

   signoff run signoff/qm_partition.toml --release
   SIGNOFF PASS qm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/beid_qm.toml --release
   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL beid_qm (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the top's open mutant score fails it. Every other
check of the top passed again. The release therefore hands off a signed-off partition and a top
that is not signed off, with the two items of the pending list: the mutant score and the M7
capacitance of the correlation check.
