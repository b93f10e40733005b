#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py   Testbench vector files for tests/cases
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Record layout
# ----------------------------------------------------------------------
# Every file holds 32-bit words for $readmemh, eight hex digits a line.
# The first line is a comment. Record r starts at word address 256*r and
# is preceded by an @ address line. Words that are not written (symbol
# words at arrival index n and above) must not be read. After the last
# record one word 00000000 at address 256*count ends the set (n = 0).
#
#   word     bits     field
#   0        31:24    fec flag (1 FEC codeword, 0 block of a burst without FEC)
#            23:16    ONU index
#            15:8     0
#            7:0      n, symbols in the codeword or block (1..248)
#   1        31:24    soft on: uncorrectable (0 or 1)
#            23:16    soft on: winning trial k (0..4, 0 if uncorrectable)
#            15:8     soft on: corrected symbols, parity included (0..24)
#            7:0      0
#   2        31:0     soft off, same fields as word 1 (trial is always 0)
#   3        31:16    0
#            15:8     case kind (table below)
#            7:0      received symbols that differ from the sent codeword
#   4+i      31:28    0
#            27:24    reliability of arrival index i (0 least reliable)
#            23:16    received symbol i, first symbol of the codeword first
#            15:8     expected symbol i, soft on
#            7:0      expected symbol i, soft off
#
# An FEC codeword outputs the expected symbols of arrival index 0 .. n-33.
# The parity symbols 4+n-32 .. 4+n-1 hold the decoder's corrected parity,
# which is never output. A block without FEC outputs all n symbols
# unchanged, and its status words are 0.
#
#   kind  case
#   0     error-free
#   1     errors that one trial can correct, some on its erasures
#   2     errors exactly on the least reliable positions
#   3     2*nu + e = 32 with every erasure in error, one trial decodes
#   4     erasures with zero error value in the winning trial
#   5     beyond the radius of every trial
#   6     only S_0 nonzero, must be uncorrectable
#   7     errors drawn from the reliabilities
#   8     block of a burst without FEC

import argparse
import filecmp
import os
import random
import sys
import tempfile

import decoder
import rs
import selftest

STRIDE = 256
HEADER_WORDS = 4
MAX_RECORDS = 128
SEED = 0x47534E
SETS = ("random", "dr2", "case1", "short", "workload", "clean")
ONUS = (0, 1, 2, 3, 64, 128, 254, 255)
KINDS = {
    "clean": 0,
    "within": 1,
    "least_reliable": 2,
    "edge": 3,
    "zero_erasures": 4,
    "beyond": 5,
    "s0_only": 6,
    "channel": 7,
    "nofec": 8,
}
DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Record:
    def __init__(self, case, onu, fec=True):
        self.case = case
        self.onu = onu
        self.fec = fec


# ----------------------------------------------------------------------
# Extra stimulus
# ----------------------------------------------------------------------

def case_zero_winner(rng, n, trial):
    # Retry until trial k is the first one within radius, so the winner
    # itself carries erasures with zero error value.
    while True:
        case = selftest.case_zero_erasures(rng, n, trial)
        if selftest.decodable_trials(case)[:1] == [trial]:
            return case


def case_late_ranks(rng, n):
    # Ranks 0..3 correct, ranks 4..15 in error, 8 more errors elsewhere:
    # only trial 4 decodes and four of its erasures have zero value.
    codeword = selftest.random_codeword(rng, n)
    reliabilities = selftest.random_reliabilities(rng, n)
    ranked = decoder.rank(reliabilities)
    errors = ranked[4:] + selftest.outside(rng, n, set(ranked), 8)
    received = selftest.corrupt(rng, codeword, errors)
    return selftest.Case("zero_erasures", codeword, received, reliabilities, expect_trial=4)


def case_nofec(rng, n):
    symbols = [rng.randrange(256) for _ in range(n)]
    reliabilities = [rng.randrange(16) for _ in range(n)]
    return selftest.Case("nofec", symbols, list(symbols), reliabilities)


def mixed_length(rng):
    pick = rng.random()
    if pick < 0.5:
        return rng.randint(33, 80)
    if pick < 0.75:
        return rng.randint(81, 200)
    return rng.randint(201, 248)


