=====================
Beid-QM design review
=====================

The plan was reviewed twice before its RTL was written, each time by working
concrete cases through it by hand. The first review (R1 to R11) covered
ordinary operation, limits, errors and mode changes, and the budgets. The
second (S1 to S6) went through the corrected plan again. M1 was found later
by the reference model's one-macro check, and its fix changed the queue
table. Every case below held for the design it was found in, and the design
in the Beid-QM specification includes every fix. Directed cases are written
by the reference model into the test cases folder under the names given, and
the testbench's ``cases`` run replays each of them on all four partitions.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 20 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A partition's root clock gate opened only for work, so a reset with no
       traffic never reached its synchronously reset flops and the first
       dequeue returned garbage. A lone enqueue after a long idle was taken,
       then the gate closed on the stale idle report and the cell was never
       linked.
     - high
     - Root and entry gates are open during reset. A root gate closes only
       after a 15-cycle hold count since the last transfer of any kind and
       an idle report.
     - ``reset_then_empty`` on all four partitions, the idle run's lone transfers after long idles, four-state check after reset
     - closed: the cases and idle runs pass on the RTL and on the partition's netlists
       in the whole sign-off run at ceadc2f
   * - R2
     - With egress 0 paused its pool ran dry while every queue was under
       its limit. The next first cell for partition 0 then waited for a
       pointer at the head of its skid buffer and stalled all four ingress
       pipes.
     - high
     - Admission also drops a packet when the free cells fall below
       ``RESERVE``, so an admitted cell never waits for egress.
     - ``limit_and_reserve``, congestion run with egress 0 paused (partitions 1 to 3 take 600 cells in 600 cycles)
     - closed: the congestion run passes on the RTL and on the partition's netlists in
       the whole sign-off run at ceadc2f
   * - R3
     - Single cells alternating between two queues gave one queue only even
       and the other only odd pointers. Holding the odd queue used up the odd
       half and stalled enqueues with 2,048 even pointers free.
     - medium
     - A cell takes the parity opposite its predecessor in its own queue,
       and the other parity when one is empty. A batch's two link writes
       then land in different banks.
     - ``batch_same_queue``, congestion run draining one queue while two hold, the testbench's check that no queue takes one parity twice running while the other is free
     - closed: the cases and congestion runs pass in the whole sign-off run at ceadc2f
   * - R4
     - The chase read of a tail's entry, never written since reset, counted
       false parity errors. A real error followed as read handed out a
       pointer that another queue held.
     - high
     - No chase read of the tail or of a cell being linked. On an error the
       link is not followed, the queue ends, and the error is counted and
       kept.
     - ``parity_truncation``, four-state check, every run's final check of the error count
     - closed: the cases run and every run's error count check pass in
       the whole sign-off run at ceadc2f
   * - R5
     - One counter update per cell kept the counter macro's read port busy
       at full load, so a register read was never acknowledged. A
       ``cfg_rst_n`` pulse during the wait let a later write take the old
       acknowledge.
     - high
     - Count deltas per queue in the partition, flushed near their top bit
       or on a counter read. The ``clk`` side abandons an access whose
       request falls, and the ``cfg_clk`` side waits for the acknowledge to
       be low after its reset.
     - workload run with counter reads throughout and exact totals at the end, reset_cfg run (``cfg_rst_n`` at 14 offsets into an access, then a write and its read-back)
     - closed: the workload and reset_cfg runs pass in the whole sign-off run at ceadc2f
   * - R6
     - ``QUEUES`` = 80 needed 160 counter words against 128 and could not be
       named in 6 bits. At 48, queues 48 to 63 took pointers that nothing
       linked.
     - medium
     - ``QUEUES`` is held to 48 to 64, and a queue number at or above it is
       dropped or answered empty.
     - ``out_of_range_queue`` at 48 queues, random runs with out-of-range fields
     - closed: the cases and random runs pass in the whole sign-off run at ceadc2f
   * - R7
     - With a registered ready, two lanes on one queue or two chase reads
       on one macro left more accepted requests than registers to hold
       them, and one was lost. The one-macro case took seven cycles.
     - high
     - Request buffers with ready from their registered occupancy and a
       two-token bucket per egress pipe.
     - reference model one-macro check (largest latency 5), ``two_lanes_one_queue``, largest latency 4 in the workload run and 5 in the burst run
     - closed: largest latency 4 in the workload run and 5 over all runs in
       the whole sign-off run at ceadc2f
   * - R8
     - A cell enqueued to an empty queue could be returned one cycle after
       its answer, before the ingress had written it.
     - high
     - The link waits ``LINK_DELAY`` = 4 cycles after admission.
     - ``link_delay_poll``, the testbench's check in every run that no pointer returns within ``LINK_DELAY`` cycles of its response
     - closed: the cases run and the return check pass in every run of
       the whole sign-off run at ceadc2f
   * - R9
     - In ``shift`` with ``scan_en`` held at 1, the flow's timer saw no clock
       through the gates, so chain heads behind them missed hold at the
       fast corner.
     - medium
     - The flow's constraints leave ``scan_en`` free. Sign-off's ``func``
       mode holds it low, and its ``shift`` mode times it as an input.
     - sign-off of ``shift`` at FF at each level, flat timing across both levels
     - closed: hold at FF in ``shift`` +8.6 ps in the partition and
       +7.9 ps at the top (the whole sign-off run at ceadc2f), flat timing across both
       levels +9.3 ps (top run T7)
   * - R10
     - The control-port budget named ``cfg_*``, which matches only the
       clock and reset, so it bound nothing.
     - medium
     - The budget names ``reg_*``.
     - sign-off constraint check at the top in ``func``
     - closed: the top's constraint and port checks hold ``reg_*`` to 4 ns
       (the whole sign-off run at ceadc2f)
   * - R11
     - About 240 north pins do not fit a 12 um channel at two tracks.
     - low
     - Scan moved to the south edge. Free-pointer pins sit over the upper
       partitions and reach the spine on M7.
     - floorplan check of the partition's pin side, top floorplan and routing
     - closed: 568 top pins placed by interface and routed (the whole sign-off run at ceadc2f),
       partition pins all on the south edge (floorplan check)
   * - S1
     - Cells to two queues every cycle, all old tails in one macro. Two
       link writes per cycle met one write port, and the four-entry write
       queue overflowed in the fifth cycle and lost a link.
     - high
     - An enqueue token bucket per partition (two tokens, one per cycle).
       The backlog then stays at one entry.
     - ``write_queue_burst``, reference model double-enqueue check (peak 1 with the bucket, 100 without), the link RAM's write queue assertion
     - closed: the cases run passes in the whole sign-off run at ceadc2f with the two-entry queue,
       and the model's double-enqueue check gives a peak of 1
   * - S2
     - Two queues' chase reads met on one macro and one was delayed. A
       dequeue of that queue in the next cycle reached the table before its
       read had returned and gave a wrong end-of-packet bit.
     - high
     - The table knows up to three cells of every queue, filled directly by
       links while the queue is short and by chase reads after that, so a
       late read holds no dequeue.
     - ``one_macro_chase``, the table's assertion that no dequeue finds its head unknown, reference model one-macro check
     - closed: the cases run passes in the whole sign-off run at ceadc2f, and the table's head
       assertion never fires
   * - S3
     - With the allocator paused, one ingress pipe's cell waited in
       ``admit`` for a pointer while its next cell to another partition did
       not. Both answers met on one response port and one was lost.
     - high
     - The crossbar sends a cell only with a pointer credit, so waiting
       happens in the skid buffer and the answer latency is fixed.
     - congestion run's pointer wait (partition 0 out of pointers, its ingress waits in order), the crossbar's assertion of one answer per ingress per cycle
     - closed: the congestion run passes on the RTL and on the partition's netlists from
       three random starts and all ones in the whole sign-off run at ceadc2f
   * - S4
     - Chase-read conflicts stalled the dequeue buffers, and two busy lanes
       then reached seven cycles against the limit of six.
     - medium
     - No stall. The second prefetch of S2 removes it, and a three-entry
       buffer per pipe keeps the worst case within six.
     - reference model one-macro latency check, ``two_lanes_one_queue``, largest latency of the workload run
     - closed: largest latency 5 over all runs in the whole sign-off run at ceadc2f
   * - S5
     - After a parity cut lost 2,999 cells, admission counted them as free,
       admitted a cell that no pointer could serve, and stalled every
       ingress pipe feeding that partition.
     - medium
     - Lost cells stay in ``HELD_CELLS`` until reset.
     - ``parity_cut_packet`` (lost cells count against the reserve)
     - closed: the cases run passes in the whole sign-off run at ceadc2f
   * - S6
     - A cut while a packet was arriving left its later cells to be linked
       behind the new tail, and egress saw a packet without its head.
     - medium
     - If the old tail did not end its packet, the queue's next links are
       discarded through the next end of packet and counted as lost.
     - ``parity_cut_packet``
     - closed: the cases run passes in the whole sign-off run at ceadc2f
   * - M1
     - In the reference model's one-macro worst case (every pointer of both
       lanes in one macro), a table whose links fill only the head and the
       second cell lets chase reads fall behind, and a dequeue finds its
       head unknown (first fault at edge 67).
     - high
     - Links fill all three known cells directly while the queue is short,
       and chase reads fetch the rest. The link entry behind a directly
       filled third cell is never read, so the table checks the parity of
       that write at once and cuts the queue there on an error, as a chase
       read would.
     - reference model one-macro check (no unknown head, and the two-cell
       table breaks the rule that chase data finds two known cells),
       ``one_macro_chase``, ``parity_truncation``, the table's head assertion
     - closed: the cases run passes in the whole sign-off run at ceadc2f, and the model's
       one-macro check finds no unknown head. With the chase unit of release 1.4 a held read
       no longer falls behind, so the two-cell table loses no head on that trace. In 4,000 cycles
       it loses none, and the model separates it by the two-known-cell rule instead (2,319
       arrivals short of two known cells)

