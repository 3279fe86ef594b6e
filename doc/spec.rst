=====================
Beid-QM specification
=====================

Beid-QM keeps the cell queues of a 24x100G Ethernet switch with four 600 Gb/s
pipes and a 4 MB shared buffer of 256-byte cells. The buffer holds 16,384
cells. Each egress pipe owns a quarter of them (4,096, so a cell pointer is 12
bits wide) and 48 queues, and each pipe has its own copy of the hardened
partition ``qm_partition`` (instances ``u_part0`` to ``u_part3``, numbered by
egress pipe). The top ``beid_qm`` routes cell enqueues from the four ingress
pipes to the partitions, passes the egress schedulers' dequeue requests,
counts enqueued and dropped traffic per queue, and holds the register port.
The block is built in ASAP7 with 40 register-file macros. As built, synthesis
gives 42,689 cells per partition and 9,852 in the top (cell reports of the
sign-off run at c779fd0), about 180,600 in all before placement adds
buffers, clock trees and hold repair. That is well over the 110,000 of the
first estimate, for the reasons given under Partition size.

What is seen at the ports and registers, with every rule that a testbench
checks, is given in the Beid-QM interface. This document explains how the
design works and derives its sizes and margins. Figures marked *planned* are
hand estimates made before any run, and each measured figure names the run or
report that gave it. Figures that rest on the macro models, which have a
typical view only, are estimates as well.


Clocks
======

A minimum Ethernet frame takes 84 bytes on the wire with its preamble and gap,
which is 672 bits. A 600 Gb/s pipe therefore delivers at most 600e9 / 672 =
892.9 million frames a second, and each frame needs at least one cell. Every
partition takes one enqueue and one dequeue per cycle without a break, also
when every cell goes to one queue, and takes two of each in a cycle for short
bursts. That sets the main clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 1.120 ns (893 MHz)
     - 35 ps, 8 ps
     - all traffic, queues, counters, the register port's ``clk`` side
   * - ``cfg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 35 ps, 8 ps
     - the register port's external side

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. Timing is
closed at the slow corner (SS, 0.63 V, 100 C) with OCV, and hold also at the
fast corner.


Operation
=========

Enqueue
-------

A cell is best followed through the pipeline. Say ingress pipe 2 offers a
single-cell packet for egress pipe 1, queue 5. Edge numbers count the clock
edge that accepts the request as edge 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Enqueue (register loaded)
     - Dequeue (register loaded)
   * - 1
     - top skid buffer at the west edge
     - top request buffer at the east edge
   * - 2
     - crossbar register (merge, partition select)
     - partition input register (the request has left the buffer)
   * - 3
     - partition input register
     - partition output register, the queue table updates at this edge
   * - 4
     - partition output register (admission and pointer)
     - top output register on ``ret_*``
   * - 5
     - top output register on ``enq_rsp_*``
     -
   * - 8
     - queue table, the link reaches the queue
     -

At edge 1 the cell enters the two-entry skid buffer of ingress 2. The
crossbar ``enq_xbar`` sends at most two cells per partition per cycle, picked
by rotating priority over the ingress pipes, and loads them into the crossbar
register at edge 2. Partition 1 registers the cell at edge 3. Between edges 3
and 4 its ``admit`` unit decides whether the packet is admitted and gives the
cell a free pointer, say ``0x2A7``. The answer is registered at edge 4 in the
partition and at edge 5 at the top, where ``enq_rsp_ptr[41:28]`` of ingress 2
shows ``{2'd1, 12'h2A7}``. The ingress pipe then writes the cell's data into
the buffer at that pointer.

The link operation (queue 5, pointer ``0x2A7``, end of packet) waits
``LINK_DELAY`` = 4 cycles and reaches the queue table at edge 8. There it
becomes the tail of queue 5, and the old tail's link entry is written to point
at ``0x2A7``. The delay covers the time the buffer needs to write the cell, so
that no pointer can be returned to egress before its cell is written.

A cell leaves its skid buffer only when the partition can take it at once.
Besides priority, three things hold it back:

* An enqueue token bucket per partition (two tokens, one refilled per cycle)
  limits a partition to one cell per cycle sustained, with bursts of two.
* A pointer credit per partition makes sure that ``admit`` already holds a
  free pointer for every cell that is sent.
* A first cell of a packet waits while another ingress pipe has a packet
  open on the same queue, so the cells of two packets never interleave.

With every wait placed in the skid buffer, the response comes exactly five
cycles after acceptance for a cell that is not held, and one cycle later for
every cycle it waits. Responses to one ingress keep their order.

Dequeue
-------

Each egress pipe has two dequeue lanes. The arbiter ``deq_arb`` keeps one
buffer of three requests per pipe in acceptance order and a dequeue token
bucket (two tokens, one refilled per cycle). Every cycle the oldest request
leaves. The second oldest leaves with it when a second token is there, it
came on the other lane and it names another queue, so the two slots of a
partition never name one queue.

Suppose queue 5 of pipe 1 holds the cells ``0x2A7``, ``0x114``, ``0x3C2``
and ``0x0F8``, and lane 0 asks for queue 5. The table keeps up to three
cells of every queue in flops (P0, P1 and P2), so it knows the first three.
At the table stage (edge 3) the partition returns P0 = ``0x2A7`` with its
end-of-packet bit, the other two move up, and a chase read of the link entry
of ``0x3C2`` is issued. The read data (``0x0F8``) comes back in the next
cycle and fills P2. The pointer is on ``ret_ptr`` after edge 4.

Two chase reads can meet on one macro only when two dequeues reach the table
in one cycle. The read that loses is held and goes out in the next cycle,
which has no dequeue, because the arbiter's ``deq_ready`` is low once two
requests are held, so a pair empties the pipe's buffer. Its data therefore
arrives before its queue can be dequeued again, and no dequeue ever waits
for a read. When data arrives in the cycle of a dequeue of its queue, it is
bypassed into the table and into the next read address in that cycle.

Queue table
-----------

``queue_table`` keeps every queue in flops. Each queue entry has its own clock
gate, so only the entries touched in a cycle toggle. In one cycle the table
takes up to two link operations (a batch to one queue is linked in slot
order) and up to two dequeues of different queues.

.. list-table::
   :header-rows: 1

   * - Field, per queue
     - Bits
   * - P0, P1 and P2, each with its end-of-packet bit
     - 3 x 13
   * - known cells (one bit per slot)
     - 3
   * - tail with its end-of-packet bit
     - 13
   * - length (linked cells) and its classes (at least 1, 2, 3, 4)
     - 13 + 4
   * - discard to end of packet
     - 1
   * - cells admitted and not yet linked, preferred parity
     - 4 + 1
   * - count deltas (enqueued packets and bytes, dropped packets and bytes)
       and flush wanted
     - 4 + 12 + 4 + 12 + 1
   * - total
     - 111

Admission takes a queue's occupancy (cells admitted and neither dequeued nor
lost) as its length in the table plus its cells that are admitted and not yet
linked, which ``admit`` keeps per queue, and compares it against
``QUEUE_LIMIT``. A cell that is dequeued, cut off or discarded leaves the
length, or never enters it, at the table edge that drops it, so it leaves the
occupancy at that edge. To keep an adder off the path from the table's
length flops, ``admit`` compares the length with ``QUEUE_LIMIT`` less the
cells on their way, which it forms beside the length's multiplexer.

A link entry is written once, when the cell's successor is linked, so the
tail's entry is never read. The tail's end-of-packet bit waits in the table
until then. A chase read is issued only for a cell that is neither the tail
nor being linked in the same cycle. While a queue is short, links fill P0,
P1 and P2 directly. The link entry behind a directly filled P1 or P2 is
never read, so the table takes the parity of that write itself, and an
injected error cuts the queue at the old tail as a chase read would. The new
cell is lost. When it is the first cell of a batch, it ended its packet, and
the batch's second cell is linked behind the cut as the next link.

Link RAM
--------

``link_ram`` holds one 16-bit entry for each of the 4,096 pointers, four to a
64-bit word, in eight ``fakeregfile_128x64`` macros (4,096 x 16 = 8 x 128 x
64 bits). The entry of pointer x holds the next pointer ([11:0]), the
end-of-packet bit of that next cell ([12]), even parity over bits 12 to 0
([13]) and two zero bits. The pointer selects its place as follows.

.. list-table::
   :header-rows: 1

   * - Pointer bits
     - Selects
     - Example ``0x2A7``
   * - [0]
     - bank (0 even, 1 odd)
     - 1, odd bank
   * - [2:1]
     - macro in the bank
     - 3
   * - [4:3]
     - lane (16-bit entry in the word)
     - 0
   * - [11:5]
     - word address
     - 21

Writes go by mask. At most one read and one write reach a macro in a cycle.
Two link writes that meet on one macro go through a write queue of two
entries per bank (``WRITE_QUEUE_DEPTH``), and a read of an address that is in
the write queue, or that is written at the same edge, takes the queued data.

Chase reads come from the two dequeue lanes only. A lane asks a read when,
after its dequeue and any chase data for that queue in the same cycle, the
queue knows one or two cells and has a cell beyond them. Two reads go out
per cycle at most, one per macro. A read held from the cycle before goes
first, then the new reads by queue number, and one read that loses is held
for the next cycle (``READ_HELD`` = 1). A read asked from chase data that
failed parity is dropped when it loses its macro, and its data is cancelled
on return when it goes out, because its queue was cut in that cycle.

One held read is enough because of the rule at the partition's dequeue
inputs: a cycle with two dequeues is followed by a cycle with none. The
arbiter keeps it through ``deq_ready``, which is loaded from the number of
requests held after each edge and is low once two are held. The oldest
request leaves every cycle, so two requests leave together only when they
are the whole buffer, and none was taken in their cycle. Two reads meet on a
macro only in a cycle with two dequeues, so the loser goes out alone in the
empty cycle that follows, before its queue can be dequeued again.

For example, queues 5 and 12 are dequeued together and both reads fall on
macro 5. Queue 5 has the lower number and its read goes out, while queue 12's
read is held. In the next cycle no dequeue reaches the table, the held read
goes out alone, and its data arrives one cycle later at queue 12, which still
knows two cells. Chase data that the table takes therefore always arrives at
a queue that knows exactly two cells.

The chase unit still orders its candidates as if all three could meet, and
under the dequeue rule most of that order never decides anything. A lane asks
a read only beside its own dequeue, and the held read goes out in a cycle with
no dequeue, so the held read and a lane's read are never candidates together.
At most two reads are candidates in a cycle, the first pick takes one of them,
and at most one is left for the second pick. The age order among reads left
for the second pick (``second_eligible & older`` in ``link_chase``) therefore
never has two reads to order. It is there so that the unit stays correct if
the dequeue rule is ever relaxed, for example by a request buffer that lets a
dequeue follow a pair, and it costs a handful of gates. A fault in that term
changes no port, and no test can show it while the rule holds.

Three assertions hold the RTL to this, each off while the partition's
registered reset is asserted: ``pair_then_idle`` at the dequeue pins,
``one_read_kept`` in the chase unit and ``chase_two_known`` on the chase data
that the table takes. ``make chase-proof`` proves the rule on the arbiter from
reset, and ``make chase-check`` holds every run of the testbench to all three
at every partition.

