# ----------------------------------------------------------------------
# placement_image.py   Picture of the placed units and macros
# ----------------------------------------------------------------------

# Run by KLayout (klayout -zz -r), which sets these from -rd:
#   def_file, lef_files, out_file, width

import re
import struct
import sys
import zlib

import pya

image_width = int(width)


def fail(text):
    print("placement_image: " + text)
    sys.exit(1)


# ----------------------------------------------------------------------
# Colors
# ----------------------------------------------------------------------

# Each SRAM wrapper's few cells take the color of its macro.
UNITS = [
    ("u_kes",       0xD62728, "key-equation lane"),
    ("u_erasure",   0xFF7F0E, "erasure unit"),
    ("u_chien",     0x1F77B4, "Chien unit"),
    ("u_forney",    0x2CA02C, "Forney unit"),
    ("u_syndrome",  0x9467BD, "syndromes"),
    ("u_ranker",    0x8C564B, "ranker"),
    ("u_sched",     0xE377C2, "scheduler"),
    ("u_input",     0xBCBD22, "input stage"),
    ("u_output",    0x17BECF, "output stage"),
    ("u_stats",     0x00A087, "counters"),
    ("u_ahb",       0xF2C500, "AHB slave"),
    ("u_data_ram",  0x3C1E78, "data SRAM"),
    ("u_rel_ram",   0x7A0A2A, "reliability SRAM"),
    ("u_cnt_ram_0", 0x1E4D2B, "counter SRAM 0"),
    ("u_cnt_ram_1", 0x505A64, "counter SRAM 1"),
    ("hold",        0x8A8A8A, "hold buffers"),
    ("other",       0xC8C8C8, "top level, repair, clock"),
]
COLOR = {unit: color for unit, color, _ in UNITS}
MACRO_UNITS = {"u_data_ram", "u_rel_ram", "u_cnt_ram_0", "u_cnt_ram_1"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unit_of(name):
    plain = name.replace("\\", "")
    match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", plain)
    if match and match.group(1) in COLOR:
        return match.group(1)
    if re.match(r"^hold[0-9]+$", plain):
        return "hold"
    return "other"


# ----------------------------------------------------------------------
# Cell sizes from the LEF
# ----------------------------------------------------------------------

sizes = {}
for lef in lef_files.split():
    macro = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
if not sizes:
    fail("no cell size found in " + lef_files)

# ----------------------------------------------------------------------
# Outline and components from the DEF
# ----------------------------------------------------------------------

# Reading stops at the nets, which hold nearly all of the file.
units_per_um = None
die = None
blockages = []
components = []
section = None
pending = ""
with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_um = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] in ("NETS", "SPECIALNETS") and components:
            break
        elif section == "BLOCKAGES" and "RECT" in words:
            blockages.append([float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])])
        elif section == "COMPONENTS":
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
            pending = ""
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, float(x), float(y), orient))

if units_per_um is None or die is None:
    fail(def_file + " has no UNITS or DIEAREA line")
if not components:
    fail(def_file + " has no placed component")

# ----------------------------------------------------------------------
# Layout of boxes, one layer per unit
# ----------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("placement")
layers = {unit: layout.layer(index + 10, 0) for index, (unit, _, _) in enumerate(UNITS)}
outline_layer = layout.layer(1, 0)
notch_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
label_layer = layout.layer(4, 0)

counts = {unit: 0 for unit in COLOR}
sums = {unit: [0.0, 0.0] for unit in COLOR}
macro_boxes = {}
for name, master, x, y, orient in components:
    if PHYSICAL.match(master):
        continue
    if master not in sizes:
        fail("no LEF size for " + master)
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(int(x), int(y), int(x + cell_width * units_per_um), int(y + cell_height * units_per_um))
    unit = unit_of(name)
    top.shapes(layers[unit]).insert(box)
    counts[unit] += 1
    sums[unit][0] += box.center().x / units_per_um
    sums[unit][1] += box.center().y / units_per_um
    if unit in MACRO_UNITS and master.startswith("fake"):
        macro_boxes[unit] = box

