#!/usr/bin/env python3
# ----------------------------------------------------------------------
# selftest.py   Decoder self-test against the transmitted codewords
# ----------------------------------------------------------------------

import argparse
import multiprocessing
import random
import sys
import time
from collections import Counter
from dataclasses import dataclass
from typing import Optional

import decoder
import gf
import rs

PARITY = rs.PARITY
SHORT_LENGTHS = (33, 34, 149, 150, 221, 248)


@dataclass
class Case:
    kind: str
    codeword: list
    received: list
    reliabilities: list
    expect_trial: Optional[int] = None
    expect_uncorrectable: bool = False


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------

def random_length(rng):
    if rng.random() < 0.5:
        return rng.choice(SHORT_LENGTHS)
    return rng.randint(rs.N_MIN, rs.N_MAX)


def random_codeword(rng, n):
    return rs.encode([rng.randrange(256) for _ in range(n - PARITY)])


def random_reliabilities(rng, n):
    style = rng.randrange(3)
    if style == 0:
        return [rng.randrange(16) for _ in range(n)]
    if style == 1:
        # Few distinct values, so the ranker breaks many ties
        low = rng.randrange(15)
        return [low + rng.randrange(2) for _ in range(n)]
    return [rng.randrange(8) if rng.random() < 0.1 else rng.randint(8, 15) for _ in range(n)]


def corrupt(rng, codeword, indices):
    received = list(codeword)
    for index in indices:
        received[index] ^= rng.randrange(1, 256)
    return received


def outside(rng, n, excluded, count):
    pool = [index for index in range(n) if index not in excluded]
    return rng.sample(pool, count)


def case_within(rng, n, trial=None, hard=None):
    # Errors that trial k can correct: some on its erasures, nu elsewhere
    # with 2*nu + e <= 32. A hard case sits close to the radius, so the
    # trials with fewer erasures mostly fail.
    if trial is None:
        trial = rng.randrange(decoder.TRIALS)
    if hard is None:
        hard = rng.random() < 0.5
    erasures = decoder.erasures_for(trial)
    codeword = random_codeword(rng, n)
    reliabilities = random_reliabilities(rng, n)
    ranked = decoder.rank(reliabilities)
    erased = ranked[:erasures]
    hit = [index for index in erased if rng.random() < (0.9 if hard else 0.6)]
    if hard:
        nu = decoder.max_degree(erasures) - rng.randint(0, 1)
    else:
        nu = rng.randint(0, decoder.max_degree(erasures))
    errors = hit + outside(rng, n, set(erased), nu)
    return Case("within", codeword, corrupt(rng, codeword, errors), reliabilities)


def case_least_reliable(rng, n, count=None):
    # Errors exactly on the m least reliable positions and nowhere else
    codeword = random_codeword(rng, n)
    reliabilities = random_reliabilities(rng, n)
    ranked = decoder.rank(reliabilities)
    if count is None:
        count = rng.choice((4, 4, 8, 12, 16, rng.randint(1, 16)))
    return Case("least_reliable", codeword, corrupt(rng, codeword, ranked[:count]), reliabilities)


def case_edge(rng, n, trial=None):
    # 2*nu + e = 32 with every erasure in error, so only trial k decodes
    if trial is None:
        trial = rng.randrange(decoder.TRIALS)
    erasures = decoder.erasures_for(trial)
    codeword = random_codeword(rng, n)
    reliabilities = random_reliabilities(rng, n)
    ranked = decoder.rank(reliabilities)
    errors = ranked[:erasures] + outside(rng, n, set(ranked), decoder.max_degree(erasures))
    return Case("edge", codeword, corrupt(rng, codeword, errors), reliabilities, expect_trial=trial)


