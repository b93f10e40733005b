#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_duty.py   Enable duty and reach of every clock gate
# ----------------------------------------------------------------------

"""Enable duty of the clock gates of a netlist over one simulated run.

Usage: gate_duty.py NETLIST PINS_TSV FOLDER

PINS_TSV is the pin table that saif_pins.py writes.  The result is
gate_duty.tsv, one row per ICG instance, and gate_duty_units.tsv, one row
per unit.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)

# Cells that pass a clock on unchanged or inverted
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^DLL")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "rd_out"}


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path, escaped=None):
    """Return {instance: (cell, {pin: net})} of the first module.

    Net names that the netlist writes as escaped identifiers are added to
    the escaped set when one is given.
    """
    text = Path(path).read_text()
    words = [word for word in TOKEN.findall(text) if not word.startswith(("//", "/*"))]
    position = 0
    instances = {}

    def name_at(index):
        word = words[index]
        return word[1:] if word.startswith("\\") else word

    def expression(index):
        """Parse a connection, return (list of nets or None, next index)."""
        word = words[index]
        if word == ")":
            return [], index
        if word == "{":
            nets = []
            index += 1
            while words[index] != "}":
                part, index = expression(index)
                nets.extend(part)
                if words[index] == ",":
                    index += 1
            return nets, index + 1
        if re.match(r"\d", word):
            return [None], index + 1
        name = name_at(index)
        if escaped is not None and word.startswith("\\"):
            escaped.add(name)
        index += 1
        if index < len(words) and words[index] == "[":
            name += "[" + words[index + 1] + "]"
            index += 3
        return [name], index

    while position < len(words) and words[position] != "module":
        position += 1
    while words[position] != ";":
        position += 1
    position += 1

    while position < len(words) and words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            if word == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            while words[position] != ";":
                position += 1
            position += 1
            continue
        cell = word
        instance = name_at(position + 1)
        position += 2
        if words[position] != "(":
            raise ValueError(f"{path}: unexpected '{words[position]}' after instance {instance}")
        position += 1
        pins = {}
        while words[position] != ")":
            if words[position] != ".":
                raise ValueError(f"{path}: instance {instance} has a connection by order")
            pin = words[position + 1]
            if words[position + 2] != "(":
                raise ValueError(f"{path}: bad connection of {instance}/{pin}")
            nets, position = expression(position + 3)
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            if words[position] == ",":
                position += 1
        position += 2
        instances[instance] = (cell, pins)
    if not instances:
        raise ValueError(f"{path} holds no instance")
    return instances


def load_map(instances):
    loads = defaultdict(list)
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin.split("[")[0] not in OUTPUTS:
                loads[net].append((instance, cell, pin))
    return loads


def reach(gate, instances, loads):
    """Flip-flops, latches and macros clocked from the gate's GCLK."""
    count = {"direct": 0, "total": 0, "nested": 0, "latches": 0, "macros": 0, "other": 0}
    start = instances[gate][1].get("GCLK")
    pending = [(start, False)]
    seen = set()
    while pending:
        net, nested = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, cell, pin in loads.get(net, []):
            if FLOP.match(cell) and pin == "CLK":
                count["total"] += 1
                if not nested:
                    count["direct"] += 1
            elif LATCH.match(cell) and pin == "CLK":
                count["latches"] += 1
            elif GATE.match(cell) and pin == "CLK":
                count["nested"] += 1
                pending.append((instances[instance][1].get("GCLK"), True))
            elif REPEATER.match(cell):
                pending.append((instances[instance][1].get("Y"), nested))
            elif cell.startswith("fake") and pin == "clk":
                count["macros"] += 1
            else:
                count["other"] += 1
    return count


# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

def read_pins(path):
    duration = None
    pins = {}
    with open(path) as source:
        for line in source:
            if line.startswith("# duration_s"):
                duration = float(line.split()[2])
            elif line.startswith("#") or line.startswith("instance\t"):
                continue
            else:
                instance, pin, toggles, high = line.rstrip("\n").split("\t")
                pins[(instance, pin)] = (int(toggles), float(high))
    if not duration:
        raise ValueError(f"{path} gives no run length")
    return duration, pins


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("pins")
    parser.add_argument("folder")
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist)
        duration, activity = read_pins(args.pins)
    except (OSError, ValueError, IndexError) as error:
        print(f"gate_duty: {error}")
        return 1
    loads = load_map(instances)
    gates = sorted(name for name, (cell, _) in instances.items() if GATE.match(cell))
    if not gates:
        print(f"gate_duty: no clock gate in {args.netlist}")
        return 1

    rows = []
    missing = []
    for gate in gates:
        values = {}
        for pin in ("ENA", "SE", "CLK", "GCLK"):
            if (gate, pin) not in activity:
                missing.append(f"{gate}/{pin}")
            values[pin] = activity.get((gate, pin), (0, 0.0))
        count = reach(gate, instances, loads)
        clock_toggles = values["CLK"][0]
        rows.append({
            "gate": gate,
            "unit": gate.split(".")[0],
            "cell": instances[gate][0],
            "ena_duty": values["ENA"][1] / duration,
            "se_duty": values["SE"][1] / duration,
            "gclk_ratio": values["GCLK"][0] / clock_toggles if clock_toggles else 0.0,
            **count,
        })
    if missing:
        print(f"gate_duty: the run gives no activity for {len(missing)} clock gate pins: {' '.join(missing[:8])}")
        return 1

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    stamp = f"# Generated by flow/gate_duty.py from {args.netlist} and {args.pins}\n"
    columns = ["gate", "unit", "cell", "ena_duty", "se_duty", "gclk_ratio",
               "direct", "total", "nested", "latches", "macros", "other"]
    with open(folder / "gate_duty.tsv", "w") as target:
        target.write(stamp)
        target.write("\t".join(columns) + "\n")
        for row in rows:
            target.write("\t".join(f"{row[key]:.4f}" if isinstance(row[key], float) else str(row[key])
                                   for key in columns) + "\n")

    # Unit duty is weighted by the flops that each gate reaches.
    units = defaultdict(lambda: {"gates": 0, "flops": 0, "weighted": 0.0, "duties": []})
    for row in rows:
        unit = units[row["unit"]]
        unit["gates"] += 1
        unit["flops"] += row["total"]
        unit["weighted"] += row["ena_duty"] * row["total"]
        unit["duties"].append(row["ena_duty"])
    with open(folder / "gate_duty_units.tsv", "w") as target:
        target.write(stamp)
        target.write("unit\tgates\tflops\tena_duty_by_flops\tena_duty_mean\n")
        for name in sorted(units):
            unit = units[name]
            by_flops = unit["weighted"] / unit["flops"] if unit["flops"] else 0.0
            mean = sum(unit["duties"]) / len(unit["duties"])
            target.write(f"{name}\t{unit['gates']}\t{unit['flops']}\t{by_flops:.4f}\t{mean:.4f}\n")

    print(f"gate_duty  run {duration * 1e9:.1f} ns, {len(rows)} clock gates")
    print(f"gate_duty  {'gate':<24} {'ENA':>7} {'SE':>7} {'GCLK/CLK':>9} {'direct':>7} {'total':>7}")
    for row in rows:
        print(f"gate_duty  {row['gate']:<24} {row['ena_duty']:7.4f} {row['se_duty']:7.4f} "
              f"{row['gclk_ratio']:9.4f} {row['direct']:7d} {row['total']:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
