=================
Beid-QM interface
=================

Beid-QM is seen from outside through the ports of the top ``beid_qm``. The
ingress pipes enqueue cells at the west edge and get a pointer or a drop back.
The egress schedulers ask for the head of a queue at the east edge and get
its pointer back. The buffer allocator offers free pointers at the north
edge, and software reaches the counters and the partition registers through
a four-phase register port. This document gives every port and register and
every rule that a testbench can check at them. The hardened partition
``qm_partition`` has its own port table at the end.


Conventions
===========

All ports except the register port and ``cfg_rst_n`` belong to ``clk``. A
transfer on a valid and ready pair takes place at a rising edge of ``clk``
where both are high. A valid may fall, and the values with it may change, at
an edge without a transfer. Every ready is driven from a register. Responses
(``enq_rsp_*``, ``ret_*``) have no ready, and the receiver must take them in
the cycle they are shown.

Vectors are packed. Index ``i`` is an ingress pipe, ``p`` an egress pipe and
so a partition, and ``2p+k`` is lane ``k`` of pipe ``p`` or, for free
pointers, parity ``k`` (0 even) of pipe ``p``. A field of index ``n`` and
width ``w`` sits at bits ``[w*n+w-1 : w*n]``. Queue numbers are 6 bits and
pointers 12 bits.

Edges are numbered from the edge that accepts a request, which is edge 1. A
latency is the edge at which the receiver samples an output less the edge of
acceptance, so a response driven by a register loaded at edge 5 has a
latency of 5.


Top ports
=========

``beid_qm`` has the parameter ``QUEUES`` (queues per partition, 48 to 64
allowed). The design is built and signed off with 48, the default, so queue
numbers 48 to 63 can be named on the 6-bit fields but do not exist. The
partitions are hardened at the count of the build, which the macro
``QM_QUEUES`` sets for every source file (48 when it is not defined), and
``QUEUES`` must equal it. Elaboration stops with an error when they differ.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock, 1.120 ns
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the ``cfg_clk`` domain, active low, asynchronous at the pin
   * - ``enq_valid``
     - in
     - 4
     - a cell is offered by ingress ``i``
   * - ``enq_ready``
     - out
     - 4
     - ingress ``i`` can transfer at this edge
   * - ``enq_dest``
     - in
     - 8
     - egress pipe (partition) of the cell, 2 bits per ingress
   * - ``enq_queue``
     - in
     - 24
     - queue of the cell, 6 bits per ingress
   * - ``enq_eop``
     - in
     - 4
     - the cell is the last of its packet
   * - ``enq_bytes``
     - in
     - 36
     - bytes in the cell, 9 bits per ingress, 1 to 256
   * - ``enq_rsp_valid``
     - out
     - 4
     - answer to ingress ``i``
   * - ``enq_rsp_ptr``
     - out
     - 56
     - 14 bits per ingress: egress pipe in [13:12], pointer in [11:0]
   * - ``enq_rsp_drop``
     - out
     - 4
     - the cell was dropped, and the pointer bits are 0
   * - ``free_valid``
     - in
     - 8
     - a free pointer is offered at index ``2p+k``
   * - ``free_ptr``
     - in
     - 96
     - 12 bits per index, bit 0 must equal ``k``
   * - ``free_ready``
     - out
     - 8
     - index ``2p+k`` can transfer at this edge
   * - ``deq_valid``
     - in
     - 8
     - a dequeue request on lane ``2p+k``
   * - ``deq_queue``
     - in
     - 48
     - queue asked for, 6 bits per lane
   * - ``deq_ready``
     - out
     - 8
     - the lane can transfer at this edge (both lanes of a pipe show the same
       value)
   * - ``ret_valid``
     - out
     - 8
     - answer on lane ``2p+k``, one for every request
   * - ``ret_ptr``
     - out
     - 96
     - returned pointer, 12 bits per lane, 0 when the queue was empty
   * - ``ret_eop``
     - out
     - 8
     - the returned cell ends its packet, 0 when ``ret_empty`` is high
   * - ``ret_empty``
     - out
     - 8
     - the queue was empty
   * - ``reg_req``
     - in
     - 1
     - register request (``cfg_clk``)
   * - ``reg_we``
     - in
     - 1
     - the request is a write
   * - ``reg_addr``
     - in
     - 16
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register acknowledge (``cfg_clk``)
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high, 0 for writes
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - chain inputs: ``4p+c`` is chain ``c`` of partition ``p``, 16 to 18 the
       top's ``clk`` chains, 19 its ``cfg_clk`` chain
   * - ``scan_out``
     - out
     - 20
     - chain outputs, same indices