The write queue cannot overflow. Each link operation writes at most one entry
(the old tail's), and the enqueue token bucket lets at most n + 1 cells into a
partition in n cycles. Even when every write lands on one macro, which retires
one write per cycle, the backlog is therefore never more than one entry. The
queue was planned with four entries and cut to two after the freeze, because
the last two could never be written. The RTL assertion
``write_queue_overflow`` fails if a bank's queue would pass its depth.

Admission and pointers
----------------------

``admit`` buffers four free pointers of each parity from the allocator. It
decides a packet's admission at its first cell, keeps the decision per
ingress pipe for the packet's later cells, and answers every cell. A packet is
dropped when its queue number is at or above ``QUEUES``, when its queue
already holds ``QUEUE_LIMIT`` cells, or when the free cells (4,096 less
``HELD_CELLS`` less the cells admitted before it in the same cycle, slot 0
before slot 1) are below ``RESERVE``. The
reserve covers the largest packet for every open packet and the cells that
the buffer read controller may still hold after their dequeue. An admitted
cell therefore never waits for an egress pipe, and one congested partition
cannot stop the ingress pipes' traffic to the others.

A cell takes the parity opposite the last cell admitted to its queue, or the
other parity when that one is empty. Every queue then holds both halves of
the pool evenly, and the two link writes of a batch land in different banks.

Software sets ``RESERVE`` and ``QUEUE_LIMIT`` from the peak occupancy of each
partition, which ``part_regs`` keeps in ``PEAK_HELD_CELLS`` from release 1.3
on. Each cycle the register takes ``HELD_CELLS`` when that is larger, a write
loads it with ``HELD_CELLS``, and its read joins the read data register's
multiplexer at index 7. The register was added as an ECO on release 1.2's
routed partition and is now part of the RTL.

Parity errors
-------------

Every chase read checks parity. On an error the link is not followed. The
queue ends at the cell whose entry failed, which becomes the tail with its
end-of-packet bit set. The error is counted, the first failing pointer is
kept, and the cells cut off are counted as lost. If the old tail was in the
middle of a packet, the queue's later link operations are discarded through
the next end of packet and counted as lost too, so egress never sees the tail
of a packet without its head. Lost cells stay in ``HELD_CELLS`` until reset,
so admission never counts them as free and no pointer is ever handed out
twice. They leave their queue's occupancy at once, though, with the table's
length, so a cut never holds a queue against ``QUEUE_LIMIT``.

Counters
--------

``stat_count`` counts enqueued and dropped packets and bytes per queue in
eight ``fakeregfile_64x64`` macros, one enqueue and one drop macro per
partition, one 64-bit word per queue (24-bit packet count, 40-bit byte count).
``QUEUES`` therefore cannot exceed 64, and the accepted range is 48 to 64. The
design is built with 48, and the words of queues 48 to 63 stay unused.

A macro has one read port, so it cannot take a read-modify-write for every
cell and still serve register reads. The partition's table keeps small count
deltas per queue instead, and sends one flush message (all four deltas of one
queue) per cycle at most. A flush is requested when a delta's top bit is set.
The widths follow from the largest cell (256 bytes, one packet):

* A byte delta sets its top bit at 2,048 bytes, after at least 8 cells, and
  can take 2,047 more bytes (7 cells of 256) before it would wrap.
* A packet delta sets its top bit at 8 packets, after at least 8 cells, and
  can take 7 more.
* A flush clears all four deltas of its queue, and a new request on that
  queue needs at least 8 more cells. The automatic flushes of a partition
  therefore come at most once per 8 cells.
* The token bucket lets at most 8 cells in over 7 cycles, so a requested
  flush has at least 6 cycles to go out, while the flush port is busy in
  about one cycle of eight.

The deltas are therefore 4 bits (packets) and 12 bits (bytes). A register
read of a counter first asks the partition for a forced flush of that queue
and then reads the word, so its wait is bounded (see Register port and
clock root).

Note that the 24-bit packet count of one queue can wrap after 2^24 cycles,
about 18.8 ms at one packet per cycle. Software that needs totals must read
more often than that. A byte count takes at least 4.8 s to wrap.

Register port and clock root
----------------------------

``reg_port`` runs the four-phase request and acknowledge handshake on
``cfg_clk`` and crosses into ``clk`` with one synchronized request level and
one synchronized acknowledge level. Address and data are held stable across
the crossing and taken only after the synchronized request. ``clock_root``
holds the root of ``clk`` and one clock gate per partition (see Clock gating
and idle power).

The interface bounds an access at six ``cfg_clk`` edges, edge 1 being the
first at which ``reg_req`` is high. We derive it for the longest access, a
low-half counter read, with ``clk`` period t = 1.12 ns, ``cfg_clk`` period
T = 10 ns and d = 1.12 ns for the wire of each crossing, the bound that the
timing exceptions put on it.

* The port register takes ``reg_req`` at edge 1, and ``cross_req`` rises at
  edge 2.
* The level reaches ``u_req_sync`` within d and is taken at the next ``clk``
  edge, or one edge later if the first stage resolves late. The second stage
  passes it one edge after that.
* The counter read then takes ten ``clk`` edges: ``access_valid``, the
  register map's counter request, ``flush_req_valid``, the partition's input
  register, the forced flush message (``count_delta`` sends a requested
  flush ahead of any automatic one), ``stat_count``'s message register, the
  macro read, ``read_done``, ``access_done`` and ``cross_ack``. No step
  waits for anything else, and every clock gate on the way opens from the
  valid of the step before.
* ``cross_ack`` reaches ``u_ack_sync`` within d.

The level therefore arrives between 11t = 12.3 ns and 2d + 13t = 16.8 ns after
edge 2. That is more than 2 ns clear of edges 3 and 4, so the first stage
takes it at edge 4 without fail, ``ack_seen`` rises at edge 5 and ``reg_ack``
at edge 6. A partition register access takes three ``clk`` edges fewer and
arrives between 9.0 and 13.4 ns, so ``reg_ack`` rises at edge 5 or 6. Every
other access takes seven fewer, arrives between 4.5 and 9.0 ns and is
acknowledged at edge 5.

``cross_req`` rises only once the previous acknowledge is seen low. The
previous access lowered ``cross_req`` at the edge A that raised ``reg_ack``.
The ``clk`` side lowers ``cross_ack`` two edges after its synchronizer takes
the fall, which is at most 2d + 4t = 6.7 ns after edge A, so ``ack_seen``
falls at edge A + 2. The requester sees ``reg_ack`` fall at edge A + 2 at the
earliest, so its next ``reg_req`` is taken at edge A + 3 and the request
level rises at A + 4 without waiting. A faster ``clk`` only shortens these
times, so the bound of 6 holds for any period up to 1.12 ns.

For a period t above 1.12 ns and below T the same terms give at most
s + 3 + ceil((2d + 13t) / T) edges. Here s = max(2, 1 + ceil((2d + 4t) / T))
is the edge, counted from the same edge 1, at which the request level rises
once the previous acknowledge is seen low, and the 3 counts a late first
stage, the second stage and ``reg_ack``. As t nears T, s reaches 6 and the
bound 23.


Latency
=======

The enqueue response is fixed once a cell leaves its skid buffer, because no
wait is left after that point. A cell that leaves at once is answered five
cycles after acceptance.

A dequeue returns its pointer four cycles after acceptance when it leaves its
buffer at once. The buffer holds three requests and the oldest leaves every
cycle, because the token bucket always has at least one token and no chase
read ever holds a request. A request therefore has at most two requests ahead
of it and leaves within three edges, so the worst case is six cycles, within
the port's limit of six. Since ``deq_ready`` falls as soon as two requests are
held, at most one is ahead in practice, and the latency is four or five
cycles.

A cell becomes visible to dequeues at its link, edge 8 of its enqueue. A
dequeue whose table stage is at that same edge still sees the queue as it was,
so the earliest dequeue that can return the cell reaches the table at edge 9
and drives ``ret_*`` after edge 10. That is five edges after ``enq_rsp_*``
was driven, one more than ``LINK_DELAY``.


Floorplan
=========

Top
---

::

                       north: free_*, reg_*, clocks, resets
        +-----------------------+--+-----------------------+
        | u_part0               |ch| u_part1               |
        | macro row at north    |  |                       |
        | pins on south edge    |  |                       |
   west +-----------------------+--+-----------------------+ east
   enq_*| enq_xbar  stat_count  clock_root  stat_count  deq_arb | deq_*
        |           reg_port (under the channel)               | ret_*
        +-----------------------+--+-----------------------+
        | u_part2 (MX)          |ch| u_part3 (MX)          |
        | pins on north edge    |  |                       |
        +-----------------------+--+-----------------------+
                            south: scan_*

The spine runs west to east between the upper and the lower partitions and
follows the data. Enqueues enter at the west end, where ``enq_xbar`` sits,
dequeues and returned pointers leave at the east end next to ``deq_arb``, and
the allocator, register port, clocks and resets come from the north. Every
top port is registered at the spine, next to its pin where the pin is on the
spine's edge, and every partition port is registered inside the partition,
so no path crosses a boundary without a flop on each side. The lower
partitions are mirrored about the x axis (MX), so all four pin edges face the
spine.

The die follows from the partition outline (W by H), the channel between
the partitions and the spine's height. The channel is the 12 um limit for a
plain channel, narrowed by site steps until the M7 grid meets both
partitions' centre lines (10.80 um). The
counter macros (8.36 x 28 um) stand upright in the spine in pairs, and the
spine keeps 8 um of rows above and below them. With 1 um halos that asks for
28 + 2 + 16 = 46 um, rounded up to 47.52 um of whole row pairs. At 6 um the
router still left markers over the macros, and at 1 um global routing did not
converge at all, since every east-west net from the west pins crosses the
spine over the western counters. The top's own cells would need only 19 um
at 50% utilization, so the spine is set by the macros and the wiring.

.. list-table:: Top size
   :header-rows: 1

   * - Item
     - Planned
     - As built
     - Source
   * - die
     - 212 x 200 um
     - 270.000 x 267.84 um (2W + 10.80 + 4.32 by 2H + 47.52 + 4.32)
     - top floorplan log
   * - core
     -
     - 265.680 x 263.52 um (70,012 um2)
     - top floorplan log
   * - cells after synthesis
     - 14,000
     - 9,852 (2,260 flops, 343 clock gates)
     - cell report
   * - cell area after placement, partitions and macros excluded
     -
     - 1,875 um2
     - top placement log
   * - spine utilization
     - about 35%
     - 13.1%
     - top floorplan log

Every figure in this table comes from the build of the sign-off run at
c779fd0, which was laid out against the partition of the same build.

Partition size
--------------

At 64 queues the first netlists that were laid out had 69,400 cells and,
after the count-delta rework (about 3,100 cells) and changes to the table's
selects, 59,500 (partition runs 1 to 6). That is well over twice the
hand-off sheet's estimate of 24,000 cells. The queue table keeps about 111
flops per queue (three known cells, tail, length and its classes, cells on
their way to the table, preferred parity and the count deltas), and every
entry has its own next-state logic, so the partition grows with ``QUEUES``
almost linearly. We therefore build with 48 queues, the lower end of the
accepted range and the size nearest the planned partition. It synthesizes to
42,689 cells, still about twice the estimate. Of its 6,610 flops, 48 x 111 =
5,328 sit in the queue entries. The chase change took 105 flops out (the 48
per-queue read flags and three held reads of 19 bits) and 897 cells against
the 45,519 of release 1.3, and the admission repair, which takes a queue's
occupancy from its table length, took another 432 flops out.

.. list-table:: Partition size at 48 queues
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - cells after synthesis
     - 42,689 (6,610 flops, 568 clock gates); 44,622 (7,042 flops) before the
       admission repair; 45,240 (7,134 flops, 567 clock gates), 6,395 um2 before
       the PEAK_HELD_CELLS register and the chase change
     - cell report of the sign-off run at c779fd0, of the release run of release 1.4,
       and partition floorplan log of ceadc2f
   * - SLVT share after synthesis
     - 22.1% at c779fd0; 17.3% at the chase change; 12.2% at ceadc2f
     - cell report
   * - outline (die)
     - 127.440 x 108.0 um (13,764 um2); 130.032 x 110.16 um (14,324 um2) in release 1.4;
       130.032 x 112.32 um (14,605 um2) in release 1.3
     - partition floorplan log
   * - core
     - 125.280 x 105.84 um (13,260 um2), 2,247 um2 of it macros
     - partition floorplan log
   * - starting utilization
     - 54.0% (cell area over the core less the macros)
     - partition floorplan log
   * - routed utilization (cells, taps, macros)
     - 73%
     - final stage log

The outline, core, utilization and routed density come from the build of the
sign-off run at c779fd0, the older figures from the runs they name. The netlists of 64 queues, and the 48-queue netlist before the
write queue was cut to two entries, are described in the partition's run
records.

The flow sizes the core from the synthesized cell area at 54% and an aspect
ratio of 1.18, and steps the die by whole row pairs and track pitches, which
gives 1.18. The routed density lands at 73%, inside the 68 to 78% that the
scan flops, clock tree, hold buffers and repair were expected to add.

The eight register files stand upright in a row along the edge away from the
spine (north in ``u_part0``). They are placed in pairs, the left one of each
pair mirrored about the y axis (MY), so that the pin edges of a pair (M4, the
long edge) face a shared channel of 6 um. Each pair is centred in a quarter
of the core width, the even bank in the western two quarters and the odd
bank in the eastern two. A pair takes 2 x 8.36 + 6 = 22.7 um of its quarter
(31.3 um at 125.28 um of core width). The queue table fills the band between
the macros and the pin edge.

Each macro is moved out by whole sites until its pin strip lies between the
tracks of both M3 and M5. Where a track crossed the 24 nm pins, the router
reached them with a via whose enclosure met the macro's own M4 supply rails,
which left up to 1,766 markers (record on pin access at the register files).
The macro straps also start 1.2 um into the macro's grid box, so that none
lies just outside a pin edge.

Pins
----

A partition has 131 input and 140 output signal pins, 271 in all. They sit on
the spine-facing edge on M5 at every third track (0.144 um), with 2 um
between groups, which takes about 50 um of the 127.4 um edge. Enqueue and
response pins start at the west corner and dequeue and return pins end at
the east corner, toward the ends of the spine where their top registers
are. The free-pointer, flush, register, clock, reset and scan pins sit in
the middle, so every partition's clock pin (at x = 62.796 um) is about the same
distance from the clock root.

.. list-table:: Top pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west (spine)
     - ``enq_*``
     - 144
     - M4, every second track
   * - east (spine)
     - ``deq_*``, ``ret_*``
     - 184
     - M4, every second track
   * - north, channel
     - ``reg_*``, clocks and resets
     - 87
     - M5, ``clk`` on the channel's centre line
   * - north, over ``u_part0`` and ``u_part1``
     - ``free_*`` (pipes 0 and 2 over ``u_part0``, 1 and 3 over ``u_part1``)
     - 2 x 56
     - M7, clear of the M7 straps
   * - south, lower channel
     - ``scan_*``
     - 41
     - M5

The north edge at first carried about 240 pins, more than the 12 um channel
holds at two tracks. Scan moved to the south edge, and the free-pointer pins
sit over the upper partitions and reach the spine on M7, which the partitions
do not use.

Layers
------

The partition routes signals on M2 to M6. M1 carries only the cells' own pins
and the rails. The cells' M1 pins sit on a 27 nm grid between the M1 tracks,
so a router wire or patch on M1 beside a pin widened the M1 over the pin's V0,
which deck rule V0.M1.AUX.3 forbids. Routing from M2 reaches every pin with a
via from above and left no such marker over the whole GDS (record on routing
from M2).

The top routes its signals on M2 to M7 as well, and M8 and M9 carry power
only. Its detailed router had still used M1 until release 1.0, and the
first release attempt found one V0.M1.AUX.3 marker in the top's GDS. Since
the top routes from M2 its final DEF holds no M1 wire, and its DRC passes
(release record).


Timing
======

Port budgets at the top
-----------------------

Budgets count from the mean clock arrival at the registers. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside (period less budget less 35 ps)
   * - ``enq_*`` in and out, ``free_*`` in and out
     - 0.50 ns
     - 0.585 ns
   * - ``deq_*`` in, ``deq_ready``
     - 0.45 ns
     - 0.635 ns
   * - ``ret_*``
     - 0.56 ns
     - 0.525 ns
   * - ``reg_*`` (``cfg_clk``)
     - 4.0 ns
     - 5.965 ns
   * - every port in ``shift``, ``scan_en`` included
     - 4.0 ns
     - 5.965 ns

The enqueue response and free-pointer ports sit on the enqueue path and get
its budget. The free-pointer pins are about 90 um from their registers at the
spine, which costs about 40 ps of repeated M7 wire, well inside 0.585 ns.

``scan_en`` switches only between shift and capture, with both clocks at 10
ns. The ``func`` mode holds it low by case analysis. The ``shift`` mode times
it as a ``clk`` input with the 4 ns budget of every port in that mode (5 ns at
the partition's pin), so its paths to every scan flop, clock gate and
partition pin, and its fall from shift to capture, are checked at 10 ns. With
``scan_en`` free, that mode times the capture paths at 10 ns as well.

The flow's constraints also leave it free (see Scan) and give its ``clk``
paths at the top five cycles, because one cycle left 140 ps for the 230 um to
the partitions' ``scan_en`` pins, which ask 482 ps of setup (top placement
record on ``scan_en``). Five cycles less the 448 ps input delay leave 5,152
ps, inside the 6,000 ps that the ``shift`` mode leaves after its 4 ns budget.
Its paths into ``cfg_clk`` are bounded at the same 5,600 ps. These are budgets
of the flow only, and the ``shift`` mode checks the same paths at 10 ns.

Budgets across the partition boundary
-------------------------------------

Each partition port has a register on the partition side and one at the
spine, so a crossing path is one register, a wire across the spine and the
partition pin. We split the usable cycle (1,120 - 35 = 1,085 ps) at the pin.

.. list-table::
   :header-rows: 1

   * - Side
     - Budget
     - Estimated use
   * - top (register, spine wire, pin), set as the partition's input and
       output delay
     - 600 ps
     - up to 270 ps (86 ps clock to output of a scan flop, up to 210 um of
       M5 repeated at about 90 ps per 100 um)
   * - partition (pin to its register, or register to pin)
     - 485 ps
     - about 110 ps (register within 10 um of its pin)

The longest crossing runs from the crossbar register at the west end to the
pins of ``u_part1``. Its wire estimate uses the layer RC of M5 (19 ohm/um,
0.17 fF/um) at the slow corner. Both sides keep about twice their estimate,
so the budgets hold even if the top's clock skew to the partitions'
registers eats 50 ps. The minimum input and output delays are 0 ns.

The two one-cycle loops
-----------------------

Two loops must close in one cycle, and both need faster cells than RVT. Each
total below is path delay = 1,085 ps less the estimated slack. The split into
stages is our allocation of the LVT total, and the first synthesis's path
reports are checked against it.

The table loop selects the queue of each operation, reads its head, second
cell and tail, compares it with the other operations of the same cycle, and
writes the entry back.

.. list-table:: Table loop (estimated slack -333 ps RVT, +45 ps LVT, +244 ps SLVT)
   :header-rows: 1

   * - Stage
     - LVT budget
   * - clock to output of the operation register
     - 60 ps
   * - queue decode and select fanout to 64 entries
     - 150 ps
   * - 64-to-1 read of head, second cell and tail
     - 200 ps
   * - same-cycle compare and bypass (two links, two dequeues)
     - 180 ps
   * - next state (promote, length, count deltas)
     - 200 ps
   * - write-back fanout to 64 entries with entry enable
     - 200 ps
   * - setup of the entry register
     - 50 ps
   * - path (RVT 1,418 ps, SLVT 841 ps)
     - 1,040 ps

With LVT alone the loop has 45 ps of slack, which the 30 ps allowed between
post-CTS and sign-off timing would nearly use up. We put the compare, bypass
and next-state stages (380 ps, a few hundred cells shared by all entries) in
SLVT. At the SLVT to LVT ratio of the estimates (841 / 1,040 = 0.81) that
saves about 73 ps, for a planned slack of about +118 ps.

The entry clock gates take their enable from the decode and compare stages.
The gate's clock arrives ahead of the entry flops' clock, so the enable must
arrive about 100 ps before the data would. The enable path (about 390 ps) is
far shorter than the data path, and this costs nothing.

The chase loop runs from the macro's read data through the lane, macro and
bank select, the bypass into the table and into the next read address, and
the read arbitration, to the macro's address pins.

.. list-table:: Chase loop (estimated slack -2 ps RVT, +202 ps LVT)
   :header-rows: 1

   * - Stage
     - LVT budget
   * - macro clock to read data (typical model)
     - 218 ps
   * - lane select, 4 to 1 on pointer bits [4:3]
     - 80 ps
   * - macro and bank select
     - 130 ps
   * - bypass into the table and the read address
     - 130 ps
   * - read arbitration and address mux per macro
     - 140 ps
   * - address wires to the macro row
     - 135 ps
   * - macro address setup (typical model)
     - 50 ps
   * - path (RVT 1,087 ps)
     - 883 ps

The parity check does not sit on this loop. A read that follows a bad link
reads a harmless address, and the parity result only blocks the table update
and drops that read's data a cycle later. The macro model has a typical view
only, and sign-off derates such instances by 10%, which costs about 27 ps of
the chase loop's slack. The 218 ps and 50 ps are estimates for the same
reason.

The budgets above were made for 64 entries. In the flow's timing of the
48-queue partition before the register-file clock gates (SS, extracted
wires), the chase loop is the worst path at +70.0 ps, from a register
file's read data to the chase unit's registered hit data, and the table loop
follows at +71.5 ps, from the dequeue queue register to an entry's length.
Both are below the planned slack but met, and the chase loop rests on the
typical-only macro model. With
the register-file clock gates, the whole sign-off run at ceadc2f gives +71.1
ps for the whole partition, on a chase path from a register file's read data
to a queue entry's tail pointer.

Threshold voltages
------------------

Cells are RVT by default, with LVT and SLVT only where timing needs them.
SLVT stays at or below 35% of the cells at each level. We expected the two
loops' shared stages to need a few hundred SLVT cells per partition.
Synthesis chose far more (6,379, 13.6% of the partition), and placement
repair brought them down to 4,832 (9.6%). The top uses 3.6% after synthesis
and 7.2% after placement (cell report). The threshold swap before the final
database then moves cells back toward RVT wherever their paths keep 20 ps of
setup (Flow margins and correlation), which left 2.5% SLVT in the partition and
0.4% at the top, with 60% less standard-cell leakage at SS in the partition
(run record on the threshold swap, commit ``6f8eee1``).

Hold at the macros
------------------

Every macro input needs 50 ps of hold (typical model), about five delay
buffers each. A macro has 144 inputs besides its clocks, so padding each one
would cost 8 x 144 x 5 = 5,760 buffers per partition. The write data of a
macro is one 16-bit entry copied to four lanes, and its mask is one bit per
lane copied sixteen times, so padding them before the copies covers 128 pins
with 20 signals. With the 14 address bits and two enables, a macro needs 36
padded signals, about 1,440 hold buffers per partition (planned).

The clock tree stage of partition run 2 (64 queues) repaired hold with 963
buffers, close to that plan. In run 1 the register files hung on a distant
register leaf and saw their clock 300 ps after the flops, and hold repair
then took 6,197 buffers (record on register files on the clock tree). Each
register file now gets a ``BUFx8`` of its own beside its clock pins.


Timing exceptions
-----------------

Every exception stands in the SDC with its reason written next to it. A
multicycle or false path inside one clock needs a proof or a testbench
assertion. The crossings between ``clk`` and ``cfg_clk`` and from the reset
pins are proven by the crossing check of sign-off against the crossing
entries of the top's sign-off configuration. Their bounds end on the flops'
D pins, so that ``scan_en`` reaches the same flops' SE pins under no bound of
one ``clk`` cycle.

At the top, sign-off reads the twelve crossing exceptions in both modes and
one case analysis in ``func``, 13 in all. The flow reads the twelve crossing
exceptions and four of its own on ``scan_en``. The macros' wider derates in
the common constraints are not exceptions and are explained there.

.. list-table:: Exceptions of the top
   :header-rows: 1

   * - Exception
     - Read by
     - Endpoints
     - Reason
     - Proof
   * - ``set_max_delay 1120`` from ``rst_n``
     - both modes, flow
     - 1, first stage of the ``clk`` reset synchronizer
     - asynchronous at the pin, one ``clk`` period bounds the wire
     - crossing check (reset)
   * - ``set_false_path -hold`` from ``rst_n``
     - both modes, flow
     - 1, as above
     - hold means nothing for an asynchronous edge
     - crossing check (reset)
   * - ``set_max_delay 1120`` from ``cfg_rst_n``
     - both modes, flow
     - 1, first stage of the ``cfg_clk`` reset synchronizer
     - as for ``rst_n``
     - crossing check (reset)
   * - ``set_false_path -hold`` from ``cfg_rst_n``
     - both modes, flow
     - 1, as above
     - as for ``rst_n``
     - crossing check (reset)
   * - ``set_max_delay 1120`` from ``cfg_clk``
     - both modes, flow
     - 1, ``u_req_sync`` first stage D
     - the request level enters a two-flop synchronizer in ``clk``
     - crossing check (synchronizer)
   * - ``set_false_path -hold`` from ``cfg_clk``
     - both modes, flow
     - 1, as above
     - as above
     - crossing check (synchronizer)
   * - ``set_max_delay 1120`` from ``cfg_clk``
     - both modes, flow
     - 49, D of ``access_we``, ``access_addr``, ``access_wdata``
     - held stable from before the request until the acknowledge, loaded
       only after the synchronized request
     - crossing check (qualified)
   * - ``set_false_path -hold`` from ``cfg_clk``
     - both modes, flow
     - 49, as above
     - as above
     - crossing check (qualified)
   * - ``set_max_delay 1120`` from ``clk``
     - both modes, flow
     - 1, ``u_ack_sync`` first stage D
     - the acknowledge level enters a two-flop synchronizer in ``cfg_clk``
     - crossing check (synchronizer)
   * - ``set_false_path -hold`` from ``clk``
     - both modes, flow
     - 1, as above
     - as above
     - crossing check (synchronizer)
   * - ``set_max_delay 1120`` from ``clk``
     - both modes, flow
     - 32, D of ``reg_rdata``
     - changes at the edge that raises the acknowledge, loaded only after
       the synchronized acknowledge
     - crossing check (qualified)
   * - ``set_false_path -hold`` from ``clk``
     - both modes, flow
     - 32, as above
     - as above
     - crossing check (qualified)
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - every scan flop's SE and clock gate's test pin
     - scan is off in functional operation
     - the top testbench holds ``scan_en`` low in every run
   * - ``set_multicycle_path -setup 5`` from ``scan_en`` to ``clk``
     - flow
     - ``scan_en`` into ``clk`` (scan flops, clock gates, partition pins)
     - ``scan_en`` changes only with ``clk`` at 10 ns
     - scan shift testbench assertion, and timed at 10 ns in ``shift``
   * - ``set_multicycle_path -hold 4`` from ``scan_en`` to ``clk``
     - flow
     - as above
     - keeps hold on the launch edge
     - as above
   * - ``set_max_delay 5600`` from ``scan_en`` to ``cfg_clk``
     - flow
     - ``scan_en`` into ``cfg_clk`` flops and gates
     - bounded like a crossing at the five cycles of the ``clk`` side
     - timed at 10 ns in ``shift``
   * - ``set_false_path -hold`` from ``scan_en`` to ``cfg_clk``
     - flow
     - as above
     - as above
     - timed at 10 ns in ``shift``

The assertion in both scan shift testbenches takes one capture edge after the
chains are checked and fails when the ``clk`` edges before and after a change
of ``scan_en`` lie less than 5.6 ns (five cycles) apart.

The partition has one exception, the case analysis that holds ``scan_en`` low
in ``func``. It reaches every scan flop's SE pin and every clock gate's test
pin (7,797 endpoints in the run record on ``scan_en`` in the shift mode). Its
flow constraints and its ``shift`` mode have none, and its ``shift`` mode
times ``scan_en`` at 5 ns.

.. list-table:: Exceptions of the partition
   :header-rows: 1

   * - Exception
     - Read by
     - Endpoints
     - Reason
     - Proof
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - every scan flop's SE and clock gate's test pin
     - scan is off in functional operation
     - the partition's ``scan_en`` comes from the top's port, which the top
       testbench holds low in every run

In the ``shift`` mode the worst ``scan_en`` slack is +4.479 ns setup at SS in
the partition and +4.966 ns at the top. Hold is tightest at FF, +32.1 ps in
the partition and +41.0 ps at the top (run record on ``scan_en`` in the shift
mode).

Clock gating and idle power
===========================

The clock enters at the north and reaches ``clock_root`` at the centre of the
spine through the north channel. There the tree splits into the spine's own
branches and one gated branch per partition. All four gates sit together at
the root, so the gate's delay is the same in every partition's branch.

The top's tree builder balances against each partition's own tree, which the
partition's timing view carries as its shortest and longest clock paths.
Left to itself, it put the top's registers between the partition's
shortest and longest paths, about 65 ps after the partition's port
registers at SS, against the 50 ps that the boundary budgets allow. The top
therefore puts one delay buffer (``BUFx4_ASAP7_75t_R``) before each
partition's clock pin, aimed 20 ps early at the tree stage because the
estimate reads the top's deep tree later than extraction does. The port
registers on both sides of the boundary then meet within a few ps (record
on the top clock tree).

The clock insertion of every group of sinks, from the release run, is given in
the integration notes (section Clock insertion), written there from the clock
tree report.

A partition's gate is open while the reset is asserted, so the partition's
synchronously reset flops always see the reset. It opens one cycle before any
transfer (enqueue, free pointer, dequeue, flush request, register access)
reaches the partition, because the enable is taken from the top register
stage that feeds the partition's input register. It closes only when a hold
count of 15 cycles has run out since the last such transfer and the
partition reports idle. The count is longer than the partition's pipeline and
``LINK_DELAY`` together.

Note that the root gate's enable is launched by spine registers at the end of
the tree and captured at the root, where the clock arrives about 250 ps
earlier. The enable path therefore has about 850 ps, not the full period.

Inside the partition each queue entry has its own gate, open while the reset
is asserted. Elsewhere a register that holds its value is gated by its load
enable.

In the spine, each unit whose work can only come from a register of the top
or of a partition has a gate of its own, between the root and the load-enable
gates that synthesis infers behind it. Its enable is the OR of the unit's own
valid and busy registers and of the valids entering it from the register
stage before, so the gate opens in the cycle in which the work arrives and
the edge ending that cycle takes it in. Like the partition gates, each is
open while the reset is asserted. None needs a hold count, because the
enable names every register that can still change in the unit. Their test
enable is ``scan_en``.

.. list-table:: Spine clock gates
   :header-rows: 1
   :widths: 24 36 40

   * - Gate
     - Registers behind it
     - Enable
   * - ``u_unit_gate`` in each ``stat_count`` (4)
     - flush message, add stage, clearing, counter read and its word
     - ``reset``, ``flush_valid``, ``msg_valid``, ``add_valid``,
       ``clearing``, ``read_valid``, ``read_pending``, ``read_done``,
       ``flush_req_valid``
   * - ``u_crossbar_gate`` in ``enq_xbar``
     - select rotation, token buckets, pointer credit, departed packets,
       crossbar register, enqueue answers
     - ``reset``, a head cell in any ingress skid buffer, ``pointer_sent``,
       ``part_rsp_valid``, ``part_enq_valid``, ``enq_rsp_valid``
   * - ``u_feed_gate`` in each ``free_feed`` (4)
     - held counts, ``part_free_valid``, ``part_free_ptr``
     - ``reset``, a forwarded pointer, ``part_rsp_valid``,
       ``part_free_valid``
   * - ``u_return_gate`` in ``deq_arb``
     - ``ret_valid``, ``ret_eop``, ``ret_empty``, ``ret_ptr``
     - ``reset``, ``part_ret_valid``, ``ret_valid``
   * - ``u_access_gate`` in ``reg_port``
     - access state, access fields, held read data (``clk`` side)
     - ``reset``, the synchronized request, a state other than ``IDLE``,
       ``access_valid``
   * - ``u_decode_gate`` in ``reg_decode``
     - map state, counter and partition requests, read data, snapshot
     - ``reset``, ``access_valid``, a state other than ``IDLE``,
       ``access_done``, ``count_read_valid``, ``cfg_valid``

Two enables lean on a fact outside their unit. The crossbar's token bucket
lacks its second token only in the cycle after a take, while the crossbar
register still holds that take, so it needs no term of its own. The return
register takes the partition's pointer, eop and empty bits only with an
answer or while one leaves, which is exact because the partition drives them
as 0 with no answer. On the ``cfg_clk`` side the port registers of address,
data and direction load only while ``reg_req`` is high, because a request is
taken from them only after ``reg_req`` was high at the edge that loaded them.

Everything that must see an input that arrives without warning stays on the
root clock: the ingress and free pointer skid buffers (valid, ready and full,
and the inferred gates of their entries), the open-packet marks at the
ingress ports, the dequeue request buffer, the request synchronizer, the
reset synchronizers and reset registers, the partition gates with their hold
counts and the register-file gates.

The queue table's flops therefore sit behind up to three gates: the
partition gate, their entry's gate and, for a field of an entry that reloads
in only some of the cycles in which the entry's gate is open, a gate that
synthesis infers from its load enable. We kept this structure after building
three to the partition's final database at ``6918541`` and measuring them
with ``make gate-levels``, ``make idle-power`` and ``make power-breakdown``
(record on the queue table clock gating). With no gates inferred inside the
table, the workload cost 0.82 mW less, mostly in the flops and the tree, but
the table kept its load-enable multiplexers and the partition synthesized to
1,762 more cells, above even release 1.3's count. This release recovers area
as well as power, so we keep the inferred gates, which also give the lower
idle figure and the smaller skew. Without the entry gates, synthesis put 576
small gates into the table, the tree ran at full rate down to all of them,
and the workload cost 1.82 mW more.

.. list-table:: Queue table gating structures, partition final databases at 6918541, standard cells at TT
   :header-rows: 1

   * - Structure
     - Logic cells
     - Tree buffers
     - Table clock at SS / FF, mean, ps
     - Table skew SS / FF, ps
     - Setup / hold slack, ps
     - Workload
     - Idle
   * - entry gate only
     - 51,676
     - 326
     - 192.8 / 112.4
     - 28.4 / 20.8
     - 55.4 / 14.3
     - 8.82 mW
     - 0.118 mW
   * - entry gate and inferred gates (kept)
     - 49,914
     - 414
     - 214.2 / 125.0
     - 17.8 / 12.8
     - 61.0 / 15.8
     - 9.64 mW
     - 0.089 mW
   * - inferred gates only
     - 50,479
     - 259
     - 191.0 / 111.4
     - 17.8 / 12.6
     - 55.1 / 11.0
     - 11.46 mW
     - 0.086 mW

The entry gates are open in 5.4% of the workload's cycles on average (3.6%
to 6.5% by entry) and closed throughout the idle run, where the partition gate
stops the clock as well. The table's skew in the entry-gate-only structure
includes its one ungated flop (``inject_pending``), which sees the clock about
15 ps before the entries at SS.

