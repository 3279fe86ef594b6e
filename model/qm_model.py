#!/usr/bin/env python3
"""Reference model of Beid-QM, edge by edge at the block's ports."""

import argparse
import random
import sys
from collections import deque
from pathlib import Path

QUEUES = 48
POOL_CELLS = 4096
LINK_DELAY = 4
WRITE_QUEUE_DEPTH = 2
QUEUE_LIMIT_RESET = 1024
RESERVE_RESET = 256
PIPES = 4
INGRESS = 4

# Pipeline offsets in edges, counted from the edge that accepts the request
ENQ_TO_ADMIT = 3
ADMIT_TO_SAMPLE = 2
DEQ_LEAVE_TO_TABLE = 1
TABLE_TO_SAMPLE = 2

# Partition register indices
REG_QUEUE_LIMIT = 0
REG_RESERVE = 1
REG_HELD_CELLS = 2
REG_PARITY_ERRORS = 3
REG_PARITY_STATUS = 4
REG_PARITY_INJECT = 5
REG_LOST_CELLS = 6
REG_PEAK_HELD_CELLS = 7


def macro_of(pointer):
    """Bank (pointer parity) and macro within the bank."""
    return pointer & 1, (pointer >> 1) & 3


def counter_address(partition, drop, queue, high):
    return (partition << 12) | (int(drop) << 11) | (queue << 1) | int(high)


def partition_register_address(partition, index):
    return 0x4000 | (partition << 8) | index


class ModelError(Exception):
    pass


class TokenBucket:
    """Two tokens, one more every cycle."""

    def __init__(self):
        self.tokens = 2

    def take(self, count):
        if count > self.tokens:
            raise ModelError("token bucket overdrawn")
        self.tokens = min(2, self.tokens - count + 1)


class Request:
    __slots__ = ("lane", "queue", "tag", "accepted")

    def __init__(self, lane, queue, tag, accepted):
        self.lane = lane
        self.queue = queue
        self.tag = tag
        self.accepted = accepted


class DequeueBuffer:
    """Request buffer of one egress pipe, in acceptance order."""

    DEPTH = 3
    ready_limit = 1

    def __init__(self):
        self.entries = []
        self.bucket = TokenBucket()
        self.ready = True

    def edge(self, arrivals):
        leaving = []
        if self.entries:
            first = self.entries[0]
            leaving.append(first)
            if len(self.entries) > 1 and self.bucket.tokens == 2:
                second = self.entries[1]
                if second.lane != first.lane and second.queue != first.queue:
                    leaving.append(second)
        self.bucket.take(len(leaving))
        del self.entries[:len(leaving)]
        if arrivals and not self.ready:
            raise ModelError("dequeue accepted while deq_ready is low")
        self.entries.extend(arrivals)
        if len(self.entries) > self.DEPTH + self.ready_limit - 1:
            raise ModelError("dequeue buffer overflow")
        self.ready = len(self.entries) <= self.ready_limit
        return leaving


class Cell:
    __slots__ = ("cell_id", "pointer", "queue", "eop", "sop", "nbytes", "source", "admitted")

    def __init__(self, cell_id, queue, sop, eop, nbytes, source):
        self.cell_id = cell_id
        self.pointer = None
        self.queue = queue
        self.sop = sop
        self.eop = eop
        self.nbytes = nbytes
        self.source = source
        self.admitted = None


class QueueState:
    def __init__(self):
        self.cells = []
        self.known = 0
        self.discard = False
        self.last_parity = None
        self.occupancy = 0


class ChaseRead:
    __slots__ = ("queue", "pointer", "error", "arrives")

    def __init__(self, queue, pointer, error=False):
        self.queue = queue
        self.pointer = pointer
        self.error = error
        self.arrives = None


class PointerSource:
    """Free pointers that the allocator offers to one partition."""

    def __init__(self, partition, seed=1):
        self.rng = random.Random(seed * 7919 + partition)
        self.mask = 0
        self.value = 0
        self.in_use = set()
        self._rebuild()

    def restrict(self, mask, value):
        self.mask = mask
        self.value = value
        self._rebuild()

    def _rebuild(self):
        self.pool = [deque(), deque()]
        pointers = [x for x in range(POOL_CELLS)
                    if (x & self.mask) == self.value and x not in self.in_use]
        self.rng.shuffle(pointers)
        for pointer in pointers:
            self.pool[pointer & 1].append(pointer)

    def take(self, parity):
        if not self.pool[parity]:
            return None
        pointer = self.pool[parity].popleft()
        self.in_use.add(pointer)
        return pointer

    def give_back(self, pointer):
        self.in_use.discard(pointer)
        if (pointer & self.mask) == self.value:
            self.pool[pointer & 1].append(pointer)


class Partition:
    """One partition: admission, link delay, queue table with its chase reads, link RAM."""

    # Cells a link may place in the table without a chase read (P0, P1 and P2)
    direct_fill_default = 3

    def __init__(self, index, queues=QUEUES, known_limit=3, source=None):
        self.index = index
        self.direct_fill = self.direct_fill_default
        self.queue_count = queues
        self.known_limit = known_limit
        self.source = source or PointerSource(index)
        self.reset()

    def reset(self):
        self.queue_limit = QUEUE_LIMIT_RESET
        self.reserve = RESERVE_RESET
        self.parity_errors = 0
        self.parity_status = 0
        self.inject_pending = False
        self.lost_cells = 0
        self.held = 0
        self.peak_held = 0
        self.queues = [QueueState() for _ in range(64)]
        self.decision = {}
        self.links = {}
        self.reads = []
        self.held_read = None
        self.link_ram = {}
        self.write_queue = [[], []]
        self.counters = {}
        self.violations = []
        self.write_queue_peak = 0
        self.held_reads = 0
        self.dequeues_beside_held = 0
        self.reads_left_over = 0

    # admission, between the input and output registers
    def admit(self, edge, slots):
        # The peak takes the count as it stood before this edge's cells.
        self.peak_held = max(self.peak_held, self.held)
        answers = []
        admitted_now = 0
        for cell in slots:
            queue = cell.queue
            if cell.sop:
                drop = (queue >= self.queue_count
                        or self.queues[queue].occupancy >= self.queue_limit
                        or POOL_CELLS - self.held - admitted_now < self.reserve)
                self.decision[cell.source] = drop
            else:
                drop = self.decision.get(cell.source, True)
            if queue >= self.queue_count:
                drop = True
            if drop:
                if queue < self.queue_count:
                    self._count(queue, "drop_pkts", int(cell.sop))
                    self._count(queue, "drop_bytes", cell.nbytes)
                answers.append((cell, None))
                continue
            state = self.queues[queue]
            preferred = 0 if state.last_parity is None else 1 - state.last_parity
            pointer = self.source.take(preferred)
            if pointer is None:
                pointer = self.source.take(1 - preferred)
            if pointer is None:
                raise ModelError("partition %d admitted a cell with no free pointer" % self.index)
            cell.pointer = pointer
            cell.admitted = edge
            state.last_parity = pointer & 1
            state.occupancy += 1
            admitted_now += 1
            self._count(queue, "enq_pkts", int(cell.sop))
            self._count(queue, "enq_bytes", cell.nbytes)
            self.links.setdefault(edge + LINK_DELAY, []).append(cell)
            answers.append((cell, pointer))
        self.held += admitted_now
        return answers

    def _count(self, queue, name, amount):
        key = (queue, name)
        self.counters[key] = self.counters.get(key, 0) + amount

    def counter(self, queue, name):
        return self.counters.get((queue, name), 0)

    # table stage: chase data, dequeues, links, then the next chase reads
    def table(self, edge, dequeues):
        if self.held_read is not None and dequeues:
            self.dequeues_beside_held += len(dequeues)
            self.violations.append("edge %d: dequeue beside the held read of queue %d" % (edge, self.held_read.queue))
        arrived = set()
        corrupt = {}
        for read in [r for r in self.reads if r.arrives == edge]:
            self.reads.remove(read)
            if read.error:
                continue
            cut = self._chase_data(read)
            if cut is not None:
                corrupt[read.queue] = cut
            arrived.add(read.queue)
        answers = []
        for queue in dequeues:
            answers.append(self._dequeue(edge, queue, arrived))
        linked_now = set()
        for cell in self.links.pop(edge, []):
            if self._link(cell):
                linked_now.add(cell.pointer)
        self._drain_writes()
        self._issue_reads(edge, dequeues, linked_now, corrupt)
        return answers

    def _chase_data(self, read):
        """Takes a read's data into the table. An entry that fails parity cuts the queue, and
        the lane's view of the queue before the cut is returned for its read from that data."""
        state = self.queues[read.queue]
        if state.known != self.known_limit - 1:
            self.violations.append("edge %d: chase data reaches queue %d with %d known cells"
                                   % (read.arrives, read.queue, state.known))
        before = (state.known, len(state.cells))
        pointers = [c.pointer for c in state.cells]
        if read.pointer in pointers:
            position = pointers.index(read.pointer)
            if position != state.known - 1:
                self.violations.append("chase data for a cell the table does not expect")
                return
        elif state.known != 0:
            self.violations.append("chase data for a dequeued cell while the head is known")
            return
        entry = self.link_ram.get(read.pointer)
        if entry is None:
            self.violations.append("chase read of an entry never written")
            return
        successor, eop, good = entry
        if not good:
            self._cut(read.queue, read.pointer)
            return (successor,) + before
        if state.known >= len(state.cells) or state.cells[state.known].pointer != successor:
            self.violations.append("chase data disagrees with the queue")
            return
        state.known += 1

    def _cut(self, queue, pointer):
        state = self.queues[queue]
        pointers = [c.pointer for c in state.cells]
        keep = pointers.index(pointer) + 1 if pointer in pointers else 0
        old_tail_eop = state.cells[-1].eop if state.cells else True
        lost = state.cells[keep:]
        state.cells = state.cells[:keep]
        if state.cells:
            state.cells[-1].eop = True
        state.known = min(state.known, len(state.cells))
        self.lost_cells += len(lost)
        self._release(queue, len(lost))
        self.parity_errors = min(0xFFFF, self.parity_errors + 1)
        if not self.parity_status & (1 << 31):
            self.parity_status = (1 << 31) | pointer
        if not old_tail_eop:
            state.discard = True

    def _release(self, queue, count):
        """Lost cells leave their queue's admission occupancy at the table edge that loses them,
        as a dequeued cell does, and stay in the held count."""
        self.queues[queue].occupancy -= count

    def _dequeue(self, edge, queue, arrived):
        if queue >= self.queue_count:
            return None
        state = self.queues[queue]
        if not state.cells:
            return None
        known_before = state.known - (1 if queue in arrived else 0)
        if known_before < 1:
            self.violations.append("edge %d: dequeue of queue %d finds its head unknown" % (edge, queue))
        cell = state.cells.pop(0)
        state.known = max(0, state.known - 1)
        state.occupancy -= 1
        self.held -= 1
        return cell

    def _link(self, cell):
        state = self.queues[cell.queue]
        if state.discard:
            self.lost_cells += 1
            self._release(cell.queue, 1)
            if cell.eop:
                state.discard = False
            return False
        if state.cells:
            tail = state.cells[-1]
            good = not self.inject_pending
            self.inject_pending = False
            self.link_ram[tail.pointer] = (cell.pointer, cell.eop, good)
            self.write_queue[tail.pointer & 1].append(tail.pointer)
        state.cells.append(cell)
        if state.known == len(state.cells) - 1 and state.known < self.direct_fill:
            # A second or third cell taken from the link's own write has that write's parity
            # checked at once, as a chase read of the entry would, so an error cuts the queue at
            # the old tail.
            if state.known >= 1 and not good:
                self._cut(cell.queue, tail.pointer)
                return True
            state.known += 1
        return True

    def _drain_writes(self):
        for bank in (0, 1):
            done = set()
            remaining = []
            for pointer in self.write_queue[bank]:
                macro = macro_of(pointer)[1]
                if macro in done:
                    remaining.append(pointer)
                else:
                    done.add(macro)
            self.write_queue[bank] = remaining
            self.write_queue_peak = max(self.write_queue_peak, len(remaining))
            if len(remaining) > WRITE_QUEUE_DEPTH:
                self.violations.append("link write queue of bank %d holds %d writes" % (bank, len(remaining)))

    def _issue_reads(self, edge, dequeues, linked_now, corrupt):
        # The held read goes first, then each lane's read of its own queue by queue number. A
        # lane whose chase data failed parity still asks a read from that data, which goes out
        # only to be cancelled on return, or is dropped if it loses its macro.
        candidates = [self.held_read] if self.held_read is not None else []
        self.held_read = None
        for queue in sorted(dequeues):
            state = self.queues[queue]
            if queue in corrupt:
                successor, known, length = corrupt[queue]
                if 1 <= known < self.known_limit and length - 1 > known:
                    candidates.append(ChaseRead(queue, successor, error=True))
                continue
            if state.known < 1 or state.known >= self.known_limit or state.known >= len(state.cells):
                continue
            if state.cells[state.known - 1].pointer in linked_now:
                continue
            candidates.append(ChaseRead(queue, state.cells[state.known - 1].pointer))

        # two reads out, one per macro, and one place for a read that loses
        busy = set()
        for read in candidates:
            macro = macro_of(read.pointer)
            if macro not in busy and len(busy) < 2:
                busy.add(macro)
                read.arrives = edge + 1
                self.reads.append(read)
            elif read.error:
                continue
            elif self.held_read is None:
                self.held_read = read
                self.held_reads += 1
            else:
                self.reads_left_over += 1
                self.violations.append("edge %d: no place to hold the read of queue %d" % (edge, read.queue))

        waiting = {r.queue for r in self.reads if not r.error}
        if self.held_read is not None:
            waiting.add(self.held_read.queue)
        for queue, state in enumerate(self.queues):
            if state.cells and state.known == 0 and queue not in waiting:
                self.violations.append("edge %d: queue %d has cells but no head and no read" % (edge, queue))

    # registers
    def read_register(self, index):
        values = {
            REG_QUEUE_LIMIT: self.queue_limit,
            REG_RESERVE: self.reserve,
            REG_HELD_CELLS: self.held,
            REG_PARITY_ERRORS: self.parity_errors,
            REG_PARITY_STATUS: self.parity_status,
            REG_PARITY_INJECT: int(self.inject_pending),
            REG_LOST_CELLS: self.lost_cells,
            REG_PEAK_HELD_CELLS: self.peak_held,
        }
        return values.get(index, 0)

    def write_register(self, index, value):
        if index == REG_QUEUE_LIMIT:
            self.queue_limit = value & 0x1FFF
        elif index == REG_RESERVE:
            self.reserve = value & 0x1FFF
        elif index == REG_PARITY_STATUS:
            self.parity_status = 0
        elif index == REG_PARITY_INJECT and value & 1:
            self.inject_pending = True
        elif index == REG_PEAK_HELD_CELLS:
            self.peak_held = self.held

    def busy(self):
        return bool(self.links or self.reads or self.held_read or any(self.write_queue))


