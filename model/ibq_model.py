#!/usr/bin/env python3
"""Cycle model of the ibq read side, written from the ibq specification."""

import argparse
import json
import random
import sys
from dataclasses import dataclass, field

CHUNK_BYTES = 32
RING_BYTES = 64
ENTRIES = 64
SLOTS = 8
SLOT_BYTES = 15
CREDIT_DELAY = 8
WINDOW_MIN = 24
WINDOW_MAX = 40
SEED = 1
WARMUP_CYCLES = 500
TABLE_CYCLES = 20000

RULE_WAIT = 4


@dataclass
class Chunk:
    data: bytes
    start: list
    end: list
    first: int = 0
    last: int = CHUNK_BYTES - 1
    brtag: int = 0
    brvalid: bool = False
    byte_err: list = field(default_factory=lambda: [False] * CHUNK_BYTES)
    desc_err: bool = False

    def valid(self, j):
        return self.first <= j <= self.last


@dataclass
class Slot:
    ring_offset: int
    length: int
    span: list
    brvalid: bool
    brtag: int
    end_seq: int = None
    data: bytes = b""
    poison: object = False

    def key(self):
        """What the testbench compares: bytes 0..len-1, length and branch fields."""
        if self.length == 0:
            return (0, self.ring_offset, self.brvalid, self.brtag)
        return (self.length, self.data.hex(), self.brvalid, self.brtag)


@dataclass
class Step:
    rule: int
    slots: list = field(default_factory=list)
    head: tuple = None
    freed: list = field(default_factory=list)
    passed: list = field(default_factory=list)
    reached: list = field(default_factory=list)


@dataclass
class Group:
    slots: list
    passed: list
    freed: list
    desc_err: bool
    error: bool = False
    error_only: bool = False

    def poisoned(self):
        return any(slot.poison for slot in self.slots)


def throughput_bound(window):
    return 5.0 + 0.1875 * (window - WINDOW_MIN)


def ring_position(seq, byte):
    return ((seq & 1) << 5) | byte


def head_step(head, held, window, limit):
    """One head advance by the instruction-stream rules 1 to 4.

    head is (chunk, offset), with offset None while the chunk's first valid byte is
    not known yet. held(chunk) returns the Chunk when its mark half holds it, else None.
    """
    head_seq, offset = head
    chunk = held(head_seq)
    if chunk is None:
        return Step(RULE_WAIT)
    if offset is None:
        offset = chunk.first

    # Rule 1: nothing valid left in the head chunk
    if offset > chunk.last:
        return Step(1, head=(head_seq + 1, None), freed=[head_seq])

    # Window positions in ring order, cut at the end of the next chunk
    following = held(head_seq + 1)
    positions = []
    for i in range(window):
        q = offset + i
        if q < CHUNK_BYTES:
            positions.append((head_seq, q, chunk))
        elif q < 2 * CHUNK_BYTES:
            positions.append((head_seq + 1, q - CHUNK_BYTES, following))
        else:
            break
    valid = [c is not None and c.valid(j) for (_, j, c) in positions]
    ends = [i for i, (_, j, c) in enumerate(positions) if valid[i] and c.end[j]]

    # Rule 2: one slot per valid end mark, up to the slot limit
    if ends:
        count = min(SLOTS, limit, len(ends))
        slots = []
        previous_end = -1
        for k in range(count):
            end = ends[k]
            start = None
            for i in range(previous_end + 1, end + 1):
                seq, j, c = positions[i]
                if valid[i] and c.start[j]:
                    start = i
                    break
            if start is None:
                first_byte = previous_end + 1
                length = 0
            else:
                first_byte = start
                length = end - start + 1
                if length > SLOT_BYTES:
                    length = 0
            seq, j, c = positions[first_byte]
            end_seq, end_byte, end_chunk = positions[end]
            brvalid = end_chunk.brvalid and end_byte == end_chunk.last
            span = [positions[i][:2] for i in range(first_byte, first_byte + length)]
            slots.append(Slot(ring_position(seq, j), length, span, brvalid,
                              end_chunk.brtag if brvalid else 0, end_seq))
            previous_end = end
        last_end = ends[count - 1]
        end_seq, end_byte, end_chunk = positions[last_end]
        if end_byte + 1 <= end_chunk.last:
            new_head = (end_seq, end_byte + 1)
        else:
            new_head = (end_seq + 1, None)
        passed = [positions[i][:2] for i in range(last_end + 1) if valid[i]]
        return Step(2, slots, new_head, list(range(head_seq, new_head[0])), passed)

    # Rule 3: no end mark in a fully decided window. The slot comes from the head chunk and, when
    # the window reaches the next chunk, from that chunk too, whose descriptor decides which of
    # its end marks count.
    if all(c is not None for (_, _, c) in positions):
        slot = Slot(ring_position(head_seq, offset), 0, [], False, 0, head_seq)
        passed = [(head_seq, j) for j in range(offset, chunk.last + 1)]
        reached = sorted({seq for (seq, _, _) in positions} - {head_seq})
        return Step(3, [slot], (head_seq + 1, None), [head_seq], passed, reached)

    # Rule 4: wait for the next chunk
    return Step(RULE_WAIT)