Each register file sits behind two gates in its RAM wrapper, one on ``rclk``
enabled by the read enable and one on ``wclk`` enabled by the write enable.
The macros' Liberty charges every clock edge whether the macro is used or
not, and ungated they drew most of the block's power (see Power grid and IR
drop). The gates are the clock gate wrappers used everywhere else, with
``scan_en`` as their test enable.

The idle target is an idle standard-cell power of at most 15% of the power at
full load, because links idle under Energy Efficient Ethernet. Macro power is
not counted in either figure.

.. list-table:: Standard-cell power at TT, 0.7 V, measured (idle power check)
   :header-rows: 1

   * - Level
     - Full load
     - Idle
     - Idle share
     - Run
   * - top alone, spine gates
     - 5.70 mW
     - 0.630 mW
     - 11.0%
     - top rebuilt at ``9e0eb6e``
   * - block, spine gates
     - 45.3 mW
     - 1.11 mW
     - 2.4%
     - top rebuilt at ``9e0eb6e``
   * - partition, each
     - 9.91 mW
     - 0.119 mW
     - 1.2%
     - build at ``d3c7ee6``
   * - top alone
     - 5.73 mW
     - 1.77 mW
     - 30.8%
     - build at ``d3c7ee6``
   * - block (top and four partitions)
     - 45.4 mW
     - 2.24 mW
     - 4.9%
     - build at ``d3c7ee6``
   * - partition, each
     - 10.0 mW
     - 0.104 mW
     - 1.0%
     - release 1.2
   * - top alone
     - 5.90 mW
     - 1.79 mW
     - 30.4%
     - release 1.2
   * - block (top and four partitions)
     - 45.9 mW
     - 2.21 mW
     - 4.8%
     - release 1.2
   * - block, shallow queues
     - 32.9 mW
     - 2.17 mW
     - 6.6%
     - whole sign-off run at ceadc2f
   * - block, before the register-file gates
     - 37.4 mW
     - 2.48 mW
     - 6.6%
     - final netlists of partition sign-off run 5 and top run T7

