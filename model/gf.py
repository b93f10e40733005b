# ----------------------------------------------------------------------
# gf.py   GF(2^8) arithmetic, field polynomial 0x11D
# ----------------------------------------------------------------------

POLY = 0x11D
ORDER = 255

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

EXP = [0] * 512
LOG = [0] * 256

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLY
for power in range(ORDER, 512):
    EXP[power] = EXP[power - ORDER]

# LOG[0] is a placeholder. Every caller tests for zero first.
LOG[0] = 0


def alpha(power):
    return EXP[power % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(2^8) inverse of zero")
    return EXP[(ORDER - LOG[a]) % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


# ----------------------------------------------------------------------
# Polynomials
# ----------------------------------------------------------------------
# A polynomial is a list of coefficients, index m holding the
# coefficient of x^m.

def poly_trim(p):
    out = list(p)
    while len(out) > 1 and out[-1] == 0:
        out.pop()
    return out


def poly_degree(p):
    for m in range(len(p) - 1, -1, -1):
        if p[m]:
            return m
    return -1


def poly_add(p, q):
    out = [0] * max(len(p), len(q))
    for m, c in enumerate(p):
        out[m] ^= c
    for m, c in enumerate(q):
        out[m] ^= c
    return out


def poly_scale(p, factor):
    return [mul(c, factor) for c in p]


def poly_mul(p, q, limit=None):
    size = len(p) + len(q) - 1
    if limit is not None:
        size = min(size, limit)
    out = [0] * size
    for i, a in enumerate(p):
        if a == 0 or i >= size:
            continue
        log_a = LOG[a]
        for k, b in enumerate(q):
            if i + k >= size:
                break
            if b:
                out[i + k] ^= EXP[log_a + LOG[b]]
    return out


def poly_eval(p, x):
    result = 0
    for c in reversed(p):
        result = mul(result, x) ^ c
    return result


def poly_mod(p, divisor):
    # Remainder of p over a divisor with a nonzero leading coefficient.
    divisor = poly_trim(divisor)
    degree = len(divisor) - 1
    lead_inverse = inv(divisor[-1])
    rest = list(p)
    for top in range(len(rest) - 1, degree - 1, -1):
        coefficient = rest[top]
        if coefficient == 0:
            continue
        factor = mul(coefficient, lead_inverse)
        for m in range(degree + 1):
            rest[top - degree + m] ^= mul(divisor[m], factor)
    return (rest[:degree] + [0] * degree)[:degree]


def poly_from_roots(roots):
    # Product of (x - r) over the roots, monic.
    out = [1]
    for root in roots:
        out = poly_mul(out, [root, 1])
    return out
