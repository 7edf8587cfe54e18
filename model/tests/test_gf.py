# GF(256) arithmetic

import random

from rsd import gf


def test_alpha_is_primitive():
    powers = [gf.EXP[i] for i in range(255)]
    assert len(set(powers)) == 255
    assert 0 not in powers
    assert gf.alpha_power(255) == 1


def test_reduction_polynomial():
    # x^8 = x^4 + x^3 + x^2 + 1
    assert gf.alpha_power(8) == 0x1D
    assert gf.mul(0x80, 0x02) == 0x1D


def test_log_inverts_exp():
    for a in range(1, 256):
        assert gf.EXP[gf.LOG[a]] == a


def test_table_product_matches_bitwise_product():
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == gf.mul_bitwise(a, b)


def test_inverse_and_division():
    for a in range(1, 256):
        assert gf.mul(a, gf.inv(a)) == 1
        assert gf.div(1, a) == gf.inv(a)
    for a in range(256):
        for b in (1, 2, 0x53, 0xFF):
            assert gf.mul(gf.div(a, b), b) == a


def test_field_identities():
    rng = random.Random(11)
    for _ in range(2000):
        a, b, c = rng.randrange(256), rng.randrange(256), rng.randrange(256)
        assert gf.mul(a, gf.mul(b, c)) == gf.mul(gf.mul(a, b), c)
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
        assert gf.mul(a, b) == gf.mul(b, a)
        assert gf.mul(a, 1) == a and gf.mul(a, 0) == 0


def test_power():
    for a in (2, 3, 0x1D, 0xFF):
        value = 1
        for n in range(300):
            assert gf.power(a, n) == value
            value = gf.mul(value, a)


def test_polynomials():
    rng = random.Random(12)
    for _ in range(200):
        p = [rng.randrange(256) for _ in range(rng.randrange(1, 9))]
        q = [rng.randrange(256) for _ in range(rng.randrange(1, 9))]
        x = rng.randrange(256)
        assert gf.poly_eval(gf.poly_mul(p, q), x) == gf.mul(gf.poly_eval(p, x), gf.poly_eval(q, x))
        assert gf.poly_eval(gf.poly_add(p, q), x) == gf.poly_eval(p, x) ^ gf.poly_eval(q, x)


def test_derivative_of_square_is_zero():
    rng = random.Random(13)
    for _ in range(50):
        p = [rng.randrange(256) for _ in range(4)]
        assert not any(gf.poly_derivative(gf.poly_mul(p, p)))
