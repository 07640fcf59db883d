from collections import deque
from dataclasses import dataclass

BLOCK_BYTES = 64
CREDIT_MODULUS = 4096
HALF_WINDOW = 2048
MAX_OUTSTANDING = 8_388_607
MAX_VL15_BYTES = 256
MTU_BYTES = {1: 256, 2: 512, 3: 1024, 4: 2048, 5: 4096}
SEQUENCE_MODULUS = 1 << 27
COUNTER_MAX = 0xFFFF
DEBT_FLOOR = -2048
NO_HIGH_LIMIT = 255
HIGH_COUNT_MAX = 0x3FFF
ENGINES = 4
LANES = 8
TABLE_ENTRIES = 64
VL15 = 15


def parity(value):
    return bin(value).count("1") & 1


def blocks_on_wire(length, header):
    return -(-(length + header) // BLOCK_BYTES)


def credit_covers(fccl, fctbs, blocks):
    return (fccl - (fctbs + blocks)) % CREDIT_MODULUS <= HALF_WINDOW


# ATTRIBUTE RECORDS

@dataclass(frozen=True)
class Attribute:
    sl: int
    weight: int
    mtu: int

    @property
    def mtu_bytes(self):
        return MTU_BYTES[self.mtu]


def attribute_record(sl, weight, mtu):
    data = (sl & 0xF) | (weight & 0xFF) << 4 | (mtu & 0x7) << 12
    return data | parity(data) << 15


def decode_attribute(record):
    """Return the attribute, or None when the record is invalid."""
    if parity(record & 0xFFFF):
        return None
    attribute = Attribute(record & 0xF, (record >> 4) & 0xFF, (record >> 12) & 0x7)
    if attribute.weight == 0 or attribute.mtu not in MTU_BYTES:
        return None
    return attribute


# SL-TO-VL MAP

class SlToVl:
    def __init__(self):
        self.low = 0x7654_3210
        self.high = 0x7654_3210

    def vl(self, sl):
        word = self.low if sl < 8 else self.high
        return (word >> (4 * (sl % 8))) & 0xF


# BUS FORMATS

@dataclass
class Doorbell:
    qp: int
    header: int
    bytes: int
    reserved: int = 0

    def word(self):
        return (self.qp & 0xFFF) | (self.header & 0x7F) << 12 | (self.reserved & 0x1FFF) << 19 \
            | (self.bytes & 0xFFFF_FFFF) << 32

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFF, (word >> 12) & 0x7F, word >> 32, (word >> 19) & 0x1FFF)


@dataclass
class Descriptor:
    qp: int
    length: int
    blocks: int
    vl: int
    last: bool
    sequence: int

    def word(self):
        return (self.qp & 0xFFF) | (self.length & 0x1FFF) << 12 | (self.blocks & 0x7F) << 25 \
            | (self.vl & 0xF) << 32 | int(self.last) << 36 | (self.sequence % SEQUENCE_MODULUS) << 37

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFF, (word >> 12) & 0x1FFF, (word >> 25) & 0x7F, (word >> 32) & 0xF,
                   bool((word >> 36) & 1), word >> 37)


def enqueue_word(qp, bytes_posted, header, lane, weight, mtu):
    payload = (qp & 0xFFF) | (bytes_posted & 0x7F_FFFF) << 12 | (header & 0x7F) << 35 \
        | (lane & 0x7) << 42 | (weight & 0xFF) << 45 | (mtu & 0x7) << 53
    byte_parity = 0
    for n in range(8):
        byte_parity |= parity((payload >> (8 * n)) & 0xFF) << n
    return payload | byte_parity << 64


def enqueue_parity_good(word):
    return all(parity((word >> (8 * n)) & 0xFF) == (word >> (64 + n)) & 1 for n in range(8))


# LANE ENGINE

@dataclass
class Context:
    remaining: int = 0
    deficit: int = 0
    weight: int = 0
    mtu: int = 0
    header: int = 0
    lane: int = 0
    queued: bool = False

    def packet(self):
        length = min(self.remaining, MTU_BYTES[self.mtu])
        return length, blocks_on_wire(length, self.header)


@dataclass(frozen=True)
class Offer:
    qp: int
    length: int
    blocks: int
    last: bool
    tag: int


