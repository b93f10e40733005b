# ----------------------------------------------------------------------
# eco_image.py   Picture of an ECO layout with its added cells
# ----------------------------------------------------------------------

# Run by KLayout (klayout -zz -r), which sets these from -rd:
#   def_file, base_def, patch_file, prefix, lef_files, out_file, width

import os
import re
import sys

import pya

# KLayout leaves the script's own folder off the module path, so it is
# added here to find the shared drawing code.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_drawing import Drawing, cell_sizes, fail, read_def

image_width = int(width)

# ----------------------------------------------------------------------
# Colors
# ----------------------------------------------------------------------

# Later kinds are drawn over earlier ones, so the few flops and repair
# buffers stay visible among the cone cells.  The port buffer sits 0.4 um
# from a hold buffer, so it is drawn last as a wider ring around it.
KINDS = [
    ("cone",      0xD62728, "cone cells",        2.4, False),
    ("isolation", 0x1F77B4, "isolation buffers", 2.4, False),
    ("flop",      0x2CA02C, "new flops",         2.4, False),
    ("repair",    0xFF7F0E, "repair buffers",    2.4, False),
    ("port",      0x9467BD, "port buffer",       4.4, True),
]
CELL_FILL   = 0xDCDCDC
MACRO_FRAME = 0x404040
BUFFER      = re.compile(r"^(BUF|HB)")

# ----------------------------------------------------------------------
# Components of both layouts
# ----------------------------------------------------------------------

sizes = cell_sizes(lef_files)
units_per_um, die, blockages, components = read_def(def_file)
base_components = read_def(base_def)[3]

# ----------------------------------------------------------------------
# Cells that the ECO added
# ----------------------------------------------------------------------

# The new registers are the patch's register lines and keep their
# synthesized names, so they carry no prefix.
registers = set()
with open(patch_file) as source:
    for line in source:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "register":
            registers.add(fields[1])
if not registers:
    fail("no register line in " + patch_file)

base_names = {name for name, _, _, _, _ in base_components}
names = {name for name, _, _, _, _ in components}
removed = len(base_names - names)


def kind_of(plain):
    if plain.startswith(prefix + "_iso_"):
        return "isolation"
    if plain.startswith(prefix + "_input_"):
        return "port"
    if prefix in plain:
        return "cone"
    if plain in registers:
        return "flop"
    return "repair"


# Every cell that the release lacks is counted.  One without an ECO name
# must be a repair buffer, so any other cell stops the picture.
added = []
for name, master, x, y, orient in components:
    plain = name.replace("\\", "")
    if name in base_names:
        if prefix in plain or plain in registers:
            fail(name + " carries the ECO's name but is in " + base_def)
        continue
    kind = kind_of(plain)
    if kind == "repair" and not BUFFER.match(master):
        fail("added cell " + name + " (" + master + ") is neither an ECO cell nor a buffer")
    added.append((kind, name, master, x, y, orient))

placed_registers = {name.replace("\\", "") for _, name, _, _, _, _ in added}
missing = sorted(registers - placed_registers)
if missing:
    fail("new registers not placed: " + ", ".join(missing))

# ----------------------------------------------------------------------
# Layout of boxes and discs
# ----------------------------------------------------------------------

drawing = Drawing("eco", units_per_um, sizes)
cell_layer = drawing.layer(10)
macro_layer = drawing.layer(11)
kind_layers = {entry[0]: drawing.layer(index + 20) for index, entry in enumerate(KINDS)}

macro_boxes = {}
for name, master, x, y, orient in components:
    box = drawing.footprint(master, x, y, orient)
    if master.startswith("fake"):
        macro_boxes[name.split(".")[0]] = box
        drawing.top.shapes(macro_layer).insert(box)
    else:
        drawing.top.shapes(cell_layer).insert(box)

# A disc is far larger than a cell, so it marks the place and not the
# footprint.
radius = {kind: int(diameter * units_per_um / 2) for kind, _, _, diameter, _ in KINDS}
counts = {kind: 0 for kind, _, _, _, _ in KINDS}
for kind, name, master, x, y, orient in added:
    center = drawing.footprint(master, x, y, orient).center()
    disc = pya.Box(center.x - radius[kind], center.y - radius[kind], center.x + radius[kind], center.y + radius[kind])
    drawing.top.shapes(kind_layers[kind]).insert(pya.Polygon.ellipse(disc, 24))
    counts[kind] += 1

drawing.outline(die, blockages)

# ----------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------

drawing.labels(macro_boxes)

entries = [(cell_layer, "standard cells", False), (macro_layer, "SRAM macros", False)]
entries += [(kind_layers[kind], "%s (%d)" % (title, counts[kind]), True) for kind, _, title, _, _ in KINDS]
drawing.legend(entries, 3)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Dither pattern 1 is hollow, which leaves the macros as outlines.
styles = [
    (drawing.outline_layer, 0xFFFFFF,  0x000000,    1, 2),
    (drawing.notch_layer,   0xF0F0F0,  0xB0B0B0,    5, 0),
    (cell_layer,            CELL_FILL, CELL_FILL,   0, 0),
    (macro_layer,           0xFFFFFF,  MACRO_FRAME, 1, 2),
]
for kind, color, _, _, ring in KINDS:
    if ring:
        styles.append((kind_layers[kind], color, color, 1, 3))
    else:
        styles.append((kind_layers[kind], color, 0x000000, 0, 1))
styles += [
    (drawing.text_layer,    0x000000,    0x000000,    0, 0),
    (drawing.label_layer,   MACRO_FRAME, MACRO_FRAME, 0, 0),
]
note = "Generated by flow/eco_image.py (make eco1-picture) from " + def_file
drawing.save(out_file, image_width, styles, note)

print("eco_image: %d cells drawn, %s written" % (len(components), out_file))
print("eco_image: %-20s %6s" % ("added cells", "count"))
for kind, _, title, _, _ in KINDS:
    print("eco_image: %-20s %6d" % (title, counts[kind]))
print("eco_image: %-20s %6d" % ("added in all", len(added)))
print("eco_image: %-20s %6d" % ("removed", removed))
