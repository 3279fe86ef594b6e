Release 1.2
===========

Release 1.2 is the design at commit ``d64b6db111e0cf712d879b0ca4257f40c06ace57`` on ``main``.
Its RTL and both layouts are those of release 1.1, and the GDS of both levels are the same files
byte for byte. What changed is verification:

* directed cases by class of surviving mutant (record *Mutant survivors by class*, run C12);
* the clock gating rules in the specification and ``make gate-check``, which holds every
  testbench run to them on the RTL (record *Clock gate check*, run C10);
* the workload run, which gives the throughput figures and the activity for power and IR drop,
  now measures with standing queues, so that links go to and come from the link RAM in nearly
  every cycle (record *Workload with standing queues*, run C11). The shallow traffic became a
  run of its own.

Release run (f41b5b9, then d64b6db)
-----------------------------------

A clean checkout of ``f41b5b9`` (``git clone``, an empty build folder, 8 threads) ran ``make
signoff`` end to end in 90 minutes. It ended with ``signoff: failed steps:`` naming the top's sign-off
run alone, and every own check passed. ``f41b5b9`` differs from the
release commit only in one figure of ``runs/signoff.csv``, the top's power. The figures had been
recorded from the new testbench before the run, but the top's power counts each partition with
the power of the partition's whole run, and no such run was present when the top's figure was
recorded, so it kept release 1.1's 130.4 mW. The top's run therefore failed its record check on
that figure alone. The figure was then recorded from the top's ``--only power --record`` run
against this build, with the partition's whole run present (165.6 mW), and committed as
``d64b6db``. The release bars below ran on that commit against the same build.

.. code-block:: text

   SIGNOFF PASS qm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL beid_qm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
     fail power_mw: 165.57, recorded as 130.41 (within 2.61)
   mutants (top)  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                  control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   SCAN SHIFT PASS (both levels), XPROP PASS, GATE CHECK PASS (twelve runs), CELL REPORT PASS
   IDLE POWER PASS   block 4.8% (2.211 of 45.887 mW), partition 1.0%, top alone 30.4%
   FLAT TIMING PASS  func: setup +62.1 ps at SS, hold +11.2 ps at FF
   CORRELATION PASS  qm_partition: post-CTS 70.3 ps, sign-off 71.6 ps, difference -1.3 ps
   CORRELATION PASS  beid_qm: post-CTS 113.8 ps, sign-off 135.0 ps, difference -21.2 ps (limit 30 ps)

The partition's run reported the lock check not applicable, because the clean checkout stood
where no copy of the locked limits could be found beside it. The top's run and both release runs
below compared the lock and passed it.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - qm_partition
     - beid_qm
   * - setup / hold slack, SS / FF
     - +71.6 / +11.2 ps
     - +135.0 / +11.0 ps
   * - flat across both levels, setup at SS / hold at FF
     - +62.1 / +11.2 ps
     -
   * - power (TT, workload run with standing queues)
     - 35.7 mW (27.3 mW in release 1.1)
     - 165.6 mW for the block (130.4 mW)
   * - static IR drop, VDD / VSS
     - 0.32% / 0.28%
     - 0.62% / 0.64%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - die area
     - 14,605 um2
     - 76,322 um2
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 26 of 30 / 19 of 20
   * - line / branch coverage
     - 99.1% / 98.6%
     - 99.1% / 98.7%
   * - enqueues / dequeues per cycle, latency (workload run)
     - 1.000 / 1.000, 4 cycles
     - same run
   * - link writes / chases in the 4,000-cycle window, lowest partition
     - 3,955 / 3,744
     - same run
   * - idle over full-load standard-cell power
     - 1.0% (0.104 of 10.0 mW)
     - 30.4% alone, 4.8% for the block (2.21 of 45.9 mW)

The timing, area and layout figures equal those of release 1.1, since the layouts are the same.
The top's bench runs took 79 s together in this run, under the run's own load, against
sign-off's advice of 40 s, which makes its gate-level and mutant runs slow but changes no
verdict.

Release bars
------------

``signoff run --release`` then ran on each level in the release checkout at ``d64b6db``, each
with its own ``--out``, against the build of the run above.

.. code-block:: text

   signoff run signoff/qm_partition.toml --release --out build/signoff/release_qm_partition
   SIGNOFF PASS qm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/beid_qm.toml --release --out build/signoff/release_beid_qm
   PASS  mutants      2 of 2 items passed
   PASS  record       34 of 34 items passed
   SIGNOFF PASS beid_qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars, so release 1.2 hands off a signed-off partition and a
signed-off top. Under the release bars the top's mutant score counts the default draw, 26 of 30
(control 19 of 20), and its record check found every figure within 2% of ``runs/signoff.csv``.
The landing checks (``.ci/run``) passed on a clean clone of ``d64b6db`` with an empty HOME in
22.9 minutes, while the release bars ran beside them.

DRC over more windows
---------------------

Sign-off's DRC runs its deck on a draw of windows: 36 of the partition's 168 and 157 of the
top's 784. The drc check alone ran with further seeds, each with its own ``--out``, on a build
whose GDS files have the same SHA-256 as the release build's (``qm_partition.gds`` b1ef51ce...,
``beid_qm.gds`` e351b35a...), in a checkout of release 1.1, whose layout inputs release 1.2
keeps. Windows were told apart by the centre of the area that each window's clip covers.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows each
     - Distinct windows covered
     - Markers beyond the stock ones
   * - ``qm_partition``
     - release run, seeds 11 and 12
     - 36
     - 83 of 168 (49%)
     - 0 in every draw
   * - ``beid_qm``
     - release run, seeds 11 to 14
     - 157
     - at least 391 of 784 (50%)
     - 0 in every draw

Every draw passed. The markers that sign-off does not judge, in the rules that stock blocks break
too, numbered 17,494 to 18,177 per partition draw and 328,934 to 335,082 per top draw. About half
of each die has not been under the deck in any draw. The count for the top is a lower bound: the
method could not tell apart two windows in each of three draws (155 or 156 distinct of 157).

What stays open
---------------

Nothing is open at either level in sign-off, and ``signoff/pending`` holds no item. The review
draws of the mutants (seeds 11, 23 and 37) leave both levels under the bar for all mutants; the
mutant record lists their survivors by class, and no test was written against seeds 23 and 37.
The gate check runs on the RTL only.