class LaneEngine:
    """DRR over the ready QPs of each lane, one frozen offer per lane."""

    def __init__(self, number=0):
        self.number = number
        self.contexts = {}
        self.lanes = [deque() for _ in range(LANES)]
        self.offers = [None] * LANES
        self.tags = [0] * LANES

    def context(self, qp):
        return self.contexts.setdefault(qp, Context())

    def enqueue(self, qp, bytes_posted, header, lane, weight, mtu):
        """Add a doorbell's bytes. False when the QP's outstanding bytes would overflow."""
        context = self.context(qp)
        if context.remaining + bytes_posted > MAX_OUTSTANDING:
            return False
        context.remaining += bytes_posted
        context.weight, context.mtu, context.header = weight, mtu, header
        if not context.queued:
            context.queued = True
            context.deficit = 0
            context.lane = lane
            self.lanes[lane].append(qp)
        return True

    def quantum(self, context):
        return context.weight * BLOCK_BYTES

    def gain(self, context, blocks):
        # Only a head whose deficit does not cover its next packet gains, and
        # then at least that packet.
        if context.deficit < blocks:
            context.deficit = max(context.deficit + self.quantum(context), blocks)

    def offer(self, lane):
        if self.offers[lane] is None and self.lanes[lane]:
            qp = self.lanes[lane][0]
            context = self.contexts[qp]
            length, blocks = context.packet()
            self.gain(context, blocks)
            assert context.deficit < self.quantum(context) + blocks_on_wire(4096, 127), "deficit bound"
            self.offers[lane] = Offer(qp, length, blocks, length == context.remaining, self.tags[lane])
        return self.offers[lane]

    def grant(self, lane):
        offer = self.offers[lane]
        assert offer is not None, "grant without an offer"
        context = self.contexts[offer.qp]
        context.remaining -= offer.length
        context.deficit -= offer.blocks
        assert context.remaining >= 0 and context.deficit >= 0, "grant charges more than the context holds"
        if context.remaining == 0:
            self.lanes[lane].popleft()
            context.queued = False
            context.deficit = 0
        elif context.deficit < context.packet()[1]:
            self.lanes[lane].rotate(-1)
        self.end_offer(lane)
        return offer

    def give_back(self, lane):
        offer = self.offers[lane]
        assert offer is not None, "return without an offer"
        self.lanes[lane].rotate(-1)
        self.end_offer(lane)
        return offer

    def end_offer(self, lane):
        self.offers[lane] = None
        self.tags[lane] ^= 1

    def outstanding(self, qp):
        return self.contexts[qp].remaining if qp in self.contexts else 0


# VL ARBITRATION TABLE

class VlTable:
    """One table with its pointer, the current entry's remaining weight and a debt per VL."""

    def __init__(self, low=False):
        self.entries = [(i, 64) if low and i < 8 else (0, 0) for i in range(TABLE_ENTRIES)]
        self.pointer = TABLE_ENTRIES - 1
        self.remaining = 0
        self.debt = [0] * LANES

    def usable(self, index):
        vl, weight = self.entries[index]
        return weight > 0 and vl < 8

    def entry_vl(self, index):
        return self.entries[index][0] if self.usable(index) else None

    def choose(self, eligible, awaiting):
        """Plan (action, entry, vl) for the eligible and awaiting VLs, or None."""
        current = self.entry_vl(self.pointer)
        if current is not None and self.remaining > 0:
            if current in eligible:
                return "stay", self.pointer, current
        hold = current is not None and self.remaining > 0 and current not in eligible and current in awaiting
        for step in range(1, TABLE_ENTRIES + 1):
            index = (self.pointer + step) % TABLE_ENTRIES
            vl = self.entry_vl(index)
            if vl is not None and vl in eligible:
                if hold:
                    return "side", index, vl
                return "move", index, vl
        return None

    def charge(self, plan, blocks):
        action, index, vl = plan
        if action == "stay":
            self.remaining = max(DEBT_FLOOR, self.remaining - blocks)
        elif action == "side":
            self.debt[vl] = max(DEBT_FLOOR, self.debt[vl] - blocks)
        else:
            left_vl = self.entry_vl(self.pointer)
            left_debt = min(self.remaining, 0)
            arrival_debt = left_debt if vl == left_vl else self.debt[vl]
            self.remaining = max(DEBT_FLOOR, self.entries[index][1] + arrival_debt - blocks)
            if left_vl is not None:
                self.debt[left_vl] = left_debt
            self.debt[vl] = 0
            self.pointer = index


# VL ARBITER

