# Error patterns with chosen syndromes

from . import gf


def solve(matrix, vector):
    # Gaussian elimination over GF(256); the matrix must be square and regular
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next(i for i in range(column, size) if rows[i][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf.inv(rows[column][column])
        rows[column] = [gf.mul(scale, x) for x in rows[column]]
        for i in range(size):
            if i != column and rows[i][column]:
                factor = rows[i][column]
                rows[i] = [x ^ gf.mul(factor, y) for x, y in zip(rows[i], rows[column])]
    return [rows[i][size] for i in range(size)]


def error_for_syndromes(synd, positions):
    # Error values at the given polynomial positions whose syndromes equal synd
    matrix = [[gf.alpha_power(j * p) for p in positions] for j in range(len(synd))]
    return solve(matrix, synd)


def syndromes_for_locator(locator, numerator, parity):
    # First parity terms of numerator(x) / locator(x), a sequence the locator generates
    inverse = [gf.inv(locator[0])]
    for n in range(1, parity):
        acc = 0
        for i in range(1, min(n, len(locator) - 1) + 1):
            acc ^= gf.mul(locator[i], inverse[n - i])
        inverse.append(gf.mul(acc, inverse[0]))
    return (gf.poly_mul(numerator, inverse) + [0] * parity)[:parity]


def apply_errors(codeword, positions, values):
    length = len(codeword)
    received = list(codeword)
    for p, value in zip(positions, values):
        received[length - 1 - p] ^= value
    return received
