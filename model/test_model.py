"""Self-test of the reference model: python3 model/test_model.py"""

import binascii
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cru_model as m


def test_crc():
    assert m.crc16_bytes(b"123456789") == 0x29B1
    assert m.crc16_bytes(b"") == 0xFFFF
    assert m.crc16_bytes(b"A") == 0xB915
    generator = random.Random(1)
    for _ in range(2000):
        key = generator.getrandbits(24)
        data = key.to_bytes(3, "big")
        assert m.crc16_bits(key, 24) == binascii.crc_hqx(data, 0xFFFF)
        assert m.bucket_of(key) == binascii.crc_hqx(data, 0xFFFF) & 0x1FF


def test_depth_class():
    assert m.depth_class(0, 0) == 0
    assert m.depth_class(1, 0) == 1
    assert m.depth_class(3, 0) == 2
    assert m.depth_class(4, 0) == 3
    assert m.depth_class(0x3FFF, 0) == 14
    assert m.depth_class(0x4000, 0) == 15
    assert m.depth_class(0xFFFFFF, 0) == 15
    assert m.depth_class(0xFFFFFF, 20) == 4
    assert m.depth_class(31, 5) == 0


def test_factor_table():
    assert m.default_factor(0) == (0xFFFF, 4096)
    assert m.default_factor(1) == (61440, 4369)
    assert m.default_factor(8) == (32768, 8192)
    assert m.default_factor(15) == (4096, 0xFFFF)


def test_cut():
    cfg = m.Config()
    state, hit = m.cut(m.RateState(0x100000, 0x1000, 3), 32768, 8192, cfg)
    assert (state.rate, state.inverse, state.countdown, hit) == (0x80000, 0x2000, 16, False)
    state, hit = m.cut(m.RateState(0x1800, 0xAAAAA, 0), 4096, 0xFFFF, cfg)
    assert (state.rate, state.inverse, hit) == (cfg.floor_rate, cfg.floor_inverse, True)
    state, hit = m.cut(m.RateState(0xFFFFFF, 0x100, 0), 0xFFFF, 4096, cfg)
    assert (state.rate, state.inverse) == (0xFFFEFF, 0x100)
    wide = m.Config(floor_rate=0x10, floor_inverse=0xFFFFFF)
    state, _ = m.cut(m.RateState(0x100000, 0x200000, 0), 0xFFFF, 0xFFFF, wide)
    assert state.inverse == 0xFFFFFF


def test_release():
    cfg = m.Config()
    state, slots = m.release(m.RateState(0x100000, 0x1000, 0), 8, cfg)
    assert (state.rate, state.inverse, state.countdown, slots) == (0x100200, 0xFFE, 0, 2)
    state, slots = m.release(m.RateState(0x100000, 0x1000, 5), 8, cfg)
    assert (state.rate, state.inverse, state.countdown, slots) == (0x100000, 0x1000, 3, 2)
    state, slots = m.release(m.RateState(0x100000, 0x1000, 1), 1, cfg)
    assert (state.countdown, slots) == (0, 1)

    # floor repair after a fabric reset restored the default floor and step
    state, slots = m.release(m.RateState(0x200, 0x800000, 0), 8, cfg)
    assert (state.rate, state.inverse, slots) == (0x1200, 0xE0000, 512)

    # without the repair the step would double the rate, and the guard halves the inverse
    assert m.newton(0x400, 0x800000, cfg) == cfg.floor_inverse
    wide = m.Config(floor_rate=0x101, floor_inverse=0xFF00FF, max_inverse=0x1801)
    assert m.newton(0x40000, 0x8000, wide) == 0x4000
    assert m.newton(0x3FFF0, 0x8000, wide) == 0x4000
    assert 0x4000 < m.newton(0x2FFF0, 0x8000, wide) < 0x4008
    assert m.newton(0x3CCC0, 0x8000, wide) == 0x4000
    assert m.newton(0x3CCC0, 0x8000, m.Config(floor_rate=0x101, floor_inverse=0xFF00FF, max_inverse=0x100)) == 0x4000
    assert m.newton(0x20010, 0xFFFF, wide) == 0x7FFF

    # the step is capped at an eighth of the floor
    raised = m.Config(recovery_step=0xFFFFFF)
    state, _ = m.release(m.RateState(0x2000, 0x80000, 0), 1, raised)
    assert state.rate == 0x2200

    # the rate saturates at the maximum
    state, _ = m.release(m.RateState(0xFFFF00, 0x100, 0), 1, cfg)
    assert (state.rate, state.inverse) == (0xFFFFFF, 0x100)

    # a flow slower than the wheel
    slow = m.Config(floor_rate=0x200, floor_inverse=0x800000, recovery_step=0x40)
    state, slots = m.release(m.RateState(0x200, 0x800000, 0), 1, slow)
    assert (state.rate, state.inverse, slots) == (0x240, 0x700000, 512)


