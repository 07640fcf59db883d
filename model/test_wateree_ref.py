import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))

import wateree_ref as ref  # noqa: E402
from wateree_ref import Doorbell, DescriptorChecker, StreamError, Wateree  # noqa: E402

HEADER = 26


def open_credits(top):
    for vl in range(ref.LANES):
        top.arbiter.credit_update(vl, (top.arbiter.fctbs[vl] + ref.HALF_WINDOW) % ref.CREDIT_MODULUS)


def post(top, checker, qp, bytes_posted, sl=0, weight=1, mtu=5, header=HEADER):
    top.set_attribute(qp, sl, weight, mtu)
    assert top.doorbell(Doorbell(qp, header, bytes_posted)) is None
    checker.doorbell(qp, bytes_posted, header, ref.MTU_BYTES[mtu])


def run_checked(top, checker, steps):
    descriptors = []
    for _ in range(steps):
        open_credits(top)
        descriptor = top.step()
        if descriptor:
            checker.descriptor(descriptor)
            descriptors.append(descriptor)
    return descriptors


# FORMATS

def test_blocks_on_the_wire():
    assert ref.blocks_on_wire(4096, 26) == 65
    assert ref.blocks_on_wire(4096, 127) == 66
    assert ref.blocks_on_wire(38, 26) == 1
    assert ref.blocks_on_wire(39, 26) == 2


def test_wrong_block_count_is_caught():
    checker = DescriptorChecker()
    checker.doorbell(5, 4096, HEADER, 4096)
    payload_only = ref.Descriptor(5, 4096, 64, 0, True, 0)
    with pytest.raises(StreamError, match="blocks 64, expected 65"):
        checker.descriptor(payload_only)


def test_descriptor_fields():
    descriptor = ref.Descriptor(qp=0xABC, length=4096, blocks=66, vl=7, last=True, sequence=(1 << 27) - 1)
    word = descriptor.word()
    assert word & 0xFFF == 0xABC
    assert (word >> 12) & 0x1FFF == 4096
    assert (word >> 25) & 0x7F == 66
    assert (word >> 32) & 0xF == 7
    assert (word >> 36) & 1 == 1
    assert word >> 37 == (1 << 27) - 1
    assert ref.Descriptor.from_word(word) == descriptor


def test_doorbell_fields():
    word = Doorbell(qp=0x123, header=127, bytes=8_388_607).word()
    assert word == 0x123 | 127 << 12 | 8_388_607 << 32
    assert Doorbell.from_word(word | 1 << 19).reserved == 1


def test_enqueue_byte_parity():
    word = ref.enqueue_word(0x3FF, 1000, HEADER, 3, 255, 5)
    assert ref.enqueue_parity_good(word)
    assert not ref.enqueue_parity_good(word ^ 1 << 40)
    assert not ref.enqueue_parity_good(word ^ 1 << 67)


# ATTRIBUTES AND DROPS

def test_attribute_records():
    assert ref.decode_attribute(ref.attribute_record(3, 200, 4)) == ref.Attribute(3, 200, 4)
    assert ref.decode_attribute(0) is None
    assert ref.decode_attribute(ref.attribute_record(3, 200, 4) ^ 1 << 15) is None
    assert ref.decode_attribute(ref.attribute_record(3, 200, 4) ^ 1 << 2) is None
    assert ref.decode_attribute(ref.attribute_record(3, 0, 4)) is None
    for mtu in (0, 6, 7):
        assert ref.decode_attribute(ref.attribute_record(3, 1, mtu)) is None


def test_sl_to_vl_map():
    sl_map = ref.SlToVl()
    assert [sl_map.vl(sl) for sl in range(16)] == list(range(8)) * 2
    sl_map.high = 0x7654_32F0
    assert sl_map.vl(9) == 15


