#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract_obs.py   Obstructions of the abstract from the outline
# ----------------------------------------------------------------------

import argparse
import re
import sys

SCALE = 10000


def units(text):
    return round(float(text) * SCALE)


def microns(value):
    text = f"{value / SCALE:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def read_pins(lines):
    shapes = {}
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin, layer = words[1], None
        elif pin is not None and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) != 6 or words[5] != ";":
                sys.exit(f"abstract_obs: unexpected shape line in pin {pin}: {line.strip()}")
            shapes.setdefault(layer, []).append(tuple(units(word) for word in words[1:5]))
        elif pin is not None and words[0] in ("POLYGON", "VIA"):
            sys.exit(f"abstract_obs: pin {pin} has a {words[0]} shape, which the obstruction cut cannot follow")
    return shapes


def difference(keep, cuts):
    """Rectangles of the union of keep less the union of cuts."""
    edges = sorted({y for box in keep + cuts for y in (box[1], box[3])})
    slabs = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in keep if box[1] <= bottom and box[3] >= top)
        holes = sorted((box[0], box[2]) for box in cuts if box[1] <= bottom and box[3] >= top)
        free = []
        for left, right in spans:
            if free and left <= free[-1][1]:
                free[-1][1] = max(free[-1][1], right)
            else:
                free.append([left, right])
        for hole_left, hole_right in holes:
            remaining = []
            for left, right in free:
                if hole_right <= left or hole_left >= right:
                    remaining.append([left, right])
                    continue
                if left < hole_left:
                    remaining.append([left, hole_left])
                if hole_right < right:
                    remaining.append([hole_right, right])
            free = remaining
        slabs.append((bottom, top, [tuple(span) for span in free]))

    # Slabs with the same spans merge upward into one rectangle each
    boxes = []
    active = {}
    last_top = None
    for bottom, top, spans in slabs:
        for span in [span for span in active if span not in spans]:
            boxes.append((span[0], active.pop(span), span[1], bottom))
        for span in spans:
            active.setdefault(span, bottom)
        last_top = top
    for span, start in active.items():
        boxes.append((span[0], start, span[1], last_top))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", nargs=2, required=True)
    parser.add_argument("--notch", nargs=2)
    parser.add_argument("--layer", nargs=2, action="append", required=True, metavar=("NAME", "MARGIN"))
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines()

    width, height = (units(value) for value in args.die)
    if args.notch:
        notch_x, notch_y = (units(value) for value in args.notch)
        outline = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
    else:
        outline = [(0, 0, width, height)]

    # Old obstruction section, one only
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit(f"abstract_obs: {args.lef} has {len(starts)} OBS sections, where one is expected")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        sys.exit(f"abstract_obs: the OBS section of {args.lef} has no END")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines))
    if size is None or (units(size.group(1)), units(size.group(2))) != (width, height):
        sys.exit(f"abstract_obs: the SIZE of {args.lef} is not the die of {args.die[0]} x {args.die[1]} um")

    # Each pin shape is left free on its own layer, with a margin of one
    # track around it, so that a wire can reach it from outside the block.
    pins = read_pins(lines[:start])
    section = [lines[start]]
    for name, margin_text in args.layer:
        margin = units(margin_text)
        cuts = []
        for x0, y0, x1, y1 in pins.get(name, []):
            cuts.append((max(0, x0 - margin), max(0, y0 - margin), min(width, x1 + margin), min(height, y1 + margin)))
        section.append(f"    LAYER {name} ;")
        for x0, y0, x1, y1 in difference(outline, cuts):
            section.append(f"     RECT  {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;")
    section.append(lines[end])

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start] + section + lines[end + 1:]) + "\n")


if __name__ == "__main__":
    main()
