# Line-level runs

import random

import peak_workload
from rsd import rs
from rsd.detect import DetectorConfig
from rsd.interleave import LineConfig, stream_position
from rsd.line import Symbol, run_line, split_symbols, transmit
from rsd.rs import STATUS_MISSING


def coded_stream(rng, config, stream_length):
    count = -(-stream_length // config.length)
    data = []
    for _ in range(count):
        data += rs.encode([rng.randrange(256) for _ in range(config.length - config.parity)], config.parity)
    return data, transmit(data, config, stream_length)


def test_peak_workload_corrects_every_codeword():
    config = LineConfig(ileave=64, depth=33, length=64, parity=16, delay=448)
    assert set(peak_workload.erasure_counts(config)) == {8}
    result, problems = peak_workload.verify(config, periods=8, seed=3)
    assert problems == []
    assert result.counters["CW_TOTAL"] == 25
    print(f"peak workload: {result.counters}")


def test_tags_are_not_confused_across_14_symbols():
    # Symbols 14 apart get opposite verdicts, with about 124 symbols in flight
    config = LineConfig(ileave=64, depth=127, length=64, parity=0, delay=64).check()
    size = 64
    stream = [k & 0xFF for k in range(config.latency + 40 * 64)]
    symbols = [Symbol(data=data, erased=(index // 14) % 2 == 1) for index, data in
               enumerate(split_symbols(stream, [size]))]
    result = run_line(config, symbols)
    assert len(result.byte_flags) == len(stream) - config.latency
    for m, (erased, missing) in enumerate(result.byte_flags):
        symbol = stream_position(m, 64, 127) // size
        assert erased == symbols[symbol].erased and not missing
    assert result.counters["SYM_ERASED"] == sum(s.erased for s in symbols)


def test_late_verdict_marks_codewords_missing():
    rng = random.Random(61)
    config = LineConfig(ileave=4, depth=7, length=64, parity=16, delay=100).check()
    sizes = [100, 60]
    stream_length = config.latency + 30 * 64
    data, stream = coded_stream(rng, config, stream_length)
    symbols = [Symbol(data=d, erased=index % 2 == 1) for index, d in enumerate(split_symbols(stream, sizes))]
    symbols[5].timing = "late"
    symbols[8].timing = "early"
    symbols[9].timing = "during"
    result = run_line(config, symbols)
    starts = [sum(len(s.data) for s in symbols[:i]) for i in range(len(symbols))]

    def symbol_at(p):
        return max(i for i in range(len(starts)) if starts[i] <= p)

    assert result.counters["VERDICT_MISSING"] == 1
    for c, codeword in enumerate(result.codewords):
        owners = {symbol_at(stream_position(c * 64 + t, 4, 7)) for t in range(64)}
        assert bool(codeword.status[0] & STATUS_MISSING) == (5 in owners)
        assert all(bool(s & STATUS_MISSING) == (5 in owners) for s in codeword.status)
        assert codeword.data == data[c * 64:(c + 1) * 64]


def test_counters_match_codeword_outcomes():
    rng = random.Random(62)
    config = LineConfig(ileave=2, depth=3, length=64, parity=8, delay=80).check()
    data, stream = coded_stream(rng, config, config.latency + 40 * 64)
    for p in rng.sample(range(len(stream)), 150):
        stream[p] ^= rng.randrange(1, 256)
    errors = {True: [4000] * 20, False: [0] * 20}
    symbols = [Symbol(data=d, errors=errors[index % 3 == 2]) for index, d in
               enumerate(split_symbols(stream, [80, 40, 30]))]
    result = run_line(config, symbols, DetectorConfig(margin=8, thresh=10, ref_init=4))
    codewords = result.codewords
    assert result.counters == {
        "CW_TOTAL": len(codewords),
        "CW_CORRECTED": sum(c.corrected for c in codewords),
        "CW_UNCORRECTABLE": sum(c.uncorrectable for c in codewords),
        "BYTES_CORRECTED": sum(c.bytes_fixed for c in codewords),
        "CW_ERASURE_DROP": sum(c.erasure_drop for c in codewords),
        "VERDICT_MISSING": 0,
        "SYM_ERASED": sum(1 for i in range(len(symbols)) if i % 3 == 2),
        "SYM_TOTAL": len(symbols),
    }
    print(f"mixed traffic: {result.counters}")
    assert result.counters["CW_CORRECTED"] and result.counters["CW_UNCORRECTABLE"]


def test_symbol_longer_than_delay_holds_then_finishes():
    rng = random.Random(63)
    config = LineConfig(ileave=1, depth=1, length=32, parity=4, delay=20).check()
    data, stream = coded_stream(rng, config, 20 + 32 * 8)
    symbols = [Symbol(data=d, erased=False, timing="normal") for d in split_symbols(stream, [64])]
    result = run_line(config, symbols)
    assert result.partition.holds > 0 and not result.stalled
    assert result.data == data[:len(result.data)] and len(result.data) == 32 * 8