@pytest.mark.parametrize("doorbell, counter", [
    (Doorbell(7, HEADER, 100, reserved=1), "CNT_DROP_MALFORMED"),
    (Doorbell(7, HEADER, 0), "CNT_DROP_MALFORMED"),
    (Doorbell(7, HEADER, 8_388_608), "CNT_DROP_MALFORMED"),
    (Doorbell(0, HEADER, 257), "CNT_DROP_MALFORMED"),
    (Doorbell(8, HEADER, 100), "CNT_DROP_INVALID"),
    (Doorbell(9, HEADER, 100), "CNT_DROP_VL"),
])
def test_doorbell_drops(doorbell, counter):
    top = Wateree()
    top.set_attribute(7, 0, 1, 5)
    top.set_attribute(9, 9, 1, 5)
    top.sl_to_vl.high = 0x7654_32F0
    assert top.doorbell(Doorbell(7, HEADER, 100)) is None
    assert top.doorbell(doorbell) == counter
    assert top.counters[counter] == 1
    assert sum(top.counters.values()) == 1


def test_overflow_drop_and_counter_saturation():
    top = Wateree()
    top.set_attribute(7, 0, 1, 5)
    assert top.doorbell(Doorbell(7, HEADER, 8_388_607)) is None
    assert top.doorbell(Doorbell(7, HEADER, 1)) == "CNT_DROP_OVERFLOW"
    assert top.engines[0].outstanding(7) == 8_388_607
    top.counters["CNT_DROP_VL"] = ref.COUNTER_MAX
    top.count("CNT_DROP_VL")
    assert top.counters["CNT_DROP_VL"] == ref.COUNTER_MAX


# PACKETS AND DRR

def test_packets_of_one_message():
    top, checker = Wateree(), DescriptorChecker()
    post(top, checker, 7, 1300, mtu=2)
    descriptors = run_checked(top, checker, 5)
    assert [(d.length, d.last) for d in descriptors] == [(512, False), (512, False), (276, True)]
    assert checker.drained()


def test_wrong_length_or_last_is_caught():
    checker = DescriptorChecker()
    checker.doorbell(7, 1300, HEADER, 512)
    with pytest.raises(StreamError, match="length"):
        checker.descriptor(ref.Descriptor(7, 1300, 21, 0, True, 0))
    checker = DescriptorChecker()
    checker.doorbell(7, 1300, HEADER, 512)
    with pytest.raises(StreamError, match="last flag"):
        checker.descriptor(ref.Descriptor(7, 512, 9, 0, True, 0))


def test_every_visit_sends_at_weight_one():
    top, checker = Wateree(), DescriptorChecker()
    post(top, checker, 7, 3 * 4096, weight=1)
    post(top, checker, 11, 3 * 4096, weight=1)
    descriptors = run_checked(top, checker, 6)
    assert [d.qp for d in descriptors] == [7, 11, 7, 11, 7, 11]


def test_weights_share_a_lane():
    top, checker = Wateree(), DescriptorChecker()
    post(top, checker, 7, 1000 * 256, weight=1, mtu=1)
    post(top, checker, 11, 1000 * 256, weight=3, mtu=1)
    descriptors = run_checked(top, checker, 800)
    counts = [sum(d.qp == qp for d in descriptors) for qp in (7, 11)]
    assert [d.qp for d in descriptors[:63]] == [7] * 12 + [11] * 38 + [7] * 13
    assert 2.9 < counts[1] / counts[0] < 3.1


def starve_with_returns(engine_class):
    top = Wateree()
    top.engines[0] = engine_class(0)
    top.set_attribute(7, 0, 255, 5)
    top.doorbell(Doorbell(7, HEADER, 100_000))
    for _ in range(5):
        assert top.step() is None
    return top.engines[0].contexts[7]


def test_deficit_bounded_under_returns():
    context = starve_with_returns(ref.LaneEngine)
    assert context.deficit < 255 * 64 + 66
    assert context.remaining == 100_000


class PlainDrrEngine(ref.LaneEngine):
    def gain(self, context, blocks):
        context.deficit += self.quantum(context)


def test_plain_drr_breaks_the_deficit_bound():
    with pytest.raises(AssertionError, match="deficit bound"):
        starve_with_returns(PlainDrrEngine)


def test_offer_frozen_under_a_doorbell():
    engine = ref.LaneEngine()
    engine.enqueue(7, 100, HEADER, 0, 1, 5)
    offer = engine.offer(0)
    engine.enqueue(7, 4000, HEADER, 0, 1, 5)
    assert engine.offer(0) == offer
    assert engine.grant(0) == offer
    assert engine.outstanding(7) == 4000
    assert engine.offer(0).length == 4000 and engine.offer(0).tag != offer.tag