class Block:
    """The whole block at its ports, with a simple crossbar for uncontended traffic."""

    def __init__(self, queues=QUEUES, seed=1):
        self.queue_count = queues
        self.sources = [PointerSource(p, seed) for p in range(PIPES)]
        self.partitions = [Partition(p, queues, source=self.sources[p]) for p in range(PIPES)]
        self.pipes = [DequeueBuffer() for _ in range(PIPES)]
        self.enqueue_buckets = [TokenBucket() for _ in range(PIPES)]
        self.rotate = [0] * PIPES
        self.edge = 0
        self.open_packet = [None] * INGRESS
        self.admissions = {}
        self.table_ops = {}
        self.responses = []
        self.returns = []
        self.snapshot = 0
        self.max_latency = 0

    def reset(self):
        for partition in self.partitions:
            partition.source.in_use.clear()
            partition.source._rebuild()
            partition.reset()
        self.pipes = [DequeueBuffer() for _ in range(PIPES)]
        self.enqueue_buckets = [TokenBucket() for _ in range(PIPES)]
        self.rotate = [0] * PIPES
        self.open_packet = [None] * INGRESS
        self.admissions = {}
        self.table_ops = {}
        self.snapshot = 0

    def cycle(self, enqueues=(), dequeues=()):
        """Offer requests at the next edge; each is accepted there."""
        self.edge += 1
        edge = self.edge
        per_partition = {}
        for ingress, dest, queue, eop, nbytes, cell_id in enqueues:
            sop = self.open_packet[ingress] is None
            if sop:
                self.open_packet[ingress] = (dest, queue)
            dest, queue = self.open_packet[ingress]
            if eop:
                self.open_packet[ingress] = None
            cell = Cell(cell_id, queue, sop, eop, nbytes, ingress)
            cell.admitted = edge
            per_partition.setdefault(dest, []).append(cell)
        # slot order: the crossbar's rotating priority, from the ingress after the last one taken
        for dest, cells in per_partition.items():
            cells.sort(key=lambda c: (c.source - self.rotate[dest]) % INGRESS)
            self.rotate[dest] = (cells[-1].source + 1) % INGRESS
            if len(cells) > 2:
                raise ModelError("more than two cells for partition %d in one cycle" % dest)
            if len(cells) == 2 and cells[0].queue == cells[1].queue and not cells[0].eop:
                raise ModelError("same-queue pair without an end of packet in slot 0")
            self.enqueue_buckets[dest].take(len(cells))
            self.admissions.setdefault(edge + ENQ_TO_ADMIT, {})[dest] = cells
        for dest in range(PIPES):
            if dest not in per_partition:
                self.enqueue_buckets[dest].take(0)

        arrivals = [[] for _ in range(PIPES)]
        for pipe, lane, queue, tag in sorted(dequeues, key=lambda d: (d[0], d[1])):
            arrivals[pipe].append(Request(lane, queue, tag, edge))
        for pipe in range(PIPES):
            for request in self.pipes[pipe].edge(arrivals[pipe]):
                self.table_ops.setdefault(edge + DEQ_LEAVE_TO_TABLE, {}).setdefault(pipe, []).append(request)

        for p, partition in enumerate(self.partitions):
            slots = self.admissions.get(edge, {}).get(p, [])
            for cell, pointer in partition.admit(edge, slots):
                self.responses.append((edge + ADMIT_TO_SAMPLE, cell, pointer))
            requests = self.table_ops.get(edge, {}).get(p, [])
            lanes = [r.lane for r in requests]
            queues = [r.queue for r in requests]
            if len(set(queues)) != len(queues) or len(set(lanes)) != len(lanes):
                raise ModelError("two dequeue slots name one queue or one lane")
            for request, cell in zip(requests, partition.table(edge, queues)):
                sample = edge + TABLE_TO_SAMPLE
                self.max_latency = max(self.max_latency, sample - request.accepted)
                self.returns.append((sample, p, request, cell))
        self.admissions.pop(edge, None)
        self.table_ops.pop(edge, None)

    def deq_ready(self, pipe):
        return self.pipes[pipe].ready

    def settle(self, cycles=16):
        while True:
            self.cycle()
            pending = (self.admissions or self.table_ops or any(p.entries for p in self.pipes)
                       or any(part.busy() for part in self.partitions))
            if not pending:
                break
        for _ in range(cycles):
            self.cycle()

    def return_pointer(self, partition, pointer):
        self.sources[partition].give_back(pointer)

    # register map
    def read(self, address):
        if address < 0x4000:
            p = (address >> 12) & 3
            drop = (address >> 11) & 1
            queue = (address >> 1) & 63
            if (address >> 7) & 0xF or queue >= self.queue_count:
                word = 0
            else:
                part = self.partitions[p]
                kind = "drop" if drop else "enq"
                packets = part.counter(queue, kind + "_pkts") & 0xFFFFFF
                nbytes = part.counter(queue, kind + "_bytes") & 0xFFFFFFFFFF
                word = (packets << 40) | nbytes
            if address & 1:
                return self.snapshot
            self.snapshot = word >> 32
            return word & 0xFFFFFFFF
        if address < 0x5000:
            return self.partitions[(address >> 8) & 3].read_register(address & 7)
        return 0

    def write(self, address, value):
        if 0x4000 <= address < 0x5000:
            self.partitions[(address >> 8) & 3].write_register(address & 7, value)


# --------------------------------------------------------------------------
# Directed scenarios for the testbench

OP_END = 0x00
OP_STEP = 0x01
OP_ENQ = 0x02
OP_DEQ = 0x03
OP_REG_WRITE = 0x05
OP_REG_READ = 0x06
OP_DRAIN = 0x07
OP_ALLOC = 0x08
OP_CONTENT_CHECK = 0x0A
OP_MARK = 0x0B
OP_REG_READ_POINTER = 0x0C


class Scenario:
    """A directed case: commands for the testbench, with the model's expected answers."""

    def __init__(self, name, title, queues=QUEUES, loose=False, queues_held=False):
        self.name = name
        self.title = title
        self.loose = loose
        self.queues_held = queues_held
        self.queue_count = queues
        self.block = Block(queues)
        self.words = []
        self.pending_enq = []
        self.pending_deq = []
        self.next_cell = 1
        self.enq_lines = {}
        self.deq_lines = {}
        self.cells = {}
        self.deq_tag = 0
        self.results = {}

    def enq(self, ingress, dest, queue, eop=True, nbytes=256):
        cell_id = self.next_cell
        self.next_cell += 1
        self.pending_enq.append((ingress, dest, queue, int(eop), nbytes, cell_id))
        word = ((OP_ENQ << 56) | (ingress << 54) | (dest << 52) | (queue << 46) | (int(eop) << 45)
                | ((nbytes & 0x1FF) << 36) | (cell_id << 20))
        self.enq_lines[cell_id] = len(self.words)
        self.words.append(word)
        return cell_id

    def deq(self, pipe, lane, queue, check=True):
        self.deq_tag += 1
        tag = self.deq_tag
        self.pending_deq.append((pipe, lane, queue, tag))
        word = (OP_DEQ << 56) | (pipe << 54) | (lane << 53) | (queue << 46)
        if check and not self.loose:
            self.deq_lines[tag] = len(self.words)
        self.words.append(word)
        return tag

    def step(self, cycles=1):
        for _ in range(cycles):
            for pipe, lane, queue, tag in self.pending_deq:
                if not self.block.deq_ready(pipe):
                    raise ModelError("%s: dequeue offered while deq_ready is low" % self.name)
            self.block.cycle(self.pending_enq, self.pending_deq)
            self.pending_enq = []
            self.pending_deq = []
            self._collect()
        self.words.append((OP_STEP << 56) | cycles)

    def drain(self):
        if self.pending_enq or self.pending_deq:
            self.step(1)
        self.block.settle()
        self._collect()
        self.words.append(OP_DRAIN << 56)

    def _collect(self):
        for sample, cell, pointer in self.block.responses:
            line = self.enq_lines[cell.cell_id]
            self.words[line] |= (1 << 19) | (int(pointer is None) << 18)
            self.cells[cell.cell_id] = cell
        self.block.responses = []
        for sample, p, request, cell in self.block.returns:
            line = self.deq_lines.get(request.tag)
            if cell is not None:
                self.block.return_pointer(p, cell.pointer)
            if line is not None and cell is None:
                self.words[line] |= (1 << 19) | (1 << 18)
            elif line is not None:
                self.words[line] |= (1 << 19) | (int(cell.eop) << 17) | (cell.cell_id << 20)
            self.results[request.tag] = cell
        self.block.returns = []

    def reg_write(self, address, value):
        self.block.write(address, value)
        self.words.append((OP_REG_WRITE << 56) | (address << 32) | (value & 0xFFFFFFFF))

    def reg_read(self, address):
        value = self.block.read(address)
        self.words.append((OP_REG_READ << 56) | (address << 32) | value)
        return value

    def reg_read_pointer(self, address, cell_id):
        """A register that holds a cell's pointer: the testbench knows the pointer, the model only the cell."""
        value = self.block.read(address)
        if value != ((1 << 31) | self.cells[cell_id].pointer):
            raise ModelError("%s: register 0x%04x does not hold cell %d" % (self.name, address, cell_id))
        self.words.append((OP_REG_READ_POINTER << 56) | (address << 32) | (1 << 31) | cell_id)
        return value

    def alloc(self, partition, mask, value):
        self.block.sources[partition].restrict(mask, value)
        self.words.append((OP_ALLOC << 56) | (partition << 52) | (mask << 12) | value)

    def content_check(self, partition, on):
        self.words.append((OP_CONTENT_CHECK << 56) | (partition << 52) | int(on))

    def result(self, tag):
        return self.results.get(tag, "pending")

    def violations(self):
        found = []
        for partition in self.block.partitions:
            found.extend(partition.violations)
        return found


