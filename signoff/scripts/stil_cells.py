#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stil_cells.py   Scan cell references from a STIL view
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Cell kinds that a chain may list, and the pin that shows the stored bit
FLOP  = re.compile(r"SDFHx\d+_ASAP7_75t_[RLS]+$")
LATCH = re.compile(r"DLLx\d+_ASAP7_75t_[RLS]+$")


def fail(text):
    print(f"scan_check  FAIL  {text}")
    sys.exit(1)


# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|\{\*.*?\*\}|"[^"]*"|\'[^\']*\'|[{};=!]|[^\s{};="\'!]+', re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*", "{*")):
            continue
        yield token


def name_of(token):
    return token[1:-1] if token.startswith('"') else token


# The ScanStructures block alone is read.  Anything in it that is not a
# chain statement of the protocol stops the run.
def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    stream = list(tokens(text))
    starts = [index for index, token in enumerate(stream) if token == "ScanStructures"]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} ScanStructures blocks, not one")
    index = starts[0] + 1
    if stream[index] != "{":
        fail(f"{path}: a named ScanStructures block is not read here")
    index += 1

    chains = []
    while stream[index] != "}":
        if stream[index] != "ScanChain" or stream[index + 2] != "{":
            fail(f"{path}: unparsed ScanStructures statement at {' '.join(stream[index:index + 4])}")
        chain = {"name": name_of(stream[index + 1]), "cells": []}
        index += 3
        while stream[index] != "}":
            keyword = stream[index]
            end = stream.index(";", index)
            words = stream[index + 1:end]
            if keyword in chain:
                fail(f"{path}: {chain['name']} has {keyword} twice")
            if keyword in ("ScanLength", "ScanInversion"):
                if len(words) != 1 or not words[0].isdigit():
                    fail(f"{path}: {chain['name']}: unparsed {keyword}")
                chain[keyword] = int(words[0])
            elif keyword in ("ScanIn", "ScanOut"):
                if len(words) != 1:
                    fail(f"{path}: {chain['name']}: unparsed {keyword}")
                chain[keyword] = name_of(words[0])
            elif keyword == "ScanMasterClock":
                chain[keyword] = [name_of(word) for word in words]
            elif keyword == "ScanCells":
                inverted = False
                for word in words:
                    if word == "!":
                        if inverted:
                            fail(f"{path}: {chain['name']}: two inversion marks in a row")
                        inverted = True
                    elif word.startswith('"'):
                        chain["cells"].append((name_of(word), inverted))
                        inverted = False
                    else:
                        fail(f"{path}: {chain['name']}: unparsed scan cell {word}")
                chain[keyword] = True
            else:
                fail(f"{path}: {chain['name']}: unparsed statement {keyword}")
            index = end + 1
        for keyword in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanCells", "ScanMasterClock"):
            if keyword not in chain:
                fail(f"{path}: {chain['name']} has no {keyword}")
        chains.append(chain)
        index += 1
    return chains


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_cells(path):
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    cells = {}
    try:
        with open(path) as text:
            for line in text:
                match = statement.match(line)
                if match:
                    cells[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return cells


# ----------------------------------------------------------------------
# Checks of the view against the netlist
# ----------------------------------------------------------------------

def arrange(chains, cells, ports):
    seen = {}
    used_in, used_out = set(), set()
    for chain in chains:
        name = chain["name"]
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", chain["ScanIn"])
        scan_out = re.fullmatch(r"scan_out\[(\d+)\]", chain["ScanOut"])
        if not scan_in or int(scan_in.group(1)) >= ports or int(scan_in.group(1)) in used_in:
            fail(f"{name}: ScanIn {chain['ScanIn']} is not a free bit of scan_in[{ports - 1}:0]")
        if not scan_out or int(scan_out.group(1)) >= ports or int(scan_out.group(1)) in used_out:
            fail(f"{name}: ScanOut {chain['ScanOut']} is not a free bit of scan_out[{ports - 1}:0]")
        chain["in_bit"], chain["out_bit"] = int(scan_in.group(1)), int(scan_out.group(1))
        used_in.add(chain["in_bit"])
        used_out.add(chain["out_bit"])
        if chain["ScanInversion"] not in (0, 1):
            fail(f"{name}: ScanInversion {chain['ScanInversion']}")

        # A latch takes no shift cycle and holds the bit of the flop before it.
        stages = []
        position = -1
        for cell, inverted in chain["cells"]:
            if cell in seen:
                fail(f"{cell} stands on {seen[cell]} and on {name}")
            seen[cell] = name
            kind = cells.get(cell)
            if kind is None:
                fail(f"{name}: {cell} is not an instance of the netlist")
            if FLOP.match(kind):
                position += 1
                stages.append((cell, kind, position, inverted, "flop"))
            elif LATCH.match(kind):
                if position < 0:
                    fail(f"{name} starts on the latch {cell}")
                stages.append((cell, kind, position, inverted, "latch"))
            else:
                fail(f"{name}: {cell} is a {kind}, neither a scan flop nor a lockup latch")
        chain["stages"] = stages
        chain["flops"] = position + 1
        chain["latches"] = len(stages) - chain["flops"]
        if chain["ScanLength"] != chain["flops"]:
            fail(f"{name}: ScanLength {chain['ScanLength']}, but ScanCells lists {chain['flops']} flops")
    if len(chains) != ports:
        fail(f"the view has {len(chains)} chains, the netlist {ports} scan inputs")

    loose = sorted(cell for cell, kind in cells.items() if FLOP.match(kind) and cell not in seen)
    if loose:
        fail(f"{len(loose)} scan flops of the netlist are on no chain of the view, e.g. {loose[0]}")


# ----------------------------------------------------------------------
# Include
# ----------------------------------------------------------------------

def reference(cell):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", cell):
        return f"dut.{cell}"
    return f"dut.\\{cell} "


def write(path, lines):
    try:
        with open(path, "w") as include:
            include.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def write_include(folder, view, chains):
    total = sum(len(chain["stages"]) for chain in chains)
    banner = f"// Generated by signoff/scripts/stil_cells.py from {view}.  Do not edit."
    lines = [
        banner,
        "",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CELLS  = {total};",
        "",
    ]
    for label, key in (("LENGTH", "flops"), ("LATCHES", "latches"), ("INVERSION", "ScanInversion"),
                       ("IN_BIT", "in_bit"), ("OUT_BIT", "out_bit")):
        values = ", ".join(str(chain[key]) for chain in chains)
        lines.append(f"localparam int {label:<9} [CHAINS] = '{{{values}}};")
    write(f"{folder}/scan_cells.svh", lines)

    # The stored bits are wires and the cells' facts are tables.  A call a
    # cell would be inlined into one function too large for the compiler.
    stages = [(number, stage) for number, chain in enumerate(chains) for stage in chain["stages"]]
    lines = [banner, "", "wire [CELLS-1:0] stored;", ""]
    for index, (_, (cell, _, _, _, what)) in enumerate(stages):
        bit = f"~{reference(cell)}.QN" if what == "flop" else f"{reference(cell)}.Q"
        lines.append(f"assign stored[{index}] = {bit};")
    lines.append("")
    for label, values in (("CELL_CHAIN", [number for number, _ in stages]),
                          ("CELL_POSITION", [stage[2] for _, stage in stages]),
                          ("CELL_INVERTED", [int(stage[3]) for _, stage in stages])):
        lines.append(f"localparam int {label} [CELLS] = '{{")
        for start in range(0, len(values), 20):
            tail = "," if start + 20 < len(values) else ""
            lines.append("  " + ", ".join(str(value) for value in values[start:start + 20]) + tail)
        lines.append("};")
        lines.append("")
    lines.append("localparam string CELL_NAME [CELLS] = '{")
    for index, (_, stage) in enumerate(stages):
        lines.append(f'  "{stage[0]}"' + ("," if index + 1 < len(stages) else ""))
    lines.append("};")
    write(f"{folder}/scan_cells_table.svh", lines)
    return total


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for scan_cells.svh and scan_cells_table.svh")
    parser.add_argument("--chains", type=int, default=12)
    args = parser.parse_args()

    try:
        chains = read_view(args.view)
    except (IndexError, ValueError):
        fail(f"{args.view}: the ScanStructures block ends early")
    cells = read_cells(args.netlist)
    arrange(chains, cells, args.chains)
    total = write_include(args.out, args.view, chains)
    longest = max(chain["flops"] for chain in chains)
    print(f"stil_cells  {total} cells on {len(chains)} chains, longest {longest} flops, from {args.view}")


if __name__ == "__main__":
    main()