The timing budget of each interface is given in the Beid-QM specification,
section Timing.


Enqueue
=======

An ingress pipe sends the cells of a packet on consecutive transfers of its
own port. The block tracks the open packet of each ingress pipe. A cell is
the first of its packet when its ingress has no open packet, and every later cell of the packet goes to the
destination and queue of the first cell. The ingress must repeat them, and
any other value is ignored. ``enq_bytes`` must lie between 1 and 256. The
block does not check it and counts it as given.

Every transferred cell gets exactly one answer on ``enq_rsp_*`` of its
ingress pipe. Answers to one ingress pipe come in the order of its cells. A
cell that leaves its skid buffer at once is answered with a latency of 5,
and a cell held there is answered later by the cycles it waited.
``enq_rsp_ptr`` carries the egress pipe and the pointer at which the ingress
must write the cell. For a dropped cell ``enq_rsp_drop`` is high, the pointer
bits [11:0] are 0 and bits [13:12] still name the egress pipe.

A packet is admitted or dropped as a whole, at its first cell. It is dropped
when any of these holds:

* Its queue number is at or above ``QUEUES``. Such a packet is counted
  nowhere.
* Its queue already holds ``QUEUE_LIMIT`` cells. These are the cells
  admitted and neither dequeued nor lost, including a cell of the same queue
  admitted before it in the same cycle (slot 0 before slot 1).
* 4,096 less ``HELD_CELLS`` less the cells admitted before it in the same
  cycle (slot 0 before slot 1) is below ``RESERVE``.

A dequeue counts for the admission of cells that leave their skid buffer at
the edge at which it leaves its request buffer, or later.

``enq_ready`` of an ingress pipe falls while its two-entry skid buffer is
full. A cell stays in the skid buffer while another ingress pipe has a packet
open on the same queue (for a first cell), while its partition already takes
two cells or has used its enqueue tokens (one cell per cycle sustained,
two after a quieter cycle), and while the partition holds no spare free
pointer.

Example: ingress 0 sends a two-cell packet for pipe 3, queue 9, at edges 1
and 2, and both leave the skid buffer at once. ``enq_rsp_valid[0]`` is
sampled high at edges 6 and 7, with pointers of alternating parity, say
``{2'd3, 12'h0A4}`` and then ``{2'd3, 12'h5D1}``. The second cell's
``enq_dest`` and ``enq_queue`` are not looked at.


Free pointers
=============

The allocator offers each partition one even and one odd pointer per cycle
at most, on ``free_*`` index ``2p`` (even) and ``2p+1`` (odd). Bit 0 of the
pointer must equal the parity of its index. Each index has a two-entry skid
buffer. The top forwards a pointer to its partition while the partition holds
fewer than four pointers of that parity, so ``free_ready`` falls when the
partition is full and no cells arrive. Pointers of one parity are handed out
in the order they were offered. The allocator must offer only pointers that
are not in any queue and have not been handed out since they were freed.


Dequeue
=======

Each egress pipe has two lanes. A request names a queue, and every accepted
request gets exactly one answer on ``ret_*`` of its own lane, after 4 to 6
cycles. Answers on one lane come in the order of its requests. A request for
an empty queue, or for a queue number at or above ``QUEUES``, is answered
with ``ret_empty`` high and ``ret_ptr`` 0 at the same latency.

``deq_ready`` is common to both lanes of a pipe. The requests of a pipe
leave for its partition in acceptance order, lane 0 before lane 1 at one
edge, one per cycle. Two leave in one cycle when they came on different
lanes and name different queues, and after such a cycle two leave together
again only after a cycle in which none left.