SCENARIO_NAMES = []


def scenario(function):
    SCENARIO_NAMES.append(function.__name__)
    return function


def expect(condition, message):
    if not condition:
        raise ModelError(message)


@scenario
def reset_then_empty(queues):
    s = Scenario("reset_then_empty", "every queue answers empty after reset", queues)
    for queue in range(64):
        for p in range(PIPES):
            s.deq(p, queue & 1, queue)
        s.step(1)
    s.drain()
    expect(all(v is None for v in s.results.values()), "a queue is not empty after reset")
    for p in range(PIPES):
        expect(s.reg_read(partition_register_address(p, REG_QUEUE_LIMIT)) == QUEUE_LIMIT_RESET, "limit")
        expect(s.reg_read(partition_register_address(p, REG_RESERVE)) == RESERVE_RESET, "reserve")
        expect(s.reg_read(partition_register_address(p, REG_HELD_CELLS)) == 0, "held")
    return s


@scenario
def link_delay_poll(queues):
    """An empty queue polled every cycle while cells arrive."""
    s = Scenario("link_delay_poll", "no cell is returned within the link delay of its response", queues)
    first = s.enq(0, 1, 5)
    tags = []
    for _ in range(12):
        tags.append(s.deq(1, 0, 5))
        s.step(1)
    s.drain()
    outcome = [s.result(t) for t in tags]
    found = [i for i, c in enumerate(outcome) if c is not None]
    expect(found and found[0] == 6, "cell visible to the dequeue accepted 6 cycles after it, got %s" % found)
    expect(outcome[6].cell_id == first, "wrong cell")
    return s


@scenario
def enqueue_dequeue_same_cycle(queues):
    """A queue's only cell is dequeued in the cycle in which the next cell links."""
    s = Scenario("enqueue_dequeue_same_cycle", "a link to a queue whose only cell leaves becomes the head", queues)
    a = s.enq(2, 3, 9)
    s.step(20)
    b = s.enq(2, 3, 9)
    s.step(5)
    t1 = s.deq(3, 1, 9)
    s.step(1)
    t2 = s.deq(3, 1, 9)
    s.step(1)
    t3 = s.deq(3, 1, 9)
    s.step(1)
    s.drain()
    expect(s.result(t1).cell_id == a, "the dequeue in the link's cycle returns the old head")
    expect(s.result(t2).cell_id == b, "the linked cell becomes the head")
    expect(s.result(t3) is None, "the queue is empty after both")
    return s


@scenario
def two_lanes_one_queue(queues):
    """Both lanes of a pipe name one queue at one edge, lane 1 first in the test's own order."""
    s = Scenario("two_lanes_one_queue", "two lanes on one queue leave one after the other", queues)
    cells = []
    for _ in range(3):
        cells.append(s.enq(1, 0, 17))
        s.step(2)
    s.step(10)
    t0 = s.deq(0, 0, 17)
    t1 = s.deq(0, 1, 17)
    s.step(4)
    t2 = s.deq(0, 1, 17)
    t3 = s.deq(0, 0, 17)
    s.step(1)
    s.drain()
    expect([s.result(t).cell_id for t in (t0, t1, t3)] == cells, "lane 0 goes first on one queue")
    expect(s.result(t2) is None, "the later request finds the queue empty")
    return s


# The shortest trace found with the allocator's one even pointer per cycle in which a table whose
# links filled only the first two cells lost a queue's head, under the earlier chase unit with
# four held reads and reads that followed chase data. Its case keeps the trace's 67 cycles.
COUNTEREXAMPLE = {"seed": 145, "queue_set": 3, "hot": 0.0, "supply_limit": 3, "direct_fill": 2}
COUNTEREXAMPLE_CYCLES = 67


@scenario
def one_macro_chase(queues):
    """Replay of the one-macro trace in which a table that filled two cells lost a head."""
    s = Scenario("one_macro_chase", "chase reads of both lanes and of new links on one macro", queues, loose=True)
    s.alloc(0, 0x7, 0x0)
    s.drain()
    trace = dequeue_bound(3, COUNTEREXAMPLE_CYCLES, **COUNTEREXAMPLE)
    stimulus = trace["stimulus"] + [([], [])] * 8
    expected = {}
    for cycle in range(len(stimulus) - 1):
        enqueue_queues = stimulus[cycle + 1][0]
        for slot, queue in enumerate(enqueue_queues):
            ingress = (2 * cycle + slot) % INGRESS
            expected.setdefault(queue, []).append(s.enq(ingress, 0, queue, nbytes=64))
        for lane, queue in stimulus[cycle][1]:
            s.deq(0, lane, queue)
        s.step(1)
    s.drain()
    tags = []
    for queue in sorted(expected):
        for _ in range(len(expected[queue]) + 1):
            tags.append((queue, s.deq(0, 0, queue)))
            s.step(2)
    s.drain()
    s.alloc(0, 0, 0)
    return s


@scenario
def write_queue_burst(queues):
    """Batches whose link writes meet on one macro, read back at once."""
    s = Scenario("write_queue_burst", "link writes meeting on one macro, read through the write queue", queues)
    s.alloc(2, 0x6, 0x0)
    s.drain()
    expected = {q: [] for q in range(8)}
    for q in range(8):
        expected[q].append(s.enq(q % 4, 2, q))
        s.step(1)
    s.step(4)
    for round_index in range(6):
        for pair in range(4):
            qa, qb = 2 * pair, 2 * pair + 1
            expected[qa].append(s.enq(0, 2, qa))
            expected[qb].append(s.enq(1, 2, qb))
            s.step(1)
            s.step(1)
    tags = []
    s.step(3)
    for i in range(60):
        q = i % 8
        tags.append((q, s.deq(2, i & 1, q)))
        s.step(1)
    s.drain()
    got = {q: [] for q in range(8)}
    for q, tag in tags:
        cell = s.result(tag)
        if cell is not None:
            got[q].append(cell.cell_id)
    for q in range(8):
        expect(got[q] == expected[q][:len(got[q])], "queue %d order through the write queue" % q)
    expect(s.block.partitions[2].write_queue_peak <= WRITE_QUEUE_DEPTH, "write queue overflow")
    expect(not s.violations(), "; ".join(s.violations()))
    s.alloc(2, 0, 0)
    return s


@scenario
def batch_same_queue(queues):
    """Two single-cell packets for one queue in one cycle, then a packet whose later cells name other queues."""
    s = Scenario("batch_same_queue", "same-queue cells in one cycle and a packet's repeated fields", queues)
    pair = [s.enq(0, 1, 30, eop=True, nbytes=64), s.enq(1, 1, 30, eop=True, nbytes=65)]
    s.step(2)
    c = s.enq(0, 1, 30, eop=False, nbytes=256)
    s.step(2)
    d = s.enq(0, 2, 7, eop=False, nbytes=256)
    s.step(2)
    e = s.enq(0, 3, 1, eop=True, nbytes=12)
    s.step(12)
    first = [s.deq(1, 0, 30, check=False)]
    s.step(1)
    first.append(s.deq(1, 1, 30, check=False))
    s.step(1)
    tags = []
    for lane in (0, 1, 0, 1):
        tags.append(s.deq(1, lane, 30))
        s.step(1)
    s.drain()
    ids = [None if s.result(t) is None else s.result(t).cell_id for t in tags]
    expect(sorted(s.result(t).cell_id for t in first) == sorted(pair), "the pair leaves first, in either order")
    expect(ids == [c, d, e, None], "packet cells follow the open packet's queue: %s" % ids)
    expect(s.result(tags[2]).eop, "last cell ends the packet")
    expect(s.reg_read(counter_address(1, 0, 30, 0)) == 64 + 65 + 256 + 256 + 12, "byte count")
    expect(s.reg_read(counter_address(1, 0, 30, 1)) == 3 << 8, "packet count")
    expect(s.reg_read(counter_address(2, 0, 7, 0)) == 0, "a later cell's queue field is ignored")
    return s


@scenario
def limit_and_reserve(queues):
    """Queue limit and reserve drops, decided at a packet's first cell."""
    s = Scenario("limit_and_reserve", "queue limit and reserve drops", queues)
    p = 3
    s.reg_write(partition_register_address(p, REG_QUEUE_LIMIT), 3)
    s.reg_write(partition_register_address(p, REG_RESERVE), 4096 - 6)
    expect(s.reg_read(partition_register_address(p, REG_QUEUE_LIMIT)) == 3, "limit write")
    ids = []
    for i in range(3):
        ids.append(s.enq(2, p, 40))
        s.step(2)
    ids.append(s.enq(2, p, 40, eop=False))
    s.step(2)
    ids.append(s.enq(2, p, 40, eop=True))
    s.step(2)
    ids.append(s.enq(2, p, 41, eop=False))
    s.step(2)
    ids.append(s.enq(2, p, 41, eop=False))
    s.step(2)
    ids.append(s.enq(2, p, 41, eop=True))
    s.step(2)
    ids.append(s.enq(2, p, 42))
    s.step(2)
    ids.append(s.enq(2, p, 43))
    s.step(2)
    s.drain()
    drops = [s.cells[i].pointer is None for i in ids]
    expect(drops == [False, False, False, True, True, False, False, False, False, True],
           "drop pattern %s" % drops)
    held = s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    expect(held == 7, "held cells %d" % held)
    s.reg_read(counter_address(p, 1, 40, 0))
    s.reg_read(counter_address(p, 1, 40, 1))
    s.reg_read(counter_address(p, 1, 43, 0))
    s.reg_read(counter_address(p, 1, 43, 1))
    s.deq(p, 0, 40)
    s.step(1)
    s.drain()
    ids.append(s.enq(2, p, 40))
    s.step(2)
    ids.append(s.enq(2, p, 44))
    s.step(1)
    s.drain()
    expect(s.cells[ids[-2]].pointer is not None, "a dequeue makes room under the limit and the reserve")
    expect(s.cells[ids[-1]].pointer is None, "the reserve drops the next packet")
    s.reg_write(partition_register_address(p, REG_QUEUE_LIMIT), QUEUE_LIMIT_RESET)
    s.reg_write(partition_register_address(p, REG_RESERVE), RESERVE_RESET)
    for q in (40, 41, 42, 43):
        for _ in range(4):
            s.deq(p, 1, q)
            s.step(2)
    s.drain()
    expect(s.reg_read(partition_register_address(p, REG_HELD_CELLS)) == 0, "all dequeued")
    return s


@scenario
def parity_truncation(queues):
    """An injected link error ends the queue at the failing entry."""
    s = Scenario("parity_truncation", "injected link error truncates a queue", queues)
    p = 1
    s.content_check(p, False)
    a = s.enq(3, p, 20)
    s.step(2)
    b = s.enq(3, p, 20)
    s.step(10)
    s.reg_write(partition_register_address(p, REG_PARITY_INJECT), 1)
    expect(s.reg_read(partition_register_address(p, REG_PARITY_INJECT)) == 1, "inject pending")
    c = s.enq(3, p, 20)
    s.step(20)
    s.drain()
    expect(s.reg_read(partition_register_address(p, REG_PARITY_INJECT)) == 0, "inject used")
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == 1, "one error")
    s.reg_read_pointer(partition_register_address(p, REG_PARITY_STATUS), b)
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 1, "one lost")
    d = s.enq(3, p, 20)
    s.step(12)
    tags = []
    for _ in range(4):
        tags.append(s.deq(p, 0, 20))
        s.step(1)
    s.drain()
    ids = [None if s.result(t) is None else s.result(t).cell_id for t in tags]
    expect(ids == [a, b, d, None], "truncated queue %s" % ids)
    expect(s.reg_read(partition_register_address(p, REG_HELD_CELLS)) == 1, "lost cell stays held")
    s.reg_write(partition_register_address(p, REG_PARITY_STATUS), 0)
    expect(s.reg_read(partition_register_address(p, REG_PARITY_STATUS)) == 0, "status cleared")
    return s