missing = sorted(MACRO_UNITS - set(macro_boxes))
if missing:
    fail("no macro placed for " + ", ".join(missing))

# The notch is the blockage that reaches the die's northeast corner.
x0, y0, x1, y1 = [int(value) for value in die]
notch = None
for rect in blockages:
    if int(rect[2]) == x1 and int(rect[3]) == y1:
        notch = pya.Box(int(rect[0]), int(rect[1]), x1, y1)
if notch is None:
    fail("no blockage fills the northeast notch")
outline = pya.Polygon([
    pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, notch.bottom),
    pya.Point(notch.left, notch.bottom), pya.Point(notch.left, y1), pya.Point(x0, y1)])
top.shapes(outline_layer).insert(outline)
top.shapes(notch_layer).insert(notch)

# ----------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------

generator = pya.TextGenerator.default_generator()


def text(string, x, y, height, layer):
    magnification = height / (generator.height() * generator.dbu())
    region = generator.text(string, layout.dbu, magnification)
    top.shapes(layer).insert(region.moved(int(x), int(y)))


# The macros are too narrow for their instance names.
um = units_per_um
short_names = {"u_data_ram": "data", "u_rel_ram": "rel", "u_cnt_ram_0": "cnt 0", "u_cnt_ram_1": "cnt 1"}
for unit, box in macro_boxes.items():
    text(short_names[unit], box.left + 1.0 * um, box.center().y - 1.1 * um, 2.2, label_layer)
text("notch (PCS)", notch.left + 28 * um, notch.center().y, 4.0, text_layer)

# Three columns of swatches below the die
row_height = 5.4 * um
column_width = 77.0 * um
legend_top = y0 - 4.0 * um
for index, (unit, _, title) in enumerate(UNITS):
    column, row = divmod(index, 6)
    x = x0 + column * column_width
    y = legend_top - (row + 1) * row_height
    top.shapes(layers[unit]).insert(pya.Box(int(x), int(y), int(x + 3.6 * um), int(y + 3.6 * um)))
    label = title if unit in ("hold", "other") else "%s  %s" % (unit, title)
    text(label, x + 5.0 * um, y + 0.3 * um, 3.0, text_layer)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("bitmap-oversampling", "2")
view.show_layout(layout, False)
view.max_hier()


def add_layer(layer, fill, frame, pattern, line_width=0):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (layout.get_info(layer).layer, layout.get_info(layer).datatype)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


# Layers later in the list are drawn over earlier ones.
view.clear_layers()
add_layer(outline_layer, 0xFFFFFF, 0x000000, 1, 2)
add_layer(notch_layer, 0xE8E8E8, 0xA0A0A0, 5)
for unit, color, _ in UNITS:
    add_layer(layers[unit], color, color, 0)
add_layer(text_layer, 0x000000, 0x000000, 0)
add_layer(label_layer, 0xFFFFFF, 0xFFFFFF, 0)

picture = top.dbbox().enlarged(2.0, 2.0)
image_height = int(round(image_width * picture.height() / picture.width()))
view.save_image_with_options(out_file, image_width, image_height, 0, 0, 0, picture, False)

# The picture is committed, so a text chunk right after the PNG header
# (8 bytes of signature, 25 of IHDR) says where it came from.
with open(out_file, "rb") as image:
    data = image.read()
note = b"Comment\0Generated by flow/placement_image.py (make placement-picture) from " + def_file.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 25
with open(out_file, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])

print("placement_image: %d cells drawn, %s written" % (sum(counts.values()), out_file))
print("placement_image: %-12s %6s %16s" % ("unit", "cells", "mean x, y (um)"))
for unit, _, _ in UNITS:
    mean_x, mean_y = (value / max(counts[unit], 1) for value in sums[unit])
    print("placement_image: %-12s %6d %7.1f, %6.1f" % (unit, counts[unit], mean_x, mean_y))
