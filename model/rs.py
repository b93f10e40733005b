# ----------------------------------------------------------------------
# rs.py   Shortened RS(255,223) encoder and syndromes
# ----------------------------------------------------------------------

import gf

PARITY = 32
N_MIN = 33
N_MAX = 248

# ----------------------------------------------------------------------
# Generator, roots alpha^0 .. alpha^31
# ----------------------------------------------------------------------

GENERATOR = gf.poly_from_roots([gf.alpha(m) for m in range(PARITY)])


def position(n, index):
    return n - 1 - index


def locator(n, index):
    return gf.alpha(n - 1 - index)


# ----------------------------------------------------------------------
# Systematic encoder
# ----------------------------------------------------------------------
# Symbols are lists in arrival order, so symbol i is the coefficient of
# x^(n-1-i) and the 32 parity symbols come last.

def encode(message):
    n = len(message) + PARITY
    if not N_MIN <= n <= N_MAX:
        raise ValueError("codeword length %d outside %d..%d" % (n, N_MIN, N_MAX))
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for m in range(PARITY - 1, 0, -1):
            remainder[m] = remainder[m - 1] ^ gf.mul(GENERATOR[m], feedback)
        remainder[0] = gf.mul(GENERATOR[0], feedback)
    return list(message) + remainder[::-1]


def to_poly(symbols):
    return list(reversed(symbols))


def from_poly(coefficients, n):
    padded = list(coefficients) + [0] * (n - len(coefficients))
    if any(padded[n:]):
        raise ValueError("polynomial degree exceeds n-1")
    return list(reversed(padded[:n]))


# ----------------------------------------------------------------------
# Syndromes
# ----------------------------------------------------------------------

def syndromes(symbols):
    result = []
    for m in range(PARITY):
        root = gf.alpha(m)
        value = 0
        for symbol in symbols:
            value = gf.mul(value, root) ^ symbol
        result.append(value)
    return result


def syndromes_paired(symbols):
    # Two symbols a, b per step, a lone last symbol on its own, as the
    # syndrome unit accumulates them.
    result = []
    for m in range(PARITY):
        root = gf.alpha(m)
        root_squared = gf.alpha(2 * m)
        value = 0
        index = 0
        while index + 1 < len(symbols):
            a = symbols[index]
            b = symbols[index + 1]
            value = gf.mul(value, root_squared) ^ gf.mul(a, root) ^ b
            index += 2
        if index < len(symbols):
            value = gf.mul(value, root) ^ symbols[index]
        result.append(value)
    return result


def is_codeword(symbols):
    return not any(syndromes(symbols))