@scenario
def parity_cut_packet(queues):
    """A cut while a packet arrives discards the packet's rest; the lost cells stay held."""
    s = Scenario("parity_cut_packet", "cut during a packet's arrival", queues)
    p = 2
    s.content_check(p, False)
    y = s.enq(1, p, 40)
    s.step(2)
    z = s.enq(1, p, 40)
    s.step(10)
    s.reg_write(partition_register_address(p, REG_PARITY_INJECT), 1)
    packet = []
    for i in range(6):
        packet.append(s.enq(1, p, 40, eop=(i == 5)))
        s.step(1)
    s.step(30)
    follow = s.enq(1, p, 40)
    s.step(12)
    s.drain()
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 6, "whole packet lost")
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == 1, "one error")
    expect(s.reg_read(partition_register_address(p, REG_HELD_CELLS)) == 9, "held includes lost")
    s.reg_write(partition_register_address(p, REG_RESERVE), 4096 - 8)
    dropped = s.enq(1, p, 41)
    s.step(1)
    s.drain()
    expect(s.cells[dropped].pointer is None, "lost cells count against the reserve")
    s.reg_write(partition_register_address(p, REG_RESERVE), RESERVE_RESET)
    tags = []
    for _ in range(4):
        tags.append(s.deq(p, 1, 40))
        s.step(1)
    s.drain()
    ids = [None if s.result(t) is None else s.result(t).cell_id for t in tags]
    expect(ids == [y, z, follow, None], "cut packet discarded %s" % ids)
    expect(s.result(tags[1]).eop, "cut cell ends its packet")
    expect(s.reg_read(partition_register_address(p, REG_HELD_CELLS)) == 6, "lost cells held")
    return s


@scenario
def out_of_range_queue(queues):
    """Queue numbers at or above QUEUES (only when QUEUES is below 64)."""
    s = Scenario("out_of_range_queue", "queue numbers beyond QUEUES", queues)
    if queues >= 64:
        return s
    cell = s.enq(0, 0, queues)
    s.step(2)
    tag = s.deq(0, 0, queues)
    s.step(1)
    s.drain()
    expect(s.cells[cell].pointer is None, "dropped")
    expect(s.result(tag) is None, "empty")
    expect(s.reg_read(counter_address(0, 1, queues, 0)) == 0, "counted nowhere")
    return s


@scenario
def counter_snapshot(queues):
    """The high half reads the block's one snapshot, whatever its address."""
    s = Scenario("counter_snapshot", "counter snapshot across other accesses", queues)
    for i in range(3):
        s.enq(i, 0, 5, nbytes=100 + i)
        s.step(2)
    s.drain()
    missing = queues if queues < 64 else 5
    expect(s.reg_read(counter_address(0, 0, 5, 0)) == 303, "byte count")
    s.reg_write(counter_address(0, 0, missing, 0), 0x1234)
    s.reg_read(0x5000)
    s.reg_read(partition_register_address(0, REG_HELD_CELLS))
    s.reg_write(partition_register_address(0, REG_QUEUE_LIMIT), QUEUE_LIMIT_RESET)
    expect(s.reg_read(counter_address(0, 0, 9, 1)) == 3 << 8, "other accesses keep the snapshot")
    if queues < 64:
        expect(s.reg_read(counter_address(0, 0, missing, 0)) == 0, "missing queue reads 0")
        expect(s.reg_read(counter_address(0, 0, 5, 1)) == 0, "a missing queue's low half clears the snapshot")
    s.reg_read(counter_address(0, 0, 5, 0) | (1 << 8))
    expect(s.reg_read(counter_address(0, 0, 5, 1)) == 0, "bits 10:7 set read 0 in both halves")
    return s


@scenario
def delta_flush(queues):
    """One queue takes more packets and bytes than its count deltas hold."""
    s = Scenario("delta_flush", "count deltas flushed before they wrap", queues)
    for i in range(20):
        s.enq(i % INGRESS, 0, 45, nbytes=256)
        s.step(2)
    s.drain()
    s.reg_write(partition_register_address(0, REG_QUEUE_LIMIT), 1)
    for i in range(20):
        s.enq(i % INGRESS, 0, 45, nbytes=250)
        s.step(2)
    s.drain()
    expect(s.reg_read(counter_address(0, 0, 45, 0)) == 20 * 256, "enqueue bytes")
    expect(s.reg_read(counter_address(0, 0, 45, 1)) == 20 << 8, "enqueue packets")
    expect(s.reg_read(counter_address(0, 1, 45, 0)) == 20 * 250, "drop bytes")
    expect(s.reg_read(counter_address(0, 1, 45, 1)) == 20 << 8, "drop packets")
    s.reg_write(partition_register_address(0, REG_QUEUE_LIMIT), QUEUE_LIMIT_RESET)
    for i in range(21):
        s.deq(0, i & 1, 45)
        s.step(1)
    s.drain()
    return s


# An enqueue accepted at edge e links at edge e + 7. A dequeue accepted at edge d reaches the
# table at d + 2 and its chase read returns at d + 3, so a dequeue offered four cycles after an
# enqueue has its chase data arrive in the cycle of that enqueue's link.
CHASE_MEETS_LINK = ENQ_TO_ADMIT + LINK_DELAY - DEQ_LEAVE_TO_TABLE - 2


def queue_of_three(s, ingress, p, queue):
    cells = []
    for _ in range(3):
        cells.append(s.enq(ingress, p, queue))
        s.step(1)
    return cells


def dequeue_all(s, p, queue, count):
    tags = []
    for n in range(count):
        tags.append(s.deq(p, n & 1, queue))
        s.step(1)
    return tags


def cell_ids(s, tags):
    return [None if s.result(t) is None else s.result(t).cell_id for t in tags]


@scenario
def parity_cut_meets_link(queues):
    """Parity cuts in the cycle in which a link reaches the same queue."""
    s = Scenario("parity_cut_meets_link", "a parity cut and a link to its queue in one cycle", queues)
    p = 1
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)

    # old tail ends its packet, the link is kept behind the cut cell
    a, b, c = queue_of_three(s, 0, p, 10)
    s.step(12)
    s.reg_write(inject, 1)
    s.enq(0, p, 10)
    s.step(1)
    s.enq(0, p, 10)
    s.step(12)
    g = s.enq(1, p, 10)
    s.step(CHASE_MEETS_LINK)
    s.deq(p, 0, 10)
    s.step(12)
    tags = dequeue_all(s, p, 10, 4)
    s.drain()
    expect(cell_ids(s, tags) == [b, c, g, None], "kept link behind the cut %s" % cell_ids(s, tags))
    expect(s.result(tags[1]).eop, "the cut cell ends its packet")
    s.reg_read(partition_register_address(p, REG_PARITY_ERRORS))
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 2, "two cells cut")

    # old tail in mid-packet, the link in the cut cycle and the packet's last cell are discarded
    a, b, c = queue_of_three(s, 0, p, 11)
    s.step(12)
    s.reg_write(inject, 1)
    s.enq(1, p, 11, eop=False)
    s.step(1)
    s.enq(1, p, 11, eop=False)
    s.step(12)
    s.enq(1, p, 11, eop=False)
    s.step(CHASE_MEETS_LINK)
    s.deq(p, 1, 11)
    s.step(1)
    s.enq(1, p, 11, eop=True)
    s.step(12)
    i = s.enq(0, p, 11)
    s.step(12)
    tags = dequeue_all(s, p, 11, 4)
    s.drain()
    expect(cell_ids(s, tags) == [b, c, i, None], "discard through the packet's end %s" % cell_ids(s, tags))
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 6, "four more cells lost")

    # a cut, a dequeue and a link in one cycle, with the link in either enqueue slot: the slot
    # order follows the crossbar's rotating priority, which the last single cell (ingress 1) sets
    for queue, other, ingress_pair in ((12, 13, (2, 3)), (14, 15, (3, 2))):
        a, b, c = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.reg_write(inject, 1)
        s.enq(1, p, queue)
        s.step(1)
        s.enq(1, p, queue)
        s.step(12)
        g = s.enq(ingress_pair[0], p, queue)
        o = s.enq(ingress_pair[1], p, other)
        s.step(CHASE_MEETS_LINK)
        s.deq(p, 0, queue)
        s.step(1)
        s.deq(p, 1, queue)
        s.step(1)
        h = s.enq(1, p, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 4)
        tags.append(s.deq(p, 0, other))
        s.step(1)
        s.drain()
        expect(cell_ids(s, tags) == [c, g, h, None, o], "queue %d after the cut %s" % (queue, cell_ids(s, tags)))

    # a direct fill of the third cell with a bad write, in the cycle of a dequeue
    a, b, c = queue_of_three(s, 1, p, 16)
    s.step(12)
    s.reg_write(inject, 1)
    s.enq(1, p, 16)
    s.step(CHASE_MEETS_LINK + 1)
    s.deq(p, 0, 16)
    s.step(12)
    tags = dequeue_all(s, p, 16, 3)
    s.drain()
    expect(cell_ids(s, tags) == [b, c, None], "fill error behind a dequeue %s" % cell_ids(s, tags))
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == 5, "five errors")
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 11, "eleven cells lost")
    s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    return s


@scenario
def parity_cut_every_queue(queues):
    """A cut in mid-packet on every queue, whose packet's rest is then discarded. A middle cell
    of the packet is linked in the cut's cycle, another after it, and then the last cell, each
    alone in enqueue slot 0, so the discard must hold through both middle cells."""
    s = Scenario("parity_cut_every_queue", "a parity cut in mid-packet on every queue", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)
    first = {}
    for queue in range(queues):
        first[queue] = queue_of_three(s, queue % INGRESS, p, queue)
    s.step(12)
    last = {}
    for group in range(0, queues, INGRESS):
        members = range(group, min(group + INGRESS, queues))
        for queue in members:
            s.reg_write(inject, 1)
            s.enq(queue % INGRESS, p, queue, eop=False)
            s.step(1)
            s.enq(queue % INGRESS, p, queue, eop=False)
            s.step(12)
        for queue in members:
            s.enq(queue % INGRESS, p, queue, eop=False)
            s.step(CHASE_MEETS_LINK)
            s.deq(p, queue & 1, queue)
            s.step(4)
        s.step(8)
        for queue in members:
            s.enq(queue % INGRESS, p, queue, eop=False)
            s.step(1)
        for queue in members:
            s.enq(queue % INGRESS, p, queue, eop=True)
            s.step(1)
        s.step(2)
        for queue in members:
            last[queue] = s.enq(queue % INGRESS, p, queue)
            s.step(1)
        s.step(12)
    tags = {}
    for queue in range(queues):
        tags[queue] = dequeue_all(s, p, queue, 4)
    s.drain()
    for queue in range(queues):
        expected = first[queue][1:] + [last[queue], None]
        expect(cell_ids(s, tags[queue]) == expected, "queue %d after its cut %s" % (queue, cell_ids(s, tags[queue])))
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == queues, "one error per queue")
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 5 * queues, "five cells lost per queue")
    s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    return s


