#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract_check.py   Outline, layers and pin access of the abstract
# ----------------------------------------------------------------------

import argparse
import fnmatch
import sys

SCALE = 10000

faults = []


def fail(text):
    faults.append(text)


class AbstractError(Exception):
    pass


def units(text):
    try:
        return round(float(text) * SCALE)
    except ValueError:
        raise AbstractError(f"'{text}' is not a number")


def microns(value):
    return f"{value / SCALE:.4f}"


# ----------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------

def read_abstract(path):
    """SIZE, pins (name, use, layer, box) and obstructions (layer, box)."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = []
    obstructions = []
    state = None
    pin = use = layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"line {number}"
        if state is None:
            if words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise AbstractError(f"{where}: SIZE line not understood: {line.strip()}")
                size = (units(words[1]), units(words[3]))
            elif words[0] == "PIN":
                state, pin, use, layer = "pin", words[1], "SIGNAL", None
            elif words[0] == "OBS":
                state, layer = "obs", None
        elif state == "pin":
            if words[0] == "END" and words[1:] == [pin]:
                state = None
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 6 or words[5] != ";":
                    raise AbstractError(f"{where}: shape of pin {pin} not understood: {line.strip()}")
                pins.append((pin, use, layer, tuple(units(word) for word in words[1:5])))
            elif words[0] in ("POLYGON", "VIA", "MASK"):
                raise AbstractError(f"{where}: pin {pin} has a {words[0]} shape, which this check does not read")
        elif state == "obs":
            if words == ["END"]:
                state = None
            elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
                obstructions.append((layer, tuple(units(word) for word in words[1:5])))
            else:
                raise AbstractError(f"{where}: obstruction line not understood: {line.strip()}")
    if state is not None:
        raise AbstractError(f"the file ends inside a {state.upper()} section")
    if size is None:
        raise AbstractError("no SIZE line")
    if not pins:
        raise AbstractError("no pin shapes")
    return size, pins, obstructions


# ----------------------------------------------------------------------
# Intervals along one horizontal band
# ----------------------------------------------------------------------

def union(spans):
    merged = []
    for left, right in sorted(spans):
        if merged and left <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], right)
        else:
            merged.append([left, right])
    return merged


def subtract(spans, holes):
    result = []
    for left, right in union(spans):
        pieces = [[left, right]]
        for hole_left, hole_right in union(holes):
            pieces = [piece for start, end in pieces
                      for piece in ([start, min(end, hole_left)], [max(start, hole_right), end])
                      if piece[1] > piece[0]]
        result.extend(pieces)
    return result


def spans_at(boxes, bottom, top):
    return [(box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top]


def first_area(boxes, minus):
    """Lower left of the first part of boxes that minus leaves, or None."""
    edges = sorted({y for box in boxes + minus for y in (box[1], box[3])})
    for bottom, top in zip(edges, edges[1:]):
        left = subtract(spans_at(boxes, bottom, top), spans_at(minus, bottom, top))
        if left:
            return left[0][0], bottom
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, boxes):
    return any(box[0] < point[0] < box[2] and box[1] < point[1] < box[3] for box in boxes)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check(path, args):
    size, pins, obstructions = read_abstract(path)
    width, height = (units(value) for value in args.die)
    if size != (width, height):
        fail(f"SIZE {microns(size[0])} x {microns(size[1])} is not the die of {args.die[0]} x {args.die[1]} um")
    if args.notch:
        notch_x, notch_y = (units(value) for value in args.notch)
        outline = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
        notch = [(notch_x, notch_y, width, height)]
    else:
        outline = [(0, 0, width, height)]
        notch = []

    # Layers
    allowed = args.layers
    for layer in sorted({layer for layer, _ in obstructions} - set(allowed)):
        fail(f"obstruction on {layer}, where only {allowed[0]} to {allowed[-1]} may be obstructed")
    for pin, _, layer, _ in pins:
        if layer not in allowed:
            fail(f"pin {pin} has a shape on {layer}, outside {allowed[0]} to {allowed[-1]}")

    # Obstructions: inside the outline, over all of it but the pins' margins
    margin = units(args.margin)
    for layer in allowed:
        boxes = [box for name, box in obstructions if name == layer]
        if not boxes:
            fail(f"no obstruction on {layer}")
            continue
        outside = first_area(boxes, outline)
        if outside is not None:
            place = "in the notch" if inside((outside[0] + 1, outside[1] + 1), notch) else "outside the die"
            fail(f"obstruction on {layer} {place} at ({microns(outside[0])}, {microns(outside[1])})")
        near = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
                for pin, _, name, box in pins if name == layer]
        open_area = first_area(outline, boxes + near)
        if open_area is not None:
            fail(f"the outline is not obstructed on {layer} at ({microns(open_area[0])}, {microns(open_area[1])}),"
                 f" more than {args.margin} um from any pin")

    # Pins: inside the outline, free of obstructions, signals on an edge
    for pin, use, layer, box in pins:
        corners = ((box[0] + 1, box[1] + 1), (box[2] - 1, box[3] - 1))
        if not all(inside(corner, outline) for corner in corners):
            fail(f"pin {pin} on {layer} lies outside the outline")
        covered = [other for name, other in obstructions if name == layer and overlaps(box, other)]
        if covered:
            fail(f"pin {pin} on {layer} lies under an obstruction of its layer")
        if use not in ("SIGNAL", "CLOCK"):
            continue
        middle_x = (box[0] + box[2]) // 2
        middle_y = (box[1] + box[3]) // 2
        beyond = [(box[0] - 1, middle_y), (box[2] + 1, middle_y), (middle_x, box[1] - 1), (middle_x, box[3] + 1)]
        if all(inside(point, outline) for point in beyond):
            fail(f"pin {pin} on {layer} does not reach an edge of the outline")
        if notch and any(fnmatch.fnmatch(pin, pattern) for pattern in args.notch_pins):
            if not any(inside(point, notch) for point in beyond):
                fail(f"pin {pin} on {layer} cannot be reached from the notch")
    return len(pins), len(obstructions)


def plant_box(path, planted, width, height):
    """The abstract as written up to release 1.8: the die's box on every layer."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    box = f"     RECT  0 0 {width} {height} ;"
    section = ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"):
        section += [f"    LAYER {layer} ;", box]
    with open(planted, "w") as handle:
        handle.write("\n".join(lines[:start] + section + lines[end:]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--die", nargs=2, required=True)
    parser.add_argument("--notch", nargs=2)
    parser.add_argument("--notch-pins", nargs="+", default=["pcs_*"])
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--margin", default="0.1")
    parser.add_argument("--plant-box", metavar="COPY",
                        help="check a copy whose obstructions are the die's box on M1 to Pad")
    args = parser.parse_args()

    path = args.lef
    try:
        if args.plant_box:
            plant_box(args.lef, args.plant_box, *args.die)
            path = args.plant_box
        pin_count, obstruction_count = check(path, args)
    except (AbstractError, OSError, StopIteration) as error:
        print(f"abstract_check: FAIL {path}: {error or 'no OBS section'}")
        return 1
    for text in faults[:20]:
        print(f"abstract_check: {text}")
    if len(faults) > 20:
        print(f"abstract_check: ... {len(faults) - 20} more")
    if faults:
        print(f"abstract_check: FAIL {path}: {len(faults)} faults")
        return 1
    print(f"abstract_check: PASS {path}: {pin_count} pin shapes, {obstruction_count} obstruction rectangles"
          f" on {args.layers[0]} to {args.layers[-1]}" + (", notch free" if args.notch else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