def reference_stream(chunks, window, limit=SLOTS):
    """Timing-independent slot stream: every chunk of the list counts as held."""
    def held(seq):
        return chunks[seq] if seq < len(chunks) else None

    head = (0, None)
    stream = []
    while True:
        step = head_step(head, held, window, limit)
        if step.rule == RULE_WAIT:
            return stream, head
        for slot in step.slots:
            slot.data = bytes(chunks[s].data[j] for (s, j) in slot.span)
        stream.extend(step.slots)
        head = step.head


class ScheduledSource:
    """Chunks presented at given cycles, without credit accounting."""

    def __init__(self, timed_chunks):
        self.by_cycle = {}
        for cycle, chunk in timed_chunks:
            if cycle in self.by_cycle:
                raise ValueError(f"two chunks presented in cycle {cycle}")
            self.by_cycle[cycle] = chunk
        self.presented = []

    def present(self, cycle, credit):
        chunk = self.by_cycle.get(cycle)
        if chunk is not None:
            self.presented.append(cycle)
        return chunk


class CreditSource:
    """Predecode: sends whenever it holds a credit, and counts chk_credit at each edge."""

    def __init__(self, chunks):
        self.chunks = chunks
        self.credits = 0
        self.presented = []

    def present(self, cycle, credit):
        chunk = None
        if self.credits > 0:
            chunk = next(self.chunks, None)
            if chunk is not None:
                self.credits -= 1
                self.presented.append(cycle)
        if credit:
            self.credits += 1
        return chunk


class ModelError(Exception):
    pass


