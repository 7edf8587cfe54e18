#!/usr/bin/env python3
# Peak-workload line configuration

import argparse
import random
import sys
from collections import Counter
from math import gcd, lcm

from rsd import rs
from rsd.detect import DetectorConfig
from rsd.interleave import LineConfig, interleave, stream_position
from rsd.line import Symbol, run_line

LENGTH = 64
PARITY = 16
CLEAN_BYTES = 448
ERASED_BYTES = 64
ERRORS_PER_CODEWORD = 4
DETECTOR = DetectorConfig(shift=2, margin=32, thresh=32, ref_init=16)


def is_erased(position):
    # Symbol 0 is clean, symbol 1 erased, and so on
    return position % (CLEAN_BYTES + ERASED_BYTES) >= CLEAN_BYTES


def erasure_counts(config):
    # Erasures of every codeword over one period of the pattern, from codeword 0 on
    period = CLEAN_BYTES + ERASED_BYTES
    codewords = lcm(period, config.length) // config.length
    counts = []
    for c in range(codewords):
        counts.append(sum(is_erased(stream_position(c * config.length + t, config.ileave, config.depth))
                          for t in range(config.length)))
    return counts


def search(delay):
    # Smallest D for each legal I that gives every codeword exactly R/2 erasures
    table = []
    for ileave in [i for i in range(1, LENGTH + 1) if LENGTH % i == 0]:
        best = None
        for depth in range(1, 256):
            config = LineConfig(ileave=ileave, depth=depth, length=LENGTH, parity=PARITY, delay=delay)
            if gcd(ileave, depth) != 1 or config.problems():
                continue
            counts = erasure_counts(config)
            spread = max(counts) - min(counts)
            if best is None or spread < best[1]:
                best = (depth, spread, Counter(counts))
            if spread == 0 and counts[0] == PARITY // 2:
                break
        table.append((ileave, best))
    return table


