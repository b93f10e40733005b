# ----------------------------------------------------------------------
# spare_eco_image.py   Picture of a metal ECO: used spares, new wiring
# ----------------------------------------------------------------------

# Run by KLayout (klayout -zz -r), which sets these from -rd:
#   def_file, map_file, nets_file, lef_files, out_file, width

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_drawing import Drawing, cell_sizes, fail, read_def

image_width = int(width)

# ----------------------------------------------------------------------
# Colors
# ----------------------------------------------------------------------

KINDS = [
    ("wire",  0x1F77B4, "wiring of changed nets", None),
    ("gate",  0xD62728, "spare gates used",       2.4),
    ("flop",  0x2CA02C, "spare flops used",       3.2),
    ("other", 0xFF7F0E, "base flops rewired",     3.2),
]
CELL_FILL   = 0xDCDCDC
MACRO_FRAME = 0x404040
WIRE_WIDTH  = 0.6

# ----------------------------------------------------------------------
# Layout, map and changed nets
# ----------------------------------------------------------------------

sizes = cell_sizes(lef_files)
units_per_um, die, blockages, components = read_def(def_file)

rewired = {}
with open(map_file) as source:
    for line in source:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail("unparsed line in " + map_file + ": " + line.strip())
        rewired[fields[0].replace("\\", "")] = fields[1]
if not rewired:
    fail("no row in " + map_file)

with open(nets_file) as source:
    changed = {line.strip() for line in source if line.strip()}
if not changed:
    fail("no net in " + nets_file)

# Straight segments of the changed nets, from the NETS section
text = open(def_file).read()
start = text.index("\nNETS ")
section = text[start:text.index("\nEND NETS", start)]
segments = []
for entry in section.split(";"):
    match = re.match(r"\s*- (\S+)", entry)
    if not match or match.group(1).replace("\\", "") not in changed:
        continue
    for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            if previous is not None and (x, y) != previous:
                segments.append((previous, (x, y)))
            previous = (x, y)
if not segments:
    fail("the changed nets have no wiring in " + def_file)

# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

drawing = Drawing("eco", units_per_um, sizes)
cell_layer = drawing.layer(10)
macro_layer = drawing.layer(11)
kind_layers = {entry[0]: drawing.layer(index + 20) for index, entry in enumerate(KINDS)}

macro_boxes = {}
marked = []
for name, master, x, y, orient in components:
    box = drawing.footprint(master, x, y, orient)
    if master.startswith("fake"):
        macro_boxes[name.split(".")[0]] = box
        drawing.top.shapes(macro_layer).insert(box)
    else:
        drawing.top.shapes(cell_layer).insert(box)
    plain = name.replace("\\", "")
    if plain in rewired:
        if not plain.startswith("spare_"):
            kind = "other"
        elif master.startswith("SDF"):
            kind = "flop"
        else:
            kind = "gate"
        marked.append((kind, box.center()))

counts = {kind: 0 for kind, _, _, _ in KINDS}
width_dbu = int(WIRE_WIDTH * units_per_um)
for first, second in segments:
    path = pya.Path([pya.Point(*first), pya.Point(*second)], width_dbu)
    drawing.top.shapes(kind_layers["wire"]).insert(path)
counts["wire"] = len(changed)

# A disc is far larger than a cell, so it marks the place and not the
# footprint.
for kind, center in marked:
    diameter = dict((entry[0], entry[3]) for entry in KINDS)[kind]
    radius = int(diameter * units_per_um / 2)
    disc = pya.Box(center.x - radius, center.y - radius, center.x + radius, center.y + radius)
    drawing.top.shapes(kind_layers[kind]).insert(pya.Polygon.ellipse(disc, 24))
    counts[kind] += 1

drawing.outline(die, blockages)
drawing.labels(macro_boxes)

entries = [(cell_layer, "standard cells", False), (macro_layer, "SRAM macros", False)]
entries += [(kind_layers[kind], "%s (%d)" % (title, counts[kind]), True) for kind, _, title, _ in KINDS]
drawing.legend(entries, 3)

styles = [
    (drawing.outline_layer, 0xFFFFFF,  0x000000,    1, 2),
    (drawing.notch_layer,   0xF0F0F0,  0xB0B0B0,    5, 0),
    (cell_layer,            CELL_FILL, CELL_FILL,   0, 0),
    (macro_layer,           0xFFFFFF,  MACRO_FRAME, 1, 2),
]
for kind, color, _, _ in KINDS:
    styles.append((kind_layers[kind], color, color if kind == "wire" else 0x000000, 0, 1))
styles += [
    (drawing.text_layer,    0x000000,    0x000000,    0, 0),
    (drawing.label_layer,   MACRO_FRAME, MACRO_FRAME, 0, 0),
]
note = "Generated by flow/spare_eco_image.py (make eco2-picture) from " + def_file
drawing.save(out_file, image_width, styles, note)

print("spare_eco_image: %d cells drawn, %d wire segments, %s written" % (len(components), len(segments), out_file))
for kind, _, title, _ in KINDS:
    print("spare_eco_image: %-24s %6d" % (title, counts[kind]))
