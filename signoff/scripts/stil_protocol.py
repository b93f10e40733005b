#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stil_protocol.py   Scan enable and clock rules of the STIL procedures
# ----------------------------------------------------------------------

import argparse
import re
import sys

CLOCKS   = ("core_clk", "fab_clk")
SETTLE   = {"load_unload": "1", "capture_core_clk": "0", "capture_fab_clk": "0"}
SHIFT_NS = 5.0

faults = []


def fail(text):
    faults.append(text)


def block(text, keyword):
    """Body of the first top-level block that opens with keyword."""
    match = re.search(r"^" + keyword + r"\s*\{", text, re.M)
    if not match:
        return None
    depth, start = 0, match.end() - 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    return None


def procedures(body):
    """Vectors of each procedure in order, Shift vectors included."""
    found = {}
    for match in re.finditer(r'"(\w+)"\s*\{', body):
        name, depth, position = match.group(1), 1, match.end()
        while depth and position < len(body):
            depth += {"{": 1, "}": -1}.get(body[position], 0)
            position += 1
        if depth:
            fail(f"procedure {name} is not closed")
            continue
        text = body[match.end():position - 1]
        found[name] = [(vector.group(1), "Shift" in text[max(0, vector.start() - 12):vector.start()])
                       for vector in re.finditer(r"\bV\s*\{([^{}]*)\}", text)]
    return found


def assignments(vector):
    values = {}
    for statement in vector.split(";"):
        if "=" in statement:
            name, value = statement.split("=", 1)
            values[name.strip().strip('"')] = value.strip()
    return values


def clock_values(values):
    """The value of each clock in a vector, from the clocks group or by name."""
    clocks = {}
    if "clocks" in values:
        group = values["clocks"]
        if len(group) != len(CLOCKS):
            fail(f"clocks = {group} does not give both clocks")
        for clock, value in zip(CLOCKS, group):
            clocks[clock] = value
    for clock in CLOCKS:
        if clock in values:
            clocks[clock] = values[clock]
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    args = parser.parse_args()

    try:
        text = open(args.view).read()
    except OSError as error:
        print(f"stil_protocol  FAIL  {error}")
        return 1

    # Settle vectors run at the shift rate
    timing = block(text, "Timing")
    shift = re.search(r'WaveformTable\s+"shift"\s*\{\s*Period\s*\'([\d.]+)ns\'', timing or "")
    if not shift:
        fail("no shift WaveformTable with a period in ns")
    elif abs(float(shift.group(1)) - SHIFT_NS) > 1e-9:
        fail(f"the shift period is {shift.group(1)} ns, not {SHIFT_NS:g} ns")

    body = block(text, "Procedures")
    found = procedures(body) if body is not None else {}
    if body is None:
        fail("no Procedures block")
    for name in SETTLE:
        if name not in found:
            fail(f"no procedure {name}")

    for name, vectors in sorted(found.items()):
        if not vectors:
            fail(f"{name} has no vectors")
            continue

        # First vector: scan_en set, both clocks off
        first = assignments(vectors[0][0])
        clocks = clock_values(first)
        if name in SETTLE and first.get("scan_en") != SETTLE[name]:
            fail(f"{name} does not open with scan_en = {SETTLE[name]}")
        if vectors[0][1] or any(clocks.get(clock) != "0" for clock in CLOCKS):
            fail(f"{name} opens with a vector that does not hold both clocks at 0")

        # scan_en never moves with a pulse
        for index, (vector, _) in enumerate(vectors):
            values = assignments(vector)
            pulsed = [clock for clock, value in clock_values(values).items() if "P" in value]
            if "scan_en" in values and (pulsed or index > 0):
                fail(f"{name} vector {index} sets scan_en beside the settle vector")

        # Capture: two pulses on its own clock alone
        if name.startswith("capture_"):
            own = name[len("capture_"):]
            pulses = {clock: 0 for clock in CLOCKS}
            for vector, _ in vectors:
                for clock, value in clock_values(assignments(vector)).items():
                    pulses[clock] += value.count("P")
            if own not in CLOCKS:
                fail(f"{name} names no clock of the block")
            elif pulses[own] != 2 or any(pulses[clock] for clock in CLOCKS if clock != own):
                fail(f"{name} pulses " + ", ".join(f"{clock} {count} times" for clock, count in pulses.items()))

    for text_line in faults:
        print(f"stil_protocol  FAIL  {text_line}")
    if faults:
        return 1
    print(f"stil_protocol  pass  {len(found)} procedures: scan_en moves only in a settle vector at "
          f"{SHIFT_NS:g} ns with both clocks off, and each capture pulses its own clock twice")
    return 0


if __name__ == "__main__":
    sys.exit(main())
