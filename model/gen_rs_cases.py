#!/usr/bin/env python3
# Decoder vector file generator

import argparse
import pathlib
import random
import sys

from rsd import gf, patterns, rs

SEED = 1
DEFAULT_OUTPUT = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases" / "rs_cases.txt"
COMMAND = "python3 model/gen_rs_cases.py -o tests/cases/rs_cases.txt"

# Kinds placed on each (N, R); the two always-present kinds come first
WIDE_KINDS = ("limit_mixed", "beyond_errors")
SPREAD_KINDS = {
    32: ("limit_errors", "beyond_more", "drop_false_alarm", "zero_derivative", "chien_failure"),
    64: ("limit_erasures", "beyond_mixed", "drop_corrupt", "solver_failure", "short_locator"),
    128: ("limit_errors", "beyond_far", "drop_false_alarm", "zero_derivative"),
    255: ("limit_erasures", "beyond_mixed", "drop_corrupt", "solver_failure", "zero_derivative",
          "chien_failure", "short_locator"),
}
PARITY_TWO_KINDS = {
    32: ("limit_errors", "beyond_errors", "chien_failure", "short_locator"),
    64: ("limit_erasures", "beyond_mixed", "solver_failure"),
    128: ("limit_errors", "drop_false_alarm", "chien_failure"),
    255: ("limit_erasures", "beyond_errors", "solver_failure"),
}
PARITY_ZERO_KINDS = {
    32: ("pass_clean",),
    64: ("pass_flagged",),
    128: ("pass_flagged",),
    255: ("pass_clean",),
}


def schedule():
    for length in (32, 64, 128, 255):
        for parity in (0, 2, 8, 16):
            if parity == 0:
                kinds = PARITY_ZERO_KINDS[length]
            elif parity == 2:
                kinds = PARITY_TWO_KINDS[length]
            else:
                kinds = WIDE_KINDS + SPREAD_KINDS[length]
            for kind in kinds:
                yield length, parity, kind