The check (``make idle-power``) uses the activity of a zero-delay netlist
simulation of the workload and idle runs, and takes each partition as the
one measured. The runs named by a commit are this check on the layouts built
from that commit, the partition's being the same in both. The
full-load figure is taken over the workload run's window with standing queues,
in which the partition's link write queue and chase reads work in nearly
every cycle, so it rose from 6.74 to 10.0 mW per partition against the shallow
workload. The block meets the limit, and the limit applies to the block.

Before its spine gates, the top alone idled at 30.8% of its own full-load
figure (1.767 of 5.733 mW, build at ``d3c7ee6``). Its power by register group
and cell class (``make power-groups``) put 1.08 mW of the idle figure in the
clock tree, 0.55 mW in flops and 0.13 mW in clock gates. In all, 486 flops saw
every edge of ``clk`` (the return and response registers, valid and credit
bits, counter and register map state, and flops whose load enable synthesis
had kept as a multiplexer), and the tree ran to all 328 gates that synthesis
had inferred, whose registers were mostly idle. The spine gates take both off
the root, because the inferred gates and their tree now sit behind them, and
73 flops still see every edge of ``clk`` in idle. The top alone then idles at
11.0% (0.630 of 5.70 mW, top rebuilt at ``9e0eb6e``), and the block at 2.4%.