# ----------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------

def set_random(rng):
    plan = [
        lambda n: selftest.case_within(rng, n, 0),
        lambda n: selftest.case_within(rng, n, 1),
        lambda n: selftest.case_within(rng, n, 2),
        lambda n: selftest.case_within(rng, n, 3),
        lambda n: selftest.case_within(rng, n, 4),
        lambda n: selftest.case_edge(rng, n),
        lambda n: selftest.case_zero_erasures(rng, n),
        lambda n: selftest.case_least_reliable(rng, n),
        lambda n: selftest.case_beyond(rng, n, rng.randrange(decoder.TRIALS)),
        lambda n: selftest.case_beyond(rng, n),
        lambda n: selftest.case_channel(rng, n),
        lambda n: selftest.case_channel(rng, n),
    ]
    records = []
    for index in range(120):
        case = plan[index % len(plan)](mixed_length(rng))
        records.append(Record(case, rng.choice(ONUS)))
    return records


def set_dr2(rng):
    cases = []
    for k in range(decoder.TRIALS):
        for n in (33, 100, 248):
            cases.append(selftest.case_edge(rng, n, k))
    for count in (4, 8, 12, 16):
        for n in (33, 248):
            cases.append(selftest.case_least_reliable(rng, n, count))
    for k in range(1, decoder.TRIALS):
        for n in (40, 248):
            cases.append(case_zero_winner(rng, n, k))
    for n in (34, 248):
        cases.append(case_late_ranks(rng, n))
    for k in range(decoder.TRIALS):
        for n in (33, 248):
            cases.append(selftest.case_beyond(rng, n, k))
    return [Record(case, rng.randrange(256)) for case in cases]


def set_case1(rng):
    cases = []
    for n in (33, 34, 149, 248):
        cases.append(selftest.case_s0(rng, n, plain=True))
    for n in (33, 248):
        cases.append(selftest.case_s0(rng, n, plain=True, weak=True, zero_codeword=True))
    for n in (40, 64, 150, 221, 248, 248):
        cases.append(selftest.case_s0(rng, n))
    return [Record(case, rng.randrange(256)) for case in cases]


def set_short(rng):
    records = []
    for n in (33, 34, 149, 150, 221):
        for length in (248, n):
            case = selftest.case_within(rng, length, rng.randrange(decoder.TRIALS))
            records.append(Record(case, rng.choice(ONUS)))
    return records


def set_workload(rng):
    records = []
    for index in range(60):
        trial = rng.choice((0, 0, 0, 0, 0, 0, 1, 2, 3, 4))
        records.append(Record(selftest.case_within(rng, 248, trial), index % 8))
    return records


def set_clean(rng):
    records = []
    for n in [33, 34, 248] + [rng.randint(33, 248) for _ in range(21)]:
        records.append(Record(selftest.case_clean(rng, n), rng.choice(ONUS)))
    for n in (1, 17, 200, 248):
        records.append(Record(case_nofec(rng, n), rng.choice(ONUS), fec=False))
    return records


BUILDERS = {
    "random": set_random,
    "dr2": set_dr2,
    "case1": set_case1,
    "short": set_short,
    "workload": set_workload,
    "clean": set_clean,
}


# ----------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------

def status_word(result):
    return (int(result.uncorrectable) << 24) | (result.trial << 16) | (result.corrected << 8)


def encode_record(record):
    case = record.case
    n = len(case.received)
    errors = sum(1 for a, b in zip(case.received, case.codeword) if a != b)
    if record.fec:
        (on, off), failures, _ = selftest.check_case(case)
        if failures:
            raise AssertionError("model check failed: " + failures[0])
        expected_on = on.symbols
        expected_off = off.symbols
        status_on = status_word(on)
        status_off = status_word(off)
    else:
        on = off = None
        expected_on = expected_off = case.received
        status_on = status_off = 0

    words = [
        (int(record.fec) << 24) | (record.onu << 16) | n,
        status_on,
        status_off,
        (KINDS[case.kind] << 8) | errors,
    ]
    for i in range(n):
        words.append((case.reliabilities[i] << 24) | (case.received[i] << 16)
                     | (expected_on[i] << 8) | expected_off[i])
    return words, on, off