def random_load(kind, parity):
    # (erasures, errors, flagged bytes corrupted)
    half = parity // 2
    return {
        "pass_clean": (0, 0, True),
        "pass_flagged": (2, 3, True),
        "limit_errors": (0, half, True),
        "limit_erasures": (parity, 0, True),
        "limit_mixed": (parity - 2 * (parity // 4), parity // 4, True),
        "beyond_errors": (0, half + 1, True),
        "beyond_more": (0, half + 2, True),
        "beyond_far": (0, parity + 2, True),
        "beyond_mixed": (parity - 2, 2, True) if parity > 2 else (1, 1, True),
        "drop_false_alarm": (parity + 3, half, False),
        "drop_corrupt": (parity + 2, 1, True),
    }[kind]


def random_case(rng, codeword, kind, parity):
    erasures, errors, corrupt_flagged = random_load(kind, parity)
    length = len(codeword)
    chosen = rng.sample(range(length), erasures + errors)
    erased = [0] * length
    received = list(codeword)
    for t in chosen[:erasures]:
        erased[t] = 1
        if corrupt_flagged:
            received[t] ^= rng.randrange(1, 256)
    for t in chosen[erasures:]:
        received[t] ^= rng.randrange(1, 256)
    return received, erased


def linear(p):
    return [1, gf.alpha_power(p)]


def product(factors):
    result = [1]
    for factor in factors:
        result = gf.poly_mul(result, factor)
    return result


def irreducible_quadratic(rng):
    while True:
        candidate = [1, rng.randrange(1, 256), rng.randrange(1, 256)]
        if all(gf.poly_eval(candidate, gf.EXP[i]) for i in range(255)):
            return candidate


def constructed_case(rng, codeword, kind, parity):
    # Pick syndromes that drive the solver to the wanted locator, then errors that give them
    length = len(codeword)
    erased = [0] * length
    flagged = []
    if kind == "solver_failure":
        if parity > 2:
            flagged = rng.sample(range(length), 2)
        gamma = rs.erasure_locator([length - 1 - t for t in flagged])
        target = [rng.randrange(256) for _ in flagged] + [0] * (parity - 1 - len(flagged)) + [rng.randrange(1, 256)]
        gamma_inverse = patterns.syndromes_for_locator(gamma, [1], parity)
        synd = gf.poly_mul(target, gamma_inverse)[:parity]
    elif kind == "short_locator":
        # Locator of degree R/2 - 1 with all roots in range, evaluator of degree R/2 - 1
        roots = rng.sample(range(length), parity // 2 - 1)
        locator = product([linear(p) for p in roots])
        while True:
            evaluator = [rng.randrange(256) for _ in range(parity // 2 - 1)] + [rng.randrange(1, 256)]
            if all(gf.poly_eval(evaluator, gf.alpha_power(-p)) for p in roots):
                break
        synd = patterns.syndromes_for_locator(locator, evaluator, parity)
    else:
        inside = rng.sample(range(length), parity // 2)
        if kind == "zero_derivative":
            degree = min(parity // 2, 4)
            locator = product([linear(inside[0])] * 2 + [linear(p) for p in inside[1:degree - 1]])
        elif length < 255:
            degree = parity // 2
            locator = product([linear(rng.randrange(length, 255))] + [linear(p) for p in inside[:degree - 1]])
        else:
            degree = parity // 2
            locator = product([irreducible_quadratic(rng)] + [linear(p) for p in inside[:degree - 2]])
        synd = patterns.syndromes_for_locator(locator, [rng.randrange(1, 256) for _ in range(degree)], parity)

    for t in flagged:
        erased[t] = 1
    others = [t for t in rng.sample(range(length), length) if t not in flagged][:parity - len(flagged)]
    places = flagged + others
    values = patterns.error_for_syndromes(synd, [length - 1 - t for t in places])
    return patterns.apply_errors(codeword, [length - 1 - t for t in places], values), erased


def wanted(kind, result, parity):
    if kind == "solver_failure":
        return result.solver_failure
    if kind == "zero_derivative":
        return result.zero_derivative and not result.solver_failure
    if kind == "short_locator":
        return result.chien_failure and gf.poly_degree(result.locator) < result.locator_length
    if kind == "chien_failure":
        return result.chien_failure and not result.zero_derivative and (result.bytes_fixed > 0 or parity == 2)
    return True


def outcome(result, codeword):
    words = []
    if result.erasure_drop:
        words.append("erasure drop")
    if result.solver_failure:
        words.append("solver failure")
    elif result.zero_derivative:
        words.append(f"zero derivative, Chien failure after {result.bytes_fixed} changed")
    elif result.chien_failure:
        words.append(f"Chien failure after {result.bytes_fixed} changed")
    elif gf.poly_degree(result.locator) < result.locator_length:
        words.append(f"locator degree below L, accepted after {result.bytes_fixed} changed")
    elif result.data == codeword:
        words.append("corrected" if result.bytes_fixed else "unchanged")
    elif result.bytes_fixed:
        words.append("miscorrected")
    else:
        words.append("passed with errors")
    return ", ".join(words)


def build_cases(seed=SEED, log=None):
    rng = random.Random(seed)
    cases = []
    for length, parity, kind in schedule():
        for attempt in range(1000):
            codeword = rs.encode([rng.randrange(256) for _ in range(length - parity)], parity)
            if kind in ("solver_failure", "zero_derivative", "chien_failure", "short_locator"):
                received, erased = constructed_case(rng, codeword, kind, parity)
            else:
                received, erased = random_case(rng, codeword, kind, parity)
            result = rs.decode(received, erased, parity)
            if wanted(kind, result, parity):
                break
        else:
            raise RuntimeError(f"no {kind} case found for N = {length}, R = {parity}")
        errors = sum(1 for t in range(length) if received[t] != codeword[t] and not erased[t])
        cases.append((length, parity, kind, received, erased, result, outcome(result, codeword), errors))
        if log:
            log(f"case {len(cases) - 1:2d}: N {length:3d} R {parity:2d} {kind:<17} {outcome(result, codeword)}")
    return cases


def status_byte(status):
    return (status >> 8) & 0xFE


def render(cases, seed=SEED):
    lines = [
        "# Reed-Solomon decoder vectors for Bowhead-RSD",
        f"# Made by model/gen_rs_cases.py with seed {seed}. Remake with:",
        f"#   {COMMAND}",
        "# A case is 'C <N> <R> <f> <e>' and N lines '<in> <erased> <out> <status>' in stream order.",
        "# status is out_data[15:8] with bit 0 (verdict missing) clear. e counts corrupted bytes that",
        "# are not flagged. Flagged bytes carry random errors, except in the drop_false_alarm cases.",
        "#",
        "# case    N   R   f   e  kind               outcome",
    ]
    for index, (length, parity, kind, received, erased, result, text, errors) in enumerate(cases):
        lines.append(f"# {index:4d}  {length:3d}  {parity:2d}  {sum(erased):2d}  {errors:2d}  {kind:<17}  {text}")
    for length, parity, kind, received, erased, result, text, errors in cases:
        lines.append(f"C {length} {parity} {sum(erased)} {errors}")
        for t in range(length):
            lines.append(f"{received[t]:02x} {erased[t]} {result.data[t]:02x} {status_byte(result.status[t]):02x}")
    lines.append("E")
    return "\n".join(lines) + "\n"


def parse(text):
    # Return a list of (N, R, f, e, [(in, erased, out, status)])
    cases = []
    current = None
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if ended:
            raise ValueError(f"line {number}: text after E")
        if fields[:1] == ["C"] and len(fields) == 5:
            current = tuple(int(x) for x in fields[1:]) + ([],)
            cases.append(current)
        elif fields == ["E"]:
            ended = True
        elif len(fields) == 4 and current is not None and len(current[4]) < current[0]:
            current[4].append((int(fields[0], 16), int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
        else:
            raise ValueError(f"line {number}: cannot parse {line!r}")
    if not ended:
        raise ValueError("file does not end with E")
    for case in cases:
        if len(case[4]) != case[0]:
            raise ValueError(f"case C {case[:4]} has {len(case[4])} byte lines")
    return cases


def check(text):
    # Decode every case again and compare; return the number of cases
    cases = parse(text)
    for index, (length, parity, erasures, errors, rows) in enumerate(cases):
        received = [row[0] for row in rows]
        erased = [row[1] for row in rows]
        if sum(erased) != erasures:
            raise ValueError(f"case {index}: f = {erasures} but {sum(erased)} bytes flagged")
        result = rs.decode(received, erased, parity)
        for t, row in enumerate(rows):
            if (row[2], row[3]) != (result.data[t], status_byte(result.status[t])):
                raise ValueError(f"case {index} byte {t}: file {row[2]:02x} {row[3]:02x}, model "
                                 f"{result.data[t]:02x} {status_byte(result.status[t]):02x}")
    return len(cases)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the decoder vector file")
    parser.add_argument("-o", "--output", default=str(DEFAULT_OUTPUT))
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args(argv)

    text = render(build_cases(args.seed, log=print), args.seed)
    pathlib.Path(args.output).write_text(text)
    count = check(pathlib.Path(args.output).read_text())
    print(f"wrote {args.output}: {count} cases, {len(text.encode())} bytes, all re-decoded to the same output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
