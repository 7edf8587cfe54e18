# Reed-Solomon encoder and errors-and-erasures decoder

from dataclasses import dataclass, field

from . import gf

STATUS_VALID = 1 << 15
STATUS_FIRST = 1 << 14
STATUS_LAST = 1 << 13
STATUS_PARITY = 1 << 12
STATUS_CORRECTED = 1 << 11
STATUS_ERASED = 1 << 10
STATUS_UNCORRECTABLE = 1 << 9
STATUS_MISSING = 1 << 8


def generator(parity):
    g = [1]
    for root in range(parity):
        g = gf.poly_mul(g, [gf.alpha_power(root), 1])
    return g


def encode(message, parity):
    # Byte t of an N-byte codeword is the coefficient of x^(N-1-t)
    if parity == 0:
        return list(message)
    shifted = [0] * parity + list(reversed(message))
    remainder = gf.poly_mod(shifted, generator(parity))
    remainder += [0] * (parity - len(remainder))
    return list(message) + [remainder[parity - 1 - i] for i in range(parity)]


def syndromes(codeword, parity):
    length = len(codeword)
    result = []
    for j in range(parity):
        x = gf.alpha_power(j)
        value = 0
        for t in range(length):
            value = gf.mul(value, x) ^ codeword[t]
        result.append(value)
    return result


def erasure_locator(positions):
    gamma = [1]
    for p in positions:
        gamma = gf.poly_mul(gamma, [1, gf.alpha_power(p)])
    return gamma


def berlekamp_massey(synd, gamma, erasures, parity):
    psi = list(gamma)
    previous = list(gamma)
    degree = erasures
    for r in range(erasures, parity):
        delta = 0
        for i in range(min(degree, len(psi) - 1, r) + 1):
            delta ^= gf.mul(psi[i], synd[r - i])
        if delta == 0:
            previous = gf.poly_shift(previous)
        elif 2 * degree <= r + erasures:
            update = gf.poly_add(psi, gf.poly_scale(gf.poly_shift(previous), delta))
            previous = gf.poly_scale(psi, gf.inv(delta))
            degree = r + 1 + erasures - degree
            psi = update
        else:
            psi = gf.poly_add(psi, gf.poly_scale(gf.poly_shift(previous), delta))
            previous = gf.poly_shift(previous)
    return gf.poly_trim(psi), degree


def berlekamp_massey_inversionless(synd, gamma, erasures, parity):
    # Same degree as berlekamp_massey, locator scaled by a nonzero constant
    psi = list(gamma)
    previous = list(gamma)
    degree = erasures
    scale = 1
    for r in range(erasures, parity):
        delta = 0
        for i in range(len(psi)):
            if r - i >= 0:
                delta ^= gf.mul(psi[i], synd[r - i])
        update = gf.poly_add(gf.poly_scale(psi, scale), gf.poly_scale(gf.poly_shift(previous), delta))
        if delta != 0 and 2 * degree <= r + erasures:
            previous = psi
            degree = r + 1 + erasures - degree
            scale = delta
        else:
            previous = gf.poly_shift(previous)
        psi = update
    return gf.poly_trim(psi), degree


@dataclass
class DecodeResult:
    data: list
    status: list
    erasures: int = 0
    erasure_drop: bool = False
    solver_failure: bool = False
    chien_failure: bool = False
    zero_derivative: bool = False
    locator: list = field(default_factory=lambda: [1])
    locator_length: int = 0
    roots: int = 0

    @property
    def uncorrectable(self):
        return self.solver_failure or self.chien_failure or self.zero_derivative

    @property
    def bytes_fixed(self):
        return sum(1 for s in self.status if s & STATUS_CORRECTED)

    @property
    def corrected(self):
        return self.bytes_fixed > 0 and not self.uncorrectable


def decode(received, erased, parity, missing=None):
    length = len(received)
    data = list(received)
    erased = [bool(x) for x in erased]
    missing_any = bool(missing) and any(missing)

    # Build status without decoder verdicts
    status = []
    for t in range(length):
        s = STATUS_VALID
        if t == 0:
            s |= STATUS_FIRST
        if t == length - 1:
            s |= STATUS_LAST
        if t >= length - parity:
            s |= STATUS_PARITY
        if erased[t]:
            s |= STATUS_ERASED
        if missing_any:
            s |= STATUS_MISSING
        status.append(s)

    positions = [length - 1 - t for t in range(length) if erased[t]]
    result = DecodeResult(data=data, status=status, erasures=len(positions))
    if len(positions) > parity:
        result.erasure_drop = True
        positions = []
    if parity == 0:
        return result
    erasures = len(positions)

    # Solve the key equation
    synd = syndromes(received, parity)
    psi, degree = berlekamp_massey(synd, erasure_locator(positions), erasures, parity)
    result.locator = psi
    result.locator_length = degree
    if 2 * degree > parity + erasures:
        result.solver_failure = True
        for t in range(length):
            status[t] |= STATUS_UNCORRECTABLE
        return result

    omega = gf.poly_mul(synd, psi)[:parity]
    derivative = gf.poly_derivative(psi)

    # Search roots in stream order and apply Forney values
    for t in range(length):
        p = length - 1 - t
        x = gf.alpha_power(-p)
        if gf.poly_eval(psi, x) != 0:
            continue
        result.roots += 1
        slope = gf.poly_eval(derivative, x)
        if slope == 0:
            result.zero_derivative = True
            continue
        value = gf.mul(gf.alpha_power(p), gf.div(gf.poly_eval(omega, x), slope))
        data[t] ^= value
        if value:
            status[t] |= STATUS_CORRECTED

    if result.roots != degree:
        result.chien_failure = True
    if result.uncorrectable:
        status[length - 1] |= STATUS_UNCORRECTABLE
    return result