class ReadSide:
    """Read side and credit counter, one call of tick() per core cycle.

    Cycle 0 is the first cycle in which the synchronized core reset is low. Values
    named here are those held during the current cycle; tick() computes the values
    for the next cycle, that is the registers' loads at the edge that ends it.
    """

    def __init__(self, window, slot_limit=SLOTS, limit_from=0, hold=True, poison_rule="spec"):
        if not WINDOW_MIN <= window <= WINDOW_MAX:
            raise ValueError(f"WINDOW_BYTES {window} outside {WINDOW_MIN}..{WINDOW_MAX}")
        self.window = window
        self.slot_limit = slot_limit
        self.limit_from = limit_from
        self.hold_enabled = hold
        self.poison_rule = poison_rule

        # Write side
        self.store = {}
        self.written_edge = {}
        self.in_reg = None
        self.write_seq = 0
        self.freed_total = 0

        # Banks and window halves, indexed by chunk parity
        self.rd_ptr = [0, 1]
        self.rd_data = [None, None]
        self.mark = [None, None]
        self.byte = [None, None]
        self.byte_due = [False, False]
        self.hold = [None, None]
        self.hold_pending = [False, False]

        # Head loop and compaction pipeline
        self.head = (0, None)
        self.sc = None
        self.x1 = None
        self.x2 = None
        self.out = None
        self.mchk = False

        # Credits
        self.pending = ENTRIES
        self.chk_credit = False
        self.free_count = 0

        # Records
        self.transfers = []
        self.error_only = []
        self.mchk_cycles = []
        self.rule_count = {1: 0, 2: 0, 3: 0, RULE_WAIT: 0}
        self.two_seam_steps = 0

    def held(self, seq):
        if self.mark[seq & 1] == seq:
            return self.store[seq]
        return None

    def limit(self, cycle):
        return self.slot_limit if cycle >= self.limit_from else 1

    def byte_chunk(self, seq, byte, cycle):
        """The chunk that a slot byte comes from, checked against the byte half."""
        if self.byte[seq & 1] != seq:
            raise ModelError(f"cycle {cycle}: byte half {seq & 1} holds chunk "
                             f"{self.byte[seq & 1]}, X1 needs chunk {seq} byte {byte}")
        return self.store[seq]

    def ring_error(self, ring_offset):
        """Error flag of a ring byte as the byte halves hold it (None: never loaded)."""
        half = self.byte[ring_offset >> 5]
        if half is None:
            return None
        return self.store[half].byte_err[ring_offset & 31]

    def compact_x1(self, group, cycle):
        for slot in group.slots:
            chunks = [self.byte_chunk(s, j, cycle) for (s, j) in slot.span]
            slot.data = bytes(c.data[j] for c, (s, j) in zip(chunks, slot.span))
            slot.poison = any(c.byte_err[j] for c, (s, j) in zip(chunks, slot.span))
            if slot.length == 0 and self.poison_rule == "all-bytes":
                flags = [self.ring_error((slot.ring_offset + t) % RING_BYTES)
                         for t in range(SLOT_BYTES)]
                slot.poison = None if None in flags else any(flags)
            # Descriptor checks of the chunks of bytes 0..len-1 and of the end mark's chunk
            sources = {s for (s, j) in slot.span} | {slot.end_seq}
            if any(self.byte_chunk(s, 0, cycle).desc_err for s in sources):
                slot.poison = True
        passed_err = any(self.byte_chunk(s, j, cycle).byte_err[j] for (s, j) in group.passed)
        group.error = passed_err or group.desc_err
        if group.error and not group.poisoned():
            if group.slots:
                group.slots[0].poison = True
            else:
                group.error_only = True
        if not group.slots and not group.error_only:
            return None
        return group

    def tick(self, cycle, chunk_in, ready):
        out = self.out
        has_slots = out is not None and len(out.slots) > 0
        stall = has_slots and not ready
        transfer = has_slots and ready
        if transfer:
            self.transfers.append((cycle, out))
        if self.mchk:
            self.mchk_cycles.append(cycle)
        mchk_next = (transfer and bool(out.poisoned())) or (out is not None and out.error_only)
        if out is not None and out.error_only:
            self.error_only.append((cycle, out))

        # Write side: IN then WR, never stalled
        if self.in_reg is not None:
            seq = self.write_seq
            if seq - self.freed_total >= ENTRIES:
                raise ModelError(f"cycle {cycle}: chunk {seq} written with no free entry")
            self.store[seq] = self.in_reg
            self.written_edge[seq] = cycle
            self.write_seq += 1
        in_reg_next = chunk_in

        # Bank read at this edge: a word written at the same edge reads as unknown
        rd_data_next = []
        for b in range(2):
            seq = self.rd_ptr[b]
            ok = seq in self.written_edge and self.written_edge[seq] < cycle
            rd_data_next.append(seq if ok else None)

        # Head loop
        freed = []
        step = None
        head_next = self.head
        if not stall:
            step = head_step(self.head, self.held, self.window, self.limit(cycle))
            self.rule_count[step.rule] += 1
            if step.rule != RULE_WAIT:
                head_next = step.head
                freed = step.freed
                if len(freed) == 2:
                    self.two_seam_steps += 1

        # Mark halves, read addresses, byte halves and hold registers
        mark_next = list(self.mark)
        rd_ptr_next = list(self.rd_ptr)
        byte_next = list(self.byte)
        byte_due_next = list(self.byte_due)
        hold_next = list(self.hold)
        hold_pending_next = list(self.hold_pending)
        for b in range(2):
            freeing = self.mark[b] is not None and self.mark[b] in freed
            free = self.mark[b] is None or freeing
            arrived = self.rd_data[b] is not None and self.rd_data[b] == self.rd_ptr[b]
            load = not stall and free and arrived
            if load:
                mark_next[b] = self.rd_ptr[b]
                rd_ptr_next[b] = self.rd_ptr[b] + 2
            elif freeing:
                mark_next[b] = None

            if self.hold_enabled:
                if stall:
                    if self.byte_due[b]:
                        hold_next[b] = self.rd_data[b]
                        hold_pending_next[b] = True
                    byte_due_next[b] = False
                else:
                    if self.byte_due[b]:
                        byte_next[b] = self.rd_data[b]
                    elif self.hold_pending[b]:
                        byte_next[b] = self.hold[b]
                        hold_pending_next[b] = False
                    byte_due_next[b] = load
            else:
                # Registered enable only, held by the stall: no hold register
                if not stall:
                    if self.byte_due[b]:
                        byte_next[b] = self.rd_data[b]
                    byte_due_next[b] = load

        # SC, X1, X2, OUT
        if not stall:
            sc_next = None
            if step is not None and step.rule != RULE_WAIT:
                desc_err = any(self.store[s].desc_err for s in step.freed + step.reached)
                sc_next = Group(step.slots, step.passed, step.freed, desc_err)
            x1_next = self.compact_x1(self.sc, cycle) if self.sc is not None else None
            self.out = self.x2
            self.x2 = self.x1
            self.x1 = x1_next
            self.sc = sc_next
        self.mchk = mchk_next

        # Credits: grants start CREDIT_DELAY cycles after the reset ends
        grant = cycle >= CREDIT_DELAY - 1 and self.pending > 0
        self.pending = self.pending - int(grant) + self.free_count
        self.chk_credit = grant
        self.free_count = len(freed)
        self.freed_total += len(freed)

        self.in_reg = in_reg_next
        self.rd_data = rd_data_next
        self.head = head_next
        self.mark = mark_next
        self.rd_ptr = rd_ptr_next
        self.byte = byte_next
        self.byte_due = byte_due_next
        self.hold = hold_next
        self.hold_pending = hold_pending_next

    def run(self, source, cycles, ready=lambda cycle: True):
        for cycle in range(cycles):
            chunk = source.present(cycle, self.chk_credit)
            self.tick(cycle, chunk, ready(cycle))
        return self

    def stream(self):
        return [slot for (_, group) in self.transfers for slot in group.slots]


