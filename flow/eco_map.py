#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_map.py   ECO logic mapped onto the spare gate types
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_report  # noqa: E402
from eco_logic import apply_expression, parse_expression, parse_function, patterns  # noqa: E402
from spare_report import read_cell_table  # noqa: E402


def fail(text):
    print(f"eco_map  FAIL  {text}")
    sys.exit(1)


def spare_gates(level_file):
    """Gate types of the spare module: every cell of spare_cells but the
    flops and the ties."""
    table = read_cell_table(level_file)
    if spare_report.faults:
        fail(spare_report.faults[0].split("FAIL  ", 1)[-1])
    return sorted({cell for cell, _, _ in table.values() if not cell.startswith(("SDF", "DFF", "TIE"))})


def cell_groups(text):
    """Name and text of every cell group of a Liberty file."""
    groups = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    groups[match.group(1)] = text[match.start():index + 1]
                    break
    return groups


def write_library(liberty_paths, cells, path):
    """A Liberty file of the spare gate types alone, for the mapper."""
    found = {}
    header = None
    for liberty in liberty_paths:
        opener = gzip.open if liberty.endswith(".gz") else open
        with opener(liberty, "rt") as handle:
            text = handle.read()
        groups = cell_groups(text)
        for cell in cells:
            if cell in groups and cell not in found:
                found[cell] = groups[cell]
                if header is None:
                    first = re.search(r"^\s*cell\s*\(", text, re.M).start()
                    header = text[:first]
    missing = [cell for cell in cells if cell not in found]
    if missing:
        fail(f"no Liberty view of {', '.join(missing)}")
    header = re.sub(r"library\s*\(\s*\"?[\w.]+\"?\s*\)", "library (eco_spares)", header, count=1)
    with open(path, "w") as handle:
        handle.write(header)
        for cell in cells:
            handle.write(found[cell] + "\n")
        handle.write("}\n")
    functions = {}
    for cell in cells:
        pins = {}
        for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", found[cell], re.S):
            match = re.search(r"function\s*:\s*\"([^\"]+)\"", body)
            if match:
                pins[pin] = parse_function(match.group(1))
        functions[cell] = pins
    return functions