@scenario
def parity_cut_link_every_queue(queues):
    """On every queue: a cut meets a link in slot 0, a cut and a dequeue meet a link in slot 1,
    and a bad direct fill in slot 1 comes with and without a dequeue."""
    s = Scenario("parity_cut_link_every_queue", "parity cuts that meet links, on every queue", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)

    # Pairs come from ingress 2 (slot 0) and 3 (slot 1), after a single cell from ingress 1 has
    # left the crossbar's rotating priority pointing at ingress 2.
    for queue in range(queues):
        a, b, c = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.reg_write(inject, 1)
        s.enq(1, p, queue)
        s.step(12)
        g = s.enq(0, p, queue)
        s.step(CHASE_MEETS_LINK)
        s.deq(p, 0, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 4)
        s.step(4)
        expect(cell_ids(s, tags) == [b, c, g, None], "slot 0 link at the cut, queue %d" % queue)

    for queue in range(queues):
        other = (queue + 1) % queues
        a, b, c = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.reg_write(inject, 1)
        s.enq(1, p, queue)
        s.step(12)
        o = s.enq(2, p, other)
        g = s.enq(3, p, queue)
        s.step(CHASE_MEETS_LINK)
        s.deq(p, 0, queue)
        s.step(1)
        s.deq(p, 1, queue)
        s.step(1)
        h = s.enq(1, p, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 4) + dequeue_all(s, p, other, 1)
        s.step(4)
        expect(cell_ids(s, tags) == [c, g, h, None, o], "slot 1 link at the cut, queue %d" % queue)

    for queue in range(queues):
        other = (queue + 1) % queues
        a, b, c = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.reg_write(inject, 1)
        o = s.enq(2, p, other)
        s.enq(3, p, queue)
        s.step(CHASE_MEETS_LINK + 1)
        s.deq(p, 0, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 3) + dequeue_all(s, p, other, 1)
        s.step(4)
        expect(cell_ids(s, tags) == [b, c, None, o], "slot 1 bad fill behind a dequeue, queue %d" % queue)

    # The same bad fill in slot 1 without the dequeue, while the queues not yet visited hold
    # three cells each, so that a table lookup that mixes in another queue shows.
    last = queues - 1
    for queue in range(queues):
        if queue != last:
            queue_of_three(s, 1, p, queue)
    s.step(12)
    for queue in list(range(last)) + [last]:
        other = 0 if queue == last else last
        if queue == last:
            queue_of_three(s, 1, p, queue)
            s.step(12)
        s.deq(p, 0, queue)
        s.step(12)
        s.reg_write(inject, 1)
        o = s.enq(2, p, other)
        s.enq(3, p, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 3) + dequeue_all(s, p, other, 1)
        s.step(4)
        expect(cell_ids(s, tags)[2:] == [None, o], "slot 1 bad fill, queue %d" % queue)

    s.drain()
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == 4 * queues, "four errors per queue")
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 4 * queues, "four cells lost per queue")
    s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    return s


def flush_pointers(s, p, queue=40, count=20):
    """Send the pointers that the block took before an allocator filter through one queue."""
    for n in range(count):
        s.enq(n % INGRESS, p, queue, nbytes=64)
        s.step(1)
    s.step(12)
    dequeue_all(s, p, queue, count + 1)
    s.drain()


@scenario
def write_queue_head(queues):
    """A link write that meets the write queue's head on its macro, in the even and the odd bank."""
    s = Scenario("write_queue_head", "a link write behind a queued write to the same macro", queues)
    p = 3
    s.alloc(p, 0x6, 0x0)
    s.drain()
    flush_pointers(s, p)
    expected = {}
    for depth, queue_set in ((3, (20, 21, 22)), (4, (30, 31, 32))):
        for queue in queue_set:
            expected[queue] = []
            for _ in range(depth):
                expected[queue].append(s.enq(queue % INGRESS, p, queue))
                s.step(2)
        s.step(12)

        # The first two old tails share a macro, so one write waits, and the third meets it there
        expected[queue_set[0]].append(s.enq(0, p, queue_set[0]))
        expected[queue_set[1]].append(s.enq(1, p, queue_set[1]))
        s.step(1)
        expected[queue_set[2]].append(s.enq(2, p, queue_set[2]))
        s.step(12)
        for queue in queue_set:
            expected[queue].append(s.enq(3, p, queue))
            s.step(2)
        s.step(12)
        for queue in queue_set:
            tags = dequeue_all(s, p, queue, depth + 3)
            s.drain()
            expect(cell_ids(s, tags) == expected[queue] + [None], "queue %d through the write queue" % queue)
    s.alloc(p, 0, 0)
    return s


@scenario
def parity_cut_second_read(queues):
    """A parity error in the second of two chase reads issued in one cycle."""
    s = Scenario("parity_cut_second_read", "a cut from the second chase read of a cycle", queues)
    p = 0
    s.content_check(p, False)
    s.alloc(p, 0x6, 0x0)
    s.drain()
    flush_pointers(s, p)

    # Queue 0 loses its first cell, so its next chase read is in the odd bank and queue 1's
    # (the bad entry) in the even bank. Both go out in one cycle, queue 0's first.
    other = []
    for _ in range(5):
        other.append(s.enq(0, p, 0))
        s.step(1)
    a, b, c = queue_of_three(s, 1, p, 1)
    s.step(12)
    s.deq(p, 0, 0)
    s.step(12)
    s.reg_write(partition_register_address(p, REG_PARITY_INJECT), 1)
    s.enq(1, p, 1)
    s.step(12)
    s.deq(p, 0, 0)
    s.deq(p, 1, 1)
    s.step(12)
    tags = dequeue_all(s, p, 1, 3) + dequeue_all(s, p, 0, 4)
    s.drain()
    expect(cell_ids(s, tags) == [b, c, None] + other[2:] + [None], "cut by the second read %s" % cell_ids(s, tags))
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 1, "one cell cut")
    s.alloc(p, 0, 0)
    return s



@scenario
def parity_cut_second_read_every_queue(queues):
    """The second-read cut on every queue, each with the queue below it as the first reader.
    The table's arrival logic is unrolled per queue, so one queue per partition leaves the rest
    untried."""
    s = Scenario("parity_cut_second_read_every_queue", "a cut from the second chase read of a cycle, on every queue", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)
    s.alloc(p, 0x6, 0x0)
    s.drain()
    for n, queue in enumerate(range(queues)):
        first = (queue - 1) % queues
        flush_pointers(s, p, queue=(queue + queues // 2) % queues)

        # Each pass starts from the same pointer store, so the first reader's next read is in
        # the odd bank and the cut queue's in the even bank, and both go out in one cycle.
        other = []
        for _ in range(5):
            other.append(s.enq(0, p, first))
            s.step(1)
        a, b, c = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.deq(p, 0, first)
        s.step(12)
        s.reg_write(inject, 1)
        s.enq(1, p, queue)
        s.step(12)
        s.deq(p, 0, first)
        s.deq(p, 1, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 3) + dequeue_all(s, p, first, 4)
        s.drain()
        expect(cell_ids(s, tags) == [b, c, None] + other[2:] + [None],
               "queue %d cut by the second read %s" % (queue, cell_ids(s, tags)))
        expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == n + 1, "one cell cut on queue %d" % queue)
    s.alloc(p, 0, 0)
    return s

@scenario
def delta_terms_every_queue(queues):
    """Each of the four count deltas of every queue reaches its top bit on its own, with the
    queue counted in either enqueue slot. Small packets fill a packet delta while its byte
    delta stays low, and packets of nine cells fill a byte delta while its packet delta stays
    low, so a flush request that missed one delta would let it wrap. The queues go in pairs,
    one cell of each per pair of cycles, and swap slots halfway through each step. The two
    queues of a pair differ in cell size and run one packet apart, so that their sums differ
    in every cycle that counts both."""
    s = Scenario("delta_terms_every_queue", "each count delta of every queue flushed on its own", queues)
    p = 0

    # Ingress 0 takes slot 0: after a pair from ingresses 0 and 1, or a single cell from
    # ingress 1, the rotating priority starts again at ingress 2.
    def pairs(slot_0, slot_1, count, bytes_0, bytes_1, packet):
        for n in range(count):
            eop = n % packet == packet - 1
            s.enq(0, p, slot_0, eop=eop, nbytes=bytes_0)
            s.enq(1, p, slot_1, eop=eop, nbytes=bytes_1)
            s.step(2)

    small = {}
    large = {}
    for drop in (False, True):
        if drop:
            s.reg_write(partition_register_address(p, REG_QUEUE_LIMIT), 0)
        for first in range(0, queues - 1, 2):
            second = first + 1
            small[first], small[second] = 1, 2
            large[first], large[second] = 256, 240
            s.enq(1, p, first, nbytes=1)
            s.step(1)
            pairs(first, second, 8, 1, 2, 1)
            pairs(second, first, 7, 2, 1, 1)
            s.enq(1, p, second, nbytes=2)
            s.step(1)
            pairs(first, second, 9, 256, 240, 9)
            pairs(second, first, 9, 240, 256, 9)
        s.step(12)
    s.drain()
    for queue in sorted(small):
        for drop in (0, 1):
            expect(s.reg_read(counter_address(p, drop, queue, 0)) == 16 * small[queue] + 18 * large[queue],
                   "bytes of queue %d" % queue)
            expect(s.reg_read(counter_address(p, drop, queue, 1)) == 18 << 8, "packets of queue %d" % queue)
    s.reg_write(partition_register_address(p, REG_QUEUE_LIMIT), QUEUE_LIMIT_RESET)
    return s


@scenario
def discard_meets_link_every_queue(queues):
    """On every queue, a cut of a packet in its middle in the cycle in which the packet's last
    cell is linked, so that the discard ends in the cycle in which it starts."""
    s = Scenario("discard_meets_link_every_queue", "a cut meeting the link of its packet's last cell, on every queue", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)
    for queue in range(queues):
        a, b, c = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.reg_write(inject, 1)
        s.enq(1, p, queue, eop=False)
        s.step(1)
        s.enq(1, p, queue, eop=False)
        s.step(12)
        s.enq(1, p, queue, eop=True)
        s.step(CHASE_MEETS_LINK)
        head = s.deq(p, 0, queue)
        s.step(2)
        last = s.enq(1, p, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 4)
        s.step(4)
        expect(s.result(head).cell_id == a, "head of queue %d" % queue)
        expect(cell_ids(s, tags) == [b, c, last, None], "queue %d after the cut %s" % (queue, cell_ids(s, tags)))
    s.drain()
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == queues, "one error per queue")
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 3 * queues, "three cells lost per queue")
    s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    return s


@scenario
def cut_meets_bad_fill_every_queue(queues):
    """On every queue, a cut in the cycle in which the first cell of a new packet is linked in
    enqueue slot 1 and fills the third known cell with an injected parity error. The fill
    cuts the queue again at once, and since the filled cell did not end its packet, the rest
    of that packet is discarded. Slot 0 takes the first cell of the next queue, which writes
    no entry, so the injection goes to the write of slot 1."""
    s = Scenario("cut_meets_bad_fill_every_queue", "a cut and a bad direct fill in one cycle, on every queue", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)
    for queue in range(queues):
        other = (queue + 1) % queues
        a, b, c = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.reg_write(inject, 1)
        s.enq(1, p, queue)
        s.step(12)
        s.reg_write(inject, 1)
        o = s.enq(2, p, other)
        s.enq(1, p, queue, eop=False)
        s.step(CHASE_MEETS_LINK)
        head = s.deq(p, 0, queue)
        s.step(2)
        s.enq(1, p, queue, eop=False)
        s.step(1)
        s.enq(1, p, queue, eop=True)
        s.step(1)
        last = s.enq(1, p, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 4) + dequeue_all(s, p, other, 2)
        s.step(4)
        expect(s.result(head).cell_id == a, "head of queue %d" % queue)
        expect(cell_ids(s, tags) == [b, c, last, None, o, None],
               "queue %d after a cut and a bad fill %s" % (queue, cell_ids(s, tags)))
    s.drain()
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == 2 * queues, "two errors per queue")
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 4 * queues, "four cells lost per queue")
    s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    return s


