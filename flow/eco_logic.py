#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_logic.py   Metal-only ECO logic: taps, next state, read bits
# ----------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import read_directions, read_netlist  # noqa: E402

sys.setrecursionlimit(100000)

TIE_VALUES = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0}
SUPPORT_CAP = 40
MAX_EXHAUSTIVE = 24
RANDOM_BITS = 1 << 16


def fail(text):
    print(f"eco_logic  FAIL  {text}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------

def parse_function(text):
    """A Liberty function as a Python function of a pin-to-value map."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^'&|01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            return lambda v, m, f=operand: f(v, m) ^ m
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            node = inner
        elif token == "1":
            node = lambda v, m: m
        elif token == "0":
            node = lambda v, m: 0
        else:
            node = lambda v, m, name=token: v[name]
        while peek() == "'":
            take()
            node = (lambda f: lambda v, m: f(v, m) ^ m)(node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = (lambda a, b: lambda v, m: a(v, m) & b(v, m))(node, right)
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            node = (lambda a, b: lambda v, m: a(v, m) ^ b(v, m))(node, right)
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = (lambda a, b: lambda v, m: a(v, m) | b(v, m))(node, right)
        return node

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text}")
    return result


def read_functions(paths, wanted):
    """Output functions of the wanted cells: cell -> pin -> (text, function)."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                if cell not in wanted:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and pin:
                    functions[cell][pin] = (match.group(1), parse_function(match.group(1)))
    return functions


# ----------------------------------------------------------------------
# Logic of a netlist as gates over named variables
# ----------------------------------------------------------------------

class Logic:
    """Nets as gates over variables.  A variable is a register's true
    value, a port or a macro output; a register read at QN is its
    variable inverted."""

    def __init__(self):
        self.gates = {}
        self.leaves = {}
        self.constants = {}
        self.support_memo = {}

    def support(self, net):
        stack = [(net, False)]
        order = []
        seen = set()
        while stack:
            item, expanded = stack.pop()
            if expanded:
                order.append(item)
                continue
            if item in self.support_memo or item in seen:
                continue
            seen.add(item)
            stack.append((item, True))
            if item in self.gates:
                stack.extend((i, False) for i in self.gates[item][1])
        for item in order:
            if item in self.support_memo:
                continue
            if item in self.leaves:
                self.support_memo[item] = frozenset([self.leaves[item][0]])
            elif item in self.constants:
                self.support_memo[item] = frozenset()
            elif item in self.gates:
                inputs = self.gates[item][1]
                if any(self.support_memo.get(i) is None for i in inputs):
                    self.support_memo[item] = None
                    continue
                union = frozenset().union(*(self.support_memo[i] for i in inputs))
                self.support_memo[item] = union if len(union) <= SUPPORT_CAP else None
            else:
                self.support_memo[item] = None
        return self.support_memo[net]

    def evaluate(self, net, values, mask, memo=None):
        if memo is None:
            memo = {}
        stack = [net]
        while stack:
            item = stack[-1]
            if item in memo:
                stack.pop()
                continue
            if item in self.leaves:
                name, inverted = self.leaves[item]
                if name not in values:
                    raise KeyError(f"variable {name} of {item} has no value")
                memo[item] = values[name] ^ mask if inverted else values[name]
                stack.pop()
            elif item in self.constants:
                memo[item] = mask if self.constants[item] else 0
                stack.pop()
            elif item in self.gates:
                function, inputs = self.gates[item]
                missing = [i for i in inputs if i not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[item] = function([memo[i] for i in inputs], mask)
                stack.pop()
            else:
                raise KeyError(f"net {item} has no driver")
        return memo[net]


def register_name(instance):
    return instance.split("$", 1)[0]


def netlist_logic(path, lef_paths, liberty_paths):
    instances, ports = read_netlist(path)
    directions = read_directions(lef_paths)
    masters = {master for master, _ in instances.values()}
    functions = read_functions(liberty_paths, masters)
    logic = Logic()
    logic.functions = functions
    logic.directions = directions
    logic.instances = instances
    logic.loads = defaultdict(list)
    logic.driver = {}
    for name, direction in ports.items():
        if direction == "input":
            logic.leaves[name] = (name, False)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                logic.driver[net] = (name, pin)
            else:
                logic.loads[net].append((name, pin))
        outputs = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
        if master in TIE_VALUES:
            for pin in outputs:
                logic.constants[pins[pin]] = TIE_VALUES[master]
        elif master.startswith(("SDF", "DFF")):
            for pin in outputs:
                logic.leaves[pins[pin]] = (register_name(name), pin.startswith("QN"))
        elif master.startswith("ICG") or master not in functions:
            for pin in outputs:
                logic.leaves[pins[pin]] = (f"{name}/{pin}", False)
        else:
            for pin in outputs:
                if pin not in functions[master]:
                    fail(f"{master} has no function for {pin}")
                _, function = functions[master][pin]
                inputs = sorted(p for p in pins if p != pin and directions[master].get(p) == "INPUT")
                nets = [pins[p] for p in inputs]
                logic.gates[pins[pin]] = (
                    (lambda f, names: lambda values, mask: f(dict(zip(names, values)), mask))(function, inputs), nets)
    return logic


def reference_logic(path, register_names):
    """The elaborated RTL as one-bit gates, with the RTL's wire names.  A
    register takes the name that the netlists give it."""
    design = json.load(open(path))
    module = design["modules"][next(iter(design["modules"]))]
    names = defaultdict(list)
    for name, entry in module["netnames"].items():
        offset = entry.get("offset", 0)
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else f"{name}[{index + offset}]"
            names[bit].append(label)
    logic = Logic()
    logic.names = names
    logic.by_name = {label: bit for bit, labels in names.items() for label in labels}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                logic.leaves[bit] = (name if len(port["bits"]) == 1 else f"{name}[{index}]", False)
    operations = {
        "$_AND_": lambda v, m: v[0] & v[1],
        "$_OR_": lambda v, m: v[0] | v[1],
        "$_XOR_": lambda v, m: v[0] ^ v[1],
        "$_NOT_": lambda v, m: v[0] ^ m,
        "$_MUX_": lambda v, m: (v[0] & (v[2] ^ m)) | (v[1] & v[2]),
    }
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in operations:
            inputs = [connections[p][0] for p in (("A", "B", "S") if kind == "$_MUX_" else ("A", "B") if kind != "$_NOT_" else ("A",))]
            logic.gates[connections["Y"][0]] = (operations[kind], inputs)
        elif kind.startswith("$_DFF") or kind.startswith("$_SDFF") or kind.startswith("$_DLATCH"):
            bit = connections["Q"][0]
            labels = [label for label in names.get(bit, []) if label in register_names]
            if not labels:
                labels = [label for label in names.get(bit, []) if not label.startswith("$")]
            logic.leaves[bit] = (min(labels, key=len) if labels else f"{cell_name}/Q", False)
        else:
            for port, bits in connections.items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        logic.leaves[bit] = (f"{cell_name}/{port}[{index}]", False)
    # Elaboration leaves x on branches that a select never takes.  They are
    # read as 0, and a match that rested on one would fail the layout's
    # equivalence proof.
    logic.constants.update({"0": 0, "1": 1, "x": 0})
    return logic


# ----------------------------------------------------------------------
# Values of variables, every combination or a random set
# ----------------------------------------------------------------------

def patterns(variables, exhaustive):
    if exhaustive:
        count = 1 << len(variables)
        mask = (1 << count) - 1
        values = {}
        for index, name in enumerate(variables):
            block = 1 << index
            word = ((1 << block) - 1) << block
            width = 2 * block
            while width < count:
                word |= word << width
                width *= 2
            values[name] = word & mask
        return values, mask
    generator = __import__("random").Random(1)
    mask = (1 << RANDOM_BITS) - 1
    return {name: generator.getrandbits(RANDOM_BITS) for name in variables}, mask


def sweeps(variables):
    """Sets of values that cover every combination of the variables: up to
    MAX_EXHAUSTIVE of them in one word, the rest by an outer loop."""
    variables = sorted(variables)
    inner = variables[:MAX_EXHAUSTIVE]
    outer = variables[MAX_EXHAUSTIVE:]
    if len(outer) > 8:
        fail(f"{len(variables)} variables are too many to check every combination")
    values, mask = patterns(inner, True)
    for index in range(1 << len(outer)):
        fixed = {name: mask if (index >> bit) & 1 else 0 for bit, name in enumerate(outer)}
        yield dict(values, **fixed), mask


def tabulate(value, columns, mask, table):
    """Adds the rows of a value over the columns to a table of row to bit.
    False where one row takes both values, so the value is no function of
    the columns."""
    for row in range(1 << len(columns)):
        where = mask
        for bit, column in enumerate(columns):
            where &= column if (row >> bit) & 1 else column ^ mask
        if not where:
            continue
        ones = value & where
        bit_value = 1 if ones == where else 0 if ones == 0 else None
        if bit_value is None or table.get(row, bit_value) != bit_value:
            return False
        table[row] = bit_value
    return True


# ----------------------------------------------------------------------
# Expressions over named RTL signals or taps
# ----------------------------------------------------------------------

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w.\[\]]*|[!&|()]", text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            take()
            return node
        return ("name", token)

    def conjunction():
        node = primary()
        while position < len(tokens) and tokens[position] == "&":
            take()
            node = ("and", node, primary())
        return node

    def disjunction():
        node = conjunction()
        while position < len(tokens) and tokens[position] == "|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f"unread expression {text}")
    return tree


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    return set().union(*(names_in(node) for node in tree[1:]))


def apply_expression(tree, values, mask):
    if tree[0] == "name":
        return values[tree[1]]
    if tree[0] == "not":
        return apply_expression(tree[1], values, mask) ^ mask
    left = apply_expression(tree[1], values, mask)
    right = apply_expression(tree[2], values, mask)
    return left & right if tree[0] == "and" else left | right


# ----------------------------------------------------------------------
# Layout facts from the base DEF
# ----------------------------------------------------------------------

def read_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    start = text.index("\nNETS")
    nets = text[start:text.index("END NETS", start)]
    layers = {}
    for entry in nets.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            layers[match.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return places, layers


def ident(name):
    return re.sub(r"\W", "_", name).strip("_")


def highest(layers):
    numbers = [int(layer[1:]) for layer in layers if layer.startswith("M")]
    return max(numbers) if numbers else 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def read_changes(path):
    changes = {"register": [], "tap": [], "find": [], "state": [], "read": [], "near": []}
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 2:
            changes["register"].append(words[1])
        elif words[0] in ("tap", "find") and len(words) >= 3:
            changes[words[0]].append((words[1], parse_expression(" ".join(words[2:]))))
        elif words[0] == "state" and len(words) >= 3:
            changes["state"].append((words[1], words[2:]))
        elif words[0] == "read" and len(words) >= 4:
            changes["read"].append((words[1], words[2], parse_expression(" ".join(words[3:]))))
        elif words[0] == "near" and len(words) == 2:
            changes["near"].append(words[1])
        else:
            fail(f"unread line in {path}: {line.strip()}")
    return changes


def flop_of(logic, register):
    matches = [name for name in logic.instances if register_name(name) == register
               and logic.instances[name][0].startswith(("SDF", "DFF"))]
    if len(matches) != 1:
        fail(f"{len(matches)} flops hold {register}")
    return matches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    changes = read_changes(args.changes)
    synth = netlist_logic(args.synth, args.lef, args.liberty)
    base = netlist_logic(args.base, args.lef, args.liberty)
    register_names = {register_name(name) for name, (master, _) in base.instances.items()
                      if master.startswith(("SDF", "DFF"))}
    reference = reference_logic(args.reference, register_names)
    places, routed_layers = read_layout(args.base_def)
    top_number = int(args.top_layer[1:])
    anchors = [places[flop_of(base, name)][1:] for name in changes["near"]]
    if not anchors:
        fail("the changes name no register that the taps should lie near")

    # ------------------------------------------------------------------
    # Taps: base nets that equal a signal of the patched RTL in every
    # state of their variables
    # ------------------------------------------------------------------

    def signal_support(tree):
        support = frozenset()
        for name in names_in(tree):
            if name not in reference.by_name:
                fail(f"the patched RTL has no signal {name}")
            part = reference.support(reference.by_name[name])
            if part is None:
                fail(f"{name} reads more than {SUPPORT_CAP} variables")
            support |= part
        return support

    def signal_value(tree, values, mask, memo):
        named = {name: reference.evaluate(reference.by_name[name], values, mask, memo) for name in names_in(tree)}
        return apply_expression(tree, named, mask)

    def distance(net):
        points = [places[instance][1:] for instance, _ in base.loads.get(net, []) + [base.driver[net]] if instance in places]
        return min(abs(x - ax) + abs(y - ay) for x, y in points for ax, ay in anchors)

    tap_rows = []
    taps = {}
    gate_nets = [net for net in base.gates if base.support(net)]
    searches = [(role, tree, True) for role, tree in changes["tap"]] + [(role, tree, False) for role, tree in changes["find"]]
    for role, tree, tapped in searches:
        support = signal_support(tree)
        candidates = [net for net in gate_nets if base.support(net) <= support]
        verdict = {net: None for net in candidates}
        for values, mask in sweeps(support):
            target = signal_value(tree, values, mask, {})
            base_memo = {}
            for net in list(verdict):
                value = base.evaluate(net, values, mask, base_memo)
                relation = "same" if value == target else "inverted" if value == target ^ mask else None
                if relation is None or verdict[net] not in (None, relation):
                    del verdict[net]
                else:
                    verdict[net] = relation
        usable = []
        for net, relation in sorted(verdict.items()):
            wired = highest(routed_layers.get(net, set()))
            driver = base.driver[net][0]
            place = places.get(driver, (None, 0, 0))
            ok = wired <= top_number
            tap_rows.append((role, net, relation, f"every combination of {len(support)} variables",
                             driver, f"{place[1]:.1f},{place[2]:.1f}", f"M{wired}" if wired else "-",
                             f"{distance(net):.1f}", "yes" if ok else f"no, wired above {args.top_layer}"))
            if ok:
                usable.append((distance(net), relation != "same", net, relation))
        if not tapped:
            if not verdict:
                tap_rows.append((role, "-", "-", f"every combination of {len(support)} variables", "-", "-", "-", "-", "no equal net"))
            continue
        if not usable:
            fail(f"no base net equals tap {role} with its wiring on {args.top_layer} and below ({len(verdict)} equal)")
        usable.sort()
        taps[role] = {"net": usable[0][2], "relation": usable[0][3], "tree": tree, "support": support}

    with open(os.path.join(args.out, "taps.tsv"), "w") as handle:
        handle.write("# role\tbase net\tpolarity\tshown over\tdriver\tdriver at um\twired to\tum from alarm registers\tusable\n")
        for row in tap_rows:
            handle.write("\t".join(row) + "\n")

    # ------------------------------------------------------------------
    # Next state of the new register over its taps
    # ------------------------------------------------------------------

    new_flops = []
    for pattern in changes["register"]:
        regex = re.escape(pattern).replace(r"\*", r"\d+") + r"\$.*"
        new_flops += sorted(name for name in synth.instances if re.fullmatch(regex, name))
    if not new_flops:
        fail("the patched netlist holds none of the new registers")
    state_variables = [register_name(name) for name in new_flops]
    state_rows = []
    for register, roles in changes["state"]:
        for role in roles:
            if role not in taps:
                fail(f"state {register} names no tap {role}")
        flops = [name for name in new_flops if re.fullmatch(re.escape(register).replace(r"\*", r"\d+"), register_name(name))]
        for flop in flops:
            d_net = synth.instances[flop][1]["D"]
            support = synth.support(d_net)
            if support is None:
                fail(f"the next state of {register_name(flop)} reads too many variables")
            whole = frozenset(support) | frozenset().union(*(taps[role]["support"] for role in roles)) | frozenset(state_variables)
            inputs = roles + state_variables
            table = {}
            for values, mask in sweeps(whole):
                memo = {}
                next_value = synth.evaluate(d_net, values, mask, {})
                columns = [signal_value(taps[role]["tree"], values, mask, memo) for role in roles] + \
                          [values[name] for name in state_variables]
                if not tabulate(next_value, columns, mask, table):
                    fail(f"the next state of {register_name(flop)} is no function of {', '.join(inputs)}")
            state_rows.append((register_name(flop), inputs, table, len(whole), d_net))

    # ------------------------------------------------------------------
    # Read bits: the base next state, or the new register under a select
    # ------------------------------------------------------------------

    read_rows = []
    for register, source, select in changes["read"]:
        for role in names_in(select):
            if role not in taps:
                fail(f"read {register} names no tap {role}")
        flop = flop_of(synth, register)
        d_net = synth.instances[flop][1]["D"]
        base_flop = flop_of(base, register)
        old_net = base.instances[base_flop][1]["D"]
        support = synth.support(d_net)
        old_support = base.support(old_net)
        if support is None or old_support is None:
            fail(f"the next state of {register} reads too many variables")
        whole = frozenset(support) | frozenset(old_support) | frozenset().union(*(taps[role]["support"] for role in names_in(select)))
        for values, mask in sweeps(whole):
            memo = {}
            selected = apply_expression(select, {role: signal_value(taps[role]["tree"], values, mask, memo)
                                                 for role in names_in(select)}, mask)
            new_value = synth.evaluate(d_net, values, mask, {})
            old_value = base.evaluate(old_net, values, mask, {})
            if new_value != old_value | (selected & values[source]):
                fail(f"{register}: the patched next state is not the base's with {source} under the select")
        read_rows.append((register, source, select, base_flop, old_net, len(whole)))

    # ------------------------------------------------------------------
    # Module of the new logic for mapping
    # ------------------------------------------------------------------

    def tap_port(role):
        return f"tap_{role}"

    def state_port(name):
        return f"state_{ident(name)}"

    lines = []
    inputs = [tap_port(role) for role in sorted(taps)] + [f"{state_port(name)}_n" for name in state_variables] + \
             [f"old_{index}" for index in range(len(read_rows))]
    outputs = [f"next_{ident(name)}" for name, _, _, _, _ in state_rows] + [f"read_{index}" for index in range(len(read_rows))]
    lines.append(f"module eco_logic ({', '.join(inputs + outputs)});")
    for name in inputs:
        lines.append(f"  input {name};")
    for name in outputs:
        lines.append(f"  output {name};")
    for role in sorted(taps):
        lines.append(f"  wire {role} = {'~' if taps[role]['relation'] == 'inverted' else ''}{tap_port(role)};")
    for name in state_variables:
        lines.append(f"  wire {state_port(name)} = ~{state_port(name)}_n;")
    # The next state keeps the patched netlist's cells down to the nets
    # that are functions of the taps alone, which become small tables.
    state_by_variable = {name: f"{state_port(name)}_n" for name in state_variables}
    emitted = {}
    body = []

    def tap_function(net, roles):
        support = synth.support(net)
        if support is None or support & set(state_variables):
            return None
        whole = support | frozenset().union(*(taps[role]["support"] for role in roles))
        if len(whole) > MAX_EXHAUSTIVE + 8:
            return None
        table = {}
        for values, mask in sweeps(whole):
            memo = {}
            value = synth.evaluate(net, values, mask, {})
            columns = [signal_value(taps[role]["tree"], values, mask, memo) for role in roles]
            if not tabulate(value, columns, mask, table):
                return None
        return table

    def emit(net, roles):
        if net in emitted:
            return emitted[net]
        if net in synth.constants:
            return f"1'b{synth.constants[net]}"
        if net in synth.leaves:
            variable, inverted = synth.leaves[net]
            if variable not in state_by_variable:
                fail(f"the cone of the new register reaches {variable} past every tap")
            name = state_by_variable[variable]
            emitted[net] = name if inverted else f"~{name}"
            return emitted[net]
        wire_name = f"w_{ident(net)}"
        table = tap_function(net, roles)
        if table is not None:
            terms = []
            for row, value in sorted(table.items()):
                if value:
                    terms.append("(" + " & ".join(role if (row >> bit) & 1 else f"~{role}" for bit, role in enumerate(roles)) + ")")
            expression = " | ".join(terms) if terms else "1'b0"
            body.append(f"  wire {wire_name} = {expression};")
            emitted[net] = wire_name
            return wire_name
        instance, pin = synth.driver[net]
        master, pins = synth.instances[instance]
        text = synth.functions[master][pin][0]
        arguments = {other: emit(pins[other], roles) for other in pins
                     if other != pin and synth.directions[master].get(other) == "INPUT"}
        expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"({arguments[m.group(0)]})" if m.group(0) in arguments else m.group(0), text)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        body.append(f"  wire {wire_name} = {expression};")
        emitted[net] = wire_name
        return wire_name

    for name, inputs_of, table, _, d_net in state_rows:
        roles = [role for role in inputs_of if role in taps]
        result = emit(d_net, roles)
        body.append(f"  assign next_{ident(name)} = {result};")
    lines += body
    for index, (register, source, select, _, _, _) in enumerate(read_rows):
        lines.append(f"  assign read_{index} = old_{index} | (({render(select)}) & {state_port(source)});")
    lines.append("endmodule")
    with open(os.path.join(args.out, "logic.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The next state as a table over the ports, for the mapping check
    with open(os.path.join(args.out, "table.tsv"), "w") as handle:
        handle.write("# output\tinputs, lowest bit first\trow\tvalue\n")
        for name, inputs_of, table, _, _ in state_rows:
            ports = [role if role in taps else state_port(role) for role in inputs_of]
            for row, value in sorted(table.items()):
                handle.write(f"next_{ident(name)}\t{','.join(ports)}\t{row}\t{value}\n")

    # What each port of the module stands for in the base layout
    with open(os.path.join(args.out, "ports.tsv"), "w") as handle:
        handle.write("# port\tkind\tbase net, register or flop\n")
        for role in sorted(taps):
            handle.write(f"{tap_port(role)}\ttap\t{taps[role]['net']}\n")
        for name in state_variables:
            handle.write(f"{state_port(name)}_n\tstate\t{name}\n")
        for name, _, _, _, _ in state_rows:
            handle.write(f"next_{ident(name)}\tnext\t{name}\n")
        for index, (register, source, select, base_flop, old_net, _) in enumerate(read_rows):
            handle.write(f"old_{index}\told\t{old_net}\n")
            handle.write(f"read_{index}\tread\t{base_flop}\n")

    with open(os.path.join(args.out, "logic.rpt"), "w") as handle:
        handle.write("Taps\n")
        for role in sorted(taps):
            handle.write(f"  {role:8s} {taps[role]['net']:20s} {taps[role]['relation']:9s} over {len(taps[role]['support'])} variables\n")
        handle.write("Next state over the taps, shown for every combination of its variables\n")
        for name, inputs_of, table, count, _ in state_rows:
            handle.write(f"  {name:28s} {len(table)} of {1 << len(inputs_of)} rows reached, {count} variables\n")
        handle.write("Read bits, shown for every combination of their variables\n")
        for register, source, select, base_flop, old_net, count in read_rows:
            handle.write(f"  {register:28s} {old_net} or {source} under the select, {count} variables\n")
    print(open(os.path.join(args.out, "logic.rpt")).read(), end="")


def render(tree):
    if tree[0] == "name":
        return tree[1]
    if tree[0] == "not":
        return f"~{render(tree[1])}"
    return f"({render(tree[1])} {'&' if tree[0] == 'and' else '|'} {render(tree[2])})"


if __name__ == "__main__":
    main()