class VlArbiter:
    def __init__(self):
        self.fccl = [0] * LANES
        self.fctbs = [0] * LANES
        self.high = VlTable()
        self.low = VlTable(low=True)
        self.high_limit = 0
        self.high_count = 0
        self.sched_en = True
        self.engine_turn = [0] * LANES
        self.return_turn = [0] * ENGINES

    def credit_update(self, vl, fccl):
        if vl < LANES:
            self.fccl[vl] = fccl & 0xFFF

    def covers(self, vl, blocks):
        return credit_covers(self.fccl[vl], self.fctbs[vl], blocks)

    def charge_credits(self, vl, blocks):
        self.fctbs[vl] = (self.fctbs[vl] + blocks) % CREDIT_MODULUS

    def limit_reached(self):
        return self.high_limit != NO_HIGH_LIMIT and self.high_count != 0 \
            and self.high_count // BLOCK_BYTES >= self.high_limit

    def pick(self, offers, awaiting, awaiting_is_empty=False):
        """Choose a data grant: (engine, lane, table, plan, low_any) or None.

        offers maps (engine, lane) to the live offer of that engine-lane, and
        awaiting holds the VLs with an outcome whose next offer has not arrived.
        """
        if not self.sched_en:
            return None
        eligible = {lane for (engine, lane), offer in offers.items() if self.covers(lane, offer.blocks)}
        if awaiting_is_empty:
            awaiting = set()
        high_plan = self.high.choose(eligible, awaiting)
        low_plan = self.low.choose(eligible, awaiting)
        if low_plan and (not high_plan or self.limit_reached()):
            table, plan = self.low, low_plan
        elif high_plan:
            table, plan = self.high, high_plan
        else:
            return None
        vl = plan[2]
        engines = [engine for (engine, lane), offer in offers.items() if lane == vl and self.covers(lane, offer.blocks)]
        start = self.engine_turn[vl]
        engine = min(engines, key=lambda candidate: (candidate - start) % ENGINES)
        return engine, vl, table, plan, low_plan is not None

    def granted(self, choice, blocks):
        engine, vl, table, plan, low_eligible = choice
        table.charge(plan, blocks)
        self.charge_credits(vl, blocks)
        self.engine_turn[vl] = (engine + 1) % ENGINES
        if not low_eligible or table is self.low:
            self.high_count = 0
        else:
            self.high_count = min(HIGH_COUNT_MAX, self.high_count + blocks)

    def returns(self, offers):
        """Engine-lanes whose offers the credits do not cover, at most one an engine."""
        if not self.sched_en:
            return []
        chosen = []
        for engine in range(ENGINES):
            short = [lane for (number, lane), offer in offers.items()
                     if number == engine and not self.covers(lane, offer.blocks)]
            if short:
                start = self.return_turn[engine]
                lane = min(short, key=lambda candidate: (candidate - start) % LANES)
                self.return_turn[engine] = (lane + 1) % LANES
                chosen.append((engine, lane))
        return chosen


# TOP

COUNTERS = ("CNT_DROP_INVALID", "CNT_DROP_VL", "CNT_DROP_MALFORMED", "CNT_DROP_OVERFLOW")


class Wateree:
    """Transaction-level reference: doorbells in, descriptors out, one decision a step.

    loop is the number of steps from an engine-lane's outcome to its next offer
    at the arbiter (1 gives the next offer at once).
    """

    def __init__(self, loop=1):
        self.attributes = [0] * 4096
        self.sl_to_vl = SlToVl()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.intake_en = True
        self.engines = [LaneEngine(number) for number in range(ENGINES)]
        self.arbiter = VlArbiter()
        self.vl15 = deque()
        self.sequence = 0
        self.loop = loop
        self.busy_until = {}
        self.step_count = 0
        self.awaiting_is_empty = False

    def set_attribute(self, qp, sl, weight, mtu):
        self.attributes[qp] = attribute_record(sl, weight, mtu)

    def count(self, name):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)

    def doorbell(self, doorbell):
        """Take one doorbell. Returns the counter that counted its drop, or None."""
        if doorbell.reserved or doorbell.bytes == 0 or doorbell.bytes > MAX_OUTSTANDING:
            return self.drop("CNT_DROP_MALFORMED")
        if doorbell.qp == 0:
            if doorbell.bytes > MAX_VL15_BYTES:
                return self.drop("CNT_DROP_MALFORMED")
            self.vl15.append((doorbell.bytes, blocks_on_wire(doorbell.bytes, doorbell.header)))
            return None
        attribute = decode_attribute(self.attributes[doorbell.qp])
        if attribute is None:
            return self.drop("CNT_DROP_INVALID")
        vl = self.sl_to_vl.vl(attribute.sl)
        if vl >= LANES:
            return self.drop("CNT_DROP_VL")
        engine = self.engines[doorbell.qp >> 10]
        if not engine.enqueue(doorbell.qp, doorbell.bytes, doorbell.header, vl, attribute.weight, attribute.mtu):
            return self.drop("CNT_DROP_OVERFLOW")
        return None

    def drop(self, name):
        self.count(name)
        return name

    def live_offers(self):
        offers = {}
        for engine in self.engines:
            for lane in range(LANES):
                if self.busy_until.get((engine.number, lane), 0) > self.step_count:
                    continue
                offer = engine.offer(lane)
                if offer is not None:
                    offers[(engine.number, lane)] = offer
        return offers

    def awaiting(self):
        return {lane for (engine, lane), until in self.busy_until.items()
                if until > self.step_count and self.engines[engine].lanes[lane]}

    def step(self):
        """One decision. Returns the descriptor issued, or None."""
        descriptor = None
        if self.vl15:
            length, blocks = self.vl15.popleft()
            descriptor = self.issue(0, length, blocks, VL15, True)
        else:
            offers = self.live_offers()
            choice = self.arbiter.pick(offers, self.awaiting(), self.awaiting_is_empty)
            if choice is not None:
                engine_number, vl = choice[0], choice[1]
                engine = self.engines[engine_number]
                offer = offers[(engine_number, vl)]
                self.arbiter.granted(choice, offer.blocks)
                engine.grant(vl)
                self.busy_until[(engine_number, vl)] = self.step_count + self.loop
                descriptor = self.issue((engine_number << 10) | offer.qp, offer.length, offer.blocks, vl,
                                        offer.last)
                del offers[(engine_number, vl)]
            for engine_number, lane in self.arbiter.returns(offers):
                self.engines[engine_number].give_back(lane)
                self.busy_until[(engine_number, lane)] = self.step_count + self.loop
        self.step_count += 1
        return descriptor

    def issue(self, qp, length, blocks, vl, last):
        descriptor = Descriptor(qp, length, blocks, vl, last, self.sequence)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        return descriptor

    def run(self, steps):
        return [descriptor for descriptor in (self.step() for _ in range(steps)) if descriptor]