Besides the faults, the first review estimated the two one-cycle loops at
the slow corner (table loop -333 ps in RVT, +45 ps in LVT, +244 ps in SLVT,
chase loop -2 ps in RVT, +202 ps in LVT), found that padding every macro
input for hold would cost about 5,800 buffers per partition, and noted that a
64-bit counter read through a 32-bit port needs a snapshot. These are design
facts, and the Beid-QM specification carries them in its timing budgets.

Status
======

The status column gives the state of the design as it now stands, with the
register-file clock gates and the two-entry write queue. In the whole
sign-off run at ceadc2f the testbench's twelve runs (workload, single_queue,
burst, idle, reset_clk, reset_cfg, cases, congestion and random with seeds 1
to 4) pass on the RTL at 48 queues, and pass again on the partition's
synthesized and final netlists from three random starts and from all ones.
The reference model's check passes every case (one-macro worst case with
largest latency 5, write queue peak 1 and no unknown head). Every row is
closed. The open items of the design as a whole are those of the sign-off
runs, which the Beid-QM specification lists under Status.

Review of the frozen design
===========================

A review of the frozen RTL against its sign-off reports found three points. The first two led
to RTL changes, which are listed with their reasons in the RTL freeze record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 15

   * - Id
     - Finding
     - Action
     - Status
   * - F1
     - The register files' Liberty charges 1.345 pJ on every edge of rclk and wclk, and the
       wrappers clocked every macro on every cycle, read or not. The 40 macros drew most of the
       top's 321 mW in top run T7 and set its static IR drop.
     - Each macro's read and write clocks are gated by their enables behind the RAM wrappers.
     - closed: the partition's power as sign-off counts it fell from 65.8 mW
       (sign-off run 3) to 27.0 mW (the whole sign-off run at ceadc2f). In that
       run's workload activity no macro read or write enable of the partition is
       ever asserted, because its queues stay within the cells that the queue
       table holds, so the figure has no macro clock energy. Deeper queues add up
       to 4.8 mW per partition at one read and one write per cycle (an estimate).
   * - F2
     - The enqueue token bucket keeps a bank's link write queue within two entries, so entries
       three and four of the four-entry queue were never written.
     - The queue holds two entries per bank. The RTL assertion ``write_queue_overflow`` and the
       model's one-macro worst case and ``write_queue_burst`` bound it.
     - closed: ``write_queue_burst`` and the assertion pass in the cases run of
       the whole sign-off run at ceadc2f
   * - F3
     - The top alone idles at 23.0% of its full-load standard-cell power (the block at 6.6%
       meets the 15% limit).
     - No change. The top's ingress skid buffers and register-port synchronizers must sample
       their inputs on every edge, because an enqueue or a register request arrives with no
       warning, so their clock cannot be gated in idle without an activity detect ahead of them.
     - closed without change: the limit applies to the block, which idles at
       6.6% with the top alone at 30.8% (idle power check of the whole
       sign-off run at ceadc2f), and the specification gives the reason under
       Clock gating and idle power