@scenario
def cut_second_read_meets_link(queues):
    """A cut from the second chase read of a cycle meets a link of its queue in enqueue slot 0.
    The cut queue's old tail is in mid-packet, so the link is discarded and counts as lost.
    PARITY_STATUS is cleared and read before the error and must then hold the cut cell."""
    s = Scenario("cut_second_read_meets_link", "a cut from the second chase read meeting a link", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)
    status = partition_register_address(p, REG_PARITY_STATUS)
    s.alloc(p, 0x6, 0x0)
    s.drain()
    lost = 0
    for first, queue in ((0, 1), (20, 33)):
        flush_pointers(s, p, queue=40)
        s.reg_write(status, 0)

        # as in the second-read case, the first reader's next read is in the odd bank
        other = []
        for _ in range(5):
            other.append(s.enq(0, p, first))
            s.step(1)
        a, b, c = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.deq(p, 0, first)
        s.step(12)
        s.reg_write(inject, 1)
        s.enq(1, p, queue, eop=False)
        s.step(12)

        # The status is read last before the error, so its register index is still the
        # partition's last access when the error is kept.
        expect(s.reg_read(status) == 0, "status clear before the cut")
        s.enq(1, p, queue, eop=False)
        s.step(CHASE_MEETS_LINK)
        s.deq(p, 0, first)
        s.deq(p, 1, queue)
        s.step(2)
        s.enq(1, p, queue, eop=True)
        s.step(2)
        last = s.enq(1, p, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 4) + dequeue_all(s, p, first, 4)
        s.drain()
        expect(cell_ids(s, tags) == [b, c, last, None] + other[2:] + [None],
               "queue %d cut by the second read beside a link %s" % (queue, cell_ids(s, tags)))
        s.reg_read_pointer(status, c)
        lost += 3
        expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == lost, "three cells lost on queue %d" % queue)
    s.alloc(p, 0, 0)
    return s


# Random traffic with parity errors: bursts, queue limit and the seed of the one-macro case
RANDOM_BURST_CYCLES = 48
RANDOM_BURSTS = 24
RANDOM_QUEUE_LIMIT = 12
RANDOM_SEED = 5


@scenario
def random_cuts_one_macro(queues):
    """Random traffic on every queue of one partition with every pointer in macro 0 of its bank,
    so that chase reads and link writes meet on one macro in most cycles. Each burst starts with
    an injected parity error on the next link of one queue, in turn every other queue, and runs
    random packets of one to four cells, single and paired cells, drops at a low queue limit,
    and dequeues on both lanes. Cuts then meet held reads, dequeues, links and discards. Two
    reads that meet on a macro go out by queue number, which a shift of the queue numbers would
    reorder across its wrap, so the case keeps its queue numbers at every shift."""
    s = Scenario("random_cuts_one_macro", "random traffic with a parity error per burst, one macro per bank", queues,
                 queues_held=True)
    rng = random.Random(RANDOM_SEED)
    p = 0
    part = s.block.partitions[p]
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)
    s.alloc(p, 0x6, 0x0)
    s.drain()
    flush_pointers(s, p)
    s.reg_write(partition_register_address(p, REG_QUEUE_LIMIT), RANDOM_QUEUE_LIMIT)

    # packet in progress of each ingress, and the cycle from which a queue is free for another
    packet = [None] * INGRESS
    free_from = [0] * queues
    now = 0
    for burst in range(RANDOM_BURSTS):
        target = (burst * 2 + burst // (queues // 2)) % queues
        s.step(12)
        now += 12
        s.reg_write(inject, 1)
        if not part.queues[target].cells:
            s.enq(0, p, target)
            s.step(12)
            now += 12
        s.enq(0, p, target)
        packet[0] = None
        free_from[target] = now + 2
        s.step(1)
        now += 1
        for _ in range(RANDOM_BURST_CYCLES):
            tokens = s.block.enqueue_buckets[p].tokens
            offers = []
            for ingress in rng.sample(range(INGRESS), INGRESS):
                if len(offers) >= tokens or rng.random() < 0.6:
                    continue
                if packet[ingress] is None:
                    queue = rng.randrange(queues)
                    single = rng.random() < 0.5
                    taken = [q for _, q, _ in offers]
                    if free_from[queue] > now:
                        continue
                    if queue in taken and not (single and all(e for _, q, e in offers if q == queue)):
                        continue
                    left = 1 if single else rng.randint(2, 4)
                    free_from[queue] = 1 << 30
                    offers.append((ingress, queue, left == 1))
                    packet[ingress] = None if left == 1 else [queue, left - 1]
                    if left == 1:
                        free_from[queue] = now + 2
                else:
                    queue, left = packet[ingress]
                    offers.append((ingress, queue, left == 1))
                    if left == 1:
                        packet[ingress] = None
                        free_from[queue] = now + 2
                    else:
                        packet[ingress] = [queue, left - 1]
            for ingress, queue, eop in offers:
                s.enq(ingress, p, queue, eop=eop, nbytes=rng.randint(1, 256))
            if s.block.deq_ready(p):
                held = [q for q in range(queues) if part.queues[q].occupancy]
                for lane in (0, 1):
                    if rng.random() < 0.45:
                        queue = rng.choice(held) if held and rng.random() < 0.9 else rng.randrange(64)
                        s.deq(p, lane, queue)
            s.step(1)
            now += 1

        # close every open packet before the next arming
        while any(packet):
            for ingress in range(INGRESS):
                if packet[ingress] is not None and s.block.enqueue_buckets[p].tokens > 0:
                    queue, left = packet[ingress]
                    s.enq(ingress, p, queue, eop=left == 1, nbytes=rng.randint(1, 256))
                    packet[ingress] = None if left == 1 else [queue, left - 1]
                    free_from[queue] = now + 2
                    break
            s.step(1)
            now += 1

    # empty every queue
    s.step(12)
    for queue in range(queues):
        count = part.queues[queue].occupancy
        if count:
            dequeue_all(s, p, queue, count + 1)
    s.drain()
    expect(all(not part.queues[q].cells for q in range(queues)), "every queue empty")
    expect(part.lost_cells > 0 and part.parity_errors >= RANDOM_BURSTS // 2, "cuts made (%d errors, %d cells lost)"
           % (part.parity_errors, part.lost_cells))
    s.reg_read(partition_register_address(p, REG_PARITY_ERRORS))
    s.reg_read(partition_register_address(p, REG_LOST_CELLS))
    s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    s.reg_write(partition_register_address(p, REG_QUEUE_LIMIT), QUEUE_LIMIT_RESET)
    s.alloc(p, 0, 0)
    return s


@scenario
def cut_beside_dequeue_pair_every_queue(queues):
    """On every queue, chase data with a parity error arrives in the cycle in which lane 1
    dequeues its queue while lane 0 dequeues the queue before it (queue 0 pairs with the last
    queue). Both dequeues ask a chase read, one in each bank, and the read of the lower queue
    number goes first. The cut queue's read, which its error cancels, is thus the second pick
    on every queue but the lowest, whichever queue the numbering starts from. The cut queue
    then takes a new cell, which must follow the cut cell."""
    s = Scenario("cut_beside_dequeue_pair_every_queue", "a cut on lane 1's dequeue beside a dequeue pair, on every queue", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    status = partition_register_address(p, REG_PARITY_STATUS)
    s.content_check(p, False)
    s.alloc(p, 0x6, 0x0)
    s.drain()
    flush_pointers(s, p)
    for queue in range(queues):
        lower = (queue - 1) % queues

        # Every queue takes an even number of cells per pass, so its first cell of a pass is
        # even. Lane 0's read is then in the even bank and the cut queue's in the odd.
        upper = []
        for _ in range(4):
            upper.append(s.enq(0, p, lower))
            s.step(1)
        cells = queue_of_three(s, 1, p, queue)
        s.step(12)
        s.reg_write(inject, 1)
        cells.append(s.enq(1, p, queue))
        s.step(12)
        cells.append(s.enq(1, p, queue))
        s.step(12)
        expect(macro_of(s.cells[upper[2]].pointer) != macro_of(s.cells[cells[3]].pointer),
               "reads of queues %d and %d on one macro" % (lower, queue))

        # a dequeue that reads the bad entry, then the pair in the cycle of its data
        single = s.deq(p, 1, queue)
        s.step(1)
        pair = [s.deq(p, 0, lower), s.deq(p, 1, queue)]
        s.step(12)
        after = s.enq(1, p, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, 3) + dequeue_all(s, p, lower, 4)
        s.step(4)
        expect(cell_ids(s, [single, pair[1], pair[0]]) == [cells[0], cells[1], upper[0]], "queue %d heads" % queue)
        expect(cell_ids(s, tags) == [cells[2], after, None] + upper[1:] + [None],
               "queue %d cut beside a dequeue pair %s" % (queue, cell_ids(s, tags)))
        if queue == 0:
            s.reg_read_pointer(status, cells[2])
    s.drain()
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == queues, "one error per queue")
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 2 * queues, "two cells lost per queue")
    s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    s.alloc(p, 0, 0)
    return s



@scenario
def crossbar_rotation_every_step(queues):
    """Same-queue pairs from every two ingress pipes, each after the crossbar's rotating priority
    was left at every ingress by a single cell, and after every pair. A pair leaves its queue in
    slot order, so each step of the rotation shows in the order of the dequeued cells."""
    s = Scenario("crossbar_rotation_every_step", "every step of the crossbar's rotating priority", queues)
    p = 0
    pairs = [(i, j) for i in range(INGRESS) for j in range(i + 1, INGRESS)]
    expected = []

    # a single cell, then a pair; the idle cycle refills the enqueue tokens
    for single in range(INGRESS):
        for first, second in pairs:
            s.enq(single, p, 21)
            s.step(1)
            expected.append((s.enq(first, p, 20), s.enq(second, p, 20)))
            s.step(2)

    # a pair, then a pair
    for leading in pairs:
        for first, second in pairs:
            s.enq(leading[0], p, 21)
            s.enq(leading[1], p, 21)
            s.step(2)
            expected.append((s.enq(first, p, 20), s.enq(second, p, 20)))
            s.step(2)
    s.step(12)

    tags = dequeue_all(s, p, 20, 2 * len(expected) + 1)
    dequeue_all(s, p, 21, INGRESS * len(pairs) + 2 * len(pairs) * len(pairs) + 1)
    s.drain()
    ids = cell_ids(s, tags)
    expect(ids[-1] is None and sorted(ids[:-1]) == sorted(c for pair in expected for c in pair),
           "every cell of queue 20 comes back once")
    orders = {ids[2 * n] < ids[2 * n + 1] for n in range(len(expected))}
    expect(orders == {True, False}, "the rotation puts either ingress of a pair first")
    return s


@scenario
def delta_waits_behind_lower_queue(queues):
    """Two queues reach the top bit of their packet and byte deltas in one cycle, so the lower
    queue is flushed first and the other one waits. In that cycle the waiting queue takes one
    more cell, which is added to its full delta. The same with the cells dropped."""
    s = Scenario("delta_waits_behind_lower_queue", "a count delta over its top bit while a lower queue flushes", queues)
    p = 0
    limit = partition_register_address(p, REG_QUEUE_LIMIT)
    for drop, (lower, upper) in ((False, (0, 1)), (True, (2, 3)), (False, (46, 47))):
        if drop:
            s.reg_write(limit, 0)

        # A single cell from ingress 1 leaves the rotation at ingress 2, so ingress 2 takes
        # slot 0, and every pair of ingress 2 and 3 leaves it there again.
        s.enq(1, p, 40, nbytes=64)
        s.step(2)
        for _ in range(7):
            s.enq(2, p, lower, nbytes=256)
            s.enq(3, p, upper, nbytes=256)
            s.step(2)
        s.enq(2, p, lower, nbytes=256)
        s.enq(3, p, upper, nbytes=256)
        s.step(1)
        s.enq(0, p, upper, nbytes=200)
        s.step(12)
        if drop:
            s.reg_write(limit, QUEUE_LIMIT_RESET)
        for queue in (lower, upper):
            s.reg_read(counter_address(p, drop, queue, 0))
            s.reg_read(counter_address(p, drop, queue, 1))
        if not drop:
            dequeue_all(s, p, lower, 9)
            dequeue_all(s, p, upper, 10)
            s.drain()
    return s


OUTSIDE_QUEUE = 60