What is left is the floor of the top. Every part of it samples an input that
can arrive with no warning, holds a reset, or gates a clock further down.

.. list-table:: Idle power of the top alone by part, after the spine gates (top rebuilt at ``9e0eb6e``, ``make power-groups``)
   :header-rows: 1

   * - Part
     - Idle
     - Why it runs
   * - ingress and free pointer skid buffers with the open-packet marks
     - 0.283 mW
     - an enqueue or a free pointer arrives with no warning, so valid, ready
       and full see every edge and the entries' gates sample the push
   * - dequeue request buffer
     - 0.116 mW
     - a dequeue request arrives with no warning
   * - register-file gates of the counters
     - 0.040 mW
     - they sample the read and write enables, and the tree stage takes them
       from the root
   * - resets and synchronizers
     - 0.037 mW
     - the reset synchronizers, the registered resets and the request
       synchronizer sample asynchronous levels
   * - partition gates and their hold counts
     - 0.035 mW
     - they open on a transfer in the cycle before it reaches a partition
   * - register port on ``cfg_clk``
     - 0.026 mW
     - ``reg_req`` is sampled on every ``cfg_clk`` edge
   * - gated units (their gates, the tree up to them and leakage)
     - 0.093 mW
     - the twelve spine gates sample their enables
   * - total
     - 0.630 mW
     -

Most of the floor is the clock tree to registers that must sample their
inputs. Gating the skid buffers or the dequeue buffer would need an activity
detect ahead of them on the port, which would itself have to sample every
edge.

.. list-table:: Standard-cell power at TT, 0.7 V (planned)
   :header-rows: 1

   * - Part
     - Full load
     - Idle
   * - partition, each (1,500 ungated flops, entries touched, logic at 10%
       activity, leakage)
     - 5.3 mW
     - 0.05 mW (leakage, gate closed)
   * - top (spine registers, clock tree to the root gates, logic)
     - 3.6 mW
     - 1.2 mW (always clocked registers, root tree, leakage)
   * - total
     - 25 mW
     - 1.4 mW, about 6%

The plan expected the target to hold with a margin of more than two, and
the measured 4.8% bears that out. It depends on the partition gates closing
and on the spine's data registers being gated by their enables.

When a gate must be closed
--------------------------

Every gate has a rule that says in which cycles its clock must have no
rising edge. A rule names only what can be seen beside the gate, at the pins
of the unit or macro that it serves, and never the gate's own enable, so that
a wrong enable is caught rather than copied. Edges are counted at the gate's
output. The rules hold with ``scan_en`` low, and a gate may also close in
cycles that its rule leaves open. That a gate opens where it must is left to
the testbench, because a missing edge loses data.

The partition gate is held against two rules. The first counts transfers at
the partition's own pins, where the gate's hold count starts. The second
counts them at the block's ports, so that a partition kept busy by the top
without cause is caught as well. Its 80 cycles cover the top's buffers
(about 12 cycles from a port to the partition's pins for the last of eight
cells in the ingress skid buffers, sent two per cycle with credit waits), a
backlog of up to 48 counter delta flushes sent one per cycle, whose last
message leaves 51 cycles after the partition's last enqueue, and the idle
flag's edge after it. That is 64 cycles, and 16 are left as margin. The runs
of the gate check reached at most 20.

.. list-table:: Cycles in which a gated clock has no edge
   :header-rows: 1
   :widths: 22 10 68

   * - Gate
     - Instances
     - No edge
   * - partition gate, at its pins (``u_clock_root``)
     - 4
     - after the 15th edge that follows the edge capturing the partition's
       last transfer (``enq_valid``, ``free_valid``, ``deq_valid``,
       ``flush_req_valid`` or ``cfg_valid`` high, or ``rst_n`` low, at its
       pins), and after the 2nd edge that follows the edge launching its last
       message (``rsp_valid``, ``ret_valid``, ``flush_valid`` or
       ``cfg_rvalid``)
   * - partition gate, at the block's ports
     - 4
     - after the 80th edge that follows the edge accepting the last
       enqueue, free pointer or dequeue request at any port, while
       ``reg_req`` and ``reg_ack`` stay low and ``rst_n`` high
   * - queue entry (``queue_table``)
     - 48 per partition
     - at the end of a cycle in which the table gets no dequeue, no link and
       no chase data (cut or not) of the entry's queue, and its reset is low
   * - pending entry (``admit``)
     - 48 per partition
     - at the end of a cycle with no admitted enqueue of the entry's queue
       (``enq_valid`` and its ``enq_select`` high, ``rsp_drop`` low), no link
       of that queue reaching the table (``link_valid`` and its
       ``link_select`` high) and no reset
   * - counter delta entry (``count_delta``)
     - 48 per partition
     - at the end of a cycle with no count event of the entry's queue
       (``count_select``) and no reset, unless the next cycle carries a flush
       message for that queue (``flush_valid`` with ``flush_queue``)
   * - register file read gate (``ram_1r1w_128x64``, ``ram_1r1w_64x64``)
     - 8 per partition, 8 in the top
     - at which the macro's ``ren_in`` pin is low
   * - register file write gate
     - 8 per partition, 8 in the top
     - at which the macro's ``wen_in`` pin is low
   * - counter unit (``stat_count``)
     - 4
     - at the end of a cycle with no ``flush_valid``, ``read_valid``,
       ``read_done``, ``flush_req_valid``, counter write (``wen_in``) or
       reset, none of these in the two cycles before, and no counter read
       between ``read_valid`` and its ``read_done``
   * - crossbar (``enq_xbar``)
     - 1
     - at the end of a cycle with no head cell at an ingress skid buffer's
       output, no ``pointer_sent``, ``part_rsp_valid``, ``part_enq_valid``
       or ``enq_rsp_valid``, and no reset
   * - free pointer feed (``free_feed``)
     - 4
     - at the end of a cycle with no pointer leaving a skid buffer
       (``out_pop``), no ``part_rsp_valid`` or ``part_free_valid`` and no
       reset
   * - return register (``deq_arb``)
     - 1
     - at the end of a cycle with no ``part_ret_valid`` or ``ret_valid`` and
       no reset
   * - register access (``reg_port``, ``clk`` side)
     - 1
     - at the end of a cycle with no synchronized request, ``access_valid``,
       ``access_done`` or reset, none of these in the cycle before, and no
       access between ``access_valid`` and its ``access_done``
   * - register map (``reg_decode``)
     - 1
     - at the end of a cycle with no ``access_valid``, ``access_done`` or
       reset, and no access between ``access_valid`` and its
       ``access_done``
   * - gates that synthesis infers from load enables, in the spine and the
       partition
     - no RTL name
     - at which the load enable of the registers behind the gate is low

The gate check (``make gate-check``) runs every run of the testbench on the
RTL with a monitor beside the unchanged testbench. It counts the edges of
every named gate in the cycles that its rule marks closed and fails on any,
and also when a class of gate had no gate or no closed cycle to judge. Only
the rule at the block's ports is let off in traffic runs, which never keep
the ports quiet for 80 cycles, and it must find its closed cycles in the
idle run.

The check also asks for edges where work arrives. Each of the 16 cycles that
start with a transfer at a partition's pins (the transfer's own cycle and the
15 of the count) must end with an edge of its gate. A spine gate must give an
edge at the end of every cycle in which work reaches its unit:
``flush_valid`` or ``read_valid`` for a counter unit, a head cell,
``pointer_sent`` or ``part_rsp_valid`` for the crossbar, a pointer leaving a
skid buffer or an admitted answer for a free pointer feed,
``part_ret_valid`` for the return register, the synchronized request or
``access_done`` for the register access, and ``access_valid``,
``count_read_done`` or ``cfg_rvalid`` for the register map. The hold count and the idle report each cover the partition's
work on their own. The idle report does so from the second edge after a
transfer, and the count does because that work ends within a few cycles
(record *Mutant survivors by class*, section Clock gates). A count cut
short, or an idle report given early, therefore loses no data, and no run of
the testbench sees it. Only this rule sees the first.

The inferred gates exist only in netlists, under names that the RTL does
not know, and a netlist loses the names of the RTL's gates as well. The
check therefore runs on the RTL alone, and no rule is checked on a netlist.
Sign-off's netlist runs and the idle power check's netlist runs do not look
at gate edges, and an open gate shows there only as a higher idle figure.
For the inferred gates, equivalence proves that the registers behind them
hold as the RTL's do.


