"""Reference model of llc_slice, cycle by cycle at the core ports and frame by frame on the ring."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

WORDS_PER_LINE = 8
WORD_MASK = (1 << 64) - 1
ENTRIES_PER_LINE = 16
ENTRY_MASK = (1 << 32) - 1
SLOT_COUNT = 16
LINES_PER_BANK = 512
QUEUE_DEPTH = 8
DRAIN_CYCLES = 16
CHAIN_LIMIT = 4
COUNTER_MAX = (1 << 32) - 1
REUSE_MAX = (1 << 16) - 1
SAMPLER_MASK = (1 << 27) - 1
FRAME_LENGTH = 11

OP_READ, OP_WRITE, OP_LOOKUP, OP_MISS = range(4)
FRAME_WRITE, FRAME_READ, FRAME_RESPONSE, FRAME_RESERVED = range(4)

REG_CTRL = 0x80
REG_EPOCH = 0x81
REG_INJECT = 0x82
REG_STATUS = 0x83
REG_SLOTS = 0x84
REG_REUSE = 0x85
REG_ERR_LOG = 0x86
COUNTERS = {
    0x88: "CNT_DATA_FIX",
    0x89: "CNT_DATA_ERR",
    0x8A: "CNT_WRITE_DROP",
    0x8B: "CNT_HINT_CONFLICT",
    0x8C: "CNT_QUEUE_DROP",
    0x8D: "CNT_META_ERR",
    0x8E: "CNT_PF_DROP",
    0x8F: "CNT_META_HIT",
}
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}
EPOCH_RESET = (16 << 32) | 0x010000
EPOCH_WRITABLE = (0xFF << 32) | 0xFFFFFF
RELEASES = ("1.1", "1.2")
READ_EVENT_DELAY = 2


# ECC outcome

@dataclass
class StoredLine:
    """A line as stored: its data and the bits flipped in each word's 72-bit codeword."""
    value: int
    flips: tuple = (0,) * WORDS_PER_LINE


def inject_flips(kind):
    """Flip mask of word 0 for an injection: 0 none, 1 single (bit 0), 2 double (bits 0 and 1)."""
    return ({0: 0, 1: 1, 2: 3}[kind],) + (0,) * (WORDS_PER_LINE - 1)


def ecc_read(stored):
    """Decode a stored line: (data, outcome) with outcome 'ok', 'fixed' or 'error'.

    A SEC-DED code corrects one flipped bit in a word and detects two. The data of an
    uncorrectable line, and everything about a line never written, is undefined (None).
    """
    if stored is None:
        return None, None
    counts = [bin(mask).count("1") for mask in stored.flips]
    if max(counts) > 2:
        return None, None
    if max(counts) == 2:
        return None, "error"
    return stored.value, "fixed" if max(counts) == 1 else "ok"


# Metadata entries

def make_entry(priority, tag, successor):
    return ((priority & 3) << 30) | ((tag & 0x3FF) << 20) | (successor & 0xFFFFF)


def entry_fields(entry):
    return entry >> 30, (entry >> 20) & 0x3FF, entry & 0xFFFFF


def pack_entries(entries):
    return sum((entry & ENTRY_MASK) << (32 * i) for i, entry in enumerate(entries))


def unpack_entries(value):
    return [(value >> (32 * i)) & ENTRY_MASK for i in range(ENTRIES_PER_LINE)]


def find_tag(entries, tag):
    for position, entry in enumerate(entries):
        if entry_fields(entry)[1] == tag:
            return position
    return None


def meta_lookup(entries, tag):
    """Lookup: (hit, successor, new entries or None when nothing is written)."""
    position = find_tag(entries, tag)
    if position is None:
        return False, 0, None
    successor = entry_fields(entries[position])[2]
    if position == 0:
        return True, successor, None
    moved = [entries[position]] + entries[:position] + entries[position + 1:]
    return True, successor, moved


def choose_victim(entries):
    empty = [i for i, entry in enumerate(entries) if entry_fields(entry)[1] == 0]
    if empty:
        return max(empty)
    lowest = min(entry_fields(entry)[0] for entry in entries)
    return max(i for i, entry in enumerate(entries) if entry_fields(entry)[0] == lowest)


