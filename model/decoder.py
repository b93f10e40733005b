# ----------------------------------------------------------------------
# decoder.py   Soft-decision decoder, five erasure trials, bit-exact
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import gf
import rs

PARITY = rs.PARITY
RANKED = 16
TRIALS = 5
PE_COUNT = 49
LAMBDA_SIZE = 17
FAULTS = ("evaluator", "lane", "validity")


@dataclass
class Trial:
    trial: int
    erasures: int
    gamma: list
    t: list
    lam: list
    lreg: int
    degl: int
    roots: int
    valid: bool
    score: int
    changes: list = field(default_factory=list)


@dataclass
class Decode:
    n: int
    soft: bool
    symbols: list
    data: list
    uncorrectable: bool
    trial: int
    corrected: int
    score: int
    syndromes: list
    ranked: list
    trials: list


def erasures_for(trial):
    return 4 * trial


def max_degree(erasures):
    return (PARITY - erasures) // 2


# ----------------------------------------------------------------------
# Ranker
# ----------------------------------------------------------------------

def rank(reliabilities):
    order = sorted(range(len(reliabilities)), key=lambda index: (reliabilities[index], index))
    return order[:RANKED]


# ----------------------------------------------------------------------
# Erasure unit
# ----------------------------------------------------------------------

def erasure_snapshots(n, ranked, syndromes):
    gamma = [1] + [0] * RANKED
    t = list(syndromes)
    snapshots = {0: (list(gamma), list(t))}
    for count, index in enumerate(ranked, start=1):
        factor = [1, rs.locator(n, index)]
        gamma = gf.poly_mul(gamma, factor, limit=RANKED + 1)
        t = gf.poly_mul(t, factor, limit=PARITY)
        if count % 4 == 0:
            snapshots[count] = (list(gamma), list(t))
    return snapshots


# ----------------------------------------------------------------------
# Key-equation lane, RiBM
# ----------------------------------------------------------------------

def ribm(t, erasures, fault=None):
    iterations = PARITY - erasures
    delta = [0] * (PE_COUNT + 1)
    theta = [0] * PE_COUNT
    for p in range(iterations):
        delta[p] = t[erasures + p]
        theta[p] = t[erasures + p]
    delta[PE_COUNT - 1] = 1
    theta[PE_COUNT - 1] = 1
    gamma = 1
    kreg = 0

    for _ in range(iterations):
        delta_0 = delta[0]
        updated = [gf.mul(gamma, delta[p + 1]) ^ gf.mul(delta_0, theta[p]) for p in range(PE_COUNT)]
        update = delta_0 != 0 and (kreg > 0 if fault == "lane" else kreg >= 0)
        if update:
            theta = delta[1:PE_COUNT + 1]
            gamma = delta_0
            kreg = -kreg - 1
        else:
            kreg = kreg + 1
        delta = updated + [0]

    if (iterations - kreg) % 2:
        raise AssertionError("odd register length numerator %d" % (iterations - kreg))
    lreg = (iterations - kreg) // 2
    base = RANKED + erasures
    lam = delta[base:base + LAMBDA_SIZE]
    return lam, lreg


# ----------------------------------------------------------------------
# Chien unit, one trial
# ----------------------------------------------------------------------

def chien(n, reliabilities, erasures, gamma, t, lam, lreg, fault=None):
    limit = max_degree(erasures)
    used = lam[:limit + 1]
    psi = gf.poly_mul(used, gamma[:erasures + 1])
    if fault == "evaluator":
        t = [0] * erasures + t[erasures:]
    omega = gf.poly_mul(used, t, limit=PARITY)

    psi_terms = [(m, gf.LOG[c]) for m, c in enumerate(psi) if c]
    roots = 0
    score = 0
    changes = []
    for j in range(n):
        even = 0
        odd = 0
        for m, log_c in psi_terms:
            term = gf.EXP[(log_c - j * m) % gf.ORDER]
            if m & 1:
                odd ^= term
            else:
                even ^= term
        if even != odd:
            continue
        roots += 1
        omega_value = gf.poly_eval(omega, gf.alpha(-j))
        if omega_value:
            score += reliabilities[n - 1 - j]
            changes.append((j, omega_value, odd))

    degl = gf.poly_degree(lam)
    valid = roots == erasures + degl
    if fault != "validity":
        valid = valid and lreg <= limit and degl == lreg
    return roots, degl, valid, score, changes


# ----------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------

def decode(received, reliabilities, soft=True, fault=None):
    n = len(received)
    if not rs.N_MIN <= n <= rs.N_MAX:
        raise ValueError("codeword length %d outside %d..%d" % (n, rs.N_MIN, rs.N_MAX))
    if len(reliabilities) != n or not all(0 <= value <= 15 for value in reliabilities):
        raise ValueError("one 4-bit reliability per symbol expected")

    syndromes = rs.syndromes(received)
    ranked = rank(reliabilities)
    snapshots = erasure_snapshots(n, ranked, syndromes)

    trials = []
    for k in range(TRIALS if soft else 1):
        erasures = erasures_for(k)
        gamma, t = snapshots[erasures]
        lam, lreg = ribm(t, erasures, fault)
        roots, degl, valid, score, changes = chien(n, reliabilities, erasures, gamma, t, lam, lreg, fault)
        trials.append(Trial(k, erasures, gamma, t, lam, lreg, degl, roots, valid, score, changes))

    # Selection, ties to fewer erasures
    winner = None
    for candidate in trials:
        if candidate.valid and (winner is None or candidate.score < winner.score):
            winner = candidate

    # Forney
    symbols = list(received)
    if winner is not None:
        for j, omega_value, psi_odd in winner.changes:
            symbols[n - 1 - j] ^= gf.div(omega_value, psi_odd)

    return Decode(
        n=n,
        soft=soft,
        symbols=symbols,
        data=symbols[:n - PARITY],
        uncorrectable=winner is None,
        trial=winner.trial if winner else 0,
        corrected=len(winner.changes) if winner else 0,
        score=winner.score if winner else 0,
        syndromes=syndromes,
        ranked=ranked,
        trials=trials,
    )


def trial_symbols(received, trial):
    # Word as corrected by one trial, for checks on trials that did not win.
    n = len(received)
    symbols = list(received)
    for j, omega_value, psi_odd in trial.changes:
        if psi_odd == 0:
            return None
        symbols[n - 1 - j] ^= gf.div(omega_value, psi_odd)
    return symbols


# ----------------------------------------------------------------------
# Textbook errors-and-erasures Berlekamp-Massey
# ----------------------------------------------------------------------
# Reference for the self-test only. It starts from the erasure locator and
# runs on the plain syndromes, so it returns the errata locator Lambda*Gamma
# and the length including the erasures.

def berlekamp_massey(syndromes, locators):
    erasures = len(locators)
    psi = [1]
    for locator in locators:
        psi = gf.poly_mul(psi, [1, locator])
    previous = list(psi)
    previous_discrepancy = 1
    length = erasures
    shift = 1

    for r in range(erasures, PARITY):
        discrepancy = 0
        for i, c in enumerate(psi):
            if i <= r:
                discrepancy ^= gf.mul(c, syndromes[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = gf.div(discrepancy, previous_discrepancy)
        candidate = gf.poly_add(psi, [0] * shift + gf.poly_scale(previous, factor))
        if 2 * length <= r + erasures:
            previous = psi
            previous_discrepancy = discrepancy
            length = r + 1 + erasures - length
            shift = 1
        else:
            shift += 1
        psi = candidate

    return gf.poly_trim(psi), length
