=====================
Beid-QM specification
=====================

Beid-QM keeps the cell queues of a 24x100G Ethernet switch with four 600 Gb/s
pipes and a 4 MB shared buffer of 256-byte cells. The buffer holds 16,384
cells. Each egress pipe owns a quarter of them (4,096, so a cell pointer is 12
bits wide) and 64 queues, and each pipe has its own copy of the hardened
partition ``qm_partition`` (instances ``u_part0`` to ``u_part3``, numbered by
egress pipe). The top ``beid_qm`` routes cell enqueues from the four ingress
pipes to the partitions, passes the egress schedulers' dequeue requests,
counts enqueued and dropped traffic per queue, and holds the register port.
The block is built in ASAP7 with about 110,000 placed instances and 40
register-file macros.

What is seen at the ports and registers, with every rule that a testbench
checks, is given in the Beid-QM interface. This document explains how the
design works and derives its sizes and margins. Figures marked *planned* are
hand estimates made before any run. Figures that rest on the macro models,
which have a typical view only, are estimates as well.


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

Because the table knows more cells than one dequeue per cycle can use up, a
chase read that is delayed (two reads meeting on one macro) never holds a
dequeue. A dequeue of the same queue in the very next cycle returns
``0x114`` without waiting for the read. When data arrives in the cycle of a
dequeue of its queue, it is bypassed into the table and into the next read
address in that cycle.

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
   * - chase read pending, discard to end of packet
     - 1 + 1
   * - occupancy for admission, preferred parity
     - 13 + 1
   * - count deltas (enqueued packets and bytes, dropped packets and bytes)
       and flush wanted
     - 4 + 12 + 4 + 12 + 1
   * - total
     - 121

Admission keeps its own occupancy per queue (cells admitted and not yet
dequeued) and compares it against ``QUEUE_LIMIT``.

A link entry is written once, when the cell's successor is linked, so the
tail's entry is never read. The tail's end-of-packet bit waits in the table
until then. A chase read is issued only for a cell that is neither the tail
nor being linked in the same cycle. While a queue is short, links fill P0,
P1 and P2 directly. The link entry behind a directly filled P2 is never
read, so the table takes the parity of the write itself, and an injected
error cuts the queue there as a chase read would.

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
Two link writes that meet on one macro go through a write queue of four
entries per bank, and a read of an address that is in the write queue, or
that is written at the same edge, takes the queued data. Reads are arbitrated
oldest first, and a read that loses waits one cycle.