def build_symbols(config, periods, seed):
    rng = random.Random(seed)
    period = CLEAN_BYTES + ERASED_BYTES
    stream_length = periods * period
    codeword_count = -(-stream_length // config.length) + 1
    codewords = [rs.encode([rng.randrange(256) for _ in range(config.length - PARITY)], PARITY)
                 for _ in range(codeword_count)]
    data = [byte for codeword in codewords for byte in codeword]
    stream = interleave(data, config.ileave, config.depth, length=stream_length)

    # Corrupt every byte of an erased symbol
    for p in range(stream_length):
        if is_erased(p):
            stream[p] ^= rng.randrange(1, 256)

    # Add byte errors outside the erasures of each codeword that leaves the line
    delivered = (stream_length - config.latency) // config.length
    for c in range(delivered):
        clean = [t for t in range(config.length)
                 if not is_erased(stream_position(c * config.length + t, config.ileave, config.depth))]
        for t in rng.sample(clean, ERRORS_PER_CODEWORD):
            stream[stream_position(c * config.length + t, config.ileave, config.depth)] ^= rng.randrange(1, 256)

    symbols = []
    for start in range(0, stream_length, period):
        clean_errors = [rng.randrange(64) for _ in range(CLEAN_BYTES)]
        erased_errors = [rng.randrange(2048, 4096) for _ in range(ERASED_BYTES)]
        symbols.append(Symbol(data=stream[start:start + CLEAN_BYTES], errors=clean_errors))
        symbols.append(Symbol(data=stream[start + CLEAN_BYTES:start + period], errors=erased_errors))
    return symbols, codewords[:delivered]


def verify(config, periods, seed):
    symbols, expected = build_symbols(config, periods, seed)
    result = run_line(config, symbols, DETECTOR)
    problems = []
    if len(result.codewords) != len(expected):
        problems.append(f"{len(result.codewords)} codewords out, {len(expected)} expected")
    for c, (decoded, original) in enumerate(zip(result.codewords, expected)):
        if decoded.erasures != PARITY // 2 or decoded.data != original or decoded.uncorrectable:
            problems.append(f"codeword {c}: {decoded.erasures} erasures, "
                            f"{'wrong' if decoded.data != original else 'right'} data")
        elif decoded.bytes_fixed != PARITY // 2 + ERRORS_PER_CODEWORD:
            problems.append(f"codeword {c}: {decoded.bytes_fixed} bytes fixed")
    total = len(expected)
    wanted = {
        "CW_TOTAL": total,
        "CW_CORRECTED": total,
        "CW_UNCORRECTABLE": 0,
        "BYTES_CORRECTED": total * (PARITY // 2 + ERRORS_PER_CODEWORD),
        "CW_ERASURE_DROP": 0,
        "VERDICT_MISSING": 0,
        "SYM_ERASED": periods,
        "SYM_TOTAL": 2 * periods,
    }
    for name, value in wanted.items():
        if result.counters[name] != value:
            problems.append(f"{name} = {result.counters[name]}, expected {value}")
    return result, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Find and check the peak-workload interleaver setting")
    parser.add_argument("--ileave", type=int, default=64)
    parser.add_argument("--depth", type=int, default=None, help="check this D instead of the smallest exact one")
    parser.add_argument("--delay", type=int, default=CLEAN_BYTES)
    parser.add_argument("--periods", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    print(f"symbols: clean {CLEAN_BYTES} bytes, erased {ERASED_BYTES} bytes, alternating from a clean symbol 0")
    print(f"codeword: N = {LENGTH}, R = {PARITY}, {ERRORS_PER_CODEWORD} byte errors outside the erasures")
    print(f"searching D for every I dividing N with E = {args.delay}")
    table = search(args.delay)
    print(f"{'I':>4} {'D':>4} {'spread':>6}  erasures per codeword: count")
    for ileave, best in table:
        if best is None:
            print(f"{ileave:>4}    -      -  no legal D")
            continue
        depth, spread, histogram = best
        print(f"{ileave:>4} {depth:>4} {spread:>6}  " + ", ".join(f"{k}: {v}" for k, v in sorted(histogram.items())))

    depth = args.depth
    if depth is None:
        depth = next(best[0] for ileave, best in table if ileave == args.ileave and best)
    config = LineConfig(ileave=args.ileave, depth=depth, length=LENGTH, parity=PARITY, delay=args.delay)
    problems = config.problems()
    if problems:
        print("illegal configuration: " + "; ".join(problems))
        return 1
    counts = erasure_counts(config)
    histogram = Counter(counts)
    print(f"chosen: I = {config.ileave}, D = {config.depth}, E = {config.delay}, N = {LENGTH}, R = {PARITY}, "
          f"L = {config.latency}, (D-1)(I-1)+E+16 = {config.latency + 16}")
    print(f"erasures per codeword over {len(counts)} codewords of one period: "
          + ", ".join(f"{k}: {v}" for k, v in sorted(histogram.items())))
    print(f"detector: SHIFT {DETECTOR.shift}, MARGIN {DETECTOR.margin}, THRESH {DETECTOR.thresh}, "
          f"REF_INIT {DETECTOR.ref_init}; one tone per byte, clean errors 0..63, erased errors 2048..4095")

    failures = []
    if set(histogram) != {PARITY // 2}:
        failures.append(f"erasures per codeword are not all {PARITY // 2}")

    print(f"running the line model over {args.periods} periods (seed {args.seed})")
    result, problems = verify(config, args.periods, args.seed)
    failures += problems
    for name, value in result.counters.items():
        print(f"  {name:<18} {value}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"peak workload FAILED: {len(failures)} problems in {len(result.codewords)} codewords")
    else:
        print(f"peak workload passed: {len(result.codewords)} codewords, "
              f"each with 2e + f = {2 * ERRORS_PER_CODEWORD + PARITY // 2} and corrected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