class FollowingOfferEngine(ref.LaneEngine):
    def enqueue(self, *arguments):
        accepted = super().enqueue(*arguments)
        for lane, offer in enumerate(self.offers):
            if offer is not None:
                self.offers[lane] = None
                self.offer(lane)
        return accepted


def test_offer_that_follows_a_doorbell_is_caught():
    engine, checker = FollowingOfferEngine(), DescriptorChecker()
    engine.enqueue(7, 100, HEADER, 0, 1, 5)
    checker.doorbell(7, 100, HEADER, 4096)
    offer = engine.offer(0)
    engine.enqueue(7, 4000, HEADER, 0, 1, 5)
    granted = engine.grant(0)
    assert granted != offer
    with pytest.raises(StreamError):
        checker.descriptor(ref.Descriptor(7, granted.length, granted.blocks, 0, granted.last, 0))


# CREDITS

def naive_covers(fccl, fctbs, blocks):
    return fccl - fctbs >= blocks


def test_half_window_rule():
    assert ref.credit_covers(64, 0, 64)
    assert not ref.credit_covers(64, 0, 65)
    assert ref.credit_covers(94, 4090, 100)
    assert not ref.credit_covers(94, 4090, 101)
    assert not ref.credit_covers(0, 0, 1)
    assert ref.credit_covers(2049, 0, 1)
    assert not ref.credit_covers(2050, 0, 1)
    assert naive_covers(94, 4090, 100) != ref.credit_covers(94, 4090, 100)


def test_short_credits_return_and_keep_the_context():
    top = Wateree()
    top.set_attribute(7, 0, 1, 5)
    top.set_attribute(11, 0, 1, 5)
    top.doorbell(Doorbell(7, HEADER, 4096))
    top.doorbell(Doorbell(11, HEADER, 4096))
    top.arbiter.credit_update(0, 64)
    for _ in range(4):
        assert top.step() is None
    engine = top.engines[0]
    assert [engine.contexts[qp].remaining for qp in (7, 11)] == [4096, 4096]
    assert [engine.contexts[qp].deficit for qp in (7, 11)] == [65, 65]
    assert top.arbiter.fctbs[0] == 0
    top.arbiter.credit_update(0, 65)
    descriptor = top.step()
    assert descriptor.blocks == 65 and top.arbiter.fctbs[0] == 65


def test_credit_monitor():
    top, monitor = Wateree(), ref.CreditMonitor()
    top.set_attribute(7, 0, 1, 5)
    top.doorbell(Doorbell(7, HEADER, 10 * 4096))
    for limit in (64, 65, 200, 4090, 4095, 100, 300):
        top.arbiter.credit_update(0, limit)
        monitor.credit_update(0, limit)
        for _ in range(3):
            descriptor = top.step()
            if descriptor:
                monitor.descriptor(descriptor)
    assert monitor.fctbs[0] == top.arbiter.fctbs[0] == 260
    with pytest.raises(StreamError, match="VL 0"):
        monitor.descriptor(ref.Descriptor(7, 4096, 65, 0, False, 0))


def test_credit_updates_for_vl15_ignored():
    arbiter = ref.VlArbiter()
    arbiter.credit_update(15, 100)
    assert arbiter.fccl == [0] * ref.LANES


# ARBITRATION

def test_vl15_first_and_unscheduled_data():
    top, checker = Wateree(), DescriptorChecker()
    post(top, checker, 7, 4096)
    assert top.doorbell(Doorbell(0, HEADER, 256)) is None
    top.arbiter.sched_en = False
    open_credits(top)
    first = top.step()
    assert (first.qp, first.vl, first.length, first.blocks, first.last) == (0, 15, 256, 5, True)
    assert top.step() is None
    top.arbiter.sched_en = True
    assert top.step().qp == 7