def write_set(name, records, folder):
    if len(records) > MAX_RECORDS:
        raise AssertionError("set %s has %d records, limit %d" % (name, len(records), MAX_RECORDS))
    lines = ["// Generated by model/gen_vectors.py (set %s). Do not edit." % name]
    results = []
    for index, record in enumerate(records):
        words, on, off = encode_record(record)
        results.append((record, on, off))
        lines.append("@%08x" % (index * STRIDE))
        lines += ["%08x" % word for word in words]
    lines.append("@%08x" % (len(records) * STRIDE))
    lines.append("%08x" % 0)
    path = os.path.join(folder, name + ".hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, results


def read_records(path):
    memory = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                address = int(text[1:], 16)
                continue
            memory[address] = int(text, 16)
            address += 1

    records = []
    base = 0
    while memory.get(base, 0) & 0xFF:
        header = memory[base]
        n = header & 0xFF
        record = {
            "fec": (header >> 24) & 1,
            "onu": (header >> 16) & 0xFF,
            "n": n,
            "kind": (memory[base + 3] >> 8) & 0xFF,
            "errors": memory[base + 3] & 0xFF,
        }
        for key, word in (("on", memory[base + 1]), ("off", memory[base + 2])):
            record[key] = ((word >> 24) & 1, (word >> 16) & 7, (word >> 8) & 0x1F)
        symbols = [memory[base + HEADER_WORDS + i] for i in range(n)]
        record["reliabilities"] = [(word >> 24) & 0xF for word in symbols]
        record["received"] = [(word >> 16) & 0xFF for word in symbols]
        record["expected_on"] = [(word >> 8) & 0xFF for word in symbols]
        record["expected_off"] = [word & 0xFF for word in symbols]
        records.append(record)
        base += STRIDE
    return records


# ----------------------------------------------------------------------
# Generation and check
# ----------------------------------------------------------------------

def generate(folder, quiet=False):
    os.makedirs(folder, exist_ok=True)
    summary = []
    for offset, name in enumerate(SETS):
        rng = random.Random(SEED + offset)
        records = BUILDERS[name](rng)
        path, results = write_set(name, records, folder)
        summary.append((name, path, results))

    if quiet:
        return
    print("%-9s %7s %5s %9s %8s   %-34s %9s" % ("set", "records", "fec", "bytes", "lengths",
                                               "soft on wins, trial 0..4", "uncorr."))
    for name, path, results in summary:
        fec = [(record, on, off) for record, on, off in results if record.fec]
        lengths = [len(record.case.received) for record, _, _ in results]
        wins = [sum(1 for _, on, _ in fec if not on.uncorrectable and on.trial == k) for k in range(decoder.TRIALS)]
        uncorrectable_on = sum(1 for _, on, _ in fec if on.uncorrectable)
        uncorrectable_off = sum(1 for _, _, off in fec if off.uncorrectable)
        print("%-9s %7d %5d %9d %3d..%-3d   %-34s %4d/%-4d" % (
            name, len(results), len(fec), os.path.getsize(path), min(lengths), max(lengths),
            " ".join("%5d" % w for w in wins), uncorrectable_on, uncorrectable_off))
    print("uncorr. is soft on / soft off")


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, quiet=True)
        differences = []
        for name in SETS:
            committed = os.path.join(folder, name + ".hex")
            fresh = os.path.join(scratch, name + ".hex")
            if not os.path.exists(committed):
                differences.append("%s missing" % committed)
            elif not filecmp.cmp(committed, fresh, shallow=False):
                differences.append("%s differs from a fresh generation" % committed)
    for text in differences:
        print("FAIL " + text)
    if differences:
        print("VECTORS DIFFER")
        return 1
    print("VECTORS MATCH (%d sets)" % len(SETS))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files")
    parser.add_argument("--out", default=DEFAULT_OUT, help="output folder")
    parser.add_argument("--check", action="store_true", help="regenerate in a temporary folder and compare")
    args = parser.parse_args()
    if args.check:
        return check(args.out)
    generate(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