# DESCRIPTOR STREAM CHECK

class StreamError(AssertionError):
    pass


class DescriptorChecker:
    """Checks a descriptor stream against the doorbells taken, one message a QP at a time."""

    def __init__(self):
        self.posted = {}
        self.described = {}
        self.headers = {}
        self.mtus = {}
        self.next_sequence = 0

    def doorbell(self, qp, bytes_posted, header, mtu_bytes):
        if self.posted.get(qp, 0) != self.described.get(qp, 0):
            raise StreamError(f"QP {qp}: next message posted before the last descriptor of the previous one")
        self.posted[qp] = bytes_posted
        self.described[qp] = 0
        self.headers[qp] = header
        self.mtus[qp] = mtu_bytes

    def descriptor(self, descriptor):
        qp = descriptor.qp
        if descriptor.sequence != self.next_sequence:
            raise StreamError(f"sequence {descriptor.sequence}, expected {self.next_sequence}")
        self.next_sequence = (self.next_sequence + 1) % SEQUENCE_MODULUS
        if qp not in self.posted:
            raise StreamError(f"QP {qp}: descriptor without a doorbell")
        remaining = self.posted[qp] - self.described[qp]
        expected_length = min(remaining, self.mtus[qp])
        if descriptor.length != expected_length:
            raise StreamError(f"QP {qp}: length {descriptor.length}, expected {expected_length}")
        expected_blocks = blocks_on_wire(descriptor.length, self.headers[qp])
        if descriptor.blocks != expected_blocks:
            raise StreamError(f"QP {qp}: blocks {descriptor.blocks}, expected {expected_blocks}")
        self.described[qp] += descriptor.length
        if descriptor.last != (self.described[qp] == self.posted[qp]):
            raise StreamError(f"QP {qp}: last flag {descriptor.last} at {self.described[qp]} of {self.posted[qp]}")

    def drained(self):
        return all(self.posted[qp] == self.described[qp] for qp in self.posted)


class CreditMonitor:
    """Checks each data descriptor against the newest credit limit of its VL.

    The newest limit is the loosest that a decision may have seen, so this
    check never refuses a legal stream.
    """

    def __init__(self):
        self.fccl = [0] * LANES
        self.fctbs = [0] * LANES

    def credit_update(self, vl, fccl):
        if vl < LANES:
            self.fccl[vl] = fccl & 0xFFF

    def descriptor(self, descriptor):
        if descriptor.vl == VL15:
            return
        vl = descriptor.vl
        if not credit_covers(self.fccl[vl], self.fctbs[vl], descriptor.blocks):
            raise StreamError(f"VL {vl}: {descriptor.blocks} blocks at FCTBS {self.fctbs[vl]}, FCCL {self.fccl[vl]}")
        self.fctbs[vl] = (self.fctbs[vl] + descriptor.blocks) % CREDIT_MODULUS