def sustained_chunks(seed):
    """Full chunks of 2- to 6-byte instructions (uniform), marks consistent."""
    rng = random.Random(seed)
    remaining = 0
    while True:
        start = [False] * CHUNK_BYTES
        end = [False] * CHUNK_BYTES
        for j in range(CHUNK_BYTES):
            if remaining == 0:
                remaining = rng.randint(2, 6)
                start[j] = True
            remaining -= 1
            end[j] = remaining == 0
        yield Chunk(rng.randbytes(CHUNK_BYTES), start, end)


def sustained_ipc(window, cycles=TABLE_CYCLES, seed=SEED):
    model = ReadSide(window)
    model.run(CreditSource(sustained_chunks(seed)), WARMUP_CYCLES + cycles)
    delivered = sum(len(group.slots) for (cycle, group) in model.transfers
                    if cycle >= WARMUP_CYCLES)
    return delivered / cycles, model


def print_table(cycles, seed, detail):
    header = f"{'W':>3} {'bound':>6} {'model IPC':>10} {'margin':>7}"
    if detail:
        header += f" {'two-seam steps':>15} {'loop waits':>11}"
    print(f"sustained workload, seed {seed}, {cycles} cycles after {WARMUP_CYCLES} of warm-up")
    print(header)
    for window in range(WINDOW_MIN, WINDOW_MAX + 1):
        ipc, model = sustained_ipc(window, cycles, seed)
        bound = throughput_bound(window)
        line = f"{window:>3} {bound:>6.3f} {ipc:>10.3f} {ipc - bound:>+7.3f}"
        if detail:
            line += f" {model.two_seam_steps:>15} {model.rule_count[RULE_WAIT]:>11}"
        print(line)


