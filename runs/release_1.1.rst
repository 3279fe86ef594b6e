Release 1.1
===========

Release 1.1 is the design at commit ``045423deb47e1f525b99eb234b953cda65b54448`` on ``main``. It differs from release 1.0
(commit ``8fd5e4c``) in the top's layout alone: the top's layer RC table takes its fourth round,
measured on the layout of release 1.0, and the top's clock-tree stage repairs setup to a 45 ps
margin (run C9, record *Layer RC against extraction*). The RTL, the partition's flow and the
partition's layout are those of release 1.0. The release was run as release 1.0 was: a clean
checkout of the release commit, one ``make signoff THREADS=8`` end to end, then ``signoff run
--release`` on each level against that build.

Release run (045423d)
---------------------

A clean checkout of ``045423d`` (``git clone``, an empty build folder, 8 threads) ran ``make
signoff`` in 88 minutes, ending with ``signoff: every step passed``:

.. code-block:: text

   SIGNOFF PASS qm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN beid_qm (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
     mutants  all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SCAN SHIFT PASS (both levels), XPROP PASS, CELL REPORT PASS, IDLE POWER PASS, FLAT TIMING PASS
   CORRELATION PASS  qm_partition: post-CTS 70.3 ps, sign-off 71.6 ps, difference -1.3 ps
   CORRELATION PASS  beid_qm: post-CTS 113.8 ps, sign-off 135.0 ps, difference -21.2 ps (limit 30 ps)
                     every judged layer within 3.6% (M3), M7 +2.4%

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
   * - power (TT, workload run)
     - 27.3 mW
     - 130.4 mW (block)
   * - static IR drop, VDD / VSS
     - 0.31% / 0.24%
     - 0.51% / 0.51%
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
   * - idle over full-load standard-cell power
     - 1.5%
     - 31.4% alone, 6.6% for the block

The partition's figures equal those of release 1.0, since its layout is the same. Flat hold at
FF rose from +3.6 to +11.2 ps with the rebuilt top. The top's sign-off figures in
``runs/signoff.csv`` were recorded again from this build (``--record`` with ``--only
size,routing,power,slack`` and ``--only placement``), with the partition's whole run present, so
that the top's power counts the partitions' own 27.26 mW.

The top's DRC ran its deck on 157 of the die's 784 windows, as sign-off draws them, so markers
elsewhere are not excluded. The top's bench runs took 55 s together in this run, under the load of
the run itself, against sign-off's advice of 40 s; the record *Mutant survivors closed by directed
cases* measured the twelve runs at 31.5 s.

Release bars
------------

``signoff run --release`` then ran on each level in the release checkout, against the build of
the run above, with the top's figures in ``runs/signoff.csv`` recorded again as described.

.. code-block:: text

   signoff run signoff/qm_partition.toml --release
   SIGNOFF PASS qm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/beid_qm.toml --release
   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL beid_qm (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the top's open mutant score fails it, and every
other check of the top passed again. Release 1.1 therefore hands off a signed-off partition and a
top that is not signed off, on its mutant score alone.
