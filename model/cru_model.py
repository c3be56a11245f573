"""Transaction-level reference model of Olivine-CRU."""

from dataclasses import dataclass, field

FLOWS = 2048
BUCKETS = 512
SLOTS = 256
SLOT_CYCLES = 64
WINDOW_CYCLES = 4
WINDOWS_PER_SLOT = SLOT_CYCLES // WINDOW_CYCLES
CHAIN_VISITS = 512
UNITS_MAX = 8191
MASK16 = 0xFFFF
MASK24 = 0xFFFFFF


# hashing and depth class

def crc16_bits(value, width, crc=0xFFFF):
    for position in range(width - 1, -1, -1):
        bit = (value >> position) & 1
        top = (crc >> 15) & 1
        crc = (crc << 1) & MASK16
        if top ^ bit:
            crc ^= 0x1021
    return crc


def crc16_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc = crc16_bits(byte, 8, crc)
    return crc


def bucket_of(key):
    return crc16_bits(key, 24) & 0x1FF


def depth_class(depth, depth_shift):
    return min(15, (depth >> depth_shift).bit_length())


# configuration

def default_factor(k):
    factor = 0xFFFF if k == 0 else 65536 - 4096 * k
    reciprocal = (4096 * 65536 + factor // 2) // factor
    return factor, min(reciprocal, MASK16)


@dataclass
class Config:
    depth_shift: int = 0
    release_units: int = 8
    init_rate: int = 0x100000
    init_inverse: int = 0x001000
    max_rate: int = 0xFFFFFF
    max_inverse: int = 0x000100
    floor_rate: int = 0x001000
    floor_inverse: int = 0x100000
    recovery_step: int = 0x000200
    recovery_period: int = 16
    factors: list = field(default_factory=lambda: [default_factor(k) for k in range(16)])

    def units_per_release(self):
        return max(1, self.release_units)


# rate arithmetic

@dataclass
class RateState:
    rate: int
    inverse: int
    countdown: int = 0

    def word(self):
        return self.rate | (self.inverse << 24) | (self.countdown << 48)


def clamp_inverse(value, cfg):
    if value < cfg.max_inverse:
        return cfg.max_inverse
    return min(value, cfg.floor_inverse)


def cut(state, factor, reciprocal, cfg):
    rate = (state.rate * factor) >> 16
    inverse = min((state.inverse * reciprocal) >> 12, MASK24)
    floor_hit = rate < cfg.floor_rate
    if floor_hit:
        rate = cfg.floor_rate
        inverse = cfg.floor_inverse
    else:
        inverse = clamp_inverse(inverse, cfg)
    return RateState(rate, inverse, cfg.recovery_period), floor_hit


def newton(rate, inverse, cfg):
    product = rate * inverse
    if product >= 3 << 31:
        return clamp_inverse(inverse >> 1, cfg)
    error = ((1 << 33) - product) >> 8
    return clamp_inverse((inverse * error) >> 24, cfg)


def gap_cycles(units, inverse):
    return (units * inverse) >> 8


def gap_slots(cycles):
    return max(1, -(-cycles // SLOT_CYCLES))


def release(state, units, cfg):
    """Return the written rate state and the release's gap in slots."""
    if state.rate < cfg.floor_rate:
        rate, inverse = cfg.floor_rate, cfg.floor_inverse
    else:
        rate, inverse = state.rate, state.inverse
    slots = gap_slots(gap_cycles(units, inverse))
    step = min(cfg.recovery_step, cfg.floor_rate >> 3)
    new_rate = min(rate + step, cfg.max_rate) if state.countdown == 0 else rate
    new_inverse = newton(new_rate, inverse, cfg) if new_rate != rate else inverse
    countdown = state.countdown - slots if state.countdown > slots else 0
    return RateState(new_rate, new_inverse, countdown), slots


# port and memory words

def notification(switch_id, egress_port, depth, sequence, reserved=0):
    return switch_id | (egress_port << 16) | (depth << 24) | (sequence << 48) | (reserved << 64)


def key_of(switch_id, egress_port):
    return (switch_id << 8) | egress_port


def bucket_word(flows, key, next_index=None, count=None):
    word = 0
    for position, flow in enumerate(flows[:8]):
        word |= flow << (11 * position)
    word |= (len(flows) if count is None else count) << 88
    word |= key << 92
    if next_index is not None:
        word |= (1 << 116) | (next_index << 117)
    return word


def decode_bucket(word):
    count = min(8, (word >> 88) & 0xF)
    flows = [(word >> (11 * position)) & 0x7FF for position in range(count)]
    key = (word >> 92) & MASK24
    next_valid = (word >> 116) & 1
    next_index = (word >> 117) & 0x1FF
    return flows, key, next_valid, next_index


def rate_record(flow, rate, klass, sequence, bucket):
    return flow | (rate << 11) | (klass << 35) | (sequence << 39) | (bucket << 55)


def release_record(flow, units, rate, slot, drained):
    return flow | (units << 11) | (rate << 15) | (slot << 39) | (int(drained) << 47)


def enqueue_event(flow, units):
    return flow | (units << 11)


# fanout and lanes

class Block:
    """Index, factor table and rate state, with counters and EVENTS, at transaction level."""

    def __init__(self, cfg=None):
        self.cfg = cfg or Config()
        self.index = [0] * BUCKETS
        self.counters = dict(notifications=0, no_match=0, chain_errors=0, rate_updates=0,
                             releases=0, enqueues=0, floor_hits=0)
        self.chain_error_seen = False
        self.sweep()

    def sweep(self):
        self.index = [0] * BUCKETS
        self.states = [RateState(self.cfg.init_rate, self.cfg.init_inverse, 0) for _ in range(FLOWS)]
        for name in self.counters:
            self.counters[name] = 0
        self.chain_error_seen = False

    def events(self):
        return int(self.chain_error_seen)

    def write_events(self, data):
        if data & 1:
            self.chain_error_seen = False

    def install(self, bucket, word):
        self.index[bucket] = word

    def walk(self, key):
        """Return the (bucket, flow) pairs dealt for a key, in chain order, and the chain error."""
        dealt = []
        bucket = bucket_of(key)
        for visit in range(CHAIN_VISITS):
            flows, tag, next_valid, next_index = decode_bucket(self.index[bucket])
            if flows and tag == key:
                dealt.extend((bucket, flow) for flow in flows)
            if not next_valid:
                return dealt, False
            bucket = next_index
        return dealt, True

    def notify(self, data):
        switch_id = data & MASK16
        egress_port = (data >> 16) & 0xFF
        depth = (data >> 24) & MASK24
        sequence = (data >> 48) & MASK16
        key = key_of(switch_id, egress_port)
        klass = depth_class(depth, self.cfg.depth_shift)
        factor, reciprocal = self.cfg.factors[klass]
        dealt, chain_error = self.walk(key)
        self.counters["notifications"] += 1
        self.counters["chain_errors"] += int(chain_error)
        self.chain_error_seen |= chain_error
        self.counters["no_match"] += int(not dealt)
        records = []
        for bucket, flow in dealt:
            self.states[flow], floor_hit = cut(self.states[flow], factor, reciprocal, self.cfg)
            self.counters["floor_hits"] += int(floor_hit)
            self.counters["rate_updates"] += 1
            records.append(rate_record(flow, self.states[flow].rate, klass, sequence, bucket))
        return records


# pacer

@dataclass
class FlowEntry:
    linked: bool = False
    delay: int = 0
    queued: int = 0


class Pacer:
    """Calendar wheel at the granularity of the pacer's four-cycle windows.

    Each window pops at most one flow of the current list. The window that
    advances the wheel splices the remainder of the current list ahead of the
    next slot's list and takes no enqueue.
    """

    def __init__(self, block):
        self.block = block
        self.entries = [FlowEntry() for _ in range(FLOWS)]
        self.slots = [[] for _ in range(SLOTS)]
        self.current = 0
        self.current_list = []
        self.window = 0
        self.pending_enqueues = []
        self.releases = []

    def link(self, flow, distance, delay):
        entry = self.entries[flow]
        entry.linked = True
        entry.delay = delay
        self.slots[(self.current + distance) % SLOTS].insert(0, flow)

    def enqueue(self, flow, units):
        self.pending_enqueues.append((flow, units))

    def apply_enqueue(self, flow, units):
        entry = self.entries[flow]
        entry.queued = min(UNITS_MAX, entry.queued + units)
        self.block.counters["enqueues"] += 1
        if not entry.linked:
            self.link(flow, 1, 0)

    def advance(self):
        self.current = (self.current + 1) % SLOTS
        self.current_list = self.current_list + self.slots[self.current]
        self.slots[self.current] = []

    def pop(self, cycle):
        flow = self.current_list.pop(0)
        entry = self.entries[flow]
        if entry.delay:
            hop = min(entry.delay, SLOTS - 1)
            self.link(flow, hop, entry.delay - hop)
            return None
        if not entry.queued:
            entry.linked = False
            return None
        cfg = self.block.cfg
        units = min(entry.queued, cfg.units_per_release())
        entry.queued -= units
        state, slots = release(self.block.states[flow], units, cfg)
        self.block.states[flow] = state
        hop = min(slots, SLOTS - 1)
        self.link(flow, hop, slots - hop)
        self.block.counters["releases"] += 1
        record = release_record(flow, units, state.rate, self.current, entry.queued == 0)
        self.releases.append((cycle, self.current, flow, units, state.rate, entry.queued == 0, slots))
        return record

    def step(self, release_ready=True):
        """Run one four-cycle window and return the release record or None."""
        cycle = self.window * WINDOW_CYCLES
        advancing = self.window % WINDOWS_PER_SLOT == WINDOWS_PER_SLOT - 1
        record = None
        if release_ready and self.current_list:
            record = self.pop(cycle)
        if advancing:
            self.advance()
        elif self.pending_enqueues:
            self.apply_enqueue(*self.pending_enqueues.pop(0))
        self.window += 1
        return record