Example: at edge 1 lane 0 and lane 1 of pipe 2 both ask for queue 7, which
holds three cells. Lane 0's request leaves at edge 2 and returns the head
(sampled at edge 5, latency 4). Lane 1's request cannot leave with it,
because it names the same queue, so it leaves at edge 3 and returns the
second cell (sampled at edge 6, latency 5).

A cell can be returned only once its link has reached the queue table, at
edge 8 of its enqueue. The first dequeue that can return it reaches the table
at edge 9 of that enqueue, and its ``ret_*`` is sampled at edge 11 at the
earliest. The pointer therefore never shows on ``ret_ptr`` within
``LINK_DELAY`` = 4 cycles of its ``enq_rsp``.


Register port
=============

Protocol
--------

The port runs a four-phase handshake on ``cfg_clk``, one access at a time.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
2. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read and 0
   for a write.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack`` within two ``cfg_clk`` edges.

``reg_req`` may rise again once ``reg_ack`` is low. Every address is
acknowledged. No access is taken until the counters have been cleared after
``rst_n`` (about 70 ``clk`` cycles).

An access crosses into ``clk`` and back through two-flop synchronizers, and a
low-half counter read of a queue below ``QUEUES`` also waits for a forced
flush of its queue, which makes it the longest access. Counting the first ``cfg_clk`` edge at which
``reg_req`` is high as edge 1, ``reg_ack`` rises at edge 6 at the latest with
``clk`` at 1.120 ns or faster. This holds when neither reset is asserted
during the access and ``reg_req`` rises after both sides of the port have
opened from any earlier reset (Resets). For a slower ``clk`` the bound grows,
up to edge 23 as its period nears that of ``cfg_clk`` (Beid-QM
specification, section Register port and clock root).

.. list-table:: Steps of a low-half counter read, ``clk`` at 1.120 ns
   :header-rows: 1

   * - Step
     - ``cfg_clk`` edge
   * - the port register takes ``reg_req``
     - 1
   * - the request level rises toward ``clk``
     - 2
   * - the request is synchronized (2 or 3 ``clk`` edges), the access runs
       behind the forced flush (10 ``clk`` edges), and the acknowledge level
       reaches ``cfg_clk`` 12.3 to 16.8 ns after edge 2
     - between 3 and 4
   * - the two stages of the acknowledge synchronizer take the level
     - 4 and 5
   * - ``reg_ack`` rises with ``reg_rdata``
     - 6

Register map
------------

``reg_addr`` is a word address, and every register is 32 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Fields
     - Access
   * - 0x0000 to 0x3FFF with [10:7] = 0
     - counters: [13:12] partition, [11] 0 enqueue or 1 drop, [6:1] queue,
       [0] 0 low or 1 high half
     - read only, writes ignored
   * - 0x4000 to 0x4FFF
     - partition registers: [9:8] partition, [2:0] index, other bits ignored
     - see below
   * - any other address
     - none
     - reads 0, writes ignored

A counter word holds the packet count in [63:40] (24 bits) and the byte
count in [39:0] (40 bits). Packets count at their first cell, bytes at every
cell. The drop counters count dropped packets in the same way, for queues
below ``QUEUES`` only. Counters wrap.

The low half returns word[31:0] and copies word[63:32] into a snapshot
register, one for the whole block. A high-half read of a queue below
``QUEUES`` returns the snapshot, whatever counter its address names, so
software reads the low half first and the high half next. A counter of a
queue at or above ``QUEUES`` reads 0 in both halves, and its low-half read
clears the snapshot. Only a low-half read and ``rst_n`` change the snapshot,
and ``cfg_rst_n`` leaves it.

