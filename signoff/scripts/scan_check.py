#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_check.py   Scan chain lengths and shifted sequences against the map
# ----------------------------------------------------------------------

import argparse
import re
import sys

LATCH_CELLS = ("DLL", "DHL")
MARGIN = 64


def fail(text):
    print(f"scan_check  FAIL  {text}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------

def read_map(path, chains):
    stages = {chain: [] for chain in range(chains)}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[5] not in ("0", "1"):
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, position = int(fields[0]), int(fields[1])
        if chain not in stages:
            fail(f"{path}:{number}: chain {chain} outside 0..{chains - 1}")
        if position != len(stages[chain]):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        stages[chain].append({"instance": fields[2], "cell": fields[3], "inverts": int(fields[5])})

    summary = {}
    for chain in range(chains):
        if not stages[chain]:
            fail(f"{path}: chain {chain} is empty")
        flops = sum(1 for stage in stages[chain] if not stage["cell"].startswith(LATCH_CELLS))
        latches = len(stages[chain]) - flops
        inversion = sum(stage["inverts"] for stage in stages[chain]) % 2
        summary[chain] = {"flops": flops, "latches": latches, "inversion": inversion}
    return stages, summary


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# Every scan flop of the netlist must sit on exactly one chain.
def check_coverage(netlist, stages):
    scan_cell = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\(")
    found = set()
    try:
        with open(netlist) as text:
            for line in text:
                match = scan_cell.match(line)
                if match:
                    found.add(match.group(2).lstrip("\\"))
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    mapped = [stage["instance"] for chain in stages.values() for stage in chain
              if not stage["cell"].startswith(LATCH_CELLS)]
    if len(mapped) != len(set(mapped)):
        fail("a flop stands on the map twice")
    missing = found - set(mapped)
    extra = set(mapped) - found
    if missing:
        fail(f"{len(missing)} scan flops of the netlist are on no chain, e.g. {sorted(missing)[0]}")
    if extra:
        fail(f"{len(extra)} flops of the map are not scan flops of the netlist, e.g. {sorted(extra)[0]}")
    return len(found)


# ----------------------------------------------------------------------
# Simulation log
# ----------------------------------------------------------------------

def read_log(path, chains):
    applied, observed = [], []
    done = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.startswith("shift "):
            continue
        fields = line.split()
        if len(fields) == 3 and fields[1] == "done" and fields[2].isdigit():
            done = int(fields[2])
            continue
        if len(fields) != 4 or not fields[1].isdigit() \
                or not re.fullmatch(r"[0-9a-f]+", fields[2]) or not re.fullmatch(r"[0-9a-f]+", fields[3]):
            fail(f"{path}: unparsed line: {line}")
        if int(fields[1]) != len(applied) + 1:
            fail(f"{path}: edge {fields[1]} out of order")
        applied.append(int(fields[2], 16))
        observed.append(int(fields[3], 16))
    if done is None or done != len(applied):
        fail(f"{path}: the run did not finish ({len(applied)} edges logged)")
    bits_in = {chain: [(word >> chain) & 1 for word in applied] for chain in range(chains)}
    bits_out = {chain: [(word >> chain) & 1 for word in observed] for chain in range(chains)}
    return bits_in, bits_out


# After edge t, scan_out shows the bit applied before edge t - delay + 1,
# inverted when the chain inverts.
def matches(bits_in, bits_out, delay, inversion):
    return all(bits_out[t] == bits_in[t - delay + 1] ^ inversion for t in range(delay - 1, len(bits_in)))


def measure(bits_in, bits_out, longest):
    for delay in range(1, longest + 1):
        for inversion in (0, 1):
            if matches(bits_in, bits_out, delay, inversion):
                return delay, inversion
    return None, None


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--cycles", action="store_true", help="print the shift length that the map needs")
    args = parser.parse_args()

    stages, summary = read_map(args.map, args.chains)
    longest = max(entry["flops"] for entry in summary.values())
    cycles = 2 * (longest + MARGIN)
    if args.cycles:
        print(cycles)
        return

    flops = check_coverage(args.netlist, stages)
    if not args.log:
        fail("no simulation log given")
    bits_in, bits_out = read_log(args.log, args.chains)
    if len(bits_in[0]) < cycles:
        fail(f"{len(bits_in[0])} edges shifted, {cycles} needed")

    print(f"scan_check  {flops} scan flops on {args.chains} chains")
    print("scan_check  chain  flops  latches  inverts  measured  result")
    failures = 0
    for chain in range(args.chains):
        entry = summary[chain]
        expected = matches(bits_in[chain], bits_out[chain], entry["flops"], entry["inversion"])
        if expected:
            delay, inversion = entry["flops"], entry["inversion"]
        else:
            delay, inversion = measure(bits_in[chain], bits_out[chain], longest + MARGIN)
            failures += 1
        measured = "none" if delay is None else f"{delay}{' inv' if inversion else ''}"
        print(f"scan_check  {chain:5d}  {entry['flops']:5d}  {entry['latches']:7d}  "
              f"{'yes' if entry['inversion'] else 'no':>7}  {measured:>8}  {'pass' if expected else 'FAIL'}")
    if failures:
        fail(f"{failures} of {args.chains} chains do not shift as the map gives")
    print(f"scan_check  pass  all {args.chains} chains shift their length, with the map's inversion")


if __name__ == "__main__":
    main()