def case_zero_erasures(rng, n, trial=None):
    # Trial k at 2*nu + e = 32 with some erased symbols left correct
    if trial is None:
        trial = rng.randint(1, decoder.TRIALS - 1)
    erasures = decoder.erasures_for(trial)
    codeword = random_codeword(rng, n)
    reliabilities = random_reliabilities(rng, n)
    ranked = decoder.rank(reliabilities)
    zero = set(rng.sample(range(erasures), rng.randint(1, max(1, erasures // 4))))
    if rng.random() < 0.3:
        zero = set(range(erasures))
    hit = [ranked[r] for r in range(erasures) if r not in zero]
    errors = hit + outside(rng, n, set(ranked), decoder.max_degree(erasures))
    return Case("zero_erasures", codeword, corrupt(rng, codeword, errors), reliabilities)


def case_beyond(rng, n, trial=None):
    # Beyond the radius of every trial. With k given, 2*nu + e = 34 at
    # trial k with every erasure in error. Otherwise at least 17 errors
    # fall outside the 16 ranked positions, which no trial erases.
    codeword = random_codeword(rng, n)
    reliabilities = random_reliabilities(rng, n)
    ranked = decoder.rank(reliabilities)
    if trial is None:
        hit = [index for index in ranked if rng.random() < 0.5]
        count = rng.randint(17, max(17, min(n - decoder.RANKED, 40)))
    else:
        hit = ranked[:decoder.erasures_for(trial)]
        count = decoder.max_degree(decoder.erasures_for(trial)) + 1
    errors = hit + outside(rng, n, set(ranked), count)
    return Case("beyond", codeword, corrupt(rng, codeword, errors), reliabilities)


def s0_word(rng, n, shift=None, multiplier=None):
    # (x - alpha^1)...(x - alpha^31) times q(x) x^s with q(1) != 0, so the
    # word has S_0 != 0 and S_1 .. S_31 = 0.
    base = gf.poly_from_roots([gf.alpha(m) for m in range(1, PARITY)])
    room = n - len(base)
    if multiplier is None:
        degree = rng.randint(0, min(room, 6))
        while True:
            multiplier = [rng.randrange(256) for _ in range(degree)] + [rng.randrange(1, 256)]
            if gf.poly_eval(multiplier, 1):
                break
    word = gf.poly_mul(base, multiplier)
    room = n - len(word)
    if shift is None:
        shift = rng.randint(0, room)
    return rs.from_poly([0] * shift + word, n)


def case_s0(rng, n, plain=False, weak=None, zero_codeword=False):
    if plain:
        word = s0_word(rng, n, shift=0, multiplier=[1])
    else:
        word = s0_word(rng, n)
    if zero_codeword:
        codeword = [0] * n
    else:
        codeword = random_codeword(rng, n)
    received = [a ^ b for a, b in zip(codeword, word)]
    reliabilities = random_reliabilities(rng, n)
    if weak is None:
        weak = rng.random() < 0.5
    if weak:
        # Symbols of the added word are the least reliable ones
        reliabilities = [rng.randrange(3) if w else rng.randint(8, 15) for w in word]
    return Case("s0_only", codeword, received, reliabilities, expect_uncorrectable=True)


def case_channel(rng, n):
    # Low-reliability symbols are much more likely to be in error
    codeword = random_codeword(rng, n)
    reliabilities = random_reliabilities(rng, n)
    rate = rng.choice((0.02, 0.05, 0.1, 0.2))
    errors = [index for index in range(n) if rng.random() < rate * (16 - reliabilities[index]) / 8]
    return Case("channel", codeword, corrupt(rng, codeword, errors), reliabilities)


def case_clean(rng, n):
    codeword = random_codeword(rng, n)
    return Case("clean", codeword, list(codeword), random_reliabilities(rng, n))


BUILDERS = (
    (case_within, 30),
    (case_least_reliable, 10),
    (case_edge, 15),
    (case_zero_erasures, 10),
    (case_beyond, 15),
    (case_s0, 5),
    (case_channel, 12),
    (case_clean, 3),
)


def build_case(seed, index):
    rng = random.Random(seed * 1000003 + index)
    total = sum(weight for _, weight in BUILDERS)
    pick = rng.randrange(total)
    for builder, weight in BUILDERS:
        if pick < weight:
            return builder(rng, random_length(rng))
        pick -= weight
    raise AssertionError("builder weights")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def error_positions(case):
    n = len(case.received)
    return {n - 1 - i for i in range(n) if case.received[i] != case.codeword[i]}


def decodable_trials(case):
    n = len(case.received)
    errors = error_positions(case)
    ranked = decoder.rank(case.reliabilities)
    result = []
    for k in range(decoder.TRIALS):
        erasures = decoder.erasures_for(k)
        erased = {n - 1 - index for index in ranked[:erasures]}
        nu = len(errors - erased)
        if 2 * nu + erasures <= PARITY:
            result.append(k)
    return result


def proportional(p, q):
    p = gf.poly_trim(p)
    q = gf.poly_trim(q)
    if len(p) != len(q) or p[0] == 0 or q[0] == 0:
        return False
    factor = gf.div(q[0], p[0])
    return all(gf.mul(a, factor) == b for a, b in zip(p, q))


def check_ranker(reliabilities, ranked):
    keys = [(reliabilities[index], index) for index in ranked]
    if len(ranked) != decoder.RANKED or len(set(ranked)) != decoder.RANKED or keys != sorted(keys):
        return False
    worst = max(keys)
    rest = set(range(len(reliabilities))) - set(ranked)
    return all((reliabilities[index], index) > worst for index in rest)


def check_decode(case, soft, fault, tally):
    failures = []
    n = len(case.received)
    result = decoder.decode(case.received, case.reliabilities, soft=soft, fault=fault)
    label = "%s n=%d soft=%s" % (case.kind, n, "on" if soft else "off")

    def fail(text):
        failures.append("%s: %s" % (label, text))

    # Front end
    if result.syndromes != rs.syndromes_paired(case.received):
        fail("paired-symbol syndromes differ")
    if not check_ranker(case.reliabilities, result.ranked):
        fail("ranked list breaks the sort rule")

    # Lane against the textbook decoder
    for trial in result.trials:
        locators = [rs.locator(n, index) for index in result.ranked[:trial.erasures]]
        psi, length = decoder.berlekamp_massey(result.syndromes, locators)
        tally["bm_checks"] += 1
        if length - trial.erasures != trial.lreg:
            fail("trial %d register length %d, textbook %d" % (trial.trial, trial.lreg, length - trial.erasures))
        elif trial.lreg <= decoder.LAMBDA_SIZE - 1:
            if not proportional(gf.poly_mul(trial.lam, trial.gamma[:trial.erasures + 1]), psi):
                fail("trial %d locator not proportional to the textbook locator" % trial.trial)
            else:
                tally["bm_locator_checks"] += 1

    # Every valid trial must give a codeword
    words = {}
    for trial in result.trials:
        words[trial.trial] = decoder.trial_symbols(case.received, trial)
        if not trial.valid:
            continue
        word = words[trial.trial]
        if word is None or not rs.is_codeword(word):
            fail("valid trial %d does not give a codeword" % trial.trial)
            continue
        if trial.score != sum(case.reliabilities[n - 1 - j] for j, _, _ in trial.changes):
            fail("trial %d score" % trial.trial)
        if len(trial.changes) > 24:
            fail("trial %d changes %d symbols" % (trial.trial, len(trial.changes)))

    # Trials within their guaranteed radius must find the truth
    errors = error_positions(case)
    truth_score = sum(case.reliabilities[n - 1 - j] for j in errors)
    decodable = [k for k in decodable_trials(case) if k < len(result.trials)]
    for k in decodable:
        trial = result.trials[k]
        if not trial.valid:
            fail("trial %d within radius but invalid" % k)
        elif words[k] != case.codeword:
            fail("trial %d within radius but wrong word" % k)
        elif {j for j, _, _ in trial.changes} != errors:
            fail("trial %d changes differ from the errors" % k)

    # Selection and status
    valid = [trial for trial in result.trials if trial.valid]
    if result.data != result.symbols[:n - PARITY]:
        fail("data is not the first n-32 symbols")
    if result.uncorrectable:
        if valid:
            fail("uncorrectable with a valid trial")
        if result.symbols != case.received or result.trial != 0 or result.corrected != 0:
            fail("uncorrectable codeword not passed unchanged with zero status")
    else:
        best = min((trial.score, trial.trial) for trial in valid)
        if (result.score, result.trial) != best:
            fail("winner %d is not the lowest score, fewest erasures" % result.trial)
        if not rs.is_codeword(result.symbols):
            fail("output is not a codeword")
        changed = sum(1 for a, b in zip(result.symbols, case.received) if a != b)
        if changed != result.corrected:
            fail("corrected count %d, symbols changed %d" % (result.corrected, changed))

    if decodable:
        if result.symbols == case.codeword:
            if result.trial != decodable[0]:
                fail("truth found by trial %d, expected %d" % (result.trial, decodable[0]))
        elif result.uncorrectable:
            fail("decodable codeword flagged uncorrectable")
        elif (result.score, result.trial) > (truth_score, decodable[0]):
            fail("wrong codeword with a higher score than the truth")
        elif rs.is_codeword(result.symbols):
            # Another codeword with a lower score is a legal outcome
            tally["better_alternative"] += 1
    elif not result.uncorrectable:
        tally["miscorrected_beyond"] += 1

    # Case expectations
    if case.expect_uncorrectable and not result.uncorrectable:
        fail("expected uncorrectable")
    if soft and case.expect_trial is not None and result.trial != case.expect_trial:
        fail("expected trial %d, got %d" % (case.expect_trial, result.trial))

    # Statistics
    mode = "on" if soft else "off"
    tally["decodes"] += 1
    if result.uncorrectable:
        tally["uncorrectable_" + mode] += 1
    else:
        tally["wins_%s_%d" % (mode, result.trial)] += 1
    if decodable:
        tally["decodable_" + mode] += 1
    return result, failures


def check_case(case, fault=None, tally=None):
    if tally is None:
        tally = Counter()
    failures = []
    results = []
    for soft in (True, False):
        result, found = check_decode(case, soft, fault, tally)
        results.append(result)
        failures += found
    return results, failures, tally


def run_index(arguments):
    seed, index, fault = arguments
    case = build_case(seed, index)
    tally = Counter()
    tally["kind_" + case.kind] += 1
    _, failures, tally = check_case(case, fault, tally)
    return index, failures, tally


def fixed_cases():
    rng = random.Random(1)
    cases = []
    for n in SHORT_LENGTHS:
        cases.append(case_s0(rng, n, plain=True))
        cases.append(case_s0(rng, n, plain=True, zero_codeword=True, weak=True))
        for k in range(decoder.TRIALS):
            cases.append(case_edge(rng, n, trial=k))
            cases.append(case_beyond(rng, n, trial=k))
        for k in range(1, decoder.TRIALS):
            cases.append(case_zero_erasures(rng, n, trial=k))
    return cases


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reference decoder self-test")
    parser.add_argument("--count", type=int, default=4000, help="random cases")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--jobs", type=int, default=min(8, multiprocessing.cpu_count()))
    parser.add_argument("--inject-fault", nargs="?", const="evaluator", choices=decoder.FAULTS,
                        help="corrupt one decoder step, the test must then fail")
    parser.add_argument("--show", type=int, default=10, help="failures to print")
    args = parser.parse_args()

    start = time.time()
    tally = Counter()
    failures = []

    for case in fixed_cases():
        tally["kind_fixed_" + case.kind] += 1
        _, found, tally = check_case(case, args.inject_fault, tally)
        failures += ["fixed " + text for text in found]

    jobs = [(args.seed, index, args.inject_fault) for index in range(args.count)]
    with multiprocessing.Pool(args.jobs) as pool:
        for index, found, part in pool.imap_unordered(run_index, jobs, chunksize=16):
            tally.update(part)
            failures += ["case %d %s" % (index, text) for text in found]

    # Report
    cases = sum(value for key, value in tally.items() if key.startswith("kind_"))
    print("cases %d, decodes %d, seed %d, fault %s, %.1f s"
          % (cases, tally["decodes"], args.seed, args.inject_fault or "none", time.time() - start))
    for key in sorted(key for key in tally if key.startswith("kind_")):
        print("  %-26s %6d" % (key[5:], tally[key]))
    print("%-10s %8s %8s %8s %8s %8s %14s" % ("soft", "trial 0", "trial 1", "trial 2", "trial 3", "trial 4", "uncorrectable"))
    for mode in ("on", "off"):
        wins = ["%8d" % tally["wins_%s_%d" % (mode, k)] for k in range(decoder.TRIALS)]
        print("%-10s %s %14d" % (mode, " ".join(wins), tally["uncorrectable_" + mode]))
    print("textbook checks: %d register lengths, %d locators" % (tally["bm_checks"], tally["bm_locator_checks"]))
    print("decodable by radius: soft on %d, soft off %d" % (tally["decodable_on"], tally["decodable_off"]))
    print("lower-score alternative codewords: %d, miscorrections beyond radius: %d"
          % (tally["better_alternative"], tally["miscorrected_beyond"]))

    for text in failures[:args.show]:
        print("FAIL " + text)
    if failures:
        print("SELFTEST FAIL (%d failures)" % len(failures))
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
