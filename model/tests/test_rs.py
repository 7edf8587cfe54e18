# Reed-Solomon encoder and decoder

import random

import pytest

from rsd import gf, patterns, rs
from rsd.rs import (STATUS_CORRECTED, STATUS_ERASED, STATUS_FIRST, STATUS_LAST, STATUS_MISSING,
                    STATUS_PARITY, STATUS_UNCORRECTABLE, STATUS_VALID)

PARITIES = (2, 4, 6, 8, 10, 12, 14, 16)


def random_codeword(rng, length, parity):
    return rs.encode([rng.randrange(256) for _ in range(length - parity)], parity)


def corrupt(rng, codeword, errors, erasures):
    # Erased bytes get a random nonzero error, error bytes lie outside them
    length = len(codeword)
    chosen = rng.sample(range(length), errors + erasures)
    erased = [0] * length
    received = list(codeword)
    for t in chosen[:erasures]:
        erased[t] = 1
        received[t] ^= rng.randrange(1, 256)
    for t in chosen[erasures:]:
        received[t] ^= rng.randrange(1, 256)
    return received, erased


def direct_syndrome(codeword, j):
    length = len(codeword)
    value = 0
    for t, byte in enumerate(codeword):
        value ^= gf.mul(byte, gf.alpha_power(j * (length - 1 - t)))
    return value


def test_generator_roots():
    for parity in range(0, 17, 2):
        g = rs.generator(parity)
        assert len(g) == parity + 1 and g[-1] == 1
        for j in range(parity):
            assert gf.poly_eval(g, gf.alpha_power(j)) == 0
        assert gf.poly_eval(g, gf.alpha_power(parity)) != 0


def test_encoder_gives_zero_syndromes():
    rng = random.Random(21)
    for _ in range(120):
        parity = rng.choice(PARITIES)
        length = rng.randrange(32, 256)
        message = [rng.randrange(256) for _ in range(length - parity)]
        codeword = rs.encode(message, parity)
        assert len(codeword) == length
        assert codeword[:length - parity] == message
        assert all(direct_syndrome(codeword, j) == 0 for j in range(parity))
        assert rs.syndromes(codeword, parity) == [0] * parity


def test_syndrome_of_single_error():
    length, parity = 64, 16
    codeword = random_codeword(random.Random(22), length, parity)
    for t in (0, 17, 63):
        received = list(codeword)
        received[t] ^= 0x5A
        p = length - 1 - t
        expected = [gf.mul(0x5A, gf.alpha_power(j * p)) for j in range(parity)]
        assert rs.syndromes(received, parity) == expected


def check_status(result, received, erased, parity):
    length = len(received)
    for t, status in enumerate(result.status):
        assert status & STATUS_VALID
        assert bool(status & STATUS_FIRST) == (t == 0)
        assert bool(status & STATUS_LAST) == (t == length - 1)
        assert bool(status & STATUS_PARITY) == (t >= length - parity)
        assert bool(status & STATUS_ERASED) == bool(erased[t])
        assert bool(status & STATUS_CORRECTED) == (result.data[t] != received[t])
        assert not status & STATUS_MISSING


