#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py   Fan-in cones of changed registers, as a patch
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

FLOP_PREFIXES = ("DFF", "SDF")
GATE_PREFIX = "ICG"
TIE_CELLS = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0"}


def read_directions(lef_paths):
    """Pin directions of every cell and macro, from the LEFs."""
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances with their pin nets, and the port directions."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return instances, ports


def read_registers(path):
    """RTL register name to netlist instance, for the kept registers."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                registers[fields[0].replace("/", ".", 1)] = fields[2]
    return registers


def glob_match(pattern, name):
    """Match with * as the only wildcard, so brackets are literal."""
    regex = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(regex, name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="register record of that synthesis")
    parser.add_argument("--base-registers", required=True, help="register record of the release synthesis")
    parser.add_argument("--changes", required=True, help="changed registers and gates, one pattern a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances, ports = read_netlist(args.netlist)
    registers = read_registers(args.registers)
    base_registers = read_registers(args.base_registers)

    def output_pins(master):
        if master not in directions:
            sys.exit(f"eco_cones: no LEF for {master}")
        return [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in output_pins(master):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    # Endpoints: the data pin of each changed register, and the enable of
    # each gate named by a register behind it
    endpoints = []
    with open(args.changes) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            kind, pattern = (words[0], words[1]) if words[0] == "gate" else ("data", words[0])
            matched = [rtl for rtl in registers if glob_match(pattern, rtl)]
            if not matched:
                sys.exit(f"eco_cones: {pattern} matches no kept register")
            for rtl in sorted(matched):
                inst = registers[rtl]
                if kind == "data":
                    endpoints.append(("endpoint", inst, inst, "D"))
                    continue
                clock_net = instances[inst][1]["CLK"]
                gate, _ = drivers.get(clock_net, (None, None))
                if gate is None or not instances[gate][0].startswith(GATE_PREFIX):
                    sys.exit(f"eco_cones: {inst} is not clocked by a gate")
                endpoints.append(("gate", inst, gate, "ENA"))

    new_registers = sorted(registers[rtl] for rtl in registers if rtl not in base_registers)
    for inst in new_registers:
        if ("endpoint", inst, inst, "D") not in endpoints:
            sys.exit(f"eco_cones: new register {inst} is missing from the changes")

    # Walk each cone back to registers, gates, macros, ports and ties
    cells = {}
    net_refs = {}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        if net in ports:
            if ports[net] != "input":
                sys.exit(f"eco_cones: output port {net} drives a cone")
            ref = f"port:{net}"
        elif net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        else:
            inst, pin = drivers[net]
            master, pins = instances[inst]
            if master in TIE_CELLS:
                ref = f"tie:{TIE_CELLS[master]}"
            elif master.startswith(FLOP_PREFIXES):
                ref = f"reg:{inst}:{pin}"
            elif master.startswith(GATE_PREFIX):
                sys.exit(f"eco_cones: gated clock {net} reaches a cone")
            elif master.startswith("fake"):
                ref = f"macro:{inst}:{pin}"
            else:
                ref = f"new:{len(net_refs)}"
                net_refs[net] = ref
                cells[inst] = master
                for input_pin, input_net in pins.items():
                    if input_pin not in output_pins(master):
                        reference(input_net)
                return ref
        net_refs[net] = ref
        return ref

    patch = []
    for kind, inst, owner, pin in endpoints:
        patch.append((kind, inst, pin, reference(instances[owner][1][pin])))

    # New cells keep their unit's prefix, so reports count them by unit
    def new_name(inst):
        unit, dot, rest = inst.partition(".")
        return f"{unit}.{args.prefix}{rest}" if dot else f"{args.prefix}{inst}"

    with open(args.out, "w") as out:
        out.write(f"# fan-in cones of {args.changes} in {args.netlist}\n")
        out.write("# kind\tname\tpin or cell\tnet\n")
        for inst in new_registers:
            out.write(f"register\t{inst}\t{instances[inst][0]}\n")
        for inst in sorted(cells):
            out.write(f"cell\t{new_name(inst)}\t{cells[inst]}\n")
        for inst in sorted(cells):
            master, pins = instances[inst]
            for pin, net in sorted(pins.items()):
                out.write(f"pin\t{new_name(inst)}\t{pin}\t{net_refs[net] if net in net_refs else reference(net)}\n")
        for kind, inst, pin, ref in patch:
            out.write(f"{kind}\t{inst}\t{pin}\t{ref}\n")

    by_unit = Counter(inst.partition(".")[0] if "." in inst else "(top)" for inst in cells)
    print(f"eco_cones  endpoints {len(endpoints)}, new registers {len(new_registers)}, cone cells {len(cells)}")
    for unit, count in sorted(by_unit.items()):
        print(f"eco_cones  {unit:10s} {count:5d}")


if __name__ == "__main__":
    main()