# Chunk construction for hand-worked cases

def make_chunk(lengths, first=0, last=CHUNK_BYTES - 1, brtag=0, brvalid=False,
               offset=None, lead_end=None, tag=0, extra_start=(), extra_end=(),
               clear_start=(), byte_err=(), desc_err=False):
    """A chunk whose instructions, from byte `offset` (default `first`), have the given lengths.

    lead_end marks an end at that byte for an instruction begun in the previous chunk.
    Data byte j is tag * 32 + j, so every byte of a case is distinct.
    """
    start = [False] * CHUNK_BYTES
    end = [False] * CHUNK_BYTES
    position = first if offset is None else offset
    if lead_end is not None:
        end[lead_end] = True
    for length in lengths:
        if position < CHUNK_BYTES:
            start[position] = True
        stop = position + length - 1
        if stop < CHUNK_BYTES:
            end[stop] = True
        position += length
    for j in extra_start:
        start[j] = True
    for j in extra_end:
        end[j] = True
    for j in clear_start:
        start[j] = False
    errors = [j in byte_err for j in range(CHUNK_BYTES)]
    data = bytes((tag * 32 + j) & 0xFF for j in range(CHUNK_BYTES))
    return Chunk(data, start, end, first, last, brtag, brvalid, errors, desc_err)


def back_to_back(chunks, first_cycle=0):
    return ScheduledSource([(first_cycle + i, c) for i, c in enumerate(chunks)])


def groups(model):
    """Transfers as (cycle, [slot lengths]) for comparison with hand-worked figures."""
    return [(cycle, [slot.length for slot in group.slots]) for (cycle, group) in model.transfers]


def case_latency():
    chunks = [make_chunk([4] * 8)]
    model = ReadSide(32).run(back_to_back(chunks), 20)
    return groups(model), [(8, [4] * 8)]


def case_branch():
    chunks = [
        make_chunk([3, 4, 4], last=10, brvalid=True, brtag=0x5A, extra_start=[12], extra_end=[15]),
        make_chunk([4, 5, 3, 6, 2, 4], first=8, tag=1, extra_end=[3]),
        make_chunk([4] * 8, tag=2),
    ]
    model = ReadSide(32).run(back_to_back(chunks), 20)
    branch = [(c, [(s.length, s.brvalid, s.brtag) for s in g.slots])
              for (c, g) in model.transfers][0]
    got = groups(model) + [("branch slot", branch[1][2])]
    expected = [(8, [3, 4, 4]), (9, [4, 5, 3, 6, 2, 4]), (10, [4] * 8),
                ("branch slot", (4, True, 0x5A))]
    reference, _ = reference_stream(chunks, 32)
    if [s.key() for s in reference] != [s.key() for s in model.stream()]:
        got.append("stream differs from the reference")
    return got, expected


def case_two_seams():
    chunks = [
        make_chunk([6, 6, 6, 6, 4, 6]),
        make_chunk([4, 4], last=9, brvalid=True, brtag=0x33, offset=2, lead_end=1, tag=1),
        make_chunk([4] * 7, first=4, tag=2),
    ]
    model = ReadSide(32).run(back_to_back(chunks), 20)
    got = groups(model) + [("two-seam steps", model.two_seam_steps),
                           ("seam slot offset", model.transfers[1][1].slots[0].ring_offset)]
    expected = [(8, [6, 6, 6, 6, 4]), (9, [6, 4, 4]), (10, [4] * 7),
                ("two-seam steps", 1), ("seam slot offset", 28)]
    return got, expected


def case_empty_chunk():
    chunks = [
        make_chunk([4] * 8),
        make_chunk([], first=5, last=4, tag=1, desc_err=True),
        make_chunk([4] * 8, tag=2),
    ]
    model = ReadSide(32).run(back_to_back(chunks), 20)
    got = groups(model) + [("error-only group at OUT", [c for (c, g) in model.error_only]),
                           ("mchk_err", model.mchk_cycles)]
    expected = [(8, [4] * 8), (10, [4] * 8), ("error-only group at OUT", [9]), ("mchk_err", [10])]
    return got, expected