def meta_update(entries, tag, successor, priority):
    """Update: (hit, new entries). The new entry always lands at position 0."""
    new_entry = make_entry(priority, tag, successor)
    position = find_tag(entries, tag)
    hit = position is not None
    if not hit:
        position = choose_victim(entries)
    return hit, [new_entry] + entries[:position] + entries[position + 1:]


# Trigger hash

def fold(address):
    return (address & 0xFFFFFF) ^ ((address >> 24) & 0xFFFF)


def trigger_fields(address):
    """(slot, line index, tag) of a trigger line address; the index is bank way * 256 + set."""
    folded = fold(address)
    slot = folded & 0xF
    index = (((folded >> 12) & 1) << 8) | ((folded >> 4) & 0xFF)
    tag = (folded >> 13) & 0x3FF
    return slot, index, tag or 1


def successor_address(trigger, low_bits):
    return (trigger & ~0xFFFFF) | (low_bits & 0xFFFFF)


# Slot table

class SlotTable:
    def __init__(self):
        self.bank = [None] * SLOT_COUNT

    def banks(self):
        return sorted({bank for bank in self.bank if bank is not None})

    def slots_of(self, bank):
        return [slot for slot in range(SLOT_COUNT) if self.bank[slot] == bank]

    def borrow(self, new_bank):
        held = {bank: len(self.slots_of(bank)) for bank in self.banks()}
        if not held:
            self.bank = [new_bank] * SLOT_COUNT
            return list(range(SLOT_COUNT))
        moved = []
        for _ in range(SLOT_COUNT // (len(held) + 1)):
            source = max(held, key=lambda bank: (held[bank], bank))
            slot = max(self.slots_of(source))
            self.bank[slot] = new_bank
            held[source] -= 1
            moved.append(slot)
        return moved

    def give_back(self, old_bank):
        moved = self.slots_of(old_bank)
        others = [bank for bank in self.banks() if bank != old_bank]
        if not others:
            self.bank = [None] * SLOT_COUNT
            return moved
        held = {bank: len(self.slots_of(bank)) for bank in others}
        for slot in moved:
            target = min(held, key=lambda bank: (held[bank], bank))
            self.bank[slot] = target
            held[target] += 1
        return moved

    def register(self):
        value = 0
        for slot, bank in enumerate(self.bank):
            if bank is not None:
                value |= (8 | bank) << (4 * slot)
        return value


# Core clock domain

@dataclass
class Command:
    op: int
    set: int = 0
    way: int = 0
    tag: int = 0
    data: int = 0
    addr: int = 0
    pc: int = 0


@dataclass
class MetaOp:
    kind: str
    trigger: int = 0
    successor: int = 0
    priority: int = 0
    depth: int = 1
    ready: int = 0
    bank: int = 0
    index: int = 0
    tag: int = 0


@dataclass
class Outputs:
    w_cmd_ready: bool = False
    e_rd_valid: bool = False
    e_rd_data: object = 0
    e_rd_tag: int = 0
    e_rd_err: object = False
    w_pf_valid: bool = False
    w_pf_addr: int = 0
    w_bank_req: bool = False
    w_bank_borrow: bool = False
    w_bank_id: int = 0


@dataclass
class Candidate:
    address: int
    visible: int


@dataclass
class Sampler:
    entries: dict = field(default_factory=dict)
    last_access: int = -2

    def take(self, edge):
        """A sampler is single-ported and takes one access every second cycle."""
        if edge - self.last_access < 2:
            return False
        self.last_access = edge
        return True


class LlcSlice:
    """The slice's core domain. Call step() once per clk edge; it returns the outputs after that edge."""

    def __init__(self, num_banks=8, ready_delay=1, release="1.2"):
        if num_banks not in (6, 8):
            raise ValueError("NUM_BANKS must be 6 or 8")
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.has_error_log = release != "1.1"
        self.num_banks = num_banks
        self.columns = num_banks // 2
        self.ready_delay = ready_delay
        self.storage = {}
        self.hints = [None] * 128
        self.now = -1
        self.reset()

    # Reset and state

    def reset(self):
        """State after the synchronized core reset; line data and the hint table are kept."""
        self.in_reset = True
        self.release_edge = None
        self.ready_next = False
        self.ctrl = 0
        self.epoch = EPOCH_RESET
        self.inject = 0
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.error_log = 0
        self.reuse = 0
        self.data_reuse = 0
        self.meta_reuse = 0
        self.epoch_count = 0
        self.data_sampler = Sampler()
        self.meta_sampler = Sampler()
        self.window = {}
        self.slots = SlotTable()
        self.borrowed = 0
        self.events = {}
        self.line_arrivals = set()
        self.hint_stage = None
        self.queue_stage = None
        self.train_fifo = deque()
        self.train_last_pop = -2
        self.train_read = None
        self.lookahead = deque()
        self.updates = deque()
        self.candidates = deque()
        self.bank_history = {}
        self.line_history = {}
        self.hint_port_edge = None
        self.transition = None
        self.epoch_decision = None
        self.req = False
        self.req_low_edge = -2
        self.protocol_errors = []
        self.issue_log = []
        self.out = Outputs()

    @property
    def max_banks(self):
        return self.num_banks // 2

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def schedule(self, edge, kind, item):
        self.events.setdefault(edge, []).append((kind, item))

    def column(self, bank):
        return self.columns - 1 - (bank >> 1)

    # Clock edge

    def step(self, cmd=None, pf_ready=False, bank_ack=False, reg=None, reset=False):
        """Advance one clk edge. reg is (write, address, data) for a register access taken at this edge."""
        self.now += 1
        edge = self.now
        if reset:
            self.reset()
            self.out = Outputs()
            return self.out, self.register_access(*reg) if reg is not None else None
        if self.in_reset:
            self.in_reset = False
            self.release_edge = edge

        previous = self.out
        answer = self.register_access(*reg) if reg is not None else None
        if reg is not None and reg[1] < 0x80:
            self.hint_port_edge = edge

        if pf_ready and previous.w_pf_valid:
            self.candidates.popleft()
        self._handshake(bank_ack, previous)
        returns = self._run_events(edge)
        self._queue_write(edge)
        self._hint_read(edge)
        self._take_command(cmd, edge)
        self._train(edge)
        self._issue(edge)
        self._control(edge)
        self._epoch(edge)
        self.out = self._outputs(edge, returns)
        return self.out, answer

    def run(self, cycles, **inputs):
        out = None
        for _ in range(cycles):
            out, _ = self.step(**inputs)
        return out

    # Borrow handshake and transitions

    def _handshake(self, bank_ack, previous):
        if not bank_ack:
            return
        if not previous.w_bank_req:
            return
        self.req = False
        self.req_low_edge = self.now
        if self.transition["borrow"]:
            self.transition["phase"] = "drain"
            self.transition["clear_from"] = self.now + DRAIN_CYCLES
        else:
            self.transition = None

    def _control(self, edge):
        if self.transition is None:
            wanted = None
            if not self.ctrl & 2:
                target = min((self.ctrl >> 2) & 7, self.max_banks)
                if self.borrowed < target:
                    wanted = True
                elif self.borrowed > target:
                    wanted = False
            elif self.epoch_decision is not None:
                wanted = self.epoch_decision
            self.epoch_decision = None
            if wanted is True:
                self._start_borrow(edge)
            elif wanted is False:
                self._start_return(edge)
            return

        phase = self.transition["phase"]
        if phase == "request" and not self.req and edge >= self.transition["request_from"]:
            if edge - self.req_low_edge >= 2:
                self.req = True
        elif phase == "clear" and self.transition["left"] == 0 and edge >= self.transition["last_clear"] + 5:
            self.slots.borrow(self.transition["bank"])
            self.borrowed += 1
            self.transition = None

    def _start_borrow(self, edge):
        self.transition = {"borrow": True, "bank": self.num_banks - 1 - self.borrowed,
                           "phase": "request", "request_from": edge, "left": LINES_PER_BANK}
        if edge - self.req_low_edge >= 2:
            self.req = True

    def _start_return(self, edge):
        bank = self.num_banks - self.borrowed
        self.slots.give_back(bank)
        self.borrowed -= 1
        self.transition = {"borrow": False, "bank": bank, "phase": "request",
                           "request_from": edge + DRAIN_CYCLES}

    def _epoch(self, edge):
        length = self.epoch & 0xFFFFFF
        if length == 0:
            return
        self.epoch_count += 1
        if self.epoch_count < length:
            return
        margin = (self.epoch >> 32) & 0xFF
        data, meta = self.data_reuse, self.meta_reuse
        self.reuse = (meta << 16) | data
        self.data_reuse = self.meta_reuse = self.epoch_count = 0
        if self.transition is not None:
            return
        if meta > data + margin and self.borrowed < self.max_banks:
            self.epoch_decision = True
        elif data > meta + margin and self.borrowed > 0:
            self.epoch_decision = False

    # Scheduled work: metadata reads, write-backs, responses and read returns

    def _run_events(self, edge):
        events = self.events.pop(edge, [])
        reading = {item.bank for kind, item in events if kind == "md_read"}
        writing = {item[0][0] for kind, item in events if kind == "md_write"}
        if reading & writing:
            raise ModelError(f"SRAM read and write-back of bank {min(reading & writing)} at edge {edge}")
        for phase in ("md_read", "md_write", "md_response", "read_event"):
            for kind, item in events:
                if kind == phase:
                    getattr(self, "_" + kind)(edge, item)
        self.line_arrivals = {(bank, at) for bank, at in self.line_arrivals if at >= edge - 2}
        return [item for kind, item in events if kind == "return"]

    def _md_read(self, edge, op):
        request_edge = edge - 1
        if (op.bank, request_edge) in self.line_arrivals:
            if op.kind == "lookup":
                self.schedule(edge + 3, "md_response", (op, False, 0))
            return
        key = (op.bank, op.index >> 8, op.index & 0xFF)
        value, outcome = ecc_read(self.storage.get(key))
        if outcome is None:
            raise ModelError(f"metadata read of an undefined line {key}")
        broken = outcome == "error"
        if broken:
            self.count("CNT_META_ERR")
            entries = [0] * ENTRIES_PER_LINE
        else:
            entries = unpack_entries(value)

        # An armed injection goes with the first update or entry move; the empty line written
        # after an uncorrectable error does not take it.
        changed = False
        if op.kind == "lookup":
            hit, successor, moved = meta_lookup(entries, op.tag)
            if moved is not None:
                entries, changed = moved, True
            self.schedule(edge + 3, "md_response", (op, hit, successor))
        else:
            hit, entries = meta_update(entries, op.tag, op.successor, op.priority)
            changed = True
            self.schedule(edge + 3, "md_response", (op, hit, 0))
        if changed or broken:
            self.schedule(edge + 3, "md_write", (key, entries, changed))

    def _md_write(self, edge, item):
        key, entries, injectable = item
        flips = (0,) * WORDS_PER_LINE
        if injectable and self.inject & 2:
            flips = inject_flips(2 if self.inject & 4 else 1)
            self.inject &= ~2
        self.storage[key] = StoredLine(pack_entries(entries), flips)

    def _md_response(self, edge, item):
        op, hit, successor = item
        if op.kind != "lookup":
            return
        if not hit:
            self._sample_lookup_miss(edge, op.trigger)
            return
        self.count("CNT_META_HIT")
        candidate = successor_address(op.trigger, successor)
        if len(self.candidates) < QUEUE_DEPTH:
            self.candidates.append(Candidate(candidate, edge + 1))
        else:
            self.count("CNT_PF_DROP")
        if op.depth < CHAIN_LIMIT:
            self._push_lookup(MetaOp("lookup", trigger=candidate, depth=op.depth + 1, ready=edge + 2))

    def _read_event(self, edge, item):
        outcome, tag = item
        if outcome == "fixed":
            self.count("CNT_DATA_FIX")
            return
        self.count("CNT_DATA_ERR")
        if not self.has_error_log:
            return
        if self.error_log & 1:
            self.error_log |= 2
        else:
            self.error_log = 1 | (tag << 8)

    # Command input

    def _take_command(self, cmd, edge):
        self.ready_next = self.release_edge is not None and edge - self.release_edge >= self.ready_delay
        if cmd is None:
            return
        if not self.out.w_cmd_ready:
            self.protocol_errors.append((edge, "command while w_cmd_ready is low"))
            return
        if cmd.op in (OP_READ, OP_WRITE):
            self._line_command(cmd, edge)
            return
        self.hint_stage = (edge + 1, cmd)
        if cmd.op == OP_MISS:
            self._sample_data(edge, cmd.addr)

    def _line_command(self, cmd, edge):
        bank, bank_way = cmd.way >> 1, cmd.way & 1
        latency = 4 + self.columns
        if bank >= self.num_banks:
            if cmd.op == OP_READ:
                self.schedule(edge + latency, "return", (0, cmd.tag, True))
            else:
                self.count("CNT_WRITE_DROP")
            return
        if self._bank_is_borrowed(bank):
            self.protocol_errors.append((edge, f"line command to borrowed bank {bank}"))
        self.line_arrivals.add((bank, edge + 1 + self.column(bank)))
        key = (bank, bank_way, cmd.set)
        if cmd.op == OP_WRITE:
            kind = 0
            if self.inject & 1:
                kind = 2 if self.inject & 4 else 1
                self.inject &= ~1
            self.storage[key] = StoredLine(cmd.data & ((1 << 512) - 1), inject_flips(kind))
            return
        data, outcome = ecc_read(self.storage.get(key))
        error = None if outcome is None else outcome == "error"
        self.schedule(edge + latency, "return", (data, cmd.tag, error))

        # The counters and the error log take a read two edges after it leaves east. A ring
        # access is executed before the events of its edge, so a clear at that edge leaves the
        # read counted and logged after it.
        if outcome in ("fixed", "error"):
            self.schedule(edge + latency + READ_EVENT_DELAY, "read_event", (outcome, cmd.tag))

    def _bank_is_borrowed(self, bank):
        if bank >= self.num_banks - self.borrowed:
            return True
        transition = self.transition
        if transition is None or transition["bank"] != bank:
            return False
        return not transition["borrow"] or transition["phase"] in ("drain", "clear")

    # Hint read, queues and training

    def _hint_read(self, edge):
        if self.hint_stage is None or self.hint_stage[0] != edge:
            return
        cmd = self.hint_stage[1]
        self.hint_stage = None
        if self.hint_port_edge == edge:
            self.count("CNT_HINT_CONFLICT")
            return
        priority = 1
        if self.ctrl & 1:
            word = self.hints[(cmd.pc >> 4) & 0x7F]
            if word is None:
                raise ModelError(f"hint of pc {cmd.pc:#06x} read before it was written")
            hint = (word >> (4 * (cmd.pc & 0xF))) & 0xF
            if not hint & 8:
                return
            priority = hint & 3
        self.queue_stage = (edge + 1, cmd, priority)

    def _queue_write(self, edge):
        if self.queue_stage is None or self.queue_stage[0] != edge:
            return
        _, cmd, priority = self.queue_stage
        self.queue_stage = None
        if self.borrowed == 0:
            self._sample_lookup_miss(edge, cmd.addr)
        else:
            self._push_lookup(MetaOp("lookup", trigger=cmd.addr, depth=1, ready=edge + 1))
        if cmd.op == OP_MISS:
            if len(self.train_fifo) < QUEUE_DEPTH:
                self.train_fifo.append((edge + 1, cmd.addr, cmd.pc, priority))
            else:
                self.count("CNT_QUEUE_DROP")

    def _push_lookup(self, op):
        if len(self.lookahead) < QUEUE_DEPTH:
            self.lookahead.append(op)
        else:
            self.count("CNT_QUEUE_DROP")

    def _train(self, edge):
        if self.train_read is not None:
            address, pc, priority, entry = self.train_read
            self.train_read = None
            self.window[pc & 0xFF] = (pc >> 8, address)
            if entry is not None and entry[0] == pc >> 8:
                previous = entry[1]
                if previous != address and previous >> 20 == address >> 20:
                    self._sample_update(edge, previous)
                    if self.borrowed > 0:
                        if len(self.updates) < QUEUE_DEPTH:
                            self.updates.append(MetaOp("update", trigger=previous, successor=address,
                                                       priority=priority, ready=edge + 1))
                        else:
                            self.count("CNT_QUEUE_DROP")

        if self.train_fifo and self.train_fifo[0][0] <= edge and edge - self.train_last_pop >= 2:
            _, address, pc, priority = self.train_fifo.popleft()
            self.train_last_pop = edge
            self.train_read = (address, pc, priority, self.window.get(pc & 0xFF))

    # Scheduler

    def bank_free(self, bank, index, edge):
        history = self.bank_history.get(bank, ())
        if edge - 1 in history or edge - 3 in history:
            return False
        return edge - 2 not in self.line_history.get((bank, index), ())

    def _record_issue(self, op, edge):
        self.issue_log.append((edge, op.kind, op.bank, op.index))
        self.bank_history.setdefault(op.bank, []).append(edge)
        self.bank_history[op.bank] = self.bank_history[op.bank][-2:]
        self.line_history.setdefault((op.bank, op.index), []).append(edge)
        self.line_history[(op.bank, op.index)] = self.line_history[(op.bank, op.index)][-1:]

    def _issue(self, edge):
        transition = self.transition
        if transition and transition["borrow"] and transition["phase"] in ("drain", "clear"):
            if edge >= transition["clear_from"] and transition["left"] > 0:
                transition["phase"] = "clear"
                index = LINES_PER_BANK - transition["left"]
                op = MetaOp("clear", bank=transition["bank"], index=index)
                if self.bank_free(op.bank, index, edge):
                    self._record_issue(op, edge)
                    transition["left"] -= 1
                    transition["last_clear"] = edge
                    key = (op.bank, index >> 8, index & 0xFF)
                    self.schedule(edge + 5, "md_write", (key, [0] * ENTRIES_PER_LINE, False))
                    return

        for queue in (self.lookahead, self.updates):
            if not queue or queue[0].ready > edge:
                continue
            op = queue[0]
            slot, op.index, op.tag = trigger_fields(op.trigger)
            bank = self.slots.bank[slot]
            if bank is None:
                queue.popleft()
                continue
            op.bank = bank
            if self.bank_free(bank, op.index, edge):
                queue.popleft()
                self._record_issue(op, edge)
                self.schedule(edge + 2, "md_read", op)
                return

    # Samplers

    def _sample_data(self, edge, address):
        if address & 3:
            return
        if not self.data_sampler.take(edge):
            return
        index = (address >> 2) & 0x3F
        tag = (address >> 8) & SAMPLER_MASK
        if self.data_sampler.entries.get(index) == tag:
            self.data_reuse = min(self.data_reuse + 1, REUSE_MAX)
        self.data_sampler.entries[index] = tag

    def _sample_lookup_miss(self, edge, trigger):
        if self.meta_sampler.take(edge):
            self.meta_sampler.entries[(fold(trigger) >> 4) & 0x3F] = trigger & SAMPLER_MASK

    def _sample_update(self, edge, trigger):
        if not self.meta_sampler.take(edge):
            return
        index = (fold(trigger) >> 4) & 0x3F
        if self.meta_sampler.entries.get(index) == trigger & SAMPLER_MASK:
            self.meta_reuse = min(self.meta_reuse + 1, REUSE_MAX)
            del self.meta_sampler.entries[index]

    # Outputs after an edge

    def _outputs(self, edge, returns):
        out = Outputs(w_cmd_ready=self.ready_next)
        if returns:
            out.e_rd_valid = True
            out.e_rd_data, out.e_rd_tag, out.e_rd_err = returns[0]
        if self.candidates and self.candidates[0].visible <= edge:
            out.w_pf_valid = True
            out.w_pf_addr = self.candidates[0].address
        if self.req:
            out.w_bank_req = True
            out.w_bank_borrow = self.transition["borrow"]
            out.w_bank_id = self.transition["bank"]
        return out

    # Registers

    def status(self):
        busy = 1 if self.transition is not None else 0
        return self.borrowed | (busy << 3) | (int(self.out.w_cmd_ready) << 4)

    def register_access(self, write, address, data=0):
        """A register access from the ring: (done, bad address, data for the response frame)."""
        data &= WORD_MASK
        if self.in_reset:
            return False, False, data
        if address < 0x80:
            if write:
                self.hints[address] = data
            return True, False, self.hints[address]
        if address in COUNTERS:
            name = COUNTERS[address]
            value = self.counters[name]
            if write:
                self.counters[name] = 0
            return True, False, value
        if address == REG_ERR_LOG and self.has_error_log:
            value = self.error_log
            if write:
                self.error_log = 0
            return True, False, value
        if address == REG_CTRL:
            if write:
                self.ctrl = data & 0x1F
            return True, False, self.ctrl
        if address == REG_EPOCH:
            if write:
                self.epoch = data & EPOCH_WRITABLE
                self.epoch_count = self.data_reuse = self.meta_reuse = 0
            return True, False, self.epoch
        if address == REG_INJECT:
            if write:
                self.inject = data & 7
            return True, False, self.inject
        readers = {REG_STATUS: self.status, REG_SLOTS: self.slots.register, REG_REUSE: lambda: self.reuse}
        if address in readers:
            return True, False, readers[address]()
        return False, True, data

    # Direct metadata access for tests and tools

    def meta_line(self, trigger):
        slot, index, tag = trigger_fields(trigger)
        bank = self.slots.bank[slot]
        if bank is None:
            return None, tag
        return (bank, index >> 8, index & 0xFF), tag

    def direct_update(self, trigger, successor, priority=1):
        key, tag = self.meta_line(trigger)
        value, outcome = ecc_read(self.storage[key])
        entries = [0] * ENTRIES_PER_LINE if outcome == "error" else unpack_entries(value)
        self.storage[key] = StoredLine(pack_entries(meta_update(entries, tag, successor, priority)[1]))

    def direct_lookup(self, trigger):
        """Successor address found for a trigger, or None; the line is left as it is."""
        key, tag = self.meta_line(trigger)
        if key is None:
            return None
        value, outcome = ecc_read(self.storage[key])
        if outcome == "error":
            return None
        hit, successor, _ = meta_lookup(unpack_entries(value), tag)
        return successor_address(trigger, successor) if hit else None


class ModelError(Exception):
    pass


class TagPipeline:
    """A well-behaved tag pipeline for the borrow handshake: it takes a request only after it has
    seen w_bank_req low since its last acknowledge, and acknowledges after a fixed delay."""

    def __init__(self, delay=1):
        self.delay = delay
        self.seen_low = True
        self.wait = None

    def ack(self, out):
        """w_bank_ack for the next edge, from the outputs after the last one."""
        if self.wait is not None:
            self.wait -= 1
            if self.wait == 0:
                self.wait = None
                self.seen_low = False
                return True
            return False
        if not out.w_bank_req:
            self.seen_low = True
        elif self.seen_low:
            self.wait = self.delay
        return False


def bring_up(num_banks=8, banks=0, hint_enable=False):
    """A slice after reset with the given number of banks borrowed and no transition left."""
    model = LlcSlice(num_banks)
    model.step(reset=True)
    model.step(reg=(True, REG_CTRL, (banks << 2) | int(hint_enable)))
    tag_pipeline = TagPipeline()
    while model.borrowed != banks or model.transition is not None:
        model.step(bank_ack=tag_pipeline.ack(model.out))
        if model.now > 2000 * (banks + 1):
            raise ModelError("borrow did not complete")
    return model


# Ring stop

def make_frame(kind, hop, address, data=0, status=0):
    return [(kind << 6) | (hop & 0x3F), address & 0xFF] + [(data >> (8 * i)) & 0xFF for i in range(8)] + [status]


def parse_frame(frame):
    if len(frame) != FRAME_LENGTH:
        raise ValueError(f"frame of {len(frame)} bytes")
    return {
        "type": frame[0] >> 6,
        "hop": frame[0] & 0x3F,
        "address": frame[1],
        "data": sum(byte << (8 * i) for i, byte in enumerate(frame[2:10])),
        "done": bool(frame[10] & 1),
        "bad": bool(frame[10] & 2),
    }


def split_runs(stream):
    """Runs of valid bytes in a ring stream given as (valid, byte) pairs."""
    runs, run = [], []
    for valid, byte in stream:
        if valid:
            run.append(byte)
        elif run:
            runs.append(run)
            run = []
    if run:
        runs.append(run)
    return runs


class RingStop:
    """The ring stop, one call of clock() per ring_clk edge; the core access is taken as instantaneous."""

    def __init__(self, core):
        self.core = core
        self.ring_reset()

    def ring_reset(self):
        self.armed = False
        self.run = []
        self.output = deque()

    def clock(self, valid, byte=0, reset=False):
        if reset:
            self.ring_reset()
            return False, 0
        sent = self.output.popleft() if self.output else None

        if not self.armed:
            self.armed = not valid
        elif valid:
            self.run.append(byte & 0xFF)
        elif self.run:
            if len(self.run) == FRAME_LENGTH:
                self.output.extend(self._forward(self.run) + [None])
            self.run = []

        if sent is None:
            return False, 0
        return True, sent

    def _forward(self, frame):
        kind, hop = frame[0] >> 6, frame[0] & 0x3F
        if kind not in (FRAME_WRITE, FRAME_READ):
            return list(frame)
        if hop != 0:
            return [(kind << 6) | (hop - 1)] + frame[1:]
        request = parse_frame(frame)
        done, bad, data = self.core.register_access(kind == FRAME_WRITE, request["address"], request["data"])
        if data is None:
            data = 0
        return make_frame(FRAME_RESPONSE, 0, request["address"], data, int(done) | (int(bad) << 1))


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hash_parser = commands.add_parser("hash", help="slot, bank way, set and tag of trigger line addresses")
    hash_parser.add_argument("address", nargs="+", type=lambda text: int(text, 16))
    slots_parser = commands.add_parser("slots", help="slot maps along a sequence of borrowed bank counts")
    slots_parser.add_argument("counts", nargs="+", type=int)
    slots_parser.add_argument("--banks", type=int, default=8)
    frame_parser = commands.add_parser("frame", help="decode an 11-byte ring frame given in hex bytes")
    frame_parser.add_argument("bytes", nargs="+", type=lambda text: int(text, 16))
    replay_parser = commands.add_parser("replay", help="replay a metadata vector file and check its candidates")
    replay_parser.add_argument("file")
    args = parser.parse_args(argv)

    if args.command == "hash":
        for address in args.address:
            slot, index, tag = trigger_fields(address)
            print(f"{address:010x} fold {fold(address):06x} slot {slot} way {index >> 8} "
                  f"set {index & 0xFF} tag {tag:#05x}")
    elif args.command == "slots":
        table = SlotTable()
        for previous, count in zip([0] + args.counts, args.counts):
            if count == previous + 1:
                table.borrow(args.banks - count)
            elif count == previous - 1:
                table.give_back(args.banks - previous)
            elif count != previous:
                parser.error("bank counts change by one at a time")
            print(f"K={count} " + " ".join("-" if bank is None else str(bank) for bank in table.bank))
    elif args.command == "frame":
        print(parse_frame(args.bytes))
    elif args.command == "replay":
        import gen_vectors
        failures = gen_vectors.replay(args.file)
        for failure in failures:
            print(failure)
        print(f"{'FAIL' if failures else 'PASS'} {args.file}")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