@scenario
def bad_fill_discard_slot_1_every_queue(queues):
    """On every queue of two known cells, the first cell of a packet, alone in slot 0, fills the
    third cell with an injected error. The fill cuts the queue at the old tail and the packet's
    middle and last cells are discarded, each in slot 1 behind a cell for a queue out of range.
    A dequeue then takes one cell before a new packet is kept."""
    s = Scenario("bad_fill_discard_slot_1_every_queue", "a bad direct fill in slot 0 and a discard in slot 1, on every queue", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    s.content_check(p, False)
    kept = {}
    for queue in range(queues):
        head = [s.enq(0, p, queue)]
        s.step(1)
        head.append(s.enq(0, p, queue))
        s.step(12)
        s.reg_write(inject, 1)

        # ingress 0's single cell leaves the rotation at ingress 1, so ingress 0 takes slot 1
        s.enq(0, p, queue, eop=False)
        s.step(1)
        s.enq(1, p, OUTSIDE_QUEUE)
        s.enq(0, p, queue, eop=False)
        s.step(2)
        s.enq(1, p, OUTSIDE_QUEUE)
        s.enq(0, p, queue, eop=True)
        s.step(12)

        # one cell leaves between the discard and the next packet
        tags = dequeue_all(s, p, queue, 1)
        after = s.enq(0, p, queue)
        s.step(12)
        kept[queue] = head + [after]
        tags += dequeue_all(s, p, queue, 3)
        s.step(4)
        expect(cell_ids(s, tags) == kept[queue] + [None], "queue %d after its bad fill %s" % (queue, cell_ids(s, tags)))
    s.drain()
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == queues, "one error per queue")
    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 3 * queues, "three cells lost per queue")
    s.reg_read(partition_register_address(p, REG_HELD_CELLS))
    return s


@scenario
def bad_fill_second_cell(queues):
    """Links that fill the second known cell directly with an injected parity error: behind a
    lone cell, behind the one cell that a dequeue in the link's cycle leaves, and as the second
    cell of a batch whose first cell went to an empty queue, which writes the first cell's
    entry. Each cuts its queue at the old tail at once, and the new cell is lost."""
    s = Scenario("bad_fill_second_cell", "a bad direct fill of the second known cell", queues)
    p = 0
    inject = partition_register_address(p, REG_PARITY_INJECT)
    status = partition_register_address(p, REG_PARITY_STATUS)
    errors = partition_register_address(p, REG_PARITY_ERRORS)
    lost = partition_register_address(p, REG_LOST_CELLS)
    s.content_check(p, False)

    # behind a lone cell
    x = s.enq(0, p, 3)
    s.step(12)
    s.reg_write(inject, 1)
    s.enq(0, p, 3)
    s.step(12)
    expect(s.reg_read(errors) == 1, "one error")
    expect(s.reg_read(lost) == 1, "one cell lost")
    s.reg_read_pointer(status, x)
    expect(s.reg_read(partition_register_address(p, REG_HELD_CELLS)) == 2, "the lost cell stays held")
    tags = dequeue_all(s, p, 3, 3)
    s.drain()
    expect(cell_ids(s, tags) == [x, None, None], "behind a lone cell %s" % cell_ids(s, tags))
    expect(s.result(tags[0]).eop, "the cut cell ends its packet")

    # behind the cell that a dequeue in the link's cycle leaves
    s.reg_write(status, 0)
    a = s.enq(0, p, 4, eop=False)
    s.step(1)
    b = s.enq(0, p, 4, eop=False)
    s.step(12)
    s.reg_write(inject, 1)
    s.enq(0, p, 4)
    s.step(CHASE_MEETS_LINK + 1)
    tags = dequeue_all(s, p, 4, 3)
    s.drain()
    expect(cell_ids(s, tags) == [a, b, None], "behind a dequeue %s" % cell_ids(s, tags))
    expect(s.result(tags[1]).eop, "the cut cell ends its packet")
    s.reg_read_pointer(status, b)

    # a batch to an empty queue; after ingress 0's single cells ingress 1 takes slot 0
    s.reg_write(status, 0)
    s.reg_write(inject, 1)
    first = s.enq(1, p, 5)
    s.enq(2, p, 5)
    s.step(12)
    tags = dequeue_all(s, p, 5, 2)
    s.drain()
    expect(cell_ids(s, tags) == [first, None], "second cell of a batch %s" % cell_ids(s, tags))
    s.reg_read_pointer(status, first)
    expect(s.reg_read(errors) == 3, "three errors")
    expect(s.reg_read(lost) == 3, "three cells lost")
    return s


@scenario
def bad_fill_batch(queues):
    """A batch whose first cell fills a known cell directly with an injected parity error. The
    cut comes first, and the batch's second cell is linked behind the old tail as the next link:
    as the third known cell behind two cells, and as the second behind one."""
    s = Scenario("bad_fill_batch", "a batch whose first cell is a bad direct fill", queues)
    p = 2
    inject = partition_register_address(p, REG_PARITY_INJECT)
    status = partition_register_address(p, REG_PARITY_STATUS)
    lost = partition_register_address(p, REG_LOST_CELLS)
    s.content_check(p, False)
    for queue, depth in ((9, 2), (10, 1)):
        old = []
        for _ in range(depth):
            old.append(s.enq(0, p, queue))
            s.step(1)
        s.step(12)
        s.reg_write(status, 0)
        s.reg_write(inject, 1)
        s.step(2)

        # after ingress 0's single cells ingress 1 takes slot 0
        s.enq(1, p, queue)
        second = s.enq(2, p, queue)
        s.step(12)
        tags = dequeue_all(s, p, queue, depth + 2)
        s.drain()
        expect(cell_ids(s, tags) == old + [second, None], "queue %d after the batch %s" % (queue, cell_ids(s, tags)))
        expect(s.result(tags[depth - 1]).eop, "the cut cell ends its packet")
        s.reg_read_pointer(status, old[-1])
        expect(s.reg_read(lost) == 3 - depth, "one cell lost per batch")
    expect(s.reg_read(partition_register_address(p, REG_PARITY_ERRORS)) == 2, "two errors")
    return s


@scenario
def lost_cells_leave_occupancy(queues):
    """Cells cut off by a chase read, discarded after a cut and lost to a bad direct fill leave
    their queue's admission occupancy at the table edge that loses them, as a dequeue leaves it
    at its own. Each loss meets single-cell packets from ingress 1 that reach
    admission in every cycle around it, with the queue at QUEUE_LIMIT. The lost cells stay in
    HELD_CELLS, and the emptied queue then takes QUEUE_LIMIT cells again."""
    s = Scenario("lost_cells_leave_occupancy", "lost cells leave the admission occupancy", queues)
    p = 3
    queue = 12
    limit = partition_register_address(p, REG_QUEUE_LIMIT)
    inject = partition_register_address(p, REG_PARITY_INJECT)
    held = partition_register_address(p, REG_HELD_CELLS)
    s.content_check(p, False)

    def probes(count):
        cells = []
        for _ in range(count):
            cells.append(s.enq(1, p, queue))
            s.step(1)
        return cells

    def admitted(cells):
        return [s.cells[c].pointer is not None for c in cells]

    # A chase read cuts off two cells behind the third. The probes reach admission from the
    # dequeue's table edge on, and the cut acts one edge later.
    s.reg_write(limit, 5)
    a, b, c = queue_of_three(s, 0, p, queue)
    s.step(12)
    s.reg_write(inject, 1)
    s.enq(0, p, queue)
    s.step(1)
    s.enq(0, p, queue)
    s.step(12)
    sent = [s.enq(1, p, queue)]
    s.step(1)
    s.deq(p, 0, queue)
    sent += probes(5)
    s.step(12)
    expect(admitted(sent) == [False, True, True, True, False, False], "around the cut %s" % admitted(sent))
    kept = [b, c] + [cell for cell, taken in zip(sent, admitted(sent)) if taken]
    tags = dequeue_all(s, p, queue, len(kept) + 1)
    s.drain()
    expect(cell_ids(s, tags) == kept + [None], "after the cut %s" % cell_ids(s, tags))

    # A cut in mid-packet, and the packet's last cell discarded at its link
    a, b, c = queue_of_three(s, 0, p, queue)
    s.step(12)
    s.reg_write(inject, 1)
    s.enq(0, p, queue, eop=False)
    s.step(1)
    s.enq(0, p, queue, eop=False)
    s.step(12)
    s.deq(p, 0, queue)
    s.step(12)
    s.reg_write(limit, 3)
    s.enq(0, p, queue, eop=True)
    s.step(3)
    sent = probes(5)
    s.step(12)
    expect(admitted(sent) == [False, False, True, False, False], "around the discard %s" % admitted(sent))
    kept = [b, c] + [cell for cell, taken in zip(sent, admitted(sent)) if taken]
    tags = dequeue_all(s, p, queue, len(kept) + 1)
    s.drain()
    expect(cell_ids(s, tags) == kept + [None], "after the discard %s" % cell_ids(s, tags))

    # a bad direct fill of the second cell
    s.reg_write(limit, 2)
    g = s.enq(0, p, queue)
    s.step(12)
    s.reg_write(inject, 1)
    s.enq(0, p, queue)
    s.step(4)
    sent = probes(5)
    s.step(12)
    expect(admitted(sent) == [False, True, False, False, False], "around the bad fill %s" % admitted(sent))
    kept = [g] + [cell for cell, taken in zip(sent, admitted(sent)) if taken]
    tags = dequeue_all(s, p, queue, len(kept) + 1)
    s.drain()
    expect(cell_ids(s, tags) == kept + [None], "after the bad fill %s" % cell_ids(s, tags))

    expect(s.reg_read(partition_register_address(p, REG_LOST_CELLS)) == 6, "six cells lost")
    expect(s.reg_read(held) == 6, "lost cells held")
    s.reg_write(limit, 5)
    sent = probes(6)
    s.drain()
    expect(admitted(sent) == [True] * 5 + [False], "the emptied queue takes QUEUE_LIMIT cells %s" % admitted(sent))
    expect(s.reg_read(held) == 11, "held cells")
    dequeue_all(s, p, queue, 6)
    s.drain()
    s.reg_write(limit, QUEUE_LIMIT_RESET)
    return s


# Queue numbers that exist only in a block built with more than the default 48 queues
WIDE_QUEUES = 64
UPPER_QUEUES = (48, 55, 63)


@scenario
def queues_above_48(queues):
    """Queues 48 to 63 of a block built with 64 queues per partition take, count and return
    their cells. The case is written for 64 queues whatever the model is asked for, and its
    queue numbers stay as written, since the testbench's shifts would move them below 48."""
    s = Scenario("queues_above_48", "queues 48 to 63 at QUEUES = 64", WIDE_QUEUES, queues_held=True)
    p = 1
    cells = {}
    for queue in UPPER_QUEUES:
        cells[queue] = s.enq(0, p, queue)
        s.step(2)
    s.step(12)
    tags = {}
    for queue in UPPER_QUEUES:
        tags[queue] = s.deq(p, 0, queue)
        s.step(1)
    s.drain()
    for queue in UPPER_QUEUES:
        expect(s.result(tags[queue]).cell_id == cells[queue], "queue %d returns its cell" % queue)
        expect(s.reg_read(counter_address(p, 0, queue, 0)) == 256, "queue %d byte count" % queue)
        expect(s.reg_read(counter_address(p, 0, queue, 1)) == 1 << 8, "queue %d packet count" % queue)
    return s


def build_scenarios(queues):
    return [globals()[name](queues) for name in SCENARIO_NAMES]


def case_words(s):
    """A loose case lets the testbench hold cells at the input, so its dequeue
    results are left to the scoreboard. The mark also carries the number of queues
    that the case was written for, and whether its queue numbers must stay as written."""
    mark = ((OP_MARK << 56) | (s.queue_count << 24) | (int(s.queues_held) << 17) | (int(s.loose) << 16)
            | SCENARIO_NAMES.index(s.name))
    return [mark] + s.words + [OP_END << 56]


