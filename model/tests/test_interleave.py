# Interleaver, deinterleaver, banks and legality

import random
from math import gcd

import pytest

from rsd.interleave import (MEMORY_BYTES, ConfigError, Deinterleaver, LineConfig, bank_bit, bank_of,
                            bank_repeats, bank_word_lane, deinterleave, interleave, read_banks,
                            stream_position)


def legal_configs(rng, count):
    found = []
    while len(found) < count:
        ileave = rng.choice([1, 2, 3, 4, 5, 8, 16, 17, 32, 51, 64, 85, 127, 128, 255, rng.randrange(1, 256)])
        depth = rng.randrange(1, 256)
        if gcd(ileave, depth) != 1:
            continue
        length = ileave * rng.randrange(-(-32 // ileave), 255 // ileave + 1)
        spare = 8192 - 16 - (depth - 1) * (ileave - 1)
        if spare < 0:
            continue
        delay = rng.choice([0, 1, spare // 2, spare, rng.randrange(spare + 1)])
        found.append(LineConfig(ileave=ileave, depth=depth, length=length, parity=16, delay=delay).check())
    return found


def test_transmit_positions():
    stream = interleave(list(range(1, 41)), 4, 3)
    for m in range(40):
        assert stream[m + 2 * (m % 4)] == m + 1


def test_round_trip_for_many_configurations():
    rng = random.Random(41)
    configs = legal_configs(rng, 150)
    for config in configs:
        data = [rng.randrange(256) for _ in range(3 * config.ileave + 50)]
        stream = interleave(data, config.ileave, config.depth) + [0] * config.delay
        out = deinterleave(stream, config.ileave, config.depth, config.delay)
        assert len(out) == len(stream) - config.latency
        assert out[:len(data)] == data, config
    print(f"{len(configs)} legal configurations round-tripped")


def test_round_trip_past_memory_wrap():
    config = LineConfig(ileave=64, depth=129, length=64, parity=16, delay=8192 - 16 - 128 * 63).check()
    assert config.latency + 16 == MEMORY_BYTES
    rng = random.Random(42)
    data = [rng.randrange(256) for _ in range(3 * MEMORY_BYTES)]
    stream = interleave(data, 64, 129) + [0] * config.delay
    assert deinterleave(stream, 64, 129, config.delay)[:len(data)] == data


def test_first_latency_bytes_release_nothing():
    config = LineConfig(ileave=8, depth=5, length=64, parity=16, delay=7).check()
    unit = Deinterleaver(config)
    released = [unit.push(k & 0xFF) for k in range(config.latency + 20)]
    assert released[:config.latency] == [None] * config.latency
    for m in range(20):
        assert released[config.latency + m] == stream_position(m, 8, 5) & 0xFF


def test_legality_rules():
    edge = LineConfig(ileave=64, depth=33, length=64, parity=16, delay=8192 - 16 - 32 * 63)
    assert edge.problems() == []
    over = LineConfig(ileave=64, depth=33, length=64, parity=16, delay=edge.delay + 1)
    assert any("exceeds" in p for p in over.problems())
    assert any("co-prime" in p for p in LineConfig(ileave=4, depth=6, length=64).problems())
    assert any("multiple" in p for p in LineConfig(ileave=3, depth=2, length=64).problems())
    assert any("even" in p for p in LineConfig(length=64, parity=7).problems())
    assert any("even" in p for p in LineConfig(length=64, parity=18).problems())
    assert any("32..255" in p for p in LineConfig(length=31, parity=0).problems())
    assert LineConfig(ileave=1, depth=128, length=32, parity=0, delay=0).problems() == []
    with pytest.raises(ConfigError):
        over.check()


def test_bank_word_lane_covers_memory_once():
    for ileave, depth in ((1, 128), (64, 33), (3, 2), (5, 96), (255, 128)):
        seen = set()
        for address in range(MEMORY_BYTES):
            word, lane = bank_word_lane(address, ileave, depth)
            assert 0 <= word < 512 and 0 <= lane < 8
            seen.add((bank_of(address, ileave, depth), word, lane))
        assert len(seen) == MEMORY_BYTES


def test_banks_alternate_inside_every_block():
    repeats_at_wrap = 0
    for ileave in range(1, 256):
        for depth in range(1, 256, 1 if ileave < 8 else 7):
            if gcd(ileave, depth) != 1:
                continue
            for m in bank_repeats(ileave, depth):
                assert m % ileave == ileave - 1, (ileave, depth, m)
                assert depth % 2 == 0 and ileave > 1
                repeats_at_wrap += 1
    print(f"{repeats_at_wrap} same-bank reads at block ends, all with even D and I > 1")


def test_banks_alternate_strictly_for_odd_depth():
    for ileave in range(1, 256, 2):
        for depth in (1, 3, 33, 127, 255):
            if gcd(ileave, depth) == 1:
                assert bank_repeats(ileave, depth) == []
    for ileave in range(2, 256, 2):
        assert bank_repeats(ileave, 1) == [] and bank_repeats(ileave, 127) == []


def test_single_branch_uses_bit_zero():
    assert bank_bit(1, 128) == 0
    banks = read_banks(1, 128, 100, 1000)
    assert all(banks[m] != banks[m + 1] for m in range(999))
    assert bank_repeats(1, 128) == []


def test_even_depth_bank_bit():
    assert bank_bit(3, 2) == 1
    assert bank_bit(5, 96) == 5
    assert bank_bit(255, 128) == 7
    banks = read_banks(5, 96, 0, 5)
    assert all(banks[m] != banks[m + 1] for m in range(4))