def case_malformed():
    chunks = [
        make_chunk([4], extra_end=[7, 24, 27, 31], extra_start=[8, 25, 28]),
        make_chunk([], tag=1, extra_start=[0]),
        make_chunk([4] * 8, tag=2),
    ]
    model = ReadSide(32).run(back_to_back(chunks), 20)
    offsets = [s.ring_offset for s in model.transfers[0][1].slots]
    got = groups(model) + [("ring offsets", offsets),
                           ("rule 3 offset", model.transfers[1][1].slots[0].ring_offset)]
    expected = [(8, [4, 0, 0, 3, 4]), (9, [0]), (10, [4] * 8),
                ("ring offsets", [0, 4, 8, 25, 28]), ("rule 3 offset", 32)]
    return got, expected


def case_rule3_next_descriptor():
    """W 36: a rule 3 slot whose window reaches a chunk left without a valid byte by its descriptor."""
    chunks = [
        make_chunk([4] * 7 + [8]),
        make_chunk([4, 4, 4], first=16, last=15, offset=4, lead_end=3, tag=1, desc_err=True),
        make_chunk([4] * 8, tag=2),
    ]
    model = ReadSide(36).run(back_to_back(chunks), 20)
    poison = [[s.poison for s in g.slots] for (c, g) in model.transfers]
    got = groups(model) + [("poison", poison),
                           ("error-only group at OUT", [c for (c, g) in model.error_only]),
                           ("mchk_err", model.mchk_cycles)]
    expected = [(8, [4] * 7), (9, [0]), (11, [4] * 8),
                ("poison", [[False] * 7, [True], [False] * 8]),
                ("error-only group at OUT", [10]), ("mchk_err", [10, 11])]
    return got, expected


def case_slot_limit():
    chunks = [make_chunk([4] * 8)]
    model = ReadSide(32, slot_limit=3).run(back_to_back(chunks), 20)
    return groups(model), [(8, [4, 4, 4]), (9, [4, 4, 4]), (10, [4, 4])]


def case_descriptor_poison():
    """first 16 stored as 0 under SLOT_LIMIT 2: every slot of the chunk is poisoned."""
    chunks = [
        make_chunk([4] * 8, first=0, desc_err=True),
        make_chunk([4] * 8, tag=1),
    ]
    model = ReadSide(32, slot_limit=2).run(back_to_back(chunks), 24)
    poison = [[s.poison for s in g.slots] for (c, g) in model.transfers]
    got = groups(model) + [("poison", poison), ("mchk_err", model.mchk_cycles)]
    expected = [(c, [4, 4]) for c in range(8, 16)]
    expected += [("poison", [[True, True]] * 4 + [[False, False]] * 4),
                 ("mchk_err", [9, 10, 11, 12])]
    return got, expected


def case_poison():
    chunks = [make_chunk([4] * 8, byte_err=[5])]
    model = ReadSide(32).run(back_to_back(chunks), 20, ready=lambda c: c != 8)
    poison = [s.poison for s in model.transfers[0][1].slots]
    got = groups(model) + [("poison", poison), ("mchk_err", model.mchk_cycles)]
    expected = [(9, [4] * 8), ("poison", [False, True] + [False] * 6), ("mchk_err", [10])]
    return got, expected


def case_half_not_ready():
    """W 40, 8 valid bytes per chunk, queue filled behind a stall: two seams, then a wait."""
    chunks = [make_chunk([4, 4], first=24, tag=i) for i in range(40)]
    model = ReadSide(40).run(back_to_back(chunks), 82, ready=lambda c: c >= 60)
    got = [g for g in groups(model) if g[0] >= 65]
    return got, [(c, [4] * 4) for c in range(65, 82, 2)]