def full_rate_pair(awaiting_is_empty):
    top = Wateree(loop=5)
    top.awaiting_is_empty = awaiting_is_empty
    top.arbiter.low.entries = [(0, 128), (1, 64)] + [(0, 0)] * 62
    for engine in range(ref.ENGINES):
        for sl in (0, 1):
            for index in range(2):
                qp = engine << 10 | 8 + 4 * sl + index
                top.set_attribute(qp, sl, 255, 1)
                top.doorbell(Doorbell(qp, HEADER, 8_000_000))
    blocks = [0, 0]
    for _ in range(3072):
        open_credits(top)
        descriptor = top.step()
        assert descriptor is not None
        blocks[descriptor.vl] += descriptor.blocks
    return blocks[0] / blocks[1]


def test_awaiting_vl_keeps_its_weight_at_full_rate():
    assert 1.95 < full_rate_pair(False) < 2.05


def test_awaiting_taken_as_empty_loses_the_weights():
    assert full_rate_pair(True) < 1.1


def high_low_pattern(limit, steps=9):
    top = Wateree()
    top.arbiter.high.entries[0] = (0, 255)
    top.arbiter.low.entries = [(1, 255)] + [(0, 0)] * 63
    top.arbiter.high_limit = limit
    for qp, sl in ((7, 0), (11, 1)):
        top.set_attribute(qp, sl, 255, 5)
        top.doorbell(Doorbell(qp, HEADER, 8_000_000))
    pattern = ""
    for _ in range(steps):
        open_credits(top)
        pattern += "HL"[top.step().vl]
    return pattern


def test_high_limit():
    assert high_low_pattern(0) == "HLHLHLHLH"
    assert high_low_pattern(1) == "HLHLHLHLH"
    assert high_low_pattern(2) == "HHLHHLHHL"
    assert high_low_pattern(255) == "HHHHHHHHH"


def test_high_count_clears_while_low_has_nothing():
    top = Wateree()
    top.arbiter.high.entries[0] = (0, 255)
    top.arbiter.low.entries = [(1, 255)] + [(0, 0)] * 63
    top.arbiter.high_limit = 2
    for qp, sl, bytes_posted in ((7, 0, 8_000_000), (11, 1, 4096)):
        top.set_attribute(qp, sl, 255, 5)
        top.doorbell(Doorbell(qp, HEADER, bytes_posted))
    pattern = ""
    for step in range(11):
        if step == 8:
            top.doorbell(Doorbell(11, HEADER, 4096))
        open_credits(top)
        pattern += "HL"[top.step().vl]
    assert pattern == "HHLHHHHHHHL"


def test_empty_entry_skipped_without_a_lost_step():
    top, checker = Wateree(), DescriptorChecker()
    top.arbiter.low.entries = [(2, 64), (0, 64), (5, 64)] + [(0, 0)] * 61
    post(top, checker, 7, 10 * 4096)
    assert len(run_checked(top, checker, 10)) == 10


def test_entries_above_vl7_or_of_weight_0_never_used():
    top, checker = Wateree(), DescriptorChecker()
    top.arbiter.low.entries = [(9, 64), (1, 0)] + [(0, 0)] * 62
    post(top, checker, 7, 4096, sl=1)
    assert run_checked(top, checker, 4) == []
    top.arbiter.low.entries[2] = (1, 64)
    assert len(run_checked(top, checker, 4)) == 1


def test_engines_take_turns_within_a_vl():
    top, checker = Wateree(), DescriptorChecker()
    for engine in range(ref.ENGINES):
        post(top, checker, engine << 10 | 5, 2 * 4096)
    descriptors = run_checked(top, checker, 8)
    assert [d.qp >> 10 for d in descriptors] == [0, 1, 2, 3] * 2


# SEQUENCE

def test_sequence_counts_modulo():
    top, checker = Wateree(), DescriptorChecker()
    top.sequence = checker.next_sequence = ref.SEQUENCE_MODULUS - 1
    post(top, checker, 7, 2 * 4096)
    assert [d.sequence for d in run_checked(top, checker, 2)] == [ref.SEQUENCE_MODULUS - 1, 0]
    with pytest.raises(StreamError, match="sequence"):
        checker.descriptor(ref.Descriptor(7, 4096, 65, 0, True, 5))