.. list-table:: Partition registers
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0
     - ``QUEUE_LIMIT``
     - [12:0]
     - RW
     - 1024
     - most cells a queue may hold when a packet is admitted
   * - 1
     - ``RESERVE``
     - [12:0]
     - RW
     - 256
     - fewest free cells that must remain when a packet is admitted
   * - 2
     - ``HELD_CELLS``
     - [12:0]
     - RO
     - 0
     - cells admitted and not dequeued, lost cells included
   * - 3
     - ``PARITY_ERRORS``
     - [15:0]
     - RO
     - 0
     - link parity errors seen, saturating
   * - 4
     - ``PARITY_STATUS``
     - [31] valid, [11:0] pointer
     - RO, a write clears it
     - 0
     - the first pointer whose link entry failed parity
   * - 5
     - ``PARITY_INJECT``
     - [0]
     - write 1 to arm, read 1 while armed
     - 0
     - the next link write of this partition gets its parity bit inverted,
       once
   * - 6
     - ``LOST_CELLS``
     - [12:0]
     - RO
     - 0
     - cells cut off by parity errors or discarded after one, wrapping
   * - 7
     - ``PEAK_HELD_CELLS``
     - [12:0]
     - RO, a write loads it
     - 0
     - largest ``HELD_CELLS`` since ``rst_n`` ended or since the last write
       to this register

Other bits read 0. Writes to read-only registers are ignored.

``PEAK_HELD_CELLS`` lets software size ``RESERVE`` and ``QUEUE_LIMIT`` from
real traffic. The partition compares it with ``HELD_CELLS`` every cycle and
takes the larger value one cycle later. A write loads it with ``HELD_CELLS``
and its data is ignored, so software clears the mark at the start of a
measurement by writing index 7 and reads it at the end.

Parity errors
-------------

When a chase read finds a parity error, the queue ends at the cell whose
entry failed. That cell becomes the tail with its end-of-packet bit set and
is returned as usual. The cells behind it are never returned, and they count
in ``LOST_CELLS`` and stay in ``HELD_CELLS`` until ``rst_n``. If the queue's
last cell did not end its packet, the queue's next linked cells are
discarded up to and including the next end of packet, and count as lost too.
No pointer is ever returned twice.

A link writes the entry of its queue's old tail, so the first cell linked to
an empty queue writes no entry. Neither does the first link of a queue in the
cycle in which a dequeue takes the queue's last cell, nor a discarded link,
and an armed ``PARITY_INJECT`` stays armed through them. While a queue holds
at most two cells that are all known, a link places the new cell in the table
directly, and its entry is never read. The table then checks the parity of the
write itself, and an injected error there cuts the queue at the old tail at
once, as a chase read would. The new cell is lost, and if it did not end its
packet, the rest of that packet is discarded as above.