Resets
======

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are asynchronous at the pin and pass through a two-flop
synchronizer in their own domain. Everything behind uses a synchronous reset,
because the kit's scan flops have no asynchronous reset. The clocks must run
during a reset. While a domain is in reset, none of its ports accepts a
transfer.

``rst_n`` must be low for at least 16 ``clk`` cycles. The reset passes the
synchronizer (2 edges), the top's reset register (1), the opening of the
partition's root gate (1), the partition's own reset register (1) and the
opening of the entry gates (1), and must then hold for at least one more
edge. That is 7 edges, and 16 leaves more than twice that. After ``rst_n``
rises the top clears every counter word (64 cycles), so ``enq_ready`` rises
after about 70 cycles. ``deq_ready`` and ``free_ready`` rise within 8.

``cfg_rst_n`` must be low for at least 4 ``cfg_clk`` cycles, 2 for the
synchronizer, 1 for the ``cfg_clk`` side's registers and 1 of margin. The
``clk`` side sees the request fall within 3 ``clk`` cycles, long before the
reset ends.

What each reset alone does to a transfer in flight is given in the Beid-QM
interface.


Scan
====

Full scan uses mux-D scan flops in 20 chains. No chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan port index
     - Flops per chain (planned)
     - Flops per chain (as built)
   * - four in each partition
     - 4p + c for chain c of partition p
     - about 2,250
     - 1,783 or 1,784
   * - three for the top's ``clk`` logic
     - 16 to 18
     - about 600
     - 707 or 708
   * - one for the ``cfg_clk`` logic
     - 19
     - about 100
     - 137

The as-built lengths are those of the chain files of the whole sign-off run
at ceadc2f.

The spare flops (Spare cells) are the only flops outside the chains. Their
clock pins are tied low until a metal fix takes one into use, and the fix
then stitches it into the nearest chain. The spares stage lists them by name
with that reason (182 in each partition, 220 at the top), and
the floorplan and scan shift checks read the list, so a flop outside every
chain that is not on it fails.

``scan_en`` is also the test enable of every clock gate, so shift reaches the
flops behind closed gates. Shift runs at 100 MHz, and the partition chains
set the load time at about 18 us a pattern. The chains are stitched by
location after the first placement.

The flow's constraints leave ``scan_en`` free, so the shift paths behind the
clock gates get hold repair. In sign-off, the ``func`` mode holds it low by
case analysis, and the ``shift`` mode times it as an input with the shift
budget (4 ns at the top's pin, 5 ns at the partition's). Its paths to every
scan flop's SE pin, every clock gate's test pin and the partitions' pins,
and its fall from shift to capture, are therefore checked at the 10 ns shift
clock (see Timing exceptions for the top's five-cycle flow budget). The scan
shift testbenches leave shift for one capture edge and come back, and fail
when a change of ``scan_en`` leaves less than five ``clk`` cycles (5.6 ns)
between the ``clk`` edges around it.


Power grid and IR drop
======================

The static drop limit is 3% per rail. Because the drops of the two levels
add, it is shared equally, 1.5% (10.5 mV at 0.7 V) in the partition and 1.5%
in the top. The analysis runs at the typical corner on the power of the
workload run.

Grid as built
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - partition
     - M1, M2
     - rails on the rows
   * - partition
     - M5, M6
     - 0.12 um and 0.288 um wide, a pair every 5.4 um. The M6 straps run the
       whole core width and are the partition's supply pins.
   * - partition
     - M5 over the macros
     - a pair every 2.4 um, joined to the macros' M4 rails
   * - top, spine
     - M1, M2, M5, M6
     - as in the partition
   * - top
     - M7
     - VDD and VSS pairs of 0.544 um at 0.072 um spacing, 27 pair pitches
       between the two columns' centre lines (5.120 um for the 127.440 um
       partition and 10.80 um channel), so that a pair straddles every
       partition's centre line
   * - top
     - M8, M9
     - 0.46 um at 0.04 um spacing, alternating VDD and VSS, so each net
       covers 46% of each layer
   * - top
     - M9 feed
     - one bump per net on a 50 um grid, the first VDD bump at (25, 25) um
       and each VSS bump 25 um east of a VDD bump. Each 16 um pad lands on
       the M9 straps of its net beneath it (16 inside the die, as few as 7
       at its edge), fed at three points on each.

Below 0.5 um the kit asks only its minimum spacing on M8 and M9, while wider
straps need 0.5 or 1 um of space and cover at most a third of the layer. The
narrow straps therefore give the most metal per net, and they also put many
straps of each net under every pad. The M7 pairs are meant to sit on the
partitions' centre lines, because the analysis draws each partition's current
from its M6 pins there. The floorplan and grid stages take the pitch and
offset from where the partitions stand: the channel, at most 12 um, narrows by
site steps until the two centre lines lie 27 pair pitches of whole M7 tracks
apart, and the grid stage fails if a pair misses a centre line. In the same
way the spine's M5 and M6 pairs, which stop at the partitions, take the offset
of their pitch that keeps them farthest from the partitions' parallel edges.
With the fixed offsets of release 1.3, the 110.16 um high partition of this
release put an M6 VSS strap 0.064 um below a partition's corner.

Macro power as the analysis counts it
-------------------------------------

The register files' Liberty charges 1.345 pJ on every edge of ``rclk`` and of
``wclk``, read or not. A macro clocked on both ports in every cycle therefore
draws 4 x 1.345 pJ x 893 MHz = 4.8 mW. Sign-off adds the specification's
figure (2.5 mW per 128x64, 1.5 mW per 64x64) on top of each macro's own
Liberty power, so before the clock gating below it counted about 7.3 mW per
128x64 and 6.3 mW per 64x64. In top run T7 the block drew 321 mW, of which
237.8 mW went to the 32 partition macros and 51.5 mW to the 8 counter
macros, and that current set the static drop.

The RAM wrappers gate each macro's read clock with its read enable and its
write clock with its write enable. A macro then draws Liberty power only in
the cycles it is used, while the added figure stays. The workload run keeps
standing queues (see Verification), so every partition writes a link entry and
chases one in nearly every cycle of its window, in both banks. That adds about
2 x 2 x 1.345 pJ x 893 MHz = 4.8 mW per partition to the macros' leakage and
added figure, and release 1.2 measured 4.9 mW. The top's counter macros are
written in every cycle and are counted with their clock energy.

.. list-table:: Power by the sign-off analysis, mW (typical corner, workload run)
   :header-rows: 1

   * - Part
     - Before gating
     - After gating, shallow queues
     - After gating, standing queues
   * - partition, total
     - 65.8 (sign-off run 3)
     - 27.3 (release 1.1)
     - 35.7 (release 1.2)
   * - partition, its eight macros
     - 59.5 (sign-off run 3)
     - 21.0 (20.0 of it the added figure, 1.0 leakage)
     - 25.9 (20.0 of it the added figure)
   * - block (top with four partitions)
     - 321 (top run T7)
     - 130.4 (release 1.1)
     - 165.6 (release 1.2)

Until release 1.1 the workload run kept every queue within the three cells
that the queue table holds, so no enable of a partition's register files was
asserted in its window, and the middle column holds no macro clock energy.
The standing queues also raise the partition's standard-cell power, from 6.3
to 9.8 mW, because the link write queue and the chase reads now work in every
cycle.

Drop in the partition
---------------------

A partition's drop is small. Its rails carry about 0.7 uA per um over the
5.4 um between straps, and each macro draws its current through its own M5
straps at a 2.4 um pitch, fed by M6 every 5.4 um. The planned estimate was
about 1 mV (0.15%) at 25 mW. Sign-off run 5 measured 0.49% at 65.9 mW, three
times the estimate with most of the power in the macros. With gated macros
and standing queues, release 1.2 measured 0.32% (2.22 mV) on VDD and 0.28%
(1.93 mV) on VSS at 35.7 mW, against 0.31% and 0.24% at 27.3 mW on the shallow
workload of release 1.1.

Drop in the top
---------------

The top's share is the tight one, because it carries the whole block's
current from the bumps. For a mesh fed at points on a square grid of pitch
s, the drop is about J Rs s^2 / (2 pi) ln(s / r0), where J is the current per
unit area, Rs the mesh's sheet resistance and r0 the radius over which each
feed is spread. With M8 and M9 at about 0.4 ohm per square, straps covering
46% of each layer per net give Rs of about 0.87 ohm per square. At T7's 321
mW the block draws 459 mA over 0.0763 mm2 (J = 6.0 uA/um2), and a pad fed
over its whole 16 um (r0 about 8 um) at s = 50 um gives about 3.8 mV from
the mesh alone. M7, the vias, the partitions' M6 pin runs and the counter
macros' own rails add to that.

