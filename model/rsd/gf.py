# GF(256) arithmetic

PRIMITIVE = 0x11D
ALPHA = 0x02
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256


def _build_tables():
    value = 1
    for power in range(ORDER):
        EXP[power] = value
        LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= PRIMITIVE
    for power in range(ORDER, 2 * ORDER):
        EXP[power] = EXP[power - ORDER]


_build_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(256) inverse of 0")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(256) division by 0")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def alpha_power(n):
    return EXP[n % ORDER]


def power(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % ORDER]


def mul_bitwise(a, b):
    # Shift-and-add product, kept apart from the tables for cross-checks
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= PRIMITIVE
    return product


# Polynomials are lists of coefficients, lowest power first

def poly_trim(p):
    p = list(p)
    while len(p) > 1 and p[-1] == 0:
        p.pop()
    return p


def poly_degree(p):
    for i in range(len(p) - 1, -1, -1):
        if p[i]:
            return i
    return -1


def poly_add(p, q):
    size = max(len(p), len(q))
    return [(p[i] if i < len(p) else 0) ^ (q[i] if i < len(q) else 0) for i in range(size)]


def poly_scale(p, c):
    return [mul(c, x) for x in p]


def poly_shift(p, n=1):
    return [0] * n + list(p)


def poly_mul(p, q):
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            product[i + j] ^= mul(a, b)
    return product


def poly_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result


def poly_derivative(p):
    # Only odd powers survive in characteristic 2
    return [p[i] if i % 2 == 1 else 0 for i in range(1, len(p))] or [0]


def poly_mod(p, divisor):
    remainder = list(p)
    top = poly_degree(divisor)
    lead_inverse = inv(divisor[top])
    for i in range(len(remainder) - 1, top - 1, -1):
        factor = mul(remainder[i], lead_inverse)
        if factor:
            for j in range(top + 1):
                remainder[i - top + j] ^= mul(factor, divisor[j])
    return remainder[:top] if top > 0 else [0]