Lost cells leave their queue's count for ``QUEUE_LIMIT`` at the edge at which
the table drops them, as a dequeued cell does. A cut reaches the table one
edge after the dequeue that asked for the failed read reached it (two edges
when that read waited for its macro), and a discarded cell, or the cell of a
bad direct fill, is dropped when its link reaches the table.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, a testbench must accept every
order listed.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ingress pipes send first cells for one queue
     - The packets are never interleaved. Which one goes first is free
       (rotating priority), and the other waits for the first packet's last
       cell. Its first cell may leave with that last cell or later, and which
       is free. For a queue number at or above ``QUEUES``, whether a first
       cell waits is free.
   * - Two cells of one partition for one queue in one cycle (a batch)
     - Only when the first ends its packet. The first is linked first. The
       two pointers have opposite parity unless one parity has no pointer
       left.
   * - Cells of one ingress pipe to different partitions
     - Leave and are answered in the order sent.
   * - Three or four ingress pipes offer cells for one partition in one
       cycle
     - Two leave at most, picked by rotating priority. The others wait in
       their skid buffers. Which pipes go first is free.
   * - An enqueue and a dequeue of one queue reach the table in one cycle
     - The dequeue sees the queue as it was before the link. If the
       dequeue takes the queue's only cell, the linked cell becomes the new
       head. A queue whose cells are all still in the link delay answers
       ``ret_empty``.
   * - Both lanes of a pipe name one queue
     - Served one after the other in acceptance order, lane 0 first at one
       edge. If the queue holds one cell, the later request gets
       ``ret_empty``.
   * - A dequeue and a parity cut of one queue
     - A dequeue that reaches the table after the cut sees the shortened
       queue.
   * - A link and a parity cut of one queue in one cycle
     - The cut comes first, and the link is handled as the next one after
       it. If the old tail did not end its packet, the linked cell is
       discarded, and when it ends its packet the discard ends with it. A
       link of another queue in the same cycle changes nothing.
   * - A link write meets another link write on one macro
     - The second waits in the bank's write queue. Invisible at the ports.
   * - A chase read of an entry that is in the write queue or written at
       the same edge
     - The read takes the queued data. Invisible at the ports.
   * - Two chase reads meet on one macro
     - They come from a pair of dequeues. The read of the lower queue number
       goes first, and the other goes out in the next cycle, which has no
       dequeue (Partition ports). Invisible at the ports.
   * - A counter read and the cells of its queue
     - The count includes every cell answered on ``enq_rsp_*`` before
       ``reg_req`` rose and no cell accepted after ``reg_ack`` rose. Cells
       in between are included or not, freely. The count is exact.
   * - A counter read and an automatic flush of the same queue
     - Both are added, in either order. The count is exact.
   * - A flush and the cells of its queue in one cycle
     - The flush carries the deltas up to the cycle before. The cells of
       that cycle start the new deltas. Invisible at the ports, and the
       count is exact.
   * - A forced flush (counter read) and an automatic flush in one cycle
     - The forced flush goes first and the automatic one a cycle later.
       Among automatic flushes the lowest queue number goes first. No delta
       can wrap while it waits. Invisible at the ports.
   * - A register write to a counter address and the cells of its queue
     - The write is ignored, and counting goes on unchanged.
   * - A register read of ``HELD_CELLS``, ``PARITY_ERRORS`` or
       ``LOST_CELLS`` during traffic
     - Returns the value at one cycle between the request and the
       acknowledge. Which cycle is free.
   * - A register read of ``PEAK_HELD_CELLS`` during traffic
     - Returns the largest ``HELD_CELLS`` of the cycles from its last load up
       to the cycle before the one at which a read of ``HELD_CELLS`` would
       have sampled, at one cycle between the request and the acknowledge.
       It is never below a ``HELD_CELLS`` value read earlier, and it reads 0
       from the first cycle after ``rst_n`` until a cell is admitted.
   * - A write to ``PEAK_HELD_CELLS`` in a cycle that also admits or
       dequeues cells
     - The register is loaded with ``HELD_CELLS`` as it stood before that
       cycle's cells. If the cells admitted in that cycle raise
       ``HELD_CELLS`` above the loaded value, the register follows one cycle
       later. A read of the register in the access after the write returns
       at least the loaded value.
   * - Parity choice
     - A cell takes the parity opposite the last admitted cell of its
       queue, and a queue's first cell after reset takes an even pointer.
       When that parity has no pointer, it takes the other. In one cycle
       slot 0 chooses first.
   * - A write to ``PARITY_STATUS`` and a parity error in the same cycle
     - The write wins. The error is counted in ``PARITY_ERRORS``, and its
       pointer is not kept.
   * - Two parity errors in one cycle
     - Both are counted. Which pointer ``PARITY_STATUS`` keeps is free.
   * - ``PARITY_INJECT`` is armed and two link writes of the partition come
       in one cycle
     - The write of slot 0 (the earlier cell) takes the inverted parity, and
       the other is written correctly. A write in the cycle of the arming
       write itself does not take it.
   * - ``PARITY_INJECT`` is written with 1 while it is armed
     - It stays armed, and one write only takes the inverted parity. A
       write of 0 neither arms nor disarms it.
   * - A register write to ``QUEUE_LIMIT`` or ``RESERVE`` and packets
       being admitted
     - Packets whose first cell is admitted after the access is
       acknowledged use the new value. Those in flight may use either.


Resets
======

Each reset is asserted asynchronously at its pin and passes a two-flop
synchronizer of its own domain. Both clocks must run while their reset is
low. Both resets must be applied at power-up, at least at their minimum
length, and they may start from any state of the flops and memories.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Why
   * - ``rst_n``
     - 16 ``clk`` cycles
     - It must pass the synchronizer (2 edges), the top's reset register
       (1), open the partition clock gates (1), pass each partition's own
       reset register (1) and open the queue entries' clock gates (1), and
       then hold for one edge. 16 cycles leave more than twice that.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - It must pass the synchronizer (2 edges) and reset the ``cfg_clk``
       registers (1), with one edge of margin.