def test_decoder_corrects_within_capacity():
    rng = random.Random(23)
    trials = 0
    for parity in PARITIES:
        for _ in range(40):
            length = rng.randrange(32, 256)
            errors = rng.randrange(0, parity // 2 + 1)
            erasures = rng.randrange(0, parity - 2 * errors + 1)
            codeword = random_codeword(rng, length, parity)
            received, erased = corrupt(rng, codeword, errors, erasures)
            result = rs.decode(received, erased, parity)
            assert result.data == codeword, (length, parity, errors, erasures)
            assert not result.uncorrectable and not result.erasure_drop
            assert result.bytes_fixed == errors + erasures
            assert result.corrected == (errors + erasures > 0)
            check_status(result, received, erased, parity)
            trials += 1
    print(f"{trials} codewords with 2e + f <= R corrected")


@pytest.mark.parametrize("length", [32, 255])
def test_decoder_every_split_at_the_limit(length):
    rng = random.Random(24 + length)
    parity = 16
    for errors in range(parity // 2 + 1):
        erasures = parity - 2 * errors
        for _ in range(3):
            codeword = random_codeword(rng, length, parity)
            received, erased = corrupt(rng, codeword, errors, erasures)
            result = rs.decode(received, erased, parity)
            assert result.data == codeword
            assert result.locator_length == errors + erasures


def test_decoder_beyond_capacity_fails_as_stated():
    rng = random.Random(25)
    kinds = {"solver": 0, "chien": 0, "miscorrected": 0}
    for parity in PARITIES:
        for _ in range(40):
            length = rng.randrange(32, 256)
            erasures = rng.randrange(0, parity + 1)
            errors = rng.randrange((parity - erasures) // 2 + 1, (parity - erasures) // 2 + 4)
            if errors + erasures > length:
                continue
            codeword = random_codeword(rng, length, parity)
            received, erased = corrupt(rng, codeword, errors, erasures)
            result = rs.decode(received, erased, parity)
            assert result.data != codeword
            flagged = [bool(s & STATUS_UNCORRECTABLE) for s in result.status]
            if result.solver_failure:
                kinds["solver"] += 1
                assert 2 * result.locator_length > parity + erasures
                assert result.data == received and all(flagged)
            elif result.uncorrectable:
                kinds["chien"] += 1
                assert flagged == [False] * (length - 1) + [True]
            else:
                kinds["miscorrected"] += 1
                assert not any(flagged)
                assert rs.syndromes(result.data, parity) == [0] * parity
                changed = sum(1 for t in range(length) if result.data[t] != received[t] and not erased[t])
                assert 2 * changed + erasures <= parity
            check_status(result, received, erased, parity)
    print(f"beyond capacity: {kinds}")
    assert kinds["solver"] and kinds["chien"]


def test_erasure_drop_decodes_errors_alone():
    rng = random.Random(26)
    for parity in (2, 8, 16):
        length = 128
        codeword = random_codeword(rng, length, parity)
        chosen = rng.sample(range(length), parity + 3 + parity // 2)
        erased = [0] * length
        received = list(codeword)
        for t in chosen[:parity + 3]:
            erased[t] = 1
        for t in chosen[parity + 3:]:
            received[t] ^= rng.randrange(1, 256)
        result = rs.decode(received, erased, parity)
        assert result.erasure_drop and result.erasures == parity + 3
        assert result.data == codeword and result.corrected
        check_status(result, received, erased, parity)


def test_zero_parity_passes_bytes():
    rng = random.Random(27)
    received = [rng.randrange(256) for _ in range(40)]
    erased = [1 if t in (3, 9) else 0 for t in range(40)]
    result = rs.decode(received, erased, 0, missing=[0] * 39 + [1])
    assert result.data == received
    assert result.erasure_drop and not result.uncorrectable and not result.corrected
    for t, status in enumerate(result.status):
        expected = STATUS_VALID | STATUS_MISSING
        expected |= STATUS_FIRST if t == 0 else 0
        expected |= STATUS_LAST if t == 39 else 0
        expected |= STATUS_ERASED if erased[t] else 0
        assert status == expected


def test_missing_flag_marks_whole_codeword():
    codeword = random_codeword(random.Random(28), 64, 8)
    missing = [0] * 64
    missing[40] = 1
    result = rs.decode(codeword, [0] * 64, 8, missing)
    assert all(s & STATUS_MISSING for s in result.status)
    result = rs.decode(codeword, [0] * 64, 8, [0] * 64)
    assert not any(s & STATUS_MISSING for s in result.status)


def test_locator_degree_never_exceeds_length():
    # The discrepancy may then sum over all 17 coefficients without changing its value
    rng = random.Random(29)
    for _ in range(400):
        parity = rng.choice(PARITIES)
        erasures = rng.randrange(parity + 1)
        positions = rng.sample(range(255), erasures)
        synd = [rng.randrange(256) for _ in range(parity)]
        psi, degree = rs.berlekamp_massey(synd, rs.erasure_locator(positions), erasures, parity)
        assert gf.poly_degree(psi) <= degree


def test_inversionless_form_agrees():
    rng = random.Random(30)
    for _ in range(400):
        parity = rng.choice(PARITIES)
        erasures = rng.randrange(parity + 1)
        gamma = rs.erasure_locator(rng.sample(range(255), erasures))
        synd = [rng.randrange(256) for _ in range(parity)]
        psi, degree = rs.berlekamp_massey(synd, gamma, erasures, parity)
        scaled, scaled_degree = rs.berlekamp_massey_inversionless(synd, gamma, erasures, parity)
        assert scaled_degree == degree
        factor = scaled[0]
        assert factor != 0
        assert gf.poly_trim(gf.poly_scale(psi, factor)) == scaled


def test_solver_failure_changes_nothing():
    rng = random.Random(31)
    length, parity = 64, 8
    codeword = random_codeword(rng, length, parity)
    synd = [0] * (parity - 1) + [0x37]
    positions = rng.sample(range(length), parity)
    received = patterns.apply_errors(codeword, positions, patterns.error_for_syndromes(synd, positions))
    result = rs.decode(received, [0] * length, parity)
    assert result.solver_failure and result.locator_length == parity
    assert result.data == received
    assert all(s & STATUS_UNCORRECTABLE for s in result.status)
    assert not result.corrected


def test_zero_derivative_leaves_byte_and_flags_last():
    rng = random.Random(32)
    length, parity = 64, 8
    double, single = 10, 20
    locator = gf.poly_mul(gf.poly_mul([1, gf.alpha_power(double)], [1, gf.alpha_power(double)]),
                          [1, gf.alpha_power(single)])
    synd = patterns.syndromes_for_locator(locator, [rng.randrange(1, 256) for _ in range(3)], parity)
    positions = rng.sample(range(length), parity)
    codeword = random_codeword(rng, length, parity)
    received = patterns.apply_errors(codeword, positions, patterns.error_for_syndromes(synd, positions))
    result = rs.decode(received, [0] * length, parity)
    assert result.locator == locator
    assert result.zero_derivative and result.chien_failure and result.roots == 2
    assert result.data[length - 1 - double] == received[length - 1 - double]
    assert result.data[length - 1 - single] != received[length - 1 - single]
    flagged = [bool(s & STATUS_UNCORRECTABLE) for s in result.status]
    assert flagged == [False] * (length - 1) + [True]
    assert not result.corrected and result.bytes_fixed == 1


def test_root_outside_shortened_code_is_a_chien_failure():
    rng = random.Random(33)
    length, parity = 32, 4
    inside, outside = 5, 200
    locator = gf.poly_mul([1, gf.alpha_power(inside)], [1, gf.alpha_power(outside)])
    synd = patterns.syndromes_for_locator(locator, [rng.randrange(1, 256) for _ in range(2)], parity)
    positions = rng.sample(range(length), parity)
    codeword = random_codeword(rng, length, parity)
    received = patterns.apply_errors(codeword, positions, patterns.error_for_syndromes(synd, positions))
    result = rs.decode(received, [0] * length, parity)
    assert result.chien_failure and not result.zero_derivative and result.roots == 1
    assert result.data[length - 1 - inside] != received[length - 1 - inside]
    assert result.status[length - 1] & STATUS_UNCORRECTABLE
    assert not any(s & STATUS_UNCORRECTABLE for s in result.status[:-1])


def test_short_locator_is_checked_against_its_length():
    # Roots are compared with L, so a locator shorter than L is flagged on the last byte
    rng = random.Random(34)
    length, parity = 64, 8
    roots = [3, 30, 50]
    locator = gf.poly_mul(gf.poly_mul([1, gf.alpha_power(3)], [1, gf.alpha_power(30)]), [1, gf.alpha_power(50)])
    evaluator = [0x11, 0x22, 0x33, 0x44]
    assert all(gf.poly_eval(evaluator, gf.alpha_power(-p)) for p in roots)
    synd = patterns.syndromes_for_locator(locator, evaluator, parity)
    positions = rng.sample(range(length), parity)
    codeword = random_codeword(rng, length, parity)
    received = patterns.apply_errors(codeword, positions, patterns.error_for_syndromes(synd, positions))
    result = rs.decode(received, [0] * length, parity)
    assert result.locator == locator and result.locator_length == 4
    assert result.chien_failure and result.bytes_fixed == 3
    assert result.status[length - 1] & STATUS_UNCORRECTABLE
    assert not any(s & STATUS_UNCORRECTABLE for s in result.status[:-1])
    assert rs.syndromes(result.data, parity) != [0] * parity
