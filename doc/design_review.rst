=====================
Beid-QM design review
=====================

The plan was reviewed twice before its RTL was written, each time by working
concrete cases through it by hand. The first review (R1 to R11) covered
ordinary operation, limits, errors and mode changes, and the budgets. The
second (S1 to S6) went through the corrected plan again. Every case below held for the plan it was found in, and the design in
the Beid-QM specification includes every fix. Directed cases are written by
the reference model into the test cases folder under the names given.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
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
     - ``reset_then_empty``, four-state run after reset, testbench lone
       transfers after a long idle
   * - R2
     - With egress 0 paused its pool ran dry while every queue was under
       its limit. The next first cell for partition 0 then waited for a
       pointer at the head of its skid buffer and stalled all four ingress
       pipes.
     - high
     - Admission also drops a packet when the free cells fall below
       ``RESERVE``, so an admitted cell never waits for egress.
     - ``limit_and_reserve``, testbench run with partition 0 congested and
       the others at 1.0 cells per cycle
   * - R3
     - Single cells alternating between two queues gave one queue only even
       and the other only odd pointers. Holding the odd queue used up the odd
       half and stalled enqueues with 2,048 even pointers free.
     - medium
     - A cell takes the parity opposite its predecessor in its own queue,
       and the other parity when one is empty. A batch's two link writes
       then land in different banks.
     - ``batch_same_queue``, testbench drain by strict priority with two
       held queues
   * - R4
     - The chase read of a tail's entry, never written since reset, counted
       false parity errors. A real error followed as read handed out a
       pointer that another queue held.
     - high
     - No chase read of the tail or of a cell being linked. On an error the
       link is not followed, the queue ends, and the error is counted and
       kept.
     - ``parity_truncation``, four-state run, queues drained to their last
       cell with no error counted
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
     - testbench counter reads at full load with exact totals, a
       ``cfg_rst_n`` pulse mid-access then a write and read-back
   * - R6
     - ``QUEUES`` = 80 needed 160 counter words against 128 and could not be
       named in 6 bits. At 48, queues 48 to 63 took pointers that nothing
       linked.
     - medium
     - ``QUEUES`` is held to 48 to 64, and a queue number at or above it is
       dropped or answered empty.
     - ``out_of_range_queue``, run at the chosen ``QUEUES`` if below 64
   * - R7
     - With a registered ready, two lanes on one queue or two chase reads
       on one macro left more accepted requests than registers to hold
       them, and one was lost. The one-macro case took seven cycles.
     - high
     - Request buffers with ready from their registered occupancy and a
       two-token bucket per egress pipe.
     - ``two_lanes_one_queue``, reference model one-macro latency check,
       largest dequeue latency of the sustained workload
   * - R8
     - A cell enqueued to an empty queue could be returned one cycle after
       its answer, before the ingress had written it.
     - high
     - The link waits ``LINK_DELAY`` = 4 cycles after admission.
     - ``link_delay_poll``, testbench assertion on ``ret_ptr`` against
       recent ``enq_rsp``
   * - R9
     - In ``shift`` with ``scan_en`` held at 1, the flow's timer saw no clock
       through the gates, so chain heads behind them missed hold at the
       fast corner.
     - medium
     - The flow's constraints leave ``scan_en`` free. Only the sign-off
       modes hold it.
     - sign-off of ``shift`` at the fast corner after the clock tree
   * - R10
     - The control-port budget named ``cfg_*``, which matches only the
       clock and reset, so it bound nothing.
     - medium
     - The budget names ``reg_*``.
     - sign-off constraint check at the top in ``func``
   * - R11
     - About 240 north pins do not fit a 12 um channel at two tracks.
     - low
     - Scan moved to the south edge. Free-pointer pins sit over the upper
       partitions and reach the spine on M7.
     - floorplan check of pin sides, top placement
   * - S1
     - Cells to two queues every cycle, all old tails in one macro. Two
       link writes per cycle met one write port, and the four-entry write
       queue overflowed in the fifth cycle and lost a link.
     - high
     - An enqueue token bucket per partition (two tokens, one per cycle).
       The backlog then stays at one entry.
     - ``write_queue_burst``, reference model double-enqueue check (peak 1
       with the bucket, overflow without)
   * - S2
     - Two queues' chase reads met on one macro and one was delayed. A
       dequeue of that queue in the next cycle reached the table before its
       read had returned and gave a wrong end-of-packet bit.
     - high
     - The table knows up to three cells of every queue, filled directly by
       links while the queue is short and by chase reads after that, so a
       late read holds no dequeue.
     - ``one_macro_chase``, the table's assertion that no dequeue finds its
       head unknown, reference model one-macro check
   * - S3
     - With the allocator paused, one ingress pipe's cell waited in
       ``admit`` for a pointer while its next cell to another partition did
       not. Both answers met on one response port and one was lost.
     - high
     - The crossbar sends a cell only with a pointer credit, so waiting
       happens in the skid buffer and the answer latency is fixed.
     - testbench allocator pause with one ingress feeding two partitions,
       the crossbar's assertion of one answer per ingress per cycle
   * - S4
     - Chase-read conflicts stalled the dequeue buffers, and two busy lanes
       then reached seven cycles against the limit of six.
     - medium
     - No stall. The second prefetch of S2 removes it, and a three-entry
       buffer per pipe keeps the worst case within six.
     - reference model one-macro latency check, ``two_lanes_one_queue``,
       largest dequeue latency of the sustained workload
   * - S5
     - After a parity cut lost 2,999 cells, admission counted them as free,
       admitted a cell that no pointer could serve, and stalled every
       ingress pipe feeding that partition.
     - medium
     - Lost cells stay in ``HELD_CELLS`` until reset.
     - ``parity_cut_packet`` (lost cells count against the reserve)
   * - S6
     - A cut while a packet was arriving left its later cells to be linked
       behind the new tail, and egress saw a packet without its head.
     - medium
     - If the old tail did not end its packet, the queue's next links are
       discarded through the next end of packet and counted as lost.
     - ``parity_cut_packet``

Besides the faults, the first review estimated the two one-cycle loops at
the slow corner (table loop -333 ps in RVT, +45 ps in LVT, +244 ps in SLVT,
chase loop -2 ps in RVT, +202 ps in LVT), found that padding every macro
input for hold would cost about 5,800 buffers per partition, and noted that a
64-bit counter read through a 32-bit port needs a snapshot. These are design
facts, and the Beid-QM specification carries them in its timing budgets.

Status
======

The reference model's own checks were run on the current model. All directed
cases above pass in the model, and the double-enqueue and latency checks
hold (write queue peak 1, largest latency 5 cycles). The one-macro check of
S2 passes only in the model's variant in which links fill the third known
cell directly, which is what the RTL does. The model's default still fills
two cells directly, and in its random runs with every pointer in one macro a
dequeue then finds its head unknown. S2 stays open until the model's default
follows the RTL and its check passes. No testbench, synthesis or sign-off
result has been recorded yet, so none of the RTL, timing or layout entries
above has been seen to pass.