.. list-table:: Static drop of the top against its 1.5% share
   :header-rows: 1

   * - Grid
     - M8 and M9 per net
     - Feed points VDD / VSS
     - Power
     - Drop VDD / VSS
     - Run
   * - first grid
     - 1.6 um straps every 10 um, 16%
     - 108 / 90
     - 321 mW
     - 4.75% / 5.18%
     - top run T7
   * - grid 2, before gating
     - 0.46 um straps every 1 um, 46%
     - 1,692 / 1,440
     - 321 mW
     - 1.23% / 1.40%
     - ``--only power,ir`` run on the T7 power (record on the top's IR drop)
   * - grid 2, gated macros
     - as above
     - 1,566 / 1,440 (narrower die)
     - 129.7 mW
     - not measured / 0.83%
     - whole sign-off run at ceadc2f
   * - grid 2, gated macros, shallow queues
     - as above
     - 1,566 / 1,440
     - 130.4 mW
     - 0.51% / 0.51%
     - release 1.1
   * - grid 2, gated macros, standing queues
     - as above
     - 1,566 / 1,440
     - 165.6 mW
     - 0.62% / 0.64%
     - release 1.2

In T7 the M8 and M9 mesh carried the largest part of every worst drop (14.5
to 20.3 mV of 22 to 36 mV), and the rest lay mostly in the partitions' M6
pin runs to the nearest M7 strap. Grid 2 reduces both. At T7's power the
worst points of grid 2 lay at the counter macros in the spine. With the gated
macros and standing queues the block draws 165.6 mW in release 1.2, and the
worst drops lie at the partitions' centre lines: 4.46 mV on ``VSS`` in
``u_part2`` (x = 67.18 um), where the M7 pair is off the centre line, and
4.34 mV on ``VDD`` in ``u_part3``.

The mesh term grows with the square of the bump pitch. At a pitch of 100 um
per net it would be about 5.5 times the figure at 50 um, so the top's share
holds only while the chip feeds it at least as densely as assumed here. The
bump pitch and offset are the chip's, and a different bump map needs the
top's grid built again.

The macros' added 2.5 mW and 1.5 mW are given figures, not model outputs,
and the macros' Liberty views are typical only, so every macro power and
drop above is an estimate.


Flow margins and correlation
============================

Each stage of the flow must leave the margin below, so that the next stage
can use it. Hold is judged at the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Timing view
     - Setup WNS target
     - Hold WNS target
     - What the margin covers
   * - synthesis
     - no wires, ideal clocks, SS
     - +150 ps
     -
     - placement wires and sizing
   * - placement, after repair
     - layer RC table, ideal clocks
     - +60 ps
     -
     - the clock tree's skew
   * - clock tree, after repair
     - layer RC table, propagated clocks
     - +30 ps
     - +10 ps
     - the 30 ps allowed between this stage and sign-off
   * - global route
     - global-route RC
     - +20 ps
     - +5 ps
     - detours in detailed routing
   * - threshold swap
     - extraction, 5% OCV, SS and FF
     - +20 ps, or the clock-tree stage's worst path less 25 ps where higher
     - +10 ps partition, +5 ps top
     - the flow's extraction against sign-off's, and the 30 ps allowed between the clock-tree stage and sign-off
   * - sign-off
     - extraction, 5% OCV, every mode and corner
     - 0 ps
     - 0 ps
     -

The partition keeps its 10 ps of hold margin after the tree, because in flat
timing its boundary registers see the top's tree, not the mean arrival of its
own runs. The clock-tree stages of both levels repair setup to 45 ps rather
than 30 ps. The global-route estimate read the partition's paths 34 ps lower
than the placement estimate after the tree (a clock gate's enable, +22.0 ps
after the tree and -11.7 ps at global route), and global route must still
keep its own 10 ps. At the top the gap runs the other way: the repair after
the tree sizes cells on paths that meet down for area, as far as its margin,
and the repair on the global routes sizes the worst of them up again, so at a
30 ps margin the tree stage read 30.3 ps below sign-off, and at 45 ps 21.2 ps
(record on layer RC). At both levels setup is repaired a second time after the hold
buffers, since those can land on setup-critical paths (a counter macro's read
data at the top).

The threshold swap after the repair on extracted wires gives setup back for
leakage, so it must stop with room for the difference between the flow's
extraction and sign-off's. On the layouts of commit ``d3c7ee6``, sign-off read
the worst setup path 10.7 ps above the final stage in the partition (+80.7
against +70.0 ps) and 5.5 ps above at the top (+117.4 against +111.9 ps), and
release 1.1 gave 9.5 and 6.1 ps. The swap brings many paths to its margin, not
only the worst one, so the margin is 20 ps: sign-off should then read about 25
to 30 ps, and a single path that correlated 20 ps the other way would still
meet. Hold keeps each level's own margin, 10 ps in the partition for the
reason above and 5 ps at the top. After the swap (commit ``6f8eee1``) sign-off
read +21.5 ps in the partition and +25.3 ps at the top, only 1.5 and 4.9 ps above
the final stage, so the gap of the old worst paths did not carry over. That
put sign-off 47 ps below the clock-tree stage's worst path at both levels
(+68.1 and +72.1 ps), against the 30 ps that the correlation target allows,
because the swap spends slack that the tree stage saw. The swap's setup margin
is therefore the tree stage's worst path less 25 ps wherever that exceeds
20 ps, which leaves 5 ps for the flow's extraction against sign-off's. On
the partition of the chase change this margin is 43.1 ps.

At the top 5 ps was not enough. Once the top was rebuilt on views with OCV in
their hold and setup arcs, sign-off read the free-pointer inputs 12.2 ps below
the final stage, because its own extraction and port drivers differ from the
flow's, and the post-CTS slack lay 33.3 ps from sign-off's. The top therefore
keeps 17 ps below the tree stage's worst path instead of 25 ps. The swap can
only spend slack, so the repair on extracted wires first brings the slow
corner's setup to the swap's margin plus 5 ps (run record on hold across the
partition boundary).

On the routed block at each level, the flow's pre-route wire capacitance per
layer must lie within 5% of extraction and its resistance within 10%, and the
post-CTS setup WNS within 30 ps of the sign-off WNS.

Resistance comes from the kit's rules and matched extraction within 0.1% on
every layer that carries at least 2% of a level's wire. Capacitance did not.
The rules give one figure per layer for half-filled neighbour tracks, and
extraction of the first routed databases at 48 queues differed from it by 4
to 35% in the partition, whose lower layers are full, and by 13 to 55% at
the top, whose layers are sparse (correlation check). The flow therefore
keeps a capacitance per layer and per level, measured as the mean of
extraction over each level's routed nets, and the technology set-up writes
each level's own RC file from it. The partition's table is the second round,
taken from a layout built with the first. The top's is the fourth. The
third followed power grid 2 (M7 pairs over the partitions, dense M8), which
put more grounded metal beside and above its M6 and M7 wires and moved them
by 6 and 12%, and the fourth was measured on the layout of release 1.0,
after the top's signals had been moved to start on M2. The
post-CTS slack came within 30 ps of sign-off's at both levels once the stage
margins above were set (record on layer RC). The figures of record are those
in the status table below.

.. list-table:: Layer capacitance, fF/um (correlation check, before the per-level table)
   :header-rows: 1

   * - Layer
     - Rules
     - Partition, extracted
     - Top, extracted
   * - M2
     - 0.1885
     - 0.2329
     - 0.1662
   * - M3
     - 0.2007
     - 0.1718
     - 0.1310
   * - M4
     - 0.2163
     - 0.2081
     - 0.1746
   * - M5
     - 0.2142
     - 0.1588
     - 0.1417
   * - M6
     - 0.2192
     - 0.1810
     - 0.1616
   * - M7
     - 0.2390
     -
     - 0.1541


Spare cells
===========

Both levels carry clusters of spare gates and flops spread over the logic, so
that a fault found after the base layers are committed can be fixed by a
change of the metal and via layers alone. The spares are placed right after
global placement, fixed, and connected to nothing but their cluster's tie
cell, so they change no path of the design. A fix reconnects the pins of the
spares it needs and routes them to the logic it changes.

Cluster contents
----------------

The contents follow from the fixes that the units' logic would need. The
control logic of both levels is mostly compares, decodes, enables and
registered flags (the queue table's selects and bypasses, the write queue's
collision compare, the crossbar's merge, the arbiter's grants and the
register port's decode). The kit's library has no multiplexer cell, so a
2:1 multiplexer is made of the AND-OR gate and one of the inverters, which
inverts the select.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 30 8 62

   * - Cell
     - Count
     - Fix it serves
   * - ``INVx2``
     - 2
     - an inverted polarity, the select of a multiplexer, a constant one from the tie-low net
   * - ``NAND2x1``
     - 2
     - an enable or gate added on a control signal
   * - ``NOR2x1``
     - 1
     - a gate on an active-low or an ORed condition
   * - ``NAND3x1``
     - 1
     - one more term of a decode
   * - ``AOI21x1``, ``AOI22x1``
     - 1 each
     - a changed compare or decode, a set or clear term of a sticky bit
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer on a data bit, with an inverter on its select
   * - ``XOR2x1``
     - 1
     - a compare bit, or a polarity under control of a signal
   * - ``BUFx4``
     - 1
     - a leg longer than the reach below, or a net with a new load
   * - ``SDFHx1``
     - 2
     - an extra or sticky register bit, or a retimed control signal
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the ties of the cluster's inputs, and a constant one for a fix

The cells come from the flow's cell lists (Cell lists in the Beid-QM flow),
so none is barred, and each is in the kit's LEF and Liberty at every
threshold. A cluster holds 13 spares and two tie cells, 7.5 um of row, and
stands in eight rows, 2.16 um tall and 1.35 um wide (the flop). That is
narrow enough for the 2.1 um rows between a partition's register-file pairs,
where a cluster of four rows (1.95 um wide) found no room between the taps and
fell back up to 14 um from its grid point.

The plan's figures are the ``SPARE_*`` settings in the Makefile (cluster
contents and counts, tie cells, rows, grid pitch and reach). The spares stage
and the spare check both read them there.

Threshold voltage
-----------------

A metal fix cannot change an implant, so a spare keeps the threshold it was
placed with. The worst setup paths of release 1.4's final layouts use mostly
LVT cells after the threshold swap (partition 32 of 47 cells LVT, 10 SLVT and
5 RVT; top 56 of 83 LVT, 7 SLVT and 20 RVT), so every spare gate is LVT. A
fix on such a path then keeps its speed, and a fix on a path with room only
costs leakage. The spare flops are RVT like 98% of the design's flops, and
the tie cells are the flow's own. The threshold swap skips every
``dont_touch`` cell, and the spares are the only ones it would otherwise
move, because their tied inputs have no timed path.

Spare flops
-----------

The spare flops are scan flops (``SDFHx1``, the design's own), so a fix can
also put one into a chain. Their clock pin is tied low with their other
inputs, and they stand outside every chain. A clocked spare flop would sit
on the clock tree, where it costs clock power in the idle state (Clock
gating and idle power) and skews the leaf it joins, and ``dont_touch``,
which keeps repair away, also stops the tree builder at its clock pin. Tied
low, the flop has no clock and no timed path, and sign-off's timing and
structure checks pass with it (run record on spare cells).

A fix that uses a spare flop must connect its clock pin to the nearest leaf
net of the register tree, its D pin to the logic and its ``SE`` pin to
``scan_en``, and insert it into the nearest chain between two of that
chain's flops (``SI`` from the one, ``QN`` to the ``SI`` of the other). It
then updates the chain file, moves the flop off the list of flops outside
the chains, and runs the scan shift check and sign-off's timing again, hold
at FF first, since the new leaf load moves its neighbours' arrival.

The spares stage lists every spare flop with its reason in
``build/LEVEL/spares/unchained.txt``. The floorplan check accepts a scan flop
outside the chains only when it is on that list, and the scan shift check
prints the list with the chains it shifts (Scan).

Pitch and reach
---------------

A fix adds two legs of wire, from the driver of the changed net to the spare
and from the spare to the load. We give the two together 30 ps at SS, which
the worst setup path of either level keeps at sign-off (Status), so a fix
anywhere can meet. A leg is driven by an x1 gate, whose delay at SS rises
by up to 5.1 ps per fF of load (``NAND2x1``, rising output), and runs on M2
to M4 at about 0.22 fF and 0.03 kohm per um (layer RC table). A leg of
length L then costs 5.1 x 0.22 x L + 0.5 x 0.03 x 0.22 x L^2 ps, which for
two legs of 12.5 um comes to 2 x (14.0 + 0.5) = 29 ps. Every logic cell of
each level must therefore have a cluster centre within 12.5 um, measured as
wires run (Manhattan).

The clusters stand on a staggered grid: lines of points one pitch apart, the
points two pitches apart along a line, and every other line shifted by one
pitch. Every spot is then within one pitch of a point, with half the points
of a square grid of the same reach. The pitch is 10.5 um, which leaves 2 um
for a cluster that stands aside from a tap, a macro halo or the core edge.
The grid keeps every point that is the nearest one to a row spot or to a
logic cell on a row. The rows are cut out under the partitions and the
macros with their halos, so at the top the clusters stand in the spine, the
crossbar, the register port and the channels, never inside a partition.
Rows count as well as cells, because cells still arrive after the spares
stage: the partition's register-file clock buffers, and the top's repair
buffers in the channels, which stood up to 15.8 um from the nearest cluster
when only the cells placed so far were covered. Each cluster stands on the
rows nearest its point, and a point whose cluster would stand within half a
pitch of one already placed is left to that one. A point over a block moves
its cluster to the block's edge or a channel, which can leave rows beside
the block beyond the reach (13.3 um at the top's spine), so a cluster is
then added at the farthest row spot or cell until every one is within the
reach less half the step of the row spots (a quarter pitch). Of the pitches
tried on the spares stage of both levels, 10.5 um gave the fewest clusters
in all (201, against 232 at 10 um, 205 at 11 um and 279 at 12 um).

.. list-table:: Spare cells by level (run record on spare cells)
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Share of logic cells
     - Farthest logic cell
   * - partition
     - 91
     - 1,183
     - 2.4% of 50,230
     - 10.96 um
   * - top
     - 110
     - 1,430
     - 8.5% of 16,766
     - 11.21 um

The partition's share lies a little above the customary 1 to 2% of a block,
because its register-file channels and core edges need clusters of their
own. The top's logic is thin and long (its spine runs at about 13%
utilization, and the channels hold only repair buffers), so the reach, not
the cell count, sets its clusters, and its share is higher.

A cluster takes 2.03 um2 of cells (7.5 um of row). Each partition's 91
clusters take 184 um2, 1.6% of its core less the macros, and raised its
utilization from 68 to 69% at placement and from 70 to 71% when routed. The
top's 110 take 223 um2, about 12% of the top's own cell area, but little of
its spine. By the Liberty's mean over input states a cluster leaks 0.141 uW at
SS and 0.015 uW at TT, 12.8 and 1.3 uW for a partition, and 15.5 and 1.6 uW
for the top. Every figure here is from the build at commit ``3cdaf28`` (run
record on spare cells).

Names and protection
--------------------

Every spare and tie cell of the clusters is named ``spare_C_N``, with C the
cluster and N the cell's place in the settings (the tie-low cell follows the
spares, then the tie-high cell), and the tie-low net is ``spare_C_low``. No
other instance or net may carry the prefix ``spare_``. The spares stage
fails if one does before it starts, and the spare check fails on one in the
final DEF.

The spares are ``dont_touch``, so repair, resizing, buffer removal and the
threshold swap leave them, and their placement is FIRM (FIXED in the DEF),
so legalization places the logic around them and filler insertion fills
only the gaps. The tie-low net is ``dont_touch`` as well, which keeps the
tie repair of the placement stage from splitting it. Every spare input is on
the cluster's tie-low net, and every output is open. The tie-high cell's
output is open too.

``make spare-check`` reads each level's final DEF and holds it to the plan:
the contents of every cluster, the ties and open outputs, the reach of every
logic cell (fill, tap, decap, tie cells and macros aside) and the prefix. It
also compares every spare and tie cell with the DEF of the spares stage, so
their count, types and places are shown to hold from that stage to the
final database. It fails when a DEF is missing or a line of it cannot be
read. It is one of the project's own checks of ``make signoff``, and CI runs
it on the legalized partition beside the floorplan check.


Verification
============

Correctness rests on a reference model, a self-checking testbench with
assertions, and directed cases where requests collide. The testbench drives
the top and checks every response against the model. Release 1.3's testbench,
in the ECO's patch, also judges every read of ``PEAK_HELD_CELLS`` against the
held count since its load, writes it during traffic, reads it in the first
cycle after each reset and at a partition filled to all 4,096 cells.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - standing queues: every partition takes 1,536 cells with its egress
       paused, then one enqueue and one dequeue are offered per partition
       per cycle for 4,000 cycles, with bursts of two, counter reads
       throughout, and the figures below
   * - ``shallow``
     - shallow queues: every cell of a partition in one queue for 1,500
       cycles, then cells over all queues for 2,000 cycles, each dequeue
       following a cell
   * - ``burst``
     - bursts of two enqueues and two dequeues after quieter cycles
   * - ``idle``
     - both resets, then 2,000 idle cycles for the idle power figure, then
       lone transfers after long idles
   * - ``reset_clk``
     - ``rst_n`` alone in traffic at 16 cycles and longer, with a register
       write across it, and traffic offered through the release
   * - ``reset_cfg``
     - ``cfg_rst_n`` at each of 14 offsets into an access, an access in the
       first cycle after it, then both resets together at their minimum length
   * - ``cases``
     - the model's directed cases, each on all four partitions with its
       queues moved. In the partition's own runs, where every copy carries
       the same fault, a case that visits every queue runs once. The case
       of queues 48 to 63 keeps its queue numbers and runs outside sign-off
       (``make bench-64``), on a block built with 64 queues per partition
   * - ``congestion``
     - egress 0 paused while the others run at one cell per cycle, a pointer
       wait, and one queue drained while two others hold
   * - ``random``, seeds 1 to 4
     - random traffic, limits and pauses, with out-of-range fields

The workload run is the one that measures the throughput and gives the
activity for power. Its build-up leaves every partition 1,536 cells (37.5%
of its pool), and nearly every queue holds 16 to 64 of them when the window
opens. In the window the dequeues go to queues with cells, eight in a row to
one queue, and the queues stay deep. Every 16 cycles the traffic switches
between one enqueue and one dequeue a cycle and two of each every other
cycle, on two ingress pipes and both lanes of the pipe. Nearly every
dequeue then returns a cell that the table took from the link RAM, and nearly
every enqueue writes a link entry, in both banks. Writes that meet on one
macro wait in the write queue.

The testbench counts the link RAM's traffic from what it sees at the ports.
A cell linked while another cell of its queue is still queued (after the
dequeues of that edge) counts as a link write, because the old tail's entry
is written then. A returned cell that had at least three cells ahead of it
when it was linked counts as a chase, because the table holds three cells
only. The run prints these figures, each over the window:

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - Figure
     - Meaning
     - Required
   * - ``enq_per_cycle``, ``deq_per_cycle``
     - accepted operations per cycle, lowest partition
     - at least 1.0
   * - ``deq_latency_cycles``
     - largest dequeue latency
     - at most 6
   * - ``link_writes``, ``link_chases``
     - link writes and chases, lowest partition
     - at least three quarters of ``cycles``
   * - ``cycles``
     - length of the window
     -
   * - ``workload_start_ns``, ``workload_end_ns``
     - bounds of the window, the activity for power
     -

The shallow run prints its rates and latency under the names ``single_*``
for the single-queue phase and ``shallow_*`` for the all-queue phase, with
the link counts of the latter. No link goes to the link RAM there. In the
sign-off runs of release 1.2 the workload run gave 1.000, 1.000, 4 cycles, 3,955
link writes and 3,744 chases in 4,000 cycles, and the shallow run 1.000 and
1.000 at 4 cycles in both phases with no link write.

A scan shift simulation runs through every chain, and a short four-state simulation checks that no
control output is unknown after reset. The gate check holds every run of the testbench to the rules
of When a gate must be closed. The chase check holds every run to the dequeue rule at each
partition's pins and to the chase rules that rest on it (Link RAM), and fails when the twelve runs
together have no dequeue pair, held read or chase data to judge. The reference model's own check
replays the one-macro worst case, the double-enqueue and two-lane cases and
the directed cases, and checks that each test case file matches the model.
The cases that the design reviews found are listed with their tests in the
Beid-QM design review.


Status
======

Both levels are built from one checkout by ``make signoff``, which builds the partition and the
top to GDS from ``rtl/`` at 48 queues, signs them off with the release's goals, and then runs the
project's own checks on them. Release 1.4 (``runs/release_1.4.rst``) recovers power and area
against release 1.3: the ECO of release 1.3 is folded into the RTL, the queue table keeps only
the chase reads that the block uses (change C1 of the Beid-QM design review), the top's spine
units have clock gates of their own, both levels take a threshold swap toward RVT, and the
partition's outline and the top's floorplan are derived again. Both levels pass the release bars
(SIGNOFF PASS), and the project's pending list holds no item. The release record gives the report lines and a table against
release 1.3.

The candidate for release 1.5 (``runs/release_1.5.rst``, commit ``51b03c4``) adds the spare cells
of chapter Spare cells and the derates of the partition's timing views. Its release run passed
both sign-offs (partition setup +44.6 ps and hold +16.2 ps, top +71.7 ps and +8.9 ps, flat timing
within 0.8 ps of the top's sign-off at the boundary) but read the top's M7 wire capacitance 6.9%
below the flow's table, against the 5% of Flow margins and correlation, so it is not a release.

The current build keeps the candidate's spare cells and views and repairs four defects of its RTL
(record *Repairs of the queue count, bad direct fills and lost cells*): one queue count for both
levels, a cut on every bad direct fill of P1 or P2, a batch's second cell linked behind such a
cut, and lost cells leaving the admission occupancy. The partition synthesizes to 42,689 cells
and its outline is 127.440 x 108.0 um. Its clean-checkout run at c779fd0 gave SIGNOFF PASS at
both levels (partition setup +43.9 ps and hold +14.8 ps, top +90.1 ps and +11.0 ps), and every own
check passed, the layer correlation of both levels included. The table below stays that of
release 1.4.

.. list-table:: Measured results (release 1.4, release run at 3c97363, unless named)
   :header-rows: 1
   :widths: 26 18 34 22

   * - Figure
     - Limit or planned value
     - Measured
     - Run or report
   * - partition cells after synthesis
     - 24,000 planned; at most 44,622 (release goal)
     - 44,622 (7,042 flops); 45,519 in release 1.3
     - cell report, sign-off goals
   * - partition cells after placement
     -
     - 49,934 in the final netlist (51,410 in release 1.3)
     - sign-off
   * - partition outline, starting utilization
     - 100 x 85 um at 54% planned, 13,200 to 15,400 um2
     - 130.032 x 110.16 um (14,324 um2), 54.1%
     - sign-off goals, floorplan log
   * - top cells after synthesis
     - 14,000 planned
     - 9,883
     - cell report
   * - top die
     - 212 x 200 um planned, at most 79,800 um2
     - 276.048 x 272.16 um (75,129 um2)
     - sign-off goals
   * - setup WNS at SS, sign-off
     - 0 ps or better
     - partition +44.5 ps, top +65.3 ps (the threshold swap spends the rest, see Flow margins)
     - sign-off
   * - hold WNS at FF, sign-off
     - 0 ps or better
     - partition +15.6 ps, top +10.4 ps
     - sign-off
   * - setup and hold WNS, flat across both levels
     - 0 ps or better
     - +43.1 ps at SS, +2.7 ps at FF
     - flat timing check
   * - sign-off less post-CTS setup WNS
     - at most 30 ps
     - partition 23.6 ps, top 23.5 ps
     - correlation check
   * - worst layer capacitance error, judged layers
     - 5%
     - partition 4.3% (M5), top 4.5% (M6)
     - correlation check
   * - worst layer resistance error, judged layers
     - 10%
     - 0.2%
     - correlation check
   * - SLVT share, final netlists
     - at most 35%
     - partition 2.9%, top 1.1% of logic cells after the threshold swap (17.3% and 2.8% after synthesis)
     - cell report
   * - standard-cell power at full load (TT, workload run)
     - below release 1.3's 9.834 and 5.789 mW (release goals)
     - partition 9.37 mW, top alone 5.66 mW
     - sign-off goals
   * - idle over full-load standard-cell power
     - at most 15%, 6% planned; top alone at most 15% (release goal)
     - block 2.0% (0.881 of 43.80 mW), partition 0.4% (0.042 of 9.50 mW), top alone 12.3% (0.714 of 5.79 mW); each level below release 1.3 in idle and at full load
     - idle power check
   * - power by the sign-off analysis (TT, workload run)
     - 25 mW per partition and 117 mW in all planned
     - partition 35.2 mW, block 163.2 mW
     - sign-off
   * - static IR drop, partition / top, worse rail
     - at most 1.5%
     - 0.34% / 0.70%
     - sign-off
   * - DRC beyond the kit's stock markers, LVS
     - none, clean
     - none and clean at both levels
     - sign-off
   * - enqueues and dequeues per cycle, lowest partition
     - at least 1.0
     - 1.000 and 1.000 with standing queues (3,950 link writes and 3,751 chases in 4,000 cycles)
     - testbench workload run
   * - largest dequeue latency
     - at most 6 cycles
     - 4 in the workload run, 5 over all runs
     - testbench
   * - line and branch coverage
     - at least 90%
     - partition 99.1% and 98.6%, top 99.1% and 98.7%
     - sign-off
   * - mutants caught, all and control (default draw)
     - at least 85% and 70%
     - partition 96.7% and 95%, top 90% and 90%
     - sign-off
   * - scan shift, every chain
     - no error
     - 4 partition chains and 20 top chains, 0 errors
     - scan shift check
   * - unknown control outputs after reset
     - none
     - none
     - four-state check
   * - gated clock edges in cycles where the rules close the gate
     - none
     - none in the twelve testbench runs, 672 gates under 676 rules
     - gate check
   * - chase reads: a dequeue after a pair at a partition's pins, a second kept read, chase
       data at a queue that does not know exactly two cells
     - none
     - none in the testbench's twelve runs (41,474 pairs, 1,174 cycles with a held read, 89,435 chase data); the dequeue pairs proved from reset; the unit bench's held reads take queued writes and clear on reset
     - chase check, proof and unit bench