While a domain is in reset, none of its ports accepts a transfer, and every
port stays closed until the logic behind it has left reset. Once ``rst_n``
has been low for four ``clk`` edges, every ready is 0 and the ``clk`` side
takes no register access. Once ``cfg_rst_n`` has been low for three
``cfg_clk`` edges, ``reg_ack`` is 0 and the port starts no access.

.. list-table:: Ports around a reset
   :header-rows: 1

   * - Port
     - Closed from
     - Opens
     - Held until
   * - ``enq_*``
     - 4th ``clk`` edge after ``rst_n`` falls
     - ``enq_ready`` between 64 and 100 cycles after ``rst_n`` rises
     - the partitions are out of reset and every counter word is clear
   * - ``free_*``
     - as above
     - ``free_ready`` within 8 cycles
     - the partitions are out of reset
   * - ``deq_*``
     - as above
     - ``deq_ready`` within 8 cycles
     - the partitions are out of reset
   * - register port, ``clk`` side
     - as above
     - with ``enq_ready``
     - every counter word is clear
   * - register port, ``cfg_clk`` side
     - 3rd ``cfg_clk`` edge after ``cfg_rst_n`` falls
     - takes ``reg_req`` at the 3rd ``cfg_clk`` edge after ``cfg_rst_n`` rises
     - its synchronized reset has ended, and it raises a request toward
       ``clk`` only once it sees the acknowledge low

``rst_n`` alone clears every ``clk`` state. All queues become empty, every
held pointer is forgotten, partition registers return to their reset values
and the counters are cleared again. A transfer accepted at one of the first
four ``clk`` edges after ``rst_n`` falls is lost. Answers, to it or to
earlier transfers, may still be shown until the fourth edge, and none is
shown after it. The allocator must be reset with the block, since the
pointers the block held are free again. ``deq_ready`` and ``free_ready``
rise within 8 cycles after ``rst_n`` rises, and ``enq_ready`` between 64
and 100 cycles after, once every counter word has been cleared. A register
access is taken no earlier than that either, so an access raised while
``rst_n`` is low, or just after, is acknowledged at least 64 ``clk`` cycles
after ``rst_n`` rises and sees the registers at their reset values.

A register access that is in flight when ``rst_n`` is asserted is not lost.
``reg_ack`` rises for it exactly once. Whether it was carried out just
before the reset, and a write then undone by it, or after the reset ends, is
free. An access carried out before the reset can still be acknowledged
while ``rst_n`` is low, because its acknowledge is already crossing to
``cfg_clk``, and ``reg_ack`` then rises within four ``cfg_clk`` edges after
``rst_n`` falls. An acknowledge that comes less than 64 ``clk`` cycles after
``rst_n`` rises therefore belongs to an access carried out before the
reset. Note that a read then returns the value from before the reset.

``cfg_rst_n`` alone clears the ``cfg_clk`` side. ``reg_ack`` falls within
three ``cfg_clk`` edges, and an access in flight is abandoned, though
``reg_ack`` may still rise for it at the first two ``cfg_clk`` edges after
``cfg_rst_n`` falls, when the access was carried out. If the ``clk`` side
had already started it, it completes, so a write in flight is carried out
completely or not at all. After the reset the
port raises no new request toward ``clk`` until it sees the previous
acknowledge low, so a stale acknowledge is never taken for a new access. A
``reg_req`` that is still high when ``cfg_rst_n`` ends starts a new access,
and so does one raised in the first cycle after. Traffic is not affected.

Both resets together behave as each alone, in any order of release. A
register access raised after both have ended is acknowledged once the
counters are clear, with the registers at their reset values.


Partition ports
===============