def case_invalid_positions():
    """W 24, chunks that each end in a taken branch to byte 20 of the next."""
    chunks = [make_chunk([4, 4, 4], first=20, brvalid=True, brtag=i, tag=i) for i in range(6)]
    model = ReadSide(24).run(back_to_back(chunks), 20)
    return groups(model), [(c, [4, 4, 4]) for c in range(8, 14)]


def stall_variants(hold):
    """One-cycle stalls at every phase of a streaming run, each against the reference."""
    failures = []
    generator = sustained_chunks(SEED)
    chunks = [next(generator) for _ in range(24)]
    reference, _ = reference_stream(chunks, 32)
    for stalled in range(8, 40):
        model = ReadSide(32, hold=hold)
        try:
            model.run(back_to_back(chunks), 80, ready=lambda c, s=stalled: c != s)
        except ModelError as error:
            failures.append(f"stall in cycle {stalled}: {error}")
            continue
        if [s.key() for s in model.stream()] != [s.key() for s in reference]:
            failures.append(f"stall in cycle {stalled}: slot stream differs")
    return failures


def case_stalls():
    return stall_variants(hold=True), []


def case_stalls_without_hold():
    """The byte-half check must catch the scheme without hold registers."""
    return bool(stall_variants(hold=False)), True


def case_sustained_reference():
    """Cycle model against the reference on a sustained run with random stalls, W 24 and 40."""
    mismatches = []
    for window in (24, 40):
        rng = random.Random(SEED)
        stalls = {c for c in range(3000) if rng.random() < 0.3}
        model = ReadSide(window)
        source = CreditSource(sustained_chunks(SEED))
        model.run(source, 3000, ready=lambda c: c not in stalls)
        generator = sustained_chunks(SEED)
        chunks = [next(generator) for _ in range(len(source.presented))]
        reference, _ = reference_stream(chunks, window)
        got = [s.key() for s in model.stream()]
        if [s.key() for s in reference[:len(got)]] != got or len(got) < 1000:
            mismatches.append(window)
    return mismatches, []


def case_first_credit():
    model = ReadSide(32)
    credits = []
    for cycle in range(12):
        credits.append(int(model.chk_credit))
        model.tick(cycle, None, True)
    return credits, [0] * CREDIT_DELAY + [1] * 4


SELFTESTS = [
    ("latency from an empty queue", case_latency),
    ("taken branch with a partial chunk", case_branch),
    ("head crosses two seams in one step", case_two_seams),
    ("empty chunk with a descriptor error", case_empty_chunk),
    ("malformed marks", case_malformed),
    ("slot limit 3", case_slot_limit),
    ("rule 3 slot and the next chunk's descriptor", case_rule3_next_descriptor),
    ("poisoned slot and a stall", case_poison),
    ("descriptor error in every group of its chunk", case_descriptor_poison),
    ("wait for a half that is not ready", case_half_not_ready),
    ("invalid bytes occupy window positions", case_invalid_positions),
    ("one-cycle stalls at every phase", case_stalls),
    ("byte-half check without hold registers", case_stalls_without_hold),
    ("sustained run against the reference", case_sustained_reference),
    ("first credit after reset", case_first_credit),
]