Review of the verification
==========================

A review of release 1.1's testbench, with two further draws of sign-off's mutants, found three
gaps in verification, and a review of release 1.2's testbench with the draws of seeds 23 and 37
found a fourth (V4). None was a fault of the design, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 20 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V1
     - The directed cases fitted the default draw of mutants. Another draw left the partition
       at 25 of 30 and the top at 23 of 30 (control 13 of 20). No run carried a counter delta to
       its top bit or flushed each delta term on its own, no cut met a bad direct fill or a
       discard met another queue's links on every queue.
     - medium
     - Directed cases by class of survivor, from the specification, on every queue of every
       partition: ``delta_terms_every_queue``, ``discard_meets_link_every_queue``,
       ``cut_meets_bad_fill_every_queue``, and counter reads during automatic flushes. The
       mutant record gives each draw's figures.
     - ``cases`` run; sign-off's mutant check (default draw), review draws in the mutant record
     - closed for the default draw: the top catches 26 of 30 and the partition 28 of 30 in
       release 1.2; review draws stay under the bar (mutant record)
   * - V2
     - Clock gating had no test. A queue entry's gate held open clocked the entry in every
       cycle of traffic and idle, and the testbench passed, because the entry reloads its own
       value.
     - medium
     - The specification states when each class of gate must be closed. ``make gate-check``
       holds every run of the testbench to those rules on the RTL, with monitors beside the
       unchanged testbench, since sign-off's testbench may not reach inside the design.
     - ``make gate-check`` (all twelve runs), 13 copies of the RTL with one gate held open
     - closed: the gate check passes in release 1.2, 660 gates in twelve runs, and failed on
       each of 13 copies of the RTL with one gate held open
   * - V3
     - The workload run, which gives the throughput figures and the activity for power, kept
       every queue within the three cells that the queue table holds, so no link was written
       to or read from the link RAM.
     - high
     - The workload run first builds 1,536 cells per partition, then measures one enqueue and
       one dequeue per partition per cycle with bursts of two, with links written and chased in
       both banks, and fails without them. The shallow traffic became a run of its own. Power,
       IR drop and the idle check take the new window.
     - ``workload`` and ``shallow`` runs, sign-off's power and IR checks, idle power check
     - closed: 1.000 / 1.000 at latency 4 with 3,955 link writes and 3,744 chases in the
       window in release 1.2; partition power 35.7 mW, drops 0.32% and 0.64%
   * - V4
     - Seed 37's partition mutant 12 (``queue_table.sv:443``, follow reads of chase data in
       arrival slot 1) survived every run, and the review draws of seeds 23 and 37 left both
       levels under the bar for all mutants (partition 20 and 22 of 30, control 13 of 20 at
       seed 37; top 23 and 25 of 30). No cut met a middle cell's link in its own cycle or a
       link beside the second chase read, no queue passed 255 cells, and no check saw a clock
       gate close early.
     - medium
     - Tests by class from the interface rules, on every queue of every partition: a cut
       meeting middle cells of its packet, a cut from the second chase read beside a discarded
       link with ``PARITY_STATUS`` read before the error, random traffic with a parity error
       per burst on one macro per bank, every queue past 256 cells against ``QUEUE_LIMIT``,
       dropped-byte counts of every queue at rest, and a hold rule in the gate check. An early
       idle report or a hold count cut short reaches no port, for reasons given in the
       mutant record. Mutant 12 can only stop a follow read, and the table never asks one in
       the block: two dequeues reach a partition only with none in the next cycle, so at most
       one chase read is held and chase data always finds two known cells. ``make
       chase-proof`` proves the arbiter's part, and ``make chase-check`` holds every run of
       the testbench to the rest.
     - ``cases``, ``congestion`` and ``random`` runs, ``make gate-check``, ``make
       chase-proof`` and ``make chase-check`` (run C15), review draws with seeds 11, 23 and 37
       judged at ``94cd17e`` and the draw of seed 53 in the mutant record
     - closed for mutant 12, which no port sequence can catch (13 of the 59 survivors of the
       six review draws are of this kind). Open for the bar: at ``94cd17e`` the partition
       catches 27, 21 and 22 of 30 at seeds 11, 23 and 37 (control 13 of 20 at seed 37), the
       top 25, 23 and 25 of 30, and at seed 53 the partition 24 and the top 23 of 30; the
       default draws pass (partition 28 of 30 and 20 of 20, top 26 of 30 and 19 of 20). A
       later case catches the top's seed-37 control mutant 94 (17 of 20 there, run C16)

