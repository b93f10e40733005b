#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stil_fault.py   STIL view copy with two cells swapped or a length off
# ----------------------------------------------------------------------

import argparse
import re
import sys


def fail(text):
    sys.exit(f"stil_fault: {text}")


def chain_lines(lines, chain):
    start = [index for index, line in enumerate(lines) if line.strip() == f'ScanChain "chain_{chain}" {{']
    if len(start) != 1:
        fail(f"the view has {len(start)} chains named chain_{chain}")
    end = start[0]
    while lines[end].strip() != "}":
        end += 1
    return start[0], end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--swap", type=int, metavar="ENTRY",
                        help="swap this entry of ScanCells with the next one of the same polarity")
    parser.add_argument("--longer", action="store_true", help="raise the chain's ScanLength by one")
    parser.add_argument("--names", help="file for the names of the swapped cells")
    args = parser.parse_args()
    if (args.swap is None) == (not args.longer):
        fail("give exactly one of --swap and --longer")

    lines = open(args.view).read().split("\n")
    start, end = chain_lines(lines, args.chain)

    if args.longer:
        length = [index for index in range(start, end) if re.fullmatch(r"\s*ScanLength \d+;", lines[index])]
        if len(length) != 1:
            fail(f"chain_{args.chain} has {len(length)} ScanLength lines")
        old = int(re.search(r"\d+", lines[length[0]]).group(0))
        lines[length[0]] = lines[length[0]].replace(f"ScanLength {old};", f"ScanLength {old + 1};")
        print(f"stil_fault  chain {args.chain}: ScanLength {old} raised to {old + 1}")
    else:
        cell = re.compile(r'^\s*(!?)\s*"([^"]+)";?$')
        cells = []
        for index in range(start, end):
            match = cell.match(lines[index])
            if match:
                cells.append((index, match))
        if args.swap + 1 >= len(cells):
            fail(f"chain_{args.chain} lists {len(cells)} cells")
        first = cells[args.swap]
        later = [entry for entry in cells[args.swap + 1:] if entry[1].group(1) == first[1].group(1)]
        if not later:
            fail(f"chain_{args.chain} has no cell after entry {args.swap} of the same polarity")
        second = later[0]
        for (index, match), name in ((first, second[1].group(2)), (second, first[1].group(2))):
            lines[index] = lines[index].replace(f'"{match.group(2)}"', f'"{name}"')
        names = (first[1].group(2), second[1].group(2))
        print(f"stil_fault  chain {args.chain}: {names[0]} (entry {args.swap}) and {names[1]} "
              f"(entry {cells.index(second)}) swapped, both {'inverted' if first[1].group(1) else 'not inverted'}")
        if args.names:
            open(args.names, "w").write("\n".join(names) + "\n")

    open(args.out, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