The write queue cannot overflow. Each link operation writes at most one entry
(the old tail's), and the enqueue token bucket lets at most n + 1 cells into a
partition in n cycles. Even when every write lands on one macro, which retires
one write per cycle, the backlog is therefore never more than one entry.

Admission and pointers
----------------------

``admit`` buffers four free pointers of each parity from the allocator. It
decides a packet's admission at its first cell, keeps the decision per
ingress pipe for the packet's later cells, and answers every cell. A packet is
dropped when its queue number is at or above ``QUEUES``, when its queue
already holds ``QUEUE_LIMIT`` cells, or when the free cells (4,096 less
``HELD_CELLS`` less this cycle's admissions) are below ``RESERVE``. The
reserve covers the largest packet for every open packet and the cells that
the buffer read controller may still hold after their dequeue. An admitted
cell therefore never waits for an egress pipe, and one congested partition
cannot stop the ingress pipes' traffic to the others.

A cell takes the parity opposite the last cell admitted to its queue, or the
other parity when that one is empty. Every queue then holds both halves of
the pool evenly, and the two link writes of a batch land in different banks.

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
twice.

Counters
--------

``stat_count`` counts enqueued and dropped packets and bytes per queue in
eight ``fakeregfile_64x64`` macros, one enqueue and one drop macro per
partition, one 64-bit word per queue (24-bit packet count, 40-bit byte count).
``QUEUES`` therefore cannot exceed 64, and the accepted range is 48 to 64.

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
and then reads the word, so its wait is bounded.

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
        | u_part2 (mirrored)    |ch| u_part3 (mirrored)    |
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
partitions are mirrored about the x axis, so all four pin edges face the
spine. The channels between the partitions are 12 um wide, the most that any
plain channel may be.

The counter macros (8.36 x 28 um) stand upright along the spine, two per
partition. Upright they need a spine about 30 um high. For a partition
outline of W by H, the top die is therefore about 2W + 12 by 2H + 30 um plus
a core margin of about 1 um on each side. With the starting 100 x 85 um that
is 212 x 200 um.

.. list-table:: Top size (planned)
   :header-rows: 1

   * - Item
     - Estimate
   * - cells at synthesis
     - 14,000, of them about 2,000 flops
   * - synthesized cell area
     - 1,480 um2 (flops at 0.29 um2, other cells at 0.075 um2)
   * - spine area less the macros (212 x 30 less 1,873 um2 and halos)
     - about 4,200 um2
   * - spine utilization at a 212 um width
     - about 35%

The spine is sized by the macros' height, not by its cells, so its
utilization stays low. The spare area serves the crossbar's wiring.

Partition
---------

.. list-table:: Partition size (planned)
   :header-rows: 1

   * - Item
     - Estimate
   * - starting outline
     - 100 x 85 um, core 98 x 83 um (8,134 um2)
   * - macros
     - 8 x 8.36 x 33.6 um = 2,247 um2
   * - core less the macros
     - 5,887 um2
   * - cell area that fits at 54%
     - 3,180 um2
   * - first cell estimate
     - 24,000
   * - flops in the RTL
     - about 9,000 (121 per queue, 7,744 in all, and about 1,250 in the
       one-hot queue selects, buffers, delay line, write queues and
       registers)
   * - synthesized cell area, flops only
     - 9,000 x 0.29 = 2,610 um2
   * - synthesized cell area, with 15,000 other cells at 0.075 um2
     - 3,740 um2
   * - outline at 54% in the starting shape
     - at least 106 x 90 um

Utilization counts the synthesized netlist's cell area over the core less the
macros. The RTL keeps three known cells, the occupancy and the count deltas
of every queue in flops, and carries queue numbers one-hot through the link
delay and the chase reads, so its flops alone take 82% of the cell area that
fits in 100 x 85 um at 54%. The first estimate of 24,000 cells is therefore too low, and the
first synthesis sets the size. The flow sizes the core from the synthesized
cell area at 54% and keeps the starting shape (100 to 85), so the outline
grows in both directions. The pin and drop figures below use 100 x 85 um,
the smallest outline, and only improve as it grows.

Scan flops (SDFH, 0.36 um2 against 0.29 um2) add about 25% to the flops'
area, and the clock tree, hold buffers and repair typically add 8 to 24%
more. The routed density therefore lands at 68 to 78%, which is high enough
that a run missing timing can lose slack in legalisation.

The eight register files stand upright in a row along the edge away from the
spine (north in ``u_part0``). They are placed in pairs, the left one of each
pair mirrored about the y axis, so that the pin edges of a pair (M4, the
long edge) face a shared channel of 6 um. Each pair is centred in a quarter
of the core width, the even bank in the western two quarters and the odd
bank in the eastern two. A pair takes 2 x 8.36 + 6 = 22.7 um of its quarter
(24.5 um at 98 um of core width) and about 35 um of the height with its
halo. The queue table fills the band between the macros and the pin edge
(about 98 x 48 um at the starting outline).

Pins
----

A partition has 131 input and 140 output signal pins, 271 in all. They sit on
the spine-facing edge on M5 at every third track (0.144 um), with 2 um
between groups, which takes about 50 um of the 100 um edge. Enqueue and
response pins start at the west corner and dequeue and return pins end at
the east corner, toward the ends of the spine where their top registers
are. The free-pointer, flush, register, clock, reset and scan pins sit in
the middle, so every partition's clock pin is about the same distance from
the clock root.

.. list-table:: Top pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Room at two tracks
   * - west (spine)
     - ``enq_*``
     - 144
     - 13.8 um of 30 um on M4
   * - east (spine)
     - ``deq_*``, ``ret_*``
     - 184
     - 17.7 um of 30 um on M4
   * - north, channel
     - ``reg_*``, clocks and resets
     - 87
     - 8.4 um of the 12 um channel on M5 (125 pins fit)
   * - north, over ``u_part0`` and ``u_part1``
     - ``free_*`` (pipes 0 and 2 over ``u_part0``, 1 and 3 over ``u_part1``)
     - 2 x 56
     - 7.2 um each on M7 (0.128 um)
   * - south, lower channel
     - ``scan_*``
     - 41
     - 3.9 um of 12 um on M5

The north edge at first carried about 240 pins, more than the 12 um channel
holds at two tracks. Scan moved to the south edge, and the free-pointer pins
sit over the upper partitions and reach the spine on M7, which the partitions
do not use.

Layers
------

Partitions route signals on M1 to M6, the top on M1 to M7. M8 and M9 carry
power only.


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
   * - ``scan_*`` in ``shift``
     - 4.0 ns
     - 5.965 ns

The enqueue response and free-pointer ports sit on the enqueue path and get
its budget. The free-pointer pins are about 90 um from their registers at the
spine, which costs about 40 ps of repeated M7 wire, well inside 0.585 ns.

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

Threshold voltages
------------------

Cells are RVT by default, with LVT and SLVT only where timing needs them.
SLVT stays at or below 35% of the cells at each level. The two loops'
shared stages need a few hundred SLVT cells per partition. The read and write-back fanout of the
table is LVT.

Hold at the macros
------------------

Every macro input needs 50 ps of hold (typical model), about five delay
buffers each. A macro has 144 inputs besides its clocks, so padding each one
would cost 8 x 144 x 5 = 5,760 buffers per partition. The write data of a
macro is one 16-bit entry copied to four lanes, and its mask is one bit per
lane copied sixteen times, so padding them before the copies covers 128 pins
with 20 signals. With the 14 address bits and two enables, a macro needs 36
padded signals, about 1,440 hold buffers per partition (planned).


Clock gating and idle power
===========================

The clock enters at the north and reaches ``clock_root`` at the centre of the
spine through the north channel. There the tree splits into the spine's own
branches and one gated branch per partition. All four gates sit together at
the root, so the gate's delay is the same in every partition's branch, and
the top's tree balances the partitions' internal insertion (estimated at 200
ps) against the spine's registers.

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

The idle target is an idle standard-cell power of at most 15% of the power at
full load, because links idle under Energy Efficient Ethernet. Macro power is
not counted in either figure.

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

The target holds with a margin of more than two. It depends on the partition
gates closing, which saves about 15 mW, and on the spine's data registers
being gated by their enables. Without the spine's gating the idle share would
reach about 15%, the limit itself.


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
   * - four in each partition
     - 4p + c for chain c of partition p
     - about 2,250
   * - three for the top's ``clk`` logic
     - 16 to 18
     - about 600
   * - one for the ``cfg_clk`` logic
     - 19
     - about 100

``scan_en`` is also the test enable of every clock gate, so shift reaches the
flops behind closed gates. Shift runs at 100 MHz, and the partition chains
set the load time at about 23 us a pattern. The chains are stitched by
location after the first placement. The flow's constraints leave ``scan_en``
free, so the shift paths behind the clock gates get hold repair. Only the
sign-off modes hold it by case analysis.


Power grid and IR drop
======================

The static drop limit is 3% per rail, shared equally, 1.5% (10.5 mV at 0.7
V) in the partition and 1.5% in the top, because the two drops add. The
macros count 2.5 mW each (128x64) and 1.5 mW each (64x64).

.. list-table:: Grid (planned)
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - partition
     - M1, M2
     - rails on the rows
   * - partition
     - M5, M6
     - straps, 0.12 um and 0.288 um wide at a 5.4 um pitch, supply pins on M6
       over their whole length
   * - partition
     - M5 over the macros
     - straps at a 2.4 um pitch, joined to the macros' M4 rails
   * - top
     - M7
     - straps, also over the partitions, fed down to their M6 pins
   * - top
     - M8, M9
     - straps, at least 15% of each layer per rail
   * - top
     - M9
     - feed points at the bump pitch

A partition draws 20 mW in its macros and about 5.3 mW in cells, 36 mA in
all. The drop inside it is small.

* Rails: 0.7 uA per um of rail, 28 ohm/um for M1 and M2 together, 5.4 um
  between straps, so j r L^2 / 8 = 0.07 mV.
* Over a macro: each macro draws 3.6 mA over its 33.6 um height. Its own M5
  straps at a 2.4 um pitch (three or four per macro) carry 0.03 mA per um
  each, and M6 feeds them every 5.4 um, which gives about 0.4 mV. The
  macro's M4 stripes, fed by three or four straps, add a few tenths of a mV.
* The partition's drop is about 1 mV (0.15%), well inside 1.5%.

The top's share is the tight one. The whole block draws about 117 mW, 167 mA
over about 0.043 mm2 (J = 3.9 uA/um2). For a mesh fed at points on a
square grid of pitch s, the drop is about J Rs s^2 / (2 pi) ln(s / r0), where
Rs is the mesh's sheet resistance and r0 the radius over which the feeds are
spread. M8 and M9 are about 0.4 ohm per square, so straps covering 15% of each
layer per rail give Rs of about 2.6 ohm per square. At a bump pitch of 50 um
per rail, a single via per bump (r0 about 0.5 um) gives about 19 mV, well
over the share. Feed points spread along the straps under each bump's pad (r0
about 8 um) give about 7.5 mV (1.1%), which leaves 3 mV for M7, the vias and
the counter macros. A larger partition outline lowers J and this drop. The top is therefore fed at several points under each
pad, not at one. The bump pitch is the chip's, and 50 um is our assumption
until the bump map is known.

The analysis runs at the typical corner. The macros' 2.5 mW and 1.5 mW are
given figures, not model outputs.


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
   * - sign-off
     - extraction, 5% OCV, every mode and corner
     - 0 ps
     - 0 ps
     -

The partition keeps its 10 ps of hold margin after the tree, because in flat
timing its boundary registers see the top's tree, not the mean arrival of its
own runs.

On the routed block at each level, the flow's pre-route wire capacitance per
layer must lie within 5% of extraction and its resistance within 10%, and the
post-CTS setup WNS within 30 ps of the sign-off WNS. The flow's layer RC
table is generated from the kit and corrected against the extraction of the
first routed partition.


Verification
============

Correctness rests on a reference model, a self-checking testbench with
assertions, and directed cases where requests collide. The testbench drives the top and checks every response against the model. Its
sustained workload offers one enqueue and one dequeue per partition per cycle
and reports the lowest partition's accepted rate and the largest dequeue
latency. An idle run gives the activity for the idle power figure. A scan
shift simulation runs through every chain, and a short four-state simulation
checks that no control output is unknown after reset. The cases that the
design reviews found are listed with their tests in the Beid-QM design
review.


Status
======

No synthesis, layout, sign-off or testbench result is recorded here yet.
Every figure above is a planned estimate derived by hand from the RTL's
contents, the kit's cell and macro views, and the timing estimates of the
design review. The reference model's own checks were run and agree with two
of the derivations. In its runs with every pointer in one macro, the link
write queue never holds more than one entry and no dequeue takes more than
five cycles. In its default, which fills only two known cells directly, the
same runs still find a dequeue whose head is unknown, so the Beid-QM design
review keeps S2 open. The table below takes the measured figures as the
runs are made.

.. list-table:: Measured results
   :header-rows: 1

   * - Figure
     - Limit or planned value
     - Run that gives it
     - Measured
   * - partition cells after synthesis
     - 24,000 planned, about 9,000 of them flops
     - partition synthesis
     - not run
   * - partition outline and starting utilization
     - 54%, at least 106 x 90 um planned
     - partition floorplan
     - not run
   * - top cells after synthesis
     - 14,000 planned
     - top synthesis
     - not run
   * - partition setup WNS by stage
     - see Flow margins
     - partition flow, each stage
     - not run
   * - top setup WNS by stage
     - see Flow margins
     - top flow, each stage
     - not run
   * - post-CTS less sign-off setup WNS, each level
     - at most 30 ps
     - flow and sign-off run
     - not run
   * - worst layer capacitance and resistance error, each level
     - 5% and 10%
     - correlation record
     - not run
   * - table loop slack
     - +118 ps planned
     - partition sign-off run
     - not run
   * - chase loop slack
     - +175 ps planned (typical macro model)
     - partition sign-off run
     - not run
   * - hold WNS at FF, each level
     - 0 ps or better
     - sign-off run
     - not run
   * - hold buffers per partition
     - about 1,440 planned
     - partition flow
     - not run
   * - SLVT share, each level
     - at most 35%
     - sign-off run
     - not run
   * - full-load standard-cell power
     - 25 mW planned
     - sign-off run, sustained workload
     - not run
   * - idle over full-load standard-cell power
     - at most 15%, 6% planned
     - idle run
     - not run
   * - static IR drop, partition
     - at most 1.5%, 0.15% planned
     - partition sign-off run
     - not run
   * - static IR drop, top
     - at most 1.5%, 1.1% planned
     - top sign-off run
     - not run
   * - enqueues per cycle, lowest partition
     - at least 1.0
     - testbench, sustained workload
     - not run
   * - dequeues per cycle, lowest partition
     - at least 1.0
     - testbench, sustained workload
     - not run
   * - largest dequeue latency
     - at most 6 cycles
     - testbench, sustained workload
     - not run