def selftest():
    failed = 0
    for name, case in SELFTESTS:
        got, expected = case()
        if got == expected:
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name}\n  expected {expected}\n  got      {got}")
    print(f"{len(SELFTESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


def poison_timing():
    """Poison of a malformed slot under both rules, with the next chunk early and late."""
    malformed = dict(tag=2, clear_start=[20])
    after_error = [
        make_chunk([4] * 8),
        make_chunk([4] * 8, tag=1, byte_err=[2]),
        make_chunk([2] * 8 + [4] * 4, **malformed),
        make_chunk([4] * 8, tag=3),
    ]
    after_reset = [make_chunk([2] * 8 + [4] * 4, **malformed), make_chunk([4] * 8, tag=3)]
    scenarios = [
        ("chunk 1 has an error at byte 2, chunk 3 sent in cycle 3", after_error, 3),
        ("chunk 1 has an error at byte 2, chunk 3 sent in cycle 30", after_error, 30),
        ("first chunk after reset, chunk 1 sent in cycle 30", after_reset, 30),
    ]
    print("the malformed slot covers ring bytes 20..34 of its chunk's pair "
          "(an end mark at byte 23 without a start)")
    print(f"{'case':<58} {'rule':<9} {'poison':<7} mchk_err pulses")
    for label, chunks, late in scenarios:
        timed = [(i, c) for i, c in enumerate(chunks[:-1])] + [(late, chunks[-1])]
        for rule in ("all-bytes", "spec"):
            model = ReadSide(32, poison_rule=rule).run(ScheduledSource(timed), late + 15)
            poison = [s.poison for (_, g) in model.transfers for s in g.slots if s.length == 0]
            shown = "unknown" if poison[0] is None else str(poison[0])
            print(f"{label:<58} {rule:<9} {shown:<7} {len(model.mchk_cycles)}")


def load_chunks(path):
    """Chunks and the cycles in which chk_valid presents them (default: back to back)."""
    with open(path) as handle:
        content = json.load(handle)
    timed = []
    for i, item in enumerate(content["chunks"]):
        data = bytes.fromhex(item.get("data", "00" * CHUNK_BYTES))
        start = [ch == "1" for ch in item["start"]]
        end = [ch == "1" for ch in item["end"]]
        errors = [j in item.get("byte_err", []) for j in range(CHUNK_BYTES)]
        chunk = Chunk(data, start, end, item.get("first", 0), item.get("last", CHUNK_BYTES - 1),
                      item.get("brtag", 0), bool(item.get("brvalid", 0)), errors,
                      bool(item.get("desc_err", 0)))
        timed.append((item.get("cycle", i), chunk))
    return timed


def print_stream(path, window, limit, limit_from, stalls, cycles):
    timed = load_chunks(path)
    model = ReadSide(window, slot_limit=limit, limit_from=limit_from)
    model.run(ScheduledSource(timed), cycles, ready=lambda c: c not in stalls)
    for cycle, group in model.transfers:
        for k, slot in enumerate(group.slots):
            print(f"cycle {cycle} slot {k} len {slot.length} offset {slot.ring_offset} "
                  f"brvalid {int(slot.brvalid)} brtag {slot.brtag:#04x} "
                  f"poison {int(bool(slot.poison))} bytes {slot.data.hex()}")
    for cycle in model.mchk_cycles:
        print(f"cycle {cycle} mchk_err")
    reference, head = reference_stream([c for (_, c) in timed], window, limit)
    print(f"reference: {len(reference)} slots, head left at chunk {head[0]}; "
          f"model: {len(model.stream())} slots")
    return 0 if [s.key() for s in reference] == [s.key() for s in model.stream()] else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="store_true",
                        help="sustained-workload throughput for every WINDOW_BYTES")
    parser.add_argument("--detail", action="store_true", help="add loop statistics to --table")
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--poison-timing", action="store_true",
                        help="poison of a malformed slot against chunk arrival time")
    parser.add_argument("--chunks", metavar="FILE",
                        help='print the slot stream of a chunk list: JSON {"chunks": [{"start", '
                             '"end" (32 characters 0 or 1, byte 0 first), "first", "last", '
                             '"data" (hex), "brtag", "brvalid", "byte_err" (byte list), '
                             '"desc_err", "cycle"}]}; the cycles ignore credits')
    parser.add_argument("--window", type=int, default=32)
    parser.add_argument("--slot-limit", type=int, default=SLOTS)
    parser.add_argument("--limit-from", type=int, default=0, metavar="CYCLE",
                        help="the core's slot limit is 1 before this cycle, as after a core reset")
    parser.add_argument("--stall", type=int, nargs="*", default=[], metavar="CYCLE",
                        help="cycles in which slot_ready is low (with --chunks)")
    parser.add_argument("--cycles", type=int, default=None)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if args.table:
        print_table(args.cycles or TABLE_CYCLES, args.seed, args.detail)
        return 0
    if args.poison_timing:
        poison_timing()
        return 0
    if args.chunks:
        return print_stream(args.chunks, args.window, args.slot_limit, args.limit_from,
                            set(args.stall), args.cycles or 200)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