def read_mapped(path):
    """Ports and cell instances of the mapped module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = re.findall(r"^\s*input\s+(\w+)\s*;", text, re.M)
    outputs = re.findall(r"^\s*output\s+(\w+)\s*;", text, re.M)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module",):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body))
        cells.append((name.lstrip("\\"), master, {pin: net.strip().lstrip("\\") for pin, net in pins.items()}))
    return inputs, outputs, assigns, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--level-file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--mapper", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells = spare_gates(args.level_file)
    library = os.path.join(args.out, "spares.lib")
    functions = write_library(args.liberty, cells, library)

    # Mapping by the open synthesis tool, onto the spare types alone
    mapped = os.path.join(args.out, "mapped.v")
    script = "; ".join([
        f"read_liberty -lib {library}",
        f"read_verilog {args.logic}",
        "synth -top eco_logic -flatten",
        f"abc -liberty {library} -script +strash;dch,-f;map,-a;topo;",
        "opt_clean -purge",
        f"stat -liberty {library}",
        f"write_verilog -noattr {mapped}",
    ])
    log = os.path.join(args.out, "map.log")
    with open(log, "w") as handle:
        # The mapper's ABC stalls with a long TMPDIR
        environment = dict(os.environ, TMPDIR="/tmp")
        result = subprocess.run(shlex.split(args.mapper) + ["-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0:
        fail(f"the mapper stopped, see {log}")

    inputs, outputs, assigns, instances = read_mapped(mapped)
    strange = sorted({master for _, master, _ in instances if master not in cells})
    if strange:
        fail(f"the mapped logic uses {', '.join(strange)}, which no spare module holds")

    # The mapped module against the logic's own table, on every input
    # combination that the logic defines
    reference = read_table(args.logic, args.table)
    values, mask = patterns(inputs, True)
    nets = dict(values)
    pending = list(instances)
    for _ in range(len(instances) + 1):
        left = []
        for name, master, pins in pending:
            output = [pin for pin in pins if pin in functions[master]]
            if len(output) != 1:
                fail(f"{name} ({master}) has {len(output)} outputs")
            ready = all(net in nets or net in ("1'b0", "1'b1") for pin, net in pins.items() if pin != output[0])
            if not ready:
                left.append((name, master, pins))
                continue
            pin_values = {pin: nets.get(net, mask if net == "1'b1" else 0) for pin, net in pins.items() if pin != output[0]}
            nets[pins[output[0]]] = functions[master][output[0]](pin_values, mask)
        pending = left
        if not pending:
            break
    if pending:
        fail(f"{len(pending)} mapped cells form a loop or read undriven nets")
    for target, source in assigns:
        nets[target] = nets[source]
    checked = 0
    for output, care, ones in reference(values, mask):
        if output not in nets:
            fail(f"the mapped module does not drive {output}")
        if (nets[output] ^ ones) & care:
            fail(f"{output} of the mapped module differs from the logic")
        checked += 1

    # Cells of the map, one row a pin
    with open(os.path.join(args.out, "cells.tsv"), "w") as handle:
        handle.write("# cell\tspare type\tpin\tnet\n")
        for name, master, pins in instances:
            for pin, net in sorted(pins.items()):
                handle.write(f"{name}\t{master}\t{pin}\t{net}\n")
        for target, source in assigns:
            handle.write(f"-\tassign\t{target}\t{source}\n")
    counts = Counter(master for _, master, _ in instances)
    with open(os.path.join(args.out, "count.rpt"), "w") as handle:
        handle.write(f"{'spare type':22s} {'cells':>6s}\n")
        for master in cells:
            handle.write(f"{master:22s} {counts.get(master, 0):6d}\n")
        handle.write(f"{'total':22s} {sum(counts.values()):6d}\n")
    print(open(os.path.join(args.out, "count.rpt")).read(), end="")
    print(f"eco_map  {checked} outputs equal the logic on every defined input of {len(inputs)}")


def read_table(logic_path, table_path):
    """The logic module as a function of its inputs: each output with the
    inputs where it is defined and its value there.  The next state comes
    from the table that the logic step wrote, the read bits from their
    assignments."""
    text = open(logic_path).read()
    wires = re.findall(r"^\s*wire\s+(\w+)\s*=\s*(~?)(tap_\w+|state_\w+_n)\s*;", text, re.M)
    reads = re.findall(r"^\s*assign\s+(read_\d+)\s*=\s*(old_\d+) \| \(\((.*)\) & (\w+)\);", text, re.M)
    rows = defaultdict(list)
    for line in open(table_path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"unparsed line in {table_path}: {line.strip()}")
        rows[fields[0]].append((fields[1].split(","), int(fields[2]), int(fields[3])))
    if not rows:
        fail(f"{table_path} holds no rows")

    def evaluate(values, mask):
        nets = dict(values)
        for name, invert, source in wires:
            nets[name] = nets[source] ^ mask if invert else nets[source]
        results = []
        for output, entries in sorted(rows.items()):
            care = ones = 0
            for ports, row, value in entries:
                where = mask
                for index, port in enumerate(ports):
                    where &= nets[port] if (row >> index) & 1 else nets[port] ^ mask
                care |= where
                if value:
                    ones |= where
            results.append((output, care, ones))
        for output, old, select, state in reads:
            results.append((output, mask, nets[old] | (eval_select(select, nets, mask) & nets[state])))
        if not reads:
            fail(f"{logic_path} has no read bits")
        return results

    return evaluate


def eval_select(expression, nets, mask):
    """The select of a read bit as the logic step renders it, with ~ for
    not."""
    return apply_expression(parse_expression(expression.replace("~", "!")), nets, mask)


if __name__ == "__main__":
    main()
