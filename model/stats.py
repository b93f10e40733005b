#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stats.py   Per-ONU counter effect of decoded codewords
# ----------------------------------------------------------------------

import argparse
import sys

COUNTER_MAX = 0xFFFFFFFF
COUNTERS = ("corrected_symbols", "corrected_codewords", "uncorrectable", "total")


def counter_effect(fec, uncorrectable, corrected, not_decoded=False):
    # Increments of (corrected symbols, corrected codewords, uncorrectable,
    # total) for one codeword at its due time.
    if not fec:
        return (0, 0, 0, 0)
    if uncorrectable or not_decoded:
        return (0, 0, 1, 1)
    if corrected > 0:
        return (corrected, 1, 0, 1)
    return (0, 0, 0, 1)


def decode_effect(result, fec=True, not_decoded=False):
    return counter_effect(fec, result.uncorrectable, result.corrected, not_decoded)


class OnuCounters:
    def __init__(self):
        self.table = {}

    def _entry(self, onu):
        if not 0 <= onu <= 255:
            raise ValueError("ONU index %d outside 0..255" % onu)
        return self.table.setdefault(onu, [0, 0, 0, 0])

    def update(self, onu, effect):
        entry = self._entry(onu)
        for c, increment in enumerate(effect):
            entry[c] = min(COUNTER_MAX, entry[c] + increment)

    def read_and_clear(self, onu, counter):
        entry = self._entry(onu)
        value = entry[counter]
        entry[counter] = 0
        return value

    def peek(self, onu):
        return tuple(self.table.get(onu, (0, 0, 0, 0)))

    def ram_words(self, onu):
        # u_cnt_ram_0 holds {corrected codewords, corrected symbols},
        # u_cnt_ram_1 holds {total, uncorrectable}.
        symbols, codewords, uncorrectable, total = self.peek(onu)
        return (codewords << 32) | symbols, (total << 32) | uncorrectable

    def onus(self):
        return sorted(self.table)


# ----------------------------------------------------------------------
# Expected counters of a vector file
# ----------------------------------------------------------------------

def main():
    import gen_vectors

    parser = argparse.ArgumentParser(description="Expected per-ONU counters after one pass of a vector file")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--soft", choices=("on", "off"), default="on")
    args = parser.parse_args()

    counters = OnuCounters()
    for path in args.files:
        for record in gen_vectors.read_records(path):
            status = record["on"] if args.soft == "on" else record["off"]
            counters.update(record["onu"], counter_effect(record["fec"], status[0], status[2]))

    print("%5s %19s %19s %19s %19s" % (("onu",) + COUNTERS))
    for onu in counters.onus():
        print("%5d %19d %19d %19d %19d" % ((onu,) + counters.peek(onu)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