``qm_partition`` has the same parameter ``QUEUES``. Every input and output is
registered inside the partition, and slot ``k`` of a two-slot port is lane
``k`` for dequeues.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the partition's gated clock from the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized
   * - ``scan_en``
     - in
     - 1
     - shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four chains
   * - ``enq_valid``
     - in
     - 2
     - a cell in slot 0 or 1 (slot 0 first when both name one queue)
   * - ``enq_queue``
     - in
     - 12
     - queue, 6 bits per slot
   * - ``enq_sop``, ``enq_eop``
     - in
     - 2, 2
     - first and last cell of its packet
   * - ``enq_bytes``
     - in
     - 18
     - bytes, 9 bits per slot
   * - ``enq_src``
     - in
     - 4
     - ingress pipe, 2 bits per slot
   * - ``rsp_valid``, ``rsp_drop``
     - out
     - 2, 2
     - answer per slot
   * - ``rsp_ptr``
     - out
     - 24
     - pointer, 12 bits per slot, 0 on a drop
   * - ``rsp_src``
     - out
     - 4
     - ``enq_src`` of the answered cell
   * - ``free_valid``
     - in
     - 2
     - a free pointer, index = parity
   * - ``free_ptr``
     - in
     - 24
     - 12 bits per parity
   * - ``deq_valid``
     - in
     - 2
     - a dequeue in slot 0 or 1, the two never name one queue, and a cycle with both is
       followed by a cycle with neither
   * - ``deq_queue``
     - in
     - 12
     - queue, 6 bits per slot
   * - ``ret_valid``, ``ret_eop``, ``ret_empty``
     - out
     - 2 each
     - answer per slot
   * - ``ret_ptr``
     - out
     - 24
     - pointer, 12 bits per slot, 0 when empty
   * - ``flush_req_valid``
     - in
     - 1
     - the top asks for a flush of one queue's count deltas
   * - ``flush_req_queue``
     - in
     - 6
     - queue to flush
   * - ``flush_valid``
     - out
     - 1
     - a flush message, one per cycle at most
   * - ``flush_forced``
     - out
     - 1
     - the message answers a flush request, sent even with zero deltas
   * - ``flush_queue``
     - out
     - 6
     - queue of the message
   * - ``flush_enq_pkts``, ``flush_drop_pkts``
     - out
     - 4 each
     - packet deltas
   * - ``flush_enq_bytes``, ``flush_drop_bytes``
     - out
     - 12 each
     - byte deltas
   * - ``cfg_valid``, ``cfg_we``
     - in
     - 1 each
     - partition register access
   * - ``cfg_addr``
     - in
     - 3
     - register index
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - answer to every access
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``idle``
     - out
     - 1
     - registered: nothing is pending or in flight inside and every output
       valid is 0

Rules at the partition's pins:

* ``rsp_*`` and ``ret_*`` are driven by the register loaded one edge after
  the input register took the cell or request. A cell on the pins after
  edge n is answered on the pins after edge n + 2, and so is a dequeue.
* ``cfg_rvalid`` comes exactly two edges after the input register took
  ``cfg_valid``. The top sends one access at a time and one flush request
  at a time.
* The top sends a cell only while the partition holds a free pointer for
  it, and a free pointer only while the partition holds fewer than four of
  that parity. The partition never stalls.
* A flush is sent when a delta's top bit is set, and a forced flush for
  every flush request. A flush message clears the deltas it carries.
* The top sends nothing to the partition until three edges after its own
  reset ends, by which time the partition's registered reset has ended too.
* A cycle with two dequeues (``deq_valid`` = 11) is followed by a cycle with
  none (``deq_valid`` = 00). The partition relies on this, because its chase
  unit holds one delayed read only and sends it in that empty cycle. The top's
  dequeue arbiter guarantees it through ``deq_ready``, not through its token
  bucket. ``deq_ready`` is loaded at each edge from the number of requests
  that the pipe's buffer holds after the edge, and it is low once two are
  held. The oldest request leaves in every cycle, so two requests leave
  together only when they are the whole buffer, and no request was taken in
  that cycle because ``deq_ready`` was low. The next cycle therefore has no
  request to send. ``make chase-proof`` proves the rule on the arbiter from
  reset with every input free afterwards, and the partition's assertion
  ``pair_then_idle`` checks it at the pins in every RTL run.
