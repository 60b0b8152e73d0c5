"""Self-tests of the reference model."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors  # noqa: E402
from llc_model import (  # noqa: E402
    COUNTER_ADDRESS, FRAME_READ, ModelError, FRAME_RESERVED, FRAME_RESPONSE, FRAME_WRITE, OP_LOOKUP, OP_MISS,
    OP_READ, OP_WRITE, REG_CTRL, REG_EPOCH, REG_ERR_LOG, REG_INJECT, REG_REUSE, REG_SLOTS, REG_STATUS, Command,
    LlcSlice, RingStop, SlotTable, StoredLine, TagPipeline, bring_up, ecc_read, entry_fields, inject_flips, make_entry,
    make_frame, meta_lookup, meta_update, parse_frame, split_runs, trigger_fields, unpack_entries,
)

LINE = int.from_bytes(bytes(range(64)), "little")
WORD = (1 << 64) - 1


def fresh(num_banks=8, release="1.2"):
    model = LlcSlice(num_banks, release=release)
    model.step(reset=True)
    model.run(2)
    return model


def read_back(model, way, set_, tag=0x5A):
    model.step(cmd=Command(OP_READ, set=set_, way=way, tag=tag))
    start = model.now
    while True:
        out, _ = model.step()
        if out.e_rd_valid:
            return model.now - start, out


def present(model, op, address, pc, cycles=39):
    """Present an op 2 or 3 and collect (latency, candidate) until the next command slot."""
    model.step(cmd=Command(op, addr=address, pc=pc))
    start = model.now
    seen = []
    for _ in range(cycles):
        out, _ = model.step(pf_ready=True)
        if out.w_pf_valid:
            seen.append((model.now - start, out.w_pf_addr))
    return seen


# Line read and write

@pytest.mark.parametrize("num_banks", [6, 8])
def test_read_latency_and_data(num_banks):
    model = fresh(num_banks)
    model.step(cmd=Command(OP_WRITE, set=17, way=5, data=LINE))
    latency, out = read_back(model, 5, 17)
    assert latency == 4 + num_banks // 2
    assert out.e_rd_data == LINE and out.e_rd_tag == 0x5A and out.e_rd_err is False


def test_missing_way_at_six_banks():
    model = fresh(6)
    model.step(cmd=Command(OP_WRITE, set=3, way=13, data=LINE))
    assert model.counters["CNT_WRITE_DROP"] == 1
    latency, out = read_back(model, 13, 3, tag=0x77)
    assert latency == 7
    assert (out.e_rd_data, out.e_rd_tag, out.e_rd_err) == (0, 0x77, True)


def test_ecc_outcomes():
    assert ecc_read(StoredLine(LINE, inject_flips(1))) == (LINE, "fixed")
    assert ecc_read(StoredLine(LINE, inject_flips(2))) == (None, "error")
    assert ecc_read(StoredLine(LINE, (1, 2, 4, 8, 16, 32, 64, 128))) == (LINE, "fixed")
    assert ecc_read(None) == (None, None)


@pytest.mark.parametrize("double", [False, True])
def test_data_error_injection(double):
    model = fresh()
    model.step(reg=(True, REG_INJECT, 5 if double else 1))
    model.step(cmd=Command(OP_WRITE, set=9, way=2, data=LINE))
    assert model.inject == (4 if double else 0)
    model.step(cmd=Command(OP_WRITE, set=10, way=2, data=LINE))
    _, out = read_back(model, 2, 9)
    assert out.e_rd_err is double
    if not double:
        assert out.e_rd_data == LINE
    model.run(2)
    assert model.counters["CNT_DATA_ERR" if double else "CNT_DATA_FIX"] == 1
    _, out = read_back(model, 2, 10)
    assert out.e_rd_data == LINE and out.e_rd_err is False


# Metadata entries

def entries_of(*fields):
    return [make_entry(*f) for f in fields] + [0] * (16 - len(fields))


def test_replacement_takes_empty_entry_first():
    entries = entries_of((0, 5, 0x50), (3, 6, 0x60))
    hit, after = meta_update(entries, 9, 0x90, 1)
    assert not hit
    assert [entry_fields(e)[1] for e in after[:3]] == [9, 5, 6]
    assert after[3:] == [0] * 13


def test_replacement_takes_lowest_priority_then_least_recent():
    full = [make_entry(2 if i % 3 else 1, 100 + i, i) for i in range(16)]
    _, after = meta_update(full, 7, 0x70, 3)
    lowest = [i for i in range(16) if i % 3 == 0]
    tags = [entry_fields(e)[1] for e in after]
    assert tags[0] == 7 and 100 + max(lowest) not in tags
    assert all(100 + i in tags for i in range(16) if i != max(lowest))

    equal = [make_entry(1, 100 + i, i) for i in range(16)]
    _, after = meta_update(equal, 7, 0x70, 1)
    assert [entry_fields(e)[1] for e in after] == [7] + [100 + i for i in range(15)]


def test_level_zero_priority_is_kept_and_found():
    _, after = meta_update([0] * 16, 3, 0x33, 0)
    assert meta_lookup(after, 3)[:2] == (True, 0x33)


def test_update_rewrites_matching_entry():
    entries = entries_of((1, 4, 0x40), (1, 5, 0x50), (1, 6, 0x60))
    hit, after = meta_update(entries, 6, 0x66, 2)
    assert hit
    assert [entry_fields(e) for e in after[:3]] == [(2, 6, 0x66), (1, 4, 0x40), (1, 5, 0x50)]


def test_lookup_moves_to_front():
    entries = entries_of((1, 4, 0x40), (2, 5, 0x50), (3, 6, 0x60))
    hit, successor, moved = meta_lookup(entries, 6)
    assert (hit, successor) == (True, 0x60)
    assert [entry_fields(e) for e in moved[:3]] == [(3, 6, 0x60), (1, 4, 0x40), (2, 5, 0x50)]
    assert meta_lookup(entries, 4) == (True, 0x40, None)
    assert meta_lookup(entries, 9) == (False, 0, None)


def test_hash_fields():
    address = 0xAB_CDEF_1234
    folded = 0xEF1234 ^ 0xABCD
    slot, index, tag = trigger_fields(address)
    assert slot == folded & 15 and index == (((folded >> 12) & 1) << 8 | (folded >> 4) & 0xFF)
    assert tag == (folded >> 13) & 0x3FF
    assert trigger_fields(0)[2] == 1


# Slot table

SLOT_MAPS = {
    1: [7] * 16,
    2: [7] * 8 + [6] * 8,
    3: [7, 7, 7, 7, 7, 5, 5, 5, 6, 6, 6, 6, 6, 6, 5, 5],
    4: [7, 7, 7, 7, 4, 5, 5, 5, 6, 6, 6, 6, 4, 4, 5, 4],
}
MAP_AFTER_RETURN = [7, 7, 7, 7, 5, 5, 5, 5, 6, 6, 6, 6, 6, 7, 5, 5]


def slots_register(banks):
    return sum((8 | bank) << (4 * slot) for slot, bank in enumerate(banks))


def test_slot_moves_exact():
    table = SlotTable()
    for count, bank in zip((1, 2, 3, 4), (7, 6, 5, 4)):
        moved = table.borrow(bank)
        assert table.bank == SLOT_MAPS[count]
        assert len(moved) == (16 if count == 1 else 16 // count)
    assert table.give_back(4) == [4, 12, 13, 15]
    assert table.bank == MAP_AFTER_RETURN
    for bank in (5, 6):
        table.give_back(bank)
    assert table.bank == [7] * 16
    table.give_back(7)
    assert table.bank == [None] * 16


def test_slot_moves_through_the_handshake():
    model = fresh()
    tag_pipeline = TagPipeline(delay=3)
    for count, expected in ((1, SLOT_MAPS[1]), (2, SLOT_MAPS[2]), (3, SLOT_MAPS[3]), (4, SLOT_MAPS[4]),
                            (3, MAP_AFTER_RETURN)):
        model.step(reg=(True, REG_CTRL, count << 2))
        while model.borrowed != count or model.transition is not None:
            model.step(bank_ack=tag_pipeline.ack(model.out))
        assert model.register_access(False, REG_SLOTS)[2] == slots_register(expected)
        assert model.register_access(False, REG_STATUS)[2] == count | 0x10
    assert not model.protocol_errors


def distinct_triggers(count, rng):
    """Triggers with distinct hash bits 22:4, so that no two share a tag in one line."""
    seen, triggers = set(), []
    while len(triggers) < count:
        address = rng.getrandbits(40)
        key = (address ^ (address >> 24)) & 0x7FFFF0
        if key not in seen:
            seen.add(key)
            triggers.append(address)
    return triggers


def test_pairs_kept_across_borrow_and_return():
    rng = random.Random(3)
    model = bring_up(8, 3)
    triggers = distinct_triggers(600, rng)
    for trigger in triggers:
        model.direct_update(trigger, trigger ^ 0x5)
    before = list(model.slots.bank)

    model.step(reg=(True, REG_CTRL, 4 << 2))
    bring_up_tag_pipeline = TagPipeline()
    while model.borrowed != 4 or model.transition is not None:
        model.step(bank_ack=bring_up_tag_pipeline.ack(model.out))
    found = sum(model.direct_lookup(t) == (t & ~0xFFFFF) | ((t ^ 5) & 0xFFFFF) for t in triggers)
    unmoved = sum(before[trigger_fields(t)[0]] == model.slots.bank[trigger_fields(t)[0]] for t in triggers)
    print(f"borrow 3 -> 4: {found / len(triggers):.3f} of pairs still found, {12 / 16:.3f} of slots unmoved")
    assert found == unmoved
    assert abs(found / len(triggers) - 12 / 16) < 0.05

    for trigger in triggers:
        model.direct_update(trigger, trigger ^ 0x6)
    before = list(model.slots.bank)
    model.step(reg=(True, REG_CTRL, 3 << 2))
    while model.borrowed != 3 or model.transition is not None:
        model.step(bank_ack=bring_up_tag_pipeline.ack(model.out))
    found = sum(model.direct_lookup(t) == (t & ~0xFFFFF) | ((t ^ 6) & 0xFFFFF) for t in triggers)
    unmoved = sum(before[trigger_fields(t)[0]] == model.slots.bank[trigger_fields(t)[0]] for t in triggers)
    print(f"return 4 -> 3: {found / len(triggers):.3f} of pairs still found")
    assert found == unmoved
    assert abs(found / len(triggers) - 12 / 16) < 0.05


# Lookahead, hints and the candidate port

def chain_addresses(region=0x12345):
    return [(region << 20) | (0x1111 * (i + 1)) for i in range(6)]


def test_chain_depth_four_and_latency():
    model = bring_up(8, 4)
    addresses = chain_addresses()
    for address in addresses:
        assert present(model, OP_MISS, address, 0x0042) == []
    seen = present(model, OP_LOOKUP, addresses[0], 0x0042)
    assert seen == [(9, addresses[1]), (16, addresses[2]), (23, addresses[3]), (30, addresses[4])]
    assert model.counters["CNT_META_HIT"] == 4


def test_no_candidate_without_borrowed_bank():
    model = fresh()
    for address in chain_addresses():
        present(model, OP_MISS, address, 0x0042)
    assert present(model, OP_LOOKUP, chain_addresses()[0], 0x0042) == []


def stored_priority(model, trigger):
    key, tag = model.meta_line(trigger)
    for entry in unpack_entries(ecc_read(model.storage[key])[0]):
        if entry_fields(entry)[1] == tag:
            return entry_fields(entry)[0]
    return None


def test_hints():
    model = bring_up(8, 1)
    a, b, c = chain_addresses()[:3]
    present(model, OP_MISS, a, 0x0123)
    present(model, OP_MISS, b, 0x0123)
    assert stored_priority(model, a) == 1

    # word 0x12 holds pc[3:0] = 3: insert with priority 3; pc[3:0] = 4: no insert
    model.step(reg=(True, 0x12, (0xB << 12) | (0x3 << 16)))
    model.step(reg=(True, REG_CTRL, (1 << 2) | 1))
    present(model, OP_MISS, b, 0x0123)
    present(model, OP_MISS, c, 0x0123)
    assert stored_priority(model, b) == 3
    assert present(model, OP_LOOKUP, a, 0x0123) == [(9, b), (16, c)]
    assert present(model, OP_LOOKUP, a, 0x0124) == []
    window = dict(model.window)
    present(model, OP_MISS, chain_addresses(0x777)[0], 0x0124)
    assert model.window == window

    # a ring access to the hint table in the hint-read cycle wins
    model.step(cmd=Command(OP_LOOKUP, addr=a, pc=0x0123))
    model.step(reg=(False, 0x05, 0))
    assert model.counters["CNT_HINT_CONFLICT"] == 1
    assert all(not model.step(pf_ready=True)[0].w_pf_valid for _ in range(30))


def test_candidate_fifo_back_pressure():
    model = bring_up(8, 4)
    addresses = chain_addresses()
    for address in addresses + addresses[:2]:
        present(model, OP_MISS, address, 0x0042)
    offered = []
    for address in addresses[:3]:
        model.step(cmd=Command(OP_LOOKUP, addr=address, pc=0x0042))
        for _ in range(39):
            out, _ = model.step(pf_ready=False)
            offered.append(out.w_pf_addr if out.w_pf_valid else None)
    assert model.counters["CNT_PF_DROP"] == 4
    assert len(set(a for a in offered[9:] if a)) == 1
    taken = []
    for _ in range(10):
        if model.out.w_pf_valid:
            taken.append(model.out.w_pf_addr)
        model.step(pf_ready=True)
    assert taken == addresses[1:5] + addresses[2:6]


class WithoutSameLineRule(LlcSlice):
    def bank_free(self, bank, index, edge):
        history = self.bank_history.get(bank, ())
        return edge - 1 not in history and edge - 3 not in history


class WithoutSpacingRule(LlcSlice):
    def bank_free(self, bank, index, edge):
        return edge - 2 not in self.line_history.get((bank, index), ())


def borrowed_variant(model_class, banks):
    model = model_class()
    model.step(reset=True)
    model.step(reg=(True, REG_CTRL, banks << 2))
    tag_pipeline = TagPipeline()
    while model.borrowed != banks or model.transition is not None:
        model.step(bank_ack=tag_pipeline.ack(model.out))
    return model


REGION = 0x4321 << 20
SAME_LINE_TRIGGERS = (REGION | 0xA123, REGION | 0x12123)
SAME_LINE_SUCCESSORS = (REGION | 0x700A, REGION | 0x701B)


def same_line_updates(model):
    """Two training pairs on one line of bank 7, the second ready two cycles after the first issues."""
    for trigger, pc in zip(SAME_LINE_TRIGGERS, (0x0101, 0x0202)):
        present(model, OP_MISS, trigger, pc)
    model.issue_log.clear()
    start = model.now + 1
    model.step(cmd=Command(OP_MISS, addr=SAME_LINE_SUCCESSORS[0], pc=0x0101))
    model.step(cmd=Command(OP_MISS, addr=SAME_LINE_SUCCESSORS[1], pc=0x0202))
    model.run(38)
    return [(edge - start, kind, bank) for edge, kind, bank, _ in model.issue_log]


def test_back_to_back_updates_to_one_line():
    model = bring_up(8, 2)
    assert model.meta_line(SAME_LINE_TRIGGERS[0])[0] == model.meta_line(SAME_LINE_TRIGGERS[1])[0]
    assert same_line_updates(model) == [(3, "lookup", 6), (5, "lookup", 6), (6, "update", 7), (10, "update", 7)]
    for trigger, successor in zip(SAME_LINE_TRIGGERS, SAME_LINE_SUCCESSORS):
        assert model.direct_lookup(trigger) == successor


def test_same_line_counterexample():
    model = borrowed_variant(WithoutSameLineRule, 2)
    assert same_line_updates(model)[3] == (8, "update", 7)
    assert model.direct_lookup(SAME_LINE_TRIGGERS[0]) is None


def spacing_case(model):
    """An update issued 5 cycles after an op 3 and a lookup ready 3 cycles after it, both in bank 7."""
    first, second = REGION | 0x1000, REGION | 0x2000
    present(model, OP_MISS, first, 0x0303)
    model.issue_log.clear()
    start = model.now + 1
    model.step(cmd=Command(OP_MISS, addr=second, pc=0x0303))
    model.run(4)
    model.step(cmd=Command(OP_LOOKUP, addr=first, pc=0x0303))
    model.run(30, pf_ready=True)
    return [(edge - start, kind, bank) for edge, kind, bank, _ in model.issue_log]


def test_bank_spacing_holds_third_cycle():
    assert spacing_case(bring_up(8, 1))[:3] == [(3, "lookup", 7), (5, "update", 7), (9, "lookup", 7)]


def test_spacing_counterexample():
    model = borrowed_variant(WithoutSpacingRule, 1)
    with pytest.raises(ModelError, match="SRAM read and write-back"):
        spacing_case(model)


def test_scheduler_rules_under_load():
    rng = random.Random(11)
    model = bring_up(8, 2)
    pcs = [rng.getrandbits(16) for _ in range(8)]
    region = rng.getrandbits(20) << 20
    for _ in range(3000):
        op = rng.choice((OP_MISS, OP_LOOKUP, None, None))
        address = region | rng.getrandbits(9)
        cmd = None if op is None else Command(op, addr=address, pc=rng.choice(pcs))
        model.step(cmd=cmd, pf_ready=rng.random() < 0.7)
    log = model.issue_log
    assert len(set(edge for edge, *_ in log)) == len(log)
    last = {}
    for edge, _, bank, index in log:
        for gap in (1, 3):
            assert edge - gap not in last.get(bank, set())
        assert (edge - 2, index) not in last.get(("line", bank), set())
        last.setdefault(bank, set()).add(edge)
        last.setdefault(("line", bank), set()).add((edge, index))
    assert model.counters["CNT_META_HIT"] > 100
    assert sum(kind == "update" for _, kind, _, _ in log) > 100


def test_metadata_double_error():
    model = bring_up(8, 1)
    a, b, c = chain_addresses()[:3]
    present(model, OP_MISS, a, 0x0042)
    model.step(reg=(True, REG_INJECT, 6))
    present(model, OP_MISS, b, 0x0042)
    assert model.inject == 4
    assert present(model, OP_LOOKUP, a, 0x0042) == []
    assert model.counters["CNT_META_ERR"] == 1
    key, _ = model.meta_line(a)
    assert ecc_read(model.storage[key]) == (0, "ok")


def test_metadata_single_error_is_corrected():
    model = bring_up(8, 1)
    a, b, c = chain_addresses()[:3]
    present(model, OP_MISS, a, 0x0042)
    model.step(reg=(True, REG_INJECT, 2))
    present(model, OP_MISS, b, 0x0042)
    assert present(model, OP_LOOKUP, a, 0x0042) == [(9, b)]
    assert model.counters["CNT_META_ERR"] == 0


# Borrow handshake

def test_request_low_after_acknowledge_and_stray_acknowledge_ignored():
    model = fresh()
    model.step(reg=(True, REG_CTRL, 2 << 2))
    while not model.out.w_bank_req:
        model.step()
    assert (model.out.w_bank_borrow, model.out.w_bank_id) == (True, 7)
    model.step(bank_ack=True)
    history = []
    for cycle in range(3):
        out, _ = model.step(bank_ack=cycle == 0)
        history.append(out.w_bank_req)
    assert history[:2] == [False, False]
    while not model.out.w_bank_req:
        model.step()
        assert model.borrowed == 0 or model.slots.bank == [7] * 16
    assert model.out.w_bank_id == 6
    model.run(40)
    assert model.borrowed == 1 and model.out.w_bank_req


def test_automatic_borrow_and_return():
    model = fresh()
    tag_pipeline = TagPipeline()

    def tick(cmd=None):
        model.step(cmd=cmd, bank_ack=tag_pipeline.ack(model.out), pf_ready=True)

    model.step(reg=(True, REG_EPOCH, (2 << 32) | 400))
    model.step(reg=(True, REG_CTRL, 2))
    region = 0x55555 << 20
    misses = [region | (0x40 * i + 1) for i in range(4)]
    for i in range(2000):
        tick(Command(OP_MISS, addr=misses[i // 4 % 4], pc=0x0077) if i % 4 == 0 else None)
        if model.borrowed == 1:
            break
    reuse = model.register_access(False, REG_REUSE)[2]
    assert model.borrowed == 1 and reuse >> 16 > (reuse & 0xFFFF) + 2

    for i in range(3000):
        tick(Command(OP_MISS, addr=region | 0x100, pc=0x0077) if i % 4 == 0 else None)
        if model.borrowed == 0 and model.transition is None:
            break
    reuse = model.register_access(False, REG_REUSE)[2]
    assert model.borrowed == 0 and (reuse & 0xFFFF) > (reuse >> 16) + 2
    assert not model.protocol_errors


def test_core_reset_in_mid_traffic():
    model = bring_up(8, 2)
    model.step(reg=(True, 0x20, 0x1234))
    model.step(cmd=Command(OP_WRITE, set=4, way=0, data=LINE))
    model.step(cmd=Command(OP_READ, set=4, way=0, tag=1))
    model.step(reset=True)
    assert not model.out.w_cmd_ready
    outputs = [model.step()[0] for _ in range(12)]
    assert not any(out.e_rd_valid for out in outputs)
    assert [out.w_cmd_ready for out in outputs[:3]] == [False, True, True]
    assert model.borrowed == 0 and model.slots.bank == [None] * 16 and model.ctrl == 0
    assert model.hints[0x20] == 0x1234
    _, out = read_back(model, 0, 4)
    assert out.e_rd_data == LINE


def test_command_while_not_ready_is_flagged():
    model = LlcSlice()
    model.step(reset=True)
    model.step(cmd=Command(OP_READ))
    assert model.protocol_errors


def test_line_command_to_borrowed_bank_is_flagged():
    model = bring_up(8, 1)
    model.step(cmd=Command(OP_WRITE, set=0, way=14, data=LINE))
    assert model.protocol_errors


# Registers

def test_counters_clear_on_write_and_report_old_value():
    model = fresh()
    model.step(cmd=Command(OP_WRITE, set=1, way=1, data=0))
    model.counters["CNT_WRITE_DROP"] = 0xFFFFFFFF
    model.count("CNT_WRITE_DROP")
    address = COUNTER_ADDRESS["CNT_WRITE_DROP"]
    assert model.register_access(False, address) == (True, False, 0xFFFFFFFF)
    assert model.register_access(True, address, 123) == (True, False, 0xFFFFFFFF)
    assert model.register_access(False, address) == (True, False, 0)
    assert model.register_access(True, 0x87, 0x55) == (False, True, 0x55)
    assert model.register_access(True, REG_STATUS, 0xFF) == (True, False, 0x10)


@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_counter_clear_meets_counted_read(offset):
    model = fresh()
    poison_line(model)
    error_read(model, 0x3C)
    model.run(12)
    counted_at = error_read(model, 0x41)
    model.run(counted_at + offset - 1 - model.now)
    _, answer = model.step(reg=(True, COUNTER_ADDRESS["CNT_DATA_ERR"], 0))
    model.run(3)
    before, after = {-1: (1, 1), 0: (1, 1), 1: (2, 0)}[offset]
    assert answer == (True, False, before)
    assert model.counters["CNT_DATA_ERR"] == after


def test_counter_clear_meets_dropped_write():
    model = fresh(6)
    model.step(cmd=Command(OP_WRITE, set=1, way=12, data=0))
    _, answer = model.step(cmd=Command(OP_WRITE, set=2, way=13, data=0),
                           reg=(True, COUNTER_ADDRESS["CNT_WRITE_DROP"], 0))
    assert answer == (True, False, 1)
    assert model.counters["CNT_WRITE_DROP"] == 1


# Error log

def poison_line(model, way=2, set_=9):
    """Store a line with a double error in word 0."""
    model.step(reg=(True, REG_INJECT, 5))
    model.step(cmd=Command(OP_WRITE, set=set_, way=way, data=LINE))


def error_read(model, tag, way=2, set_=9):
    """Present a read of the poisoned line; returns the edge at which it is counted and logged."""
    model.step(cmd=Command(OP_READ, set=set_, way=way, tag=tag))
    return model.now + 4 + model.columns + 2


def error_log(model):
    return model.register_access(False, REG_ERR_LOG)[2]


def test_error_log_first_tag_and_overflow():
    model = fresh()
    poison_line(model)
    logged_at = error_read(model, 0x3C)
    error_read(model, 0x41)
    model.run(logged_at - 1 - model.now)
    assert error_log(model) == 0
    model.step()
    assert error_log(model) == 0x3C01
    assert model.counters["CNT_DATA_ERR"] == 1
    model.step()
    assert error_log(model) == 0x3C03
    error_read(model, 0x42)
    model.run(12)
    assert error_log(model) == 0x3C03
    assert model.counters["CNT_DATA_ERR"] == 3


def test_error_log_ignores_corrected_reads_and_missing_ways():
    model = fresh(6)
    model.step(reg=(True, REG_INJECT, 1))
    model.step(cmd=Command(OP_WRITE, set=5, way=3, data=LINE))
    model.step(cmd=Command(OP_WRITE, set=6, way=3, data=LINE))
    _, out = read_back(model, 3, 5, tag=0x11)
    assert out.e_rd_err is False
    _, out = read_back(model, 3, 6, tag=0x12)
    _, out = read_back(model, 14, 6, tag=0x13)
    assert out.e_rd_err is True
    model.run(4)
    assert model.counters["CNT_DATA_FIX"] == 1
    assert model.counters["CNT_DATA_ERR"] == 0
    assert error_log(model) == 0


def test_error_log_clear_returns_old_value():
    model = fresh()
    poison_line(model)
    error_read(model, 0x3C)
    error_read(model, 0x41)
    model.run(12)
    assert model.register_access(True, REG_ERR_LOG, WORD) == (True, False, 0x3C03)
    assert error_log(model) == 0
    error_read(model, 0x41)
    model.run(12)
    assert error_log(model) == 0x4101


@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_error_log_clear_meets_counted_read(offset):
    model = fresh()
    poison_line(model)
    error_read(model, 0x3C)
    model.run(12)
    logged_at = error_read(model, 0x41)
    model.run(logged_at + offset - 1 - model.now)
    _, answer = model.step(reg=(True, REG_ERR_LOG, 0))
    model.run(3)
    before, after = {-1: (0x3C01, 0x4101), 0: (0x3C01, 0x4101), 1: (0x3C03, 0)}[offset]
    assert answer == (True, False, before)
    assert error_log(model) == after


def test_error_log_on_the_ring():
    model = fresh()
    poison_line(model)
    error_read(model, 0x3C)
    model.run(12)
    stop = RingStop(model)
    stream = [(False, 0)]
    stream += frame_stream(make_frame(FRAME_READ, 0, REG_ERR_LOG, 0x99), 24)
    stream += frame_stream(make_frame(FRAME_WRITE, 0, REG_ERR_LOG, 0x98), 24)
    stream += frame_stream(make_frame(FRAME_READ, 0, REG_ERR_LOG, 0x97), 24)
    frames = [parse_frame(run) for run in ring_run(stop, stream)]
    assert [(frame["done"], frame["bad"], frame["data"]) for frame in frames] == [
        (True, False, 0x3C01), (True, False, 0x3C01), (True, False, 0)]


def test_error_log_core_reset():
    model = fresh()
    poison_line(model)
    error_read(model, 0x3C)
    model.run(12)
    error_read(model, 0x41)
    model.run(3)
    _, answer = model.step(reset=True, reg=(True, REG_ERR_LOG, 0x77))
    assert answer == (False, False, 0x77)

    # first cycle after the reset ends
    _, answer = model.step(reg=(False, REG_ERR_LOG, 0))
    assert answer == (True, False, 0)
    while not model.out.w_cmd_ready:
        model.step()
    logged_at = error_read(model, 0x55)
    model.run(logged_at - model.now)
    assert error_log(model) == 0x5501
    assert model.counters["CNT_DATA_ERR"] == 1


def test_error_log_ring_reset():
    model = fresh()
    poison_line(model)
    error_read(model, 0x3C)
    model.run(12)
    stop = RingStop(model)
    clear = make_frame(FRAME_WRITE, 0, REG_ERR_LOG, 0)
    for valid, byte in [(False, 0)] + frame_stream(clear[:6], 0):
        stop.clock(valid, byte)
    stop.clock(False, 0, reset=True)

    # first cycle after the reset ends, in both domains
    logged_at = error_read(model, 0x41)
    tail = [(True, byte) for byte in clear[6:]] + [(False, 0)]
    runs = ring_run(stop, tail + frame_stream(make_frame(FRAME_READ, 0, REG_ERR_LOG), 2))
    assert len(runs) == 1
    assert parse_frame(runs[0])["data"] == 0x3C01
    model.run(logged_at - model.now)
    assert error_log(model) == 0x3C03


def test_error_log_is_a_bad_address_in_release_1_1():
    model = fresh(release="1.1")
    poison_line(model)
    error_read(model, 0x3C)
    model.run(12)
    assert model.counters["CNT_DATA_ERR"] == 1
    assert model.register_access(False, REG_ERR_LOG, 0x12) == (False, True, 0x12)
    assert model.register_access(True, REG_ERR_LOG, 0x34) == (False, True, 0x34)
    runs = ring_run(RingStop(model), [(False, 0)] + frame_stream(make_frame(FRAME_READ, 0, REG_ERR_LOG, 0x56), 2))
    assert parse_frame(runs[0]) == {"type": 2, "hop": 0, "address": 0x86, "data": 0x56, "done": False, "bad": True}
    with pytest.raises(ValueError):
        LlcSlice(release="1.0")


# Ring

def ring_run(stop, stream, tail=40):
    out = []
    for valid, byte in list(stream) + [(False, 0)] * tail:
        out.append(stop.clock(valid, byte))
    return split_runs(out)


def frame_stream(frame, gap=1):
    return [(True, byte) for byte in frame] + [(False, 0)] * gap


def test_ring_frames():
    model = fresh()
    stop = RingStop(model)
    stream = [(False, 0)]
    stream += frame_stream(make_frame(FRAME_WRITE, 0, REG_CTRL, 0x1D), 24)
    stream += frame_stream(make_frame(FRAME_READ, 0, REG_CTRL), 24)
    stream += frame_stream(make_frame(FRAME_READ, 3, 0x10, 0x99), 24)
    stream += frame_stream(make_frame(FRAME_RESPONSE, 5, 0x10, 0x98, 1), 24)
    stream += frame_stream(make_frame(FRAME_RESERVED, 0, 0x10, 0x97), 24)
    stream += frame_stream(make_frame(FRAME_READ, 0, 0x90, 0x96), 24)
    runs = ring_run(stop, stream)
    frames = [parse_frame(run) for run in runs]
    assert frames[0] == {"type": 2, "hop": 0, "address": 0x80, "data": 0x1D, "done": True, "bad": False}
    assert frames[1]["data"] == 0x1D and frames[1]["done"]
    assert runs[2] == make_frame(FRAME_READ, 2, 0x10, 0x99)
    assert runs[3] == make_frame(FRAME_RESPONSE, 5, 0x10, 0x98, 1)
    assert runs[4] == make_frame(FRAME_RESERVED, 0, 0x10, 0x97)
    assert (frames[5]["done"], frames[5]["bad"], frames[5]["data"]) == (False, True, 0x96)
    assert model.ctrl == 0x1D


def test_ring_frame_leaves_twelve_cycles_after_its_first_byte():
    stop = RingStop(fresh())
    stop.clock(False)
    outputs = [stop.clock(valid, byte) for valid, byte in frame_stream(make_frame(FRAME_READ, 1, 0), 20)]
    assert [valid for valid, _ in outputs].index(True) == 12


@pytest.mark.parametrize("length", [1, 10, 12, 22])
def test_ring_short_and_long_runs_are_discarded(length):
    model = fresh()
    stop = RingStop(model)
    frame = make_frame(FRAME_WRITE, 0, REG_CTRL, 0x1F)
    body = (frame * 3)[:length]
    runs = ring_run(stop, [(False, 0)] + frame_stream(body, 24) + frame_stream(make_frame(FRAME_READ, 4, 0), 2))
    assert runs == [make_frame(FRAME_READ, 3, 0)]
    assert model.ctrl == 0


def test_ring_reset_mid_frame_and_idle_rule():
    model = fresh()
    stop = RingStop(model)
    frame = make_frame(FRAME_WRITE, 0, REG_CTRL, 0x1F)
    for valid, byte in [(False, 0)] + frame_stream(frame[:5], 0):
        stop.clock(valid, byte)
    stop.clock(False, 0, reset=True)
    tail = [(True, byte) for byte in frame[5:]] + frame_stream(frame, 24)
    runs = ring_run(stop, tail)
    assert runs == []
    assert model.ctrl == 0
    runs = ring_run(stop, frame_stream(make_frame(FRAME_READ, 0, REG_CTRL), 2))
    assert parse_frame(runs[0])["done"]


def test_ring_access_during_core_reset():
    model = fresh()
    stop = RingStop(model)
    model.step(reset=True)
    runs = ring_run(stop, [(False, 0)] + frame_stream(make_frame(FRAME_WRITE, 0, REG_CTRL, 0x1F), 2))
    assert parse_frame(runs[0]) == {"type": 2, "hop": 0, "address": 0x80, "data": 0x1F, "done": False, "bad": False}
    assert model.ctrl == 0


def test_parse_frame_rejects_wrong_length():
    with pytest.raises(ValueError):
        parse_frame([0] * 10)


# Vectors

def test_vector_file_matches_model():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "meta_chain.hex")
    assert gen_vectors.replay(path) == []
