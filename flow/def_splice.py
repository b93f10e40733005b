#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_splice.py   Rerouted ECO nets spliced into the patched DEF
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
TERMINATOR    = re.compile(r" ;(\r?\n?)$")


class SpliceError(Exception):
    pass


# ----------------------------------------------------------------------
# Technology layers and vias
# ----------------------------------------------------------------------

def read_lef(path):
    """Layers in LEF order, the routing layers and the layers of each fixed via."""
    layers = []
    routing = set()
    vias = {}
    block = None
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if block:
                kind, name = block
                if words[0] == "END" and words[1:2] == [name]:
                    block = None
                elif kind == "VIA" and words[0] == "LAYER":
                    vias[name].append(words[1])
                elif kind == "LAYER" and words[:3] == ["TYPE", "ROUTING", ";"]:
                    routing.add(name)
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layers.append(words[1])
                block = ("LAYER", words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                vias[words[1]] = []
                block = ("VIA", words[1])
            elif words[0] in ("NONDEFAULTRULE", "MACRO") and len(words) == 2:
                block = (words[0], words[1])
    if not layers:
        raise SpliceError(f"{path} defines no layer")
    return layers, routing, vias


# ----------------------------------------------------------------------
# DEF sections and net entries
# ----------------------------------------------------------------------

def read_lines(path):
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            return handle.readlines()
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")


def section(lines, keyword, path):
    """Line indices of a section's count line and its END line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{keyword} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {keyword}"):
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"{path} has no complete {keyword} section")
    return start, end


def entries(lines, start, end, path):
    """Statements of a section, as an ordered dict of name and line range."""
    found = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if len(words) < 2 or words[0] != "-":
            raise SpliceError(f"{path}:{index + 1} is not the start of an entry")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}:{first + 1} entry {words[1]} has no end")
        if words[1] in found:
            raise SpliceError(f"{path}:{first + 1} repeats {words[1]}")
        found[words[1]] = (first, index + 1)
        index += 1
    return found


def is_wiring_start(line):
    words = line.split()
    return len(words) >= 2 and words[0] == "+" and words[1] in WIRING_STARTS


def split_net(lines):
    """Head (name, connections, attributes), wiring and tail lines of a net."""
    head = []
    index = 0
    while index < len(lines) and not is_wiring_start(lines[index]):
        head.append(lines[index])
        index += 1
    wiring = []
    while index < len(lines) and (is_wiring_start(lines[index]) or lines[index].split()[0] == "NEW"):
        wiring.append(lines[index])
        index += 1
    return head, wiring, lines[index:]


def connections(lines):
    """Connections as a counter and the remaining attributes in order."""
    words = " ".join(lines).replace(";", " ").split()[2:]
    found = Counter()
    attributes = []
    index = 0
    while index < len(words):
        if words[index] == "(" and not attributes:
            close = words.index(")", index)
            found[" ".join(words[index + 1:close])] += 1
            index = close + 1
        else:
            attributes.append(words[index])
            index += 1
    return found, attributes


def wiring_shapes(lines):
    """Wires by layer and vias by name of a net's wiring, as two counters."""
    wires = Counter()
    vias = Counter()
    layer = None
    points = rects = statement_vias = 0

    def close_statement():
        if layer and (rects or points > 1 or (points == 1 and not statement_vias)):
            wires[layer] += 1

    words = " ".join(lines).replace(";", " ").split()
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
        elif word == "NEW" or word in WIRING_STARTS:
            close_statement()
            layer = words[index + 1]
            points = rects = statement_vias = 0
            index += 2
        elif word == "(":
            index = words.index(")", index) + 1
            points += 1
        elif word == "RECT":
            index = words.index(")", index) + 1
            rects += 1
        elif word == "VIRTUAL":
            index = words.index(")", index) + 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            vias[word] += 1
            statement_vias += 1
            index += 1
    close_statement()
    return wires, vias


def via_definitions(lines, path):
    """Each VIAS entry's text and layers."""
    start, end = section(lines, "VIAS", path)
    found = {}
    for name, (first, last) in entries(lines, start, end, path).items():
        words = " ".join(lines[first:last]).split()
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.append(words[index + 1])
        found[name] = ("".join(lines[first:last]), layers)
    return found


def read_names(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise SpliceError(f"{path} lists no net")
    if len(set(names)) != len(names):
        raise SpliceError(f"{path} lists a net twice")
    return names


class Layers:
    """Order of the technology layers and the reach of each via."""

    def __init__(self, lef, top, def_vias):
        self.order, self.routing, self.lef_vias = read_lef(lef)
        if top not in self.order:
            raise SpliceError(f"top layer {top} is not a layer of {lef}")
        self.top = top
        self.def_vias = def_vias

    def level(self, layer):
        if layer not in self.order:
            raise SpliceError(f"layer {layer} is not in the technology LEF")
        return self.order.index(layer)

    def via_layers(self, via):
        if via in self.def_vias:
            return self.def_vias[via][1]
        if via in self.lef_vias:
            return self.lef_vias[via]
        raise SpliceError(f"via {via} is defined neither in the DEF nor in the LEF")

    def above_top(self, wires, vias):
        """Layers and vias of a wiring that reach above the top layer."""
        limit = self.level(self.top)
        found = sorted(layer for layer in wires if self.level(layer) > limit)
        found += sorted(via for via in vias
                        if max(self.level(layer) for layer in self.via_layers(via)) > limit)
        return found


# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

def splice(args):
    names = read_names(args.nets)
    patched = read_lines(args.patched)
    routed = read_lines(args.routed)

    patched_vias = via_definitions(patched, args.patched)
    routed_vias = via_definitions(routed, args.routed)
    layers = Layers(args.lef, args.top_layer, {**patched_vias, **routed_vias})

    net_start, net_end = section(patched, "NETS", args.patched)
    patched_nets = entries(patched, net_start, net_end, args.patched)
    start, end = section(routed, "NETS", args.routed)
    routed_nets = entries(routed, start, end, args.routed)

    # New entries of the listed nets
    replaced = {}
    report = []
    used_vias = set()
    for name in names:
        if name not in patched_nets:
            raise SpliceError(f"net {name} is not in {args.patched}")
        if name not in routed_nets:
            raise SpliceError(f"net {name} is not in {args.routed}")
        first, last = patched_nets[name]
        old_head, old_wiring, _ = split_net(patched[first:last])
        if old_wiring:
            raise SpliceError(f"net {name} still has wiring in {args.patched}")
        first, last = routed_nets[name]
        head, wiring, tail = split_net(routed[first:last])
        if tail:
            raise SpliceError(f"net {name} has attributes after its wiring in {args.routed}")
        old_connections, old_attributes = connections(old_head)
        new_connections, new_attributes = connections(head)
        if old_connections != new_connections:
            raise SpliceError(f"net {name} has other connections in {args.routed}")
        if old_attributes != new_attributes:
            raise SpliceError(f"net {name} has other attributes in {args.routed}")
        terminals = sum(old_connections.values())
        if not wiring:
            if terminals > 1:
                raise SpliceError(f"net {name} is unrouted in {args.routed}")
            report.append(f"{name:<40} unrouted, {terminals} pins")
            continue
        wires, vias = wiring_shapes(wiring)
        above = layers.above_top(wires, vias)
        if above:
            raise SpliceError(f"net {name} is routed above {args.top_layer} on {' '.join(above)}")
        used_vias.update(vias)
        last_head = TERMINATOR.sub(r"\1", old_head[-1])
        replaced[name] = old_head[:-1] + [last_head] + wiring
        report.append(f"{name:<40} {sum(wires.values()):5d} wires {sum(vias.values()):5d} vias  "
                      f"{' '.join(sorted(wires, key=layers.level))}")

    # Vias that the new wiring brings
    added_vias = []
    for via in sorted(used_vias):
        if via in patched_vias:
            if via in routed_vias and routed_vias[via][0] != patched_vias[via][0]:
                raise SpliceError(f"via {via} differs between {args.patched} and {args.routed}")
        elif via in routed_vias:
            added_vias.append(via)

    # Output
    via_start, via_end = section(patched, "VIAS", args.patched)
    output = []
    for index, line in enumerate(patched):
        if index == via_start and added_vias:
            count = int(line.split()[1]) + len(added_vias)
            output.append(re.sub(r"\d+", str(count), line, count=1))
        elif index == via_end:
            output.extend(routed_vias[via][0] for via in added_vias)
            output.append(line)
        else:
            output.append(line)
    offset = len(output) - len(patched)
    for name in sorted(replaced, key=lambda name: patched_nets[name][0], reverse=True):
        first, last = patched_nets[name]
        output[first + offset:last + offset] = replaced[name]

    temporary = args.out + ".partial"
    with open(temporary, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(output)

    # Independent check of the written file
    try:
        verify(patched, read_lines(temporary), set(names), added_vias, routed_vias, args)
    except SpliceError:
        os.remove(temporary)
        raise
    os.replace(temporary, args.out)

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n\n")
            handle.write(f"{'nets spliced':<24} {len(replaced)}\n")
            handle.write(f"{'vias carried over':<24} {' '.join(added_vias) or '-'}\n")
            handle.write(f"{'top layer':<24} {args.top_layer}\n")
    print(f"def_splice  {len(replaced)} nets spliced, {len(added_vias)} vias carried over")


def verify(patched, spliced, names, added_vias, routed_vias, args):
    """Every line outside the listed nets and the new vias as in the patched DEF."""
    start, end = section(patched, "VIAS", args.patched)
    new_start, new_end = section(spliced, "VIAS", args.out)
    if new_end - new_start != end - start + sum(len(routed_vias[via][0].splitlines()) for via in added_vias):
        raise SpliceError("the VIAS section changed by more than the vias carried over")
    if patched[start + 1:end] != spliced[new_start + 1:new_start + 1 + end - start - 1]:
        raise SpliceError("a via definition of the patched DEF changed")
    if patched[:start] != spliced[:new_start]:
        raise SpliceError("a line before the VIAS section changed")

    net_start, net_end = section(patched, "NETS", args.patched)
    new_net_start, new_net_end = section(spliced, "NETS", args.out)
    if patched[end:net_start + 1] != spliced[new_end:new_net_start + 1]:
        raise SpliceError("a line between the VIAS and NETS sections changed")
    if patched[net_end:] != spliced[new_net_end:]:
        raise SpliceError("a line after the NETS section changed")

    old_nets = entries(patched, net_start, net_end, args.patched)
    new_nets = entries(spliced, new_net_start, new_net_end, args.out)
    if list(old_nets) != list(new_nets):
        raise SpliceError("the nets or their order changed")
    for name, (first, last) in old_nets.items():
        if name in names:
            continue
        new_first, new_last = new_nets[name]
        if patched[first:last] != spliced[new_first:new_last]:
            raise SpliceError(f"net {name}, which is not listed, changed")


# ----------------------------------------------------------------------
# Comparison of a written layout with the base
# ----------------------------------------------------------------------

def compare(args):
    names = set(read_names(args.nets))
    base = read_lines(args.base)
    layout = read_lines(args.layout)

    base_vias = via_definitions(base, args.base)
    layout_vias = via_definitions(layout, args.layout)
    for via, (text, _) in base_vias.items():
        if layout_vias.get(via, (None,))[0] != text:
            raise SpliceError(f"via {via} of the base is missing or changed")
    layers = Layers(args.lef, args.top_layer, {**base_vias, **layout_vias})

    # Everything but the vias and the nets, special nets included
    start, end = section(base, "VIAS", args.base)
    new_start, new_end = section(layout, "VIAS", args.layout)
    net_start, net_end = section(base, "NETS", args.base)
    new_net_start, new_net_end = section(layout, "NETS", args.layout)
    if base[:start] != layout[:new_start]:
        raise SpliceError("a line before the VIAS section differs from the base")
    if base[end + 1:net_start] != layout[new_end + 1:new_net_start]:
        raise SpliceError("a line between the VIAS and NETS sections differs from the base")
    if base[net_end:] != layout[new_net_end:]:
        raise SpliceError("a line after the NETS section differs from the base")

    base_nets = entries(base, net_start, net_end, args.base)
    layout_nets = entries(layout, new_net_start, new_net_end, args.layout)
    for name in set(base_nets).symmetric_difference(layout_nets):
        if name not in names:
            raise SpliceError(f"net {name}, which is not listed, is only in one of the two layouts")

    # Nets held and nets rerouted
    held = 0
    above = {"base": 0, "layout": 0}
    for name, (new_first, new_last) in layout_nets.items():
        if name in names:
            continue
        first, last = base_nets[name]
        if base[first:last] != layout[new_first:new_last]:
            raise SpliceError(f"net {name}, which is not listed, differs from the base")
        held += 1
    for name in sorted(names):
        for label, lines, nets in (("base", base, base_nets), ("layout", layout, layout_nets)):
            if name not in nets:
                continue
            first, last = nets[name]
            head, wiring, _ = split_net(lines[first:last])
            reach = layers.above_top(*wiring_shapes(wiring))
            above[label] += len(reach)
            if reach and label == "base":
                raise SpliceError(f"net {name} used {' '.join(reach)} in the base, "
                                  f"which a route under {args.top_layer} cannot keep")
            if reach:
                raise SpliceError(f"net {name} is routed above {args.top_layer} on {' '.join(reach)}")
            if label == "layout" and not wiring and sum(connections(head)[0].values()) > 1:
                raise SpliceError(f"net {name} is unrouted")

    summary = [
        f"{'nets as in the base':<32} {held}",
        f"{'nets listed':<32} {len(names)}",
        f"{'vias added':<32} {len(layout_vias) - len(base_vias)}",
        f"{'special nets':<32} as in the base",
        f"{'listed nets above ' + args.top_layer:<32} base {above['base']}, layout {above['layout']}",
    ]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(summary) + "\n")
    print(f"def_splice  {held} nets as in the base, {len(names)} listed nets on {args.top_layer} and below")


# ----------------------------------------------------------------------
# Faults planted in good inputs
# ----------------------------------------------------------------------

def faults(args):
    names = read_names(args.nets)
    routed = read_lines(args.routed)
    start, end = section(routed, "NETS", args.routed)
    routed_nets = entries(routed, start, end, args.routed)
    layers = Layers(args.lef, args.top_layer, {})
    above = next((layer for layer in layers.order[layers.level(args.top_layer) + 1:]
                  if layer in layers.routing), None)
    if above is None:
        raise SpliceError(f"no routing layer above {args.top_layer}")

    # A listed net with wiring, to plant the faults in
    target = None
    for name in names:
        if name in routed_nets:
            first, last = routed_nets[name]
            head, wiring, tail = split_net(routed[first:last])
            if wiring:
                target = name
                break
    if target is None:
        raise SpliceError(f"no listed net has wiring in {args.routed}")
    x, y = re.search(r"\( (-?\d+) (-?\d+)", wiring[0]).groups()
    os.makedirs(args.work, exist_ok=True)

    def planted(label, lines):
        path = os.path.join(args.work, f"{label}.def")
        with open(path, "w", encoding="latin-1", newline="") as handle:
            handle.writelines(lines)
        return path

    def options(**changes):
        values = dict(patched=args.patched, routed=args.routed, nets=args.nets, lef=args.lef,
                      top_layer=args.top_layer, out=os.path.join(args.work, "spliced.def"), report=None)
        values.update(changes)
        return argparse.Namespace(**values)

    # Good inputs first, so that a refusal below is the planted fault's
    splice(options())
    good = os.path.join(args.work, "spliced.def")
    compare(options(base=args.patched, layout=good))

    unrouted = routed[:first] + head[:-1] + [head[-1].rstrip("\r\n") + " ;\n"] + routed[last:]
    high = routed[:first] + head + wiring[:1] + [f"      NEW {above} ( {x} {y} ) ( * {int(y) + 1000} )\n"] \
        + wiring[1:] + tail + routed[last:]
    fewer = re.sub(r" \( [^()]+ \)", "", head[0], count=1)
    rewired = routed[:first] + [fewer] + head[1:] + wiring + tail + routed[last:]
    missing = os.path.join(args.work, "missing.txt")
    with open(missing, "w") as handle:
        handle.write("\n".join(names + ["eco_no_such_net"]) + "\n")

    # A held net changed in the spliced layout
    spliced = read_lines(good)
    start, end = section(spliced, "NETS", good)
    held = next(name for name, (first, last) in entries(spliced, start, end, good).items()
                if name not in names and last - first > 2)
    first, last = entries(spliced, start, end, good)[held]
    moved = spliced[:first + 1] + [spliced[first + 1].replace("( ", "( 1", 1)] + spliced[first + 2:]

    cases = [
        ("unrouted", "is unrouted", lambda: splice(options(routed=planted("unrouted", unrouted)))),
        ("above", f"routed above {args.top_layer}", lambda: splice(options(routed=planted("above", high)))),
        ("rewired", "other connections", lambda: splice(options(routed=planted("rewired", rewired)))),
        ("missing", "is not in", lambda: splice(options(nets=missing))),
        ("held", "is not listed, changed", lambda: verify(read_lines(args.patched), moved, set(names), [], {},
                                                          options(out=good))),
        ("compare", "differs from the base", lambda: compare(options(base=args.patched,
                                                                     layout=planted("held", moved)))),
    ]
    missed = 0
    for label, reason, run in cases:
        try:
            run()
            outcome = "NOT refused"
            missed += 1
        except SpliceError as error:
            outcome = f"refused: {error}"
            if reason not in str(error):
                outcome = f"refused for another reason: {error}"
                missed += 1
        print(f"def_splice  fault {label:<10} {outcome}")
    for name in os.listdir(args.work):
        if name.endswith((".def", ".txt", ".partial")):
            os.remove(os.path.join(args.work, name))
    print(f"def_splice  {len(cases) - missed} of {len(cases)} planted faults refused")
    if missed:
        raise SpliceError(f"{missed} planted faults went through")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Splice rerouted ECO nets into a DEF, or compare a layout with its base.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("splice", help="splice the routed nets into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--top-layer", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--report")
    command.set_defaults(run=splice)

    command = commands.add_parser("compare", help="compare a written layout with the base")
    command.add_argument("--base", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--top-layer", required=True)
    command.add_argument("--report")
    command.set_defaults(run=compare)

    command = commands.add_parser("faults", help="see the splice and comparison refuse planted faults")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--top-layer", required=True)
    command.add_argument("--work", required=True, help="folder for the planted inputs")
    command.set_defaults(run=faults)

    args = parser.parse_args()
    try:
        args.run(args)
    except SpliceError as error:
        print(f"def_splice  FAIL  {error}", file=sys.stderr)
        sys.exit(1)
    except (ValueError, IndexError, KeyError) as error:
        print(f"def_splice  FAIL  input not understood ({type(error).__name__}: {error})", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