def test_newton_bound():
    cfg = m.Config()
    generator = random.Random(2)
    for _ in range(5000):
        rate = generator.randrange(cfg.floor_rate, 0xF00000)
        inverse = m.clamp_inverse((1 << 32) // rate, cfg)
        state, _ = m.release(m.RateState(rate, inverse, 0), 1, cfg)
        ideal = (1 << 32) / state.rate
        assert state.inverse > 0
        assert state.inverse >= min(ideal, cfg.floor_inverse) * (1 - 1 / 64) - 1
        assert state.inverse <= ideal + 1


def test_walk():
    block = m.Block()
    key = m.key_of(0x1234, 7)
    head = m.bucket_of(key)
    second = (head + 1) % m.BUCKETS
    block.install(head, m.bucket_word([1, 2], m.key_of(0x1234, 8), next_index=second))
    block.install(second, m.bucket_word([3, 4, 5], key))
    dealt, error = block.walk(key)
    assert dealt == [(second, 3), (second, 4), (second, 5)] and not error

    # a count above eight is taken as eight, entries above the count are ignored
    block.install(second, m.bucket_word(list(range(8)), key, count=12))
    assert len(block.walk(key)[0]) == 8
    block.install(second, m.bucket_word([9, 10, 11], key, count=1))
    assert block.walk(key)[0] == [(second, 9)]

    # a cycle is cut after 512 visits
    block.install(head, m.bucket_word([6], key, next_index=second))
    block.install(second, m.bucket_word([], 0, next_index=head))
    dealt, error = block.walk(key)
    assert error and len(dealt) == 256


def test_events():
    block = m.Block()
    key = m.key_of(0x0C2A, 3)
    head = m.bucket_of(key)
    other = (head + 7) % m.BUCKETS
    block.install(head, m.bucket_word([20], key, next_index=other))
    block.install(other, m.bucket_word([21], key, next_index=head))
    assert block.events() == 0

    # a cut walk sets the bit, which stays through further walks and a write of 0
    block.notify(m.notification(0x0C2A, 3, 1, 1))
    assert block.events() == 1 and block.counters["chain_errors"] == 1
    block.install(other, m.bucket_word([21], key))
    block.notify(m.notification(0x0C2A, 3, 1, 2))
    block.write_events(0xFFFFFFFE)
    assert block.events() == 1

    # a write of 1 clears it, and so does the sweep of a core reset
    block.write_events(1)
    assert block.events() == 0
    block.install(other, m.bucket_word([21], key, next_index=head))
    block.notify(m.notification(0x0C2A, 3, 1, 3))
    assert block.events() == 1
    block.sweep()
    assert block.events() == 0


def test_records():
    block = m.Block()
    key = m.key_of(0xBEEF, 3)
    bucket = m.bucket_of(key)
    block.install(bucket, m.bucket_word([17, 25], key))
    records = block.notify(m.notification(0xBEEF, 3, 0x100, 0x55AA))
    klass = m.depth_class(0x100, 0)
    assert klass == 9
    rate = (0x100000 * m.default_factor(9)[0]) >> 16
    assert records == [m.rate_record(17, rate, 9, 0x55AA, bucket), m.rate_record(25, rate, 9, 0x55AA, bucket)]
    assert block.notify(m.notification(0xBEEF, 4, 0, 1)) == []
    assert block.counters["no_match"] == 1 and block.counters["rate_updates"] == 2


def run_windows(pacer, windows, release_ready=True):
    for _ in range(windows):
        pacer.step(release_ready)


def test_slot_overflow():
    pacer = m.Pacer(m.Block())
    for flow in range(40):
        pacer.enqueue(flow, 2)
    run_windows(pacer, 60, release_ready=False)
    run_windows(pacer, 200)
    released = sorted(entry[2] for entry in pacer.releases)
    assert released == list(range(40))
    assert all(not entry.linked for entry in pacer.entries[:40])


def test_past_due_enqueue():
    for offset in range(m.WINDOWS_PER_SLOT):
        pacer = m.Pacer(m.Block())
        run_windows(pacer, 3 * m.WINDOWS_PER_SLOT + offset)
        start = pacer.window
        pacer.enqueue(5, 1)
        run_windows(pacer, 3 * m.WINDOWS_PER_SLOT)
        assert len(pacer.releases) == 1
        assert pacer.releases[0][0] - start * m.WINDOW_CYCLES < 2 * m.SLOT_CYCLES + 8


def test_units_per_release():
    pacer = m.Pacer(m.Block())
    pacer.enqueue(9, 40)
    run_windows(pacer, 12 * m.WINDOWS_PER_SLOT)
    units = [entry[3] for entry in pacer.releases]
    drained = [entry[5] for entry in pacer.releases]
    assert units == [8] * 5 and drained == [False] * 4 + [True]
    slots = [entry[1] for entry in pacer.releases]
    assert all(later - earlier == 2 for earlier, later in zip(slots, slots[1:]))


def test_slow_flows():
    cfg = m.Config(init_rate=0x1999, init_inverse=0xA0000)
    pacer = m.Pacer(m.Block(cfg))
    spacing = 3
    for flow in range(m.FLOWS):
        pacer.enqueue(flow, 16)
        run_windows(pacer, spacing)
    run_windows(pacer, 420 * m.WINDOWS_PER_SLOT)
    first, intervals = {}, []
    for cycle, slot, flow, units, rate, drained, slots in pacer.releases:
        if flow in first:
            intervals.append((cycle - first[flow][0]) / m.SLOT_CYCLES - first[flow][1])
        else:
            first[flow] = (cycle, slots)
    assert len(intervals) == m.FLOWS
    assert max(intervals) < 16 and sum(intervals) / len(intervals) < 2


def test_sustained_releases():
    pacer = m.Pacer(m.Block(m.Config(init_rate=0x400000, init_inverse=0x400)))
    for flow in range(64):
        pacer.enqueue(flow, 64)
    run_windows(pacer, 200)
    for window in range(2000):
        if window % 3 == 0:
            pacer.enqueue(window % 64, 24)
        pacer.step()
    late = [entry for entry in pacer.releases if entry[0] >= 200 * m.WINDOW_CYCLES]
    assert len(late) >= 1990


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
            print(f"{name} passed")