Review of change C1: chase reads
================================

Change C1 takes out the chase-read logic that the block never uses. The queue table loses its
two follow reads (reads asked by arriving chase data without a dequeue) and the per-queue
``reading`` flag, and the chase unit keeps one held read instead of four. The change rests on
a rule at the partition's dequeue inputs: a cycle with two dequeues is followed by a cycle with
none. The change was reviewed before its RTL was written, by working the cases by hand against
the specification and the change. The review did not read the RTL, the model or the testbench.

The cases use partition 1 with queue 5 holding ``0x2A7``, ``0x114``, ``0x3C3``, ``0x0F8``,
``0x1E5`` and queue 12 holding ``0x0A1``, ``0x510``, ``0x7EB``, ``0x234``, ``0x6C9``, both knowing
their first three cells. The entries of ``0x3C3`` and ``0x7EB`` (and of ``0x003`` and ``0x00B``)
sit on macro 5, those of ``0x0F8`` and ``0x510`` on macro 0. The directed cases that the review
asks for are not written, because the test cases folder is locked for this change, so the rows
rest on the existing cases, the assertions and the chase check's counts. Rows C1c and C1d also
rest on a directed bench of the chase unit and the link RAM outside that folder (``make
chase-unit``). Runs are named in the run table of the records (runs C17 and C18).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 20 14

   * - Id
     - Failing case or case worked
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1a
     - Queue 5 is dequeued alone at t-1, then with queue 20 at t, when the entry of ``0x3C3``
       fails parity. The cut, counts and returns are right, but the read asked from the corrupt
       data reaches queue 5 at t+1 while it knows one cell, so an assertion on every arrival
       fails.
     - medium
     - The assertion judges only chase data that the table takes (``arrive_valid``). A read
       asked from corrupt data carries ``read_error``. The chase unit drops it when it loses
       its macro, and cancels its data at the return when it issues, so its data never
       reaches the table.
     - The assertion ``chase_two_known`` in every testbench run;
       ``cut_beside_dequeue_pair_every_queue`` (this sequence on every queue, in both
       queue-number orders, judging the returns, ``PARITY_STATUS``, ``PARITY_ERRORS`` and
       ``LOST_CELLS``); the chase check's count of cancelled chase data
     - closed: ``chase_two_known`` and ``cut_beside_dequeue_pair_every_queue`` pass in the
       twelve runs of sign-off's bench check of ``678a7fa``, and the chase check of run C17
       counts 212 cancelled chase data with no fault
   * - C1b
     - A pair (5, 12) at t with both reads on macro 5. Queue 12's read is held and goes out
       alone at t+1.
     - none
     - Holds.
     - The assertion ``one_read_kept``; the chase check's counts of held reads and of held
       reads out in a cycle without a dequeue
     - closed: ``one_read_kept`` passes in the bench check of ``678a7fa``, and run C17 counts
       1,174 cycles with a held read, every one of them without a dequeue at the table
   * - C1c
     - Slot 1's write of the entry of ``0x7EB`` waits in the write queue, and a pair in the next
       cycle holds queue 12's read of it, which takes ``0x234`` from the macro.
     - none
     - Holds, because the held read is compared with the pending writes again when it issues
       and a link entry never changes while a read of it waits.
     - ``make chase-unit`` (held reads on a write second in the bank's queue, on one that loses
       the write stage, and on writes that land at the edge at which they go out, on every
       macro); ``write_queue_burst`` and ``write_queue_head``; the chase check's counts
     - closed: ``make chase-unit`` passes at ``413d7f6`` (run C18) with 16 held reads taking a
       write that still waits after their edge and 16 taking one that lands at it, and fails on
       a chase unit whose held read is not compared with the waiting writes. The queue table is
       not shown to ask these sequences, and the sign-off bench still makes none (run C17)
   * - C1d
     - The partition's reset is asserted in the cycle after a pair holds a read. Everything
       clears and no data arrives after the reset. From a random start the new assertions
       would fire before the first reset edge.
     - low
     - Every new assertion is disabled while the partition's registered reset is asserted or
       unknown. The held read's valid, the issue slots' valids and the dequeue input register
       take their reset values at every edge of the reset, so all are clear in the cycle it
       ends.
     - ``make chase-unit`` (reset on a held read, on a pair and on a lone read going out, then
       reads again); ``reset_clk`` run with the assertions; ``make xprop`` (four-state start)
     - closed: ``make chase-unit`` passes at ``413d7f6`` (run C18), with 6 resets on a held read
       and 18 reads out in a reset's first cycle, no chase data after any of them and 36 chase
       data from the reads that follow. It fails on a chase unit whose held read or issue slot
       survives a reset. The ``reset_clk`` run and ``make xprop`` pass at ``678a7fa``
   * - C1e
     - Partition 0 paused at 3,840 held cells with one parity used up, then queue 7 drained
       from 1,280 cells. Single dequeues never collide, and paired drains hold one read at a
       time.
     - none
     - Holds.
     - ``congestion`` run with the assertions and the chase check
     - closed: the ``congestion`` run passes in the bench check of ``678a7fa`` and in run C17,
       where partition 0 holds a read in 292 cycles
   * - C1f
     - With ``deq_ready`` falling only at three held requests, a pair (5, 12) is followed by a
       single dequeue of queue 12, which asks the held read again, returns ``0x234`` twice and
       never ``0x6C9``. The change named the token bucket as the reason, but the oldest request
       leaves in every cycle whatever the tokens.
     - medium
     - The reason is ``deq_ready``: it is loaded from the number of requests held after the
       edge and is low once two are held, so a pair is the whole buffer and nothing was taken
       in its cycle. The interface states the rule at the partition's dequeue inputs, and the
       specification gives this cause.
     - ``make chase-proof`` on ``deq_arb`` from reset with every input free afterwards; the
       assertion ``pair_then_idle`` at the partition's pins; the chase check's pin rule
     - closed: ``make chase-proof`` passes at ``f665afc`` and fails on an arbiter that lets a
       dequeue follow a pair, and ``pair_then_idle`` passes in the bench check of ``678a7fa``
       (run C17). The proof ends at the partition's pins, with a copy of its input register in
       the wrapper, and runs in ``make ci`` on every landing
   * - C1g
     - A pair after a pair (queues 30 and 31 reading the entries of ``0x003`` and ``0x00B`` on
       macro 5 beside the held read) leaves two reads for one place, and a queue can end with
       no known head.
     - low
     - Needs two changes of the top. Same fix as C1f.
     - The assertion ``one_read_kept`` and the chase check's count of reads left over; the proof
       of C1f
     - closed: as C1f, and ``one_read_kept`` passes in the bench check of ``678a7fa`` (run
       C17)
   * - C1h
     - Queue 12 of length 4 gets ``0x6C9`` linked while its read is held. No direct fill and no
       cut can reach it, and the data arrives at two known cells.
     - none
     - Holds.
     - The assertion ``chase_two_known``; ``parity_cut_meets_link`` and
       ``cut_second_read_meets_link``
     - closed: the cases and ``chase_two_known`` pass in the bench check of ``678a7fa``. No
       run is shown to link a cell to a queue whose read is held
   * - C1i
     - A pair (5, 20) at t with queue 5's data arriving in t. The bypassed read and queue 20's
       read meet on macro 0, and one is held and goes out alone at t+1.
     - none
     - Holds.
     - The chase check's count of chase data beside two dequeues; the assertions
     - closed: run C17 counts 3,178 chase data beside two dequeues, with no fault
   * - C1j
     - Queues of length 1 to 4 dequeued with and without a link in the same cycle. Reads come
       only from length 4 and up, and a link behind the old tail is a direct fill.
     - none
     - Holds.
     - ``enqueue_dequeue_same_cycle`` and ``two_lanes_one_queue``; the assertion
       ``chase_two_known``
     - closed: the cases pass in the bench check of ``678a7fa``
   * - C1k
     - The arbiter rule at reset and in shift mode. The top sends nothing during its reset and
       for three edges after it, and shift mode needs no rule.
     - none
     - Holds.
     - ``make chase-proof`` from reset; the scan shift runs on netlists as before
     - closed: the proof from reset passes (run C17), and the scan shift runs pass on the
       change's layouts in the release run of release 1.4
   * - C1l
     - The Queue table field list and its total, the partition size figures, the Dequeue
       chapter's sentence on a dequeue in the very next cycle and the interface row on two
       reads meeting would be wrong after the change.
     - low
     - Rewritten with the change.
     - Reading of the updated documents
     - closed for the text at ``bb0033f``. The partition's area, outline and scan chain
       figures wait for a layout of the change
   * - C1m
     - The chase monitor counts events whose logic is removed, and the change did not say
       whether it lands as an ECO patch or as a new release.
     - medium
     - The change lands in a new release built from the RTL folder. The earlier ECO is already
       folded into the source, so there is no ECO build any more and ``make signoff`` builds and
       judges this RTL. The monitor is rewritten against what remains and fails when the runs
       together have no pair, held read or chase data to judge.
     - ``make chase-check`` on all twelve runs; ``make signoff`` on the new release
     - closed: the rewritten chase check passes at ``f665afc`` and fails on a bad arbiter (run
       C17), and ``make signoff`` on release 1.4 signs off both levels (release run of release
       1.4)
   * - C1n
     - The chase unit's second pick orders the reads left after the first pick by age
       (``second_eligible & older``). A mutant that breaks this order survives the default
       draw of release 1.4. A lane asks a read only beside its dequeue, and the held read
       goes out in a cycle with no dequeue, so at most two reads are candidates and at most
       one is left for the second pick.
     - none
     - Holds. The order is kept for a relaxed dequeue rule and is explained in the Link RAM
       chapter of the specification. The mutant is listed as unreachable.
     - ``make chase-proof`` for the dequeue rule from reset, and the assertions
       ``pair_then_idle`` and ``one_read_kept`` that ``make chase-check`` holds every run to
     - closed: unreachable under the dequeue rule (Mutant survivors by class, section Review
       draws of release 1.4 judged again)