def write_cases(directory, queues):
    directory.mkdir(parents=True, exist_ok=True)
    written = []
    for s in build_scenarios(queues):
        lines = ["// Generated by model/qm_model.py --write-cases (QUEUES=%d), scenario %s: %s"
                 % (s.queue_count, s.name, s.title)]
        words = case_words(s)
        lines += ["%016x" % w for w in words]
        path = directory / ("%s.hex" % s.name)
        path.write_text("\n".join(lines) + "\n")
        written.append(path)
    return written


# --------------------------------------------------------------------------
# Dequeue bound on the one-macro worst case

def dequeue_bound(known_limit=3, cycles=20000, seed=1, queue_set=4, hot=0.0, stop_at_fault=False, supply_limit=None, direct_fill=None):
    """Random dequeues on both lanes of one pipe and enqueues to the same queues, with
    every pointer in macro 0 of the even bank. A hot share sends lane 0 to queue 0.
    With a supply limit, the allocator's one even pointer per cycle fills a store of
    that many pointers (the partition's four and the top's two), and a cell needs one."""
    rng = random.Random(seed)
    source = PointerSource(0, seed)
    source.restrict(0x7, 0x0)
    partition = Partition(0, QUEUES, known_limit=known_limit, source=source)
    if direct_fill is not None:
        partition.direct_fill = direct_fill
    pipe = DequeueBuffer()
    bucket = TokenBucket()
    table_ops = {}
    admissions = {}
    max_latency = 0
    cell_id = 0
    stimulus = []
    first_fault = None
    supply = supply_limit
    for edge in range(1, cycles + 1):
        if supply is not None:
            supply = min(supply_limit, supply + 1)
        arrivals = []
        if pipe.ready:
            lanes = rng.choice([1, 2, 2, 2])
            for lane in range(lanes):
                queue = 0 if lane == 0 and rng.random() < hot else rng.randrange(queue_set)
                arrivals.append(Request(lane, queue, edge, edge))
        for request in pipe.edge(arrivals):
            table_ops.setdefault(edge + 1, []).append(request)
        offered = []
        want = rng.choice([0, 1, 1, 2]) if partition.held < 400 else 0
        count = min(want, bucket.tokens)
        if supply is not None:
            count = min(count, supply)
            supply -= count
        for slot in range(count):
            cell_id += 1
            offered.append(Cell(cell_id, rng.randrange(queue_set), True, True, 64, slot))
        if count == 2 and offered[0].queue == offered[1].queue:
            offered[1].queue = (offered[1].queue + 1) % queue_set
        bucket.take(count)
        stimulus.append(([c.queue for c in offered], [(r.lane, r.queue) for r in arrivals]))
        admissions[edge + ENQ_TO_ADMIT - 1] = offered
        partition.admit(edge, admissions.pop(edge, []))
        requests = table_ops.pop(edge, [])
        for request, cell in zip(requests, partition.table(edge, [r.queue for r in requests])):
            max_latency = max(max_latency, edge + TABLE_TO_SAMPLE - request.accepted)
            if cell is not None:
                source.give_back(cell.pointer)
        if partition.violations and first_fault is None:
            first_fault = edge
            if stop_at_fault:
                break
    return {"latency": max_latency, "violations": partition.violations,
            "write_peak": partition.write_queue_peak, "first_fault": first_fault, "stimulus": stimulus,
            "held_reads": partition.held_reads, "beside_held": partition.dequeues_beside_held,
            "left_over": partition.reads_left_over}


def double_enqueue_write_queue(with_bucket=True, cycles=200):
    """Single cells to two different queues every cycle, old tails all in one macro."""
    source = PointerSource(0, 3)
    source.restrict(0x7, 0x0)
    partition = Partition(0, QUEUES, source=source)
    bucket = TokenBucket()
    for queue in range(64):
        partition.admit(1, [Cell(queue, queue, True, True, 64, 0)])
    for edge in range(2, 8):
        partition.table(edge, [])
    cell_id = 100
    for edge in range(8, 8 + cycles):
        count = min(2, bucket.tokens) if with_bucket else 2
        if with_bucket:
            bucket.take(count)
        cells = []
        for slot in range(count):
            cell_id += 1
            cells.append(Cell(cell_id, (2 * edge + slot) % 64, True, True, 64, slot))
        partition.admit(edge, cells)
        partition.table(edge, [])
    return partition.write_queue_peak, partition.violations


def back_to_back_pairs(cycles=12):
    """Dequeue pairs in consecutive cycles, which the arbiter never sends, on four queues of six
    cells with every pointer in macro 0 of the even bank."""
    source = PointerSource(0, 3)
    source.restrict(0x7, 0x0)
    partition = Partition(0, QUEUES, source=source)
    edge = 0
    for _ in range(6):
        for queue in range(4):
            edge += 1
            partition.admit(edge, [Cell(edge, queue, True, True, 64, 0)])
            partition.table(edge, [])
    for _ in range(LINK_DELAY + 4):
        edge += 1
        partition.table(edge, [])
    for n in range(cycles):
        edge += 1
        partition.table(edge, [2 * (n % 2), 2 * (n % 2) + 1])
    return partition


# --------------------------------------------------------------------------
# PEAK_HELD_CELLS against its definition

class PeakFollowsHeld(Partition):
    """A faulty peak register that reads the held count, which the check below must flag."""

    def read_register(self, index):
        if index == REG_PEAK_HELD_CELLS:
            return self.held
        return super().read_register(index)


def peak_mismatches(cycles=3000, seed=7, faulty=False):
    """Cells rise and fall on partition 0 while index 7 is written now and then. After every
    edge the register must hold the largest held count from its load to the cycle before."""
    rng = random.Random(seed)
    block = Block(QUEUES, seed)
    if faulty:
        block.partitions[0].__class__ = PeakFollowsHeld
    held_address = partition_register_address(0, REG_HELD_CELLS)
    peak_address = partition_register_address(0, REG_PEAK_HELD_CELLS)
    expected = 0
    held = 0
    mismatches = 0
    cell_id = 0
    for edge in range(cycles):
        filling = (edge // 400) % 2 == 0
        enqueues = []
        if rng.random() < (0.9 if filling else 0.3):
            cell_id += 1
            enqueues.append((rng.randrange(INGRESS), 0, rng.randrange(4), True, 64, cell_id))
        dequeues = []
        if block.deq_ready(0) and rng.random() < (0.2 if filling else 0.8):
            dequeues.append((0, rng.randrange(2), rng.randrange(4), edge))
        block.cycle(enqueues, dequeues)
        block.responses = []
        for sample, p, request, cell in block.returns:
            if cell is not None:
                block.return_pointer(p, cell.pointer)
        block.returns = []
        expected = max(expected, held)
        held = block.read(held_address)
        if rng.random() < 0.01:
            block.write(peak_address, rng.randrange(1 << 32))
            expected = held
        if block.read(peak_address) != expected:
            mismatches += 1
    return mismatches, expected


# --------------------------------------------------------------------------

def run_checks(queues, case_dir):
    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    worst = 0
    problems = []
    peak = 0
    held = 0
    beside = 0
    left_over = 0
    for seed in range(1, 9):
        for queue_set in (2, 3, 4):
            for hot in (0.0, 0.5):
                trace = dequeue_bound(3, 4000, seed, queue_set, hot, supply_limit=6)
                worst = max(worst, trace["latency"])
                peak = max(peak, trace["write_peak"])
                problems.extend(trace["violations"])
                held += trace["held_reads"]
                beside += trace["beside_held"]
                left_over += trace["left_over"]
    check(worst <= 6, "one-macro worst case: largest dequeue latency %d cycles (bound 6)" % worst)
    check(peak <= WRITE_QUEUE_DEPTH, "one-macro worst case: link write queue peak %d entries (bound %d)" % (peak, WRITE_QUEUE_DEPTH))
    check(not problems, "one-macro worst case: no dequeue finds its head unknown, no chase data at other "
          "than two known cells and no break of the held-read rule (%d faults)" % len(problems))
    check(held > 0 and beside == 0 and left_over == 0,
          "one-macro worst case: %d reads held, with no dequeue beside a held read (%d) and no second "
          "read to hold (%d)" % (held, beside, left_over))

    trace = dequeue_bound(3, COUNTEREXAMPLE_CYCLES, stop_at_fault=True, **COUNTEREXAMPLE)
    check(trace["first_fault"] is not None,
          "a table whose links fill only two cells faults in the same case (%s)" % "; ".join(trace["violations"][:1]))
    partition = back_to_back_pairs()
    lost = [v for v in partition.violations if "head unknown" in v]
    check(partition.dequeues_beside_held > 0 and partition.reads_left_over > 0 and lost,
          "dequeue pairs in consecutive cycles put dequeues beside a held read (%d), leave second reads "
          "to hold (%d) and lose a head (%s)"
          % (partition.dequeues_beside_held, partition.reads_left_over, "; ".join(lost[:1])))

    DequeueBuffer.ready_limit = 3
    worst = max(dequeue_bound(3, 2000, seed, 2)["latency"] for seed in (1, 2))
    DequeueBuffer.ready_limit = 1
    check(worst > 6, "the latency check flags a request buffer that accepts with three entries (%d cycles)" % worst)

    peak, violations = double_enqueue_write_queue(True)
    check(peak <= WRITE_QUEUE_DEPTH and not violations, "double enqueues with the token bucket: write queue peak %d" % peak)
    peak, violations = double_enqueue_write_queue(False)
    check(peak > WRITE_QUEUE_DEPTH, "double enqueues without the token bucket overflow the write queue (peak %d)" % peak)

    pipe = DequeueBuffer()
    latencies = []
    for edge in range(1, 200):
        arrivals = [Request(0, 1, edge, edge), Request(1, 1, edge, edge)] if pipe.ready else []
        for request in pipe.edge(arrivals):
            latencies.append(edge + DEQ_LEAVE_TO_TABLE + TABLE_TO_SAMPLE - request.accepted)
    check(max(latencies) <= 6 and min(latencies) >= 4,
          "two lanes on one queue every cycle: latency %d..%d" % (min(latencies), max(latencies)))

    block = Block(queues)
    check(block.read(0x4000 | (2 << 8) | REG_QUEUE_LIMIT) == QUEUE_LIMIT_RESET, "QUEUE_LIMIT resets to 1024")
    check(block.read(partition_register_address(2, REG_PEAK_HELD_CELLS)) == 0, "PEAK_HELD_CELLS resets to 0")
    check(block.read(0x5000) == 0, "unused addresses read 0")

    mismatches, last = peak_mismatches()
    check(mismatches == 0 and last > 0,
          "PEAK_HELD_CELLS keeps the largest held count since its load (%d mismatches, %d at the end)" % (mismatches, last))
    mismatches, last = peak_mismatches(faulty=True)
    check(mismatches > 0, "the peak check flags a register that follows the held count down (%d mismatches)" % mismatches)
    check(block.read(counter_address(0, 0, 0, 0) | (1 << 7)) == 0, "counter address with bits 10:7 set reads 0")

    for name in SCENARIO_NAMES:
        try:
            s = globals()[name](queues)
            faults = [v for v in s.violations() if name != "one_macro_chase" or "head" not in v]
            check(not faults, "scenario %s %s" % (name, "; ".join(faults[:2])))
        except ModelError as error:
            check(False, "scenario %s: %s" % (name, error))

    if case_dir is not None:
        for s in build_scenarios(queues):
            path = case_dir / ("%s.hex" % s.name)
            if not path.exists():
                check(False, "%s is missing" % path)
                continue
            stored = [line for line in path.read_text().splitlines()[1:] if line.strip()]
            fresh = ["%016x" % w for w in case_words(s)]
            check(stored == fresh, "%s matches the model" % path)

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="run the model's own checks")
    parser.add_argument("--write-cases", action="store_true", help="write the directed cases")
    parser.add_argument("--queues", type=int, default=QUEUES)
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    case_dir = Path(args.cases)
    if args.write_cases:
        for path in write_cases(case_dir, args.queues):
            print("wrote", path)
    if args.check:
        return 0 if run_checks(args.queues, case_dir) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
