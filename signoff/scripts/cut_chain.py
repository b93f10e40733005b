#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_chain.py   Netlist copy with one scan chain cut
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Middle flop of the chain
    flops = []
    for line in open(args.map):
        fields = line.split()
        if len(fields) == 6 and not line.startswith("#") and fields[0] == str(args.chain) \
                and fields[3].startswith("SDF"):
            flops.append(fields[2])
    if not flops:
        sys.exit(f"cut_chain: chain {args.chain} has no flop on the map")
    victim = flops[len(flops) // 2]

    # Its scan input is tied low, so that the stages after it lose the
    # stages before it.
    text = open(args.netlist).read()
    start = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(victim) + r"\s*\(", text, re.MULTILINE)
    if not start:
        sys.exit(f"cut_chain: {victim} not found in {args.netlist}")
    end = text.index(");", start.end())
    body, count = re.subn(r"\.SI\((?:[^()]|\([^()]*\))*\)", ".SI(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"cut_chain: {victim} has {count} SI connections")
    open(args.out, "w").write(text[:start.start()] + body + text[end:])
    print(f"cut_chain  chain {args.chain} cut at {victim}, stage {len(flops) // 2} of {len(flops)}")


if __name__ == "__main__":
    main()
