# ----------------------------------------------------------------------
# eco_image.py   Picture of an ECO layout with its added cells
# ----------------------------------------------------------------------

# Run by KLayout (klayout -zz -r), which sets these from -rd:
#   def_file, base_def, patch_file, prefix, lef_files, out_file, width

import re
import struct
import sys
import zlib

import pya

image_width = int(width)


def fail(text):
    print("eco_image: " + text)
    sys.exit(1)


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
PHYSICAL    = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER      = re.compile(r"^(BUF|HB)")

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
# Components of both layouts
# ----------------------------------------------------------------------


# Reading stops at the nets, which hold nearly all of the file.
def read_def(path):
    header = {"units": None, "die": None, "blockages": []}
    components = []
    section = None
    pending = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                header["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                header["die"] = [float(value) for value in re.findall(r"-?\d+", line)][:4]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("NETS", "SPECIALNETS") and components:
                break
            elif section == "BLOCKAGES" and "RECT" in words:
                header["blockages"].append([float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])])
            elif section == "COMPONENTS":
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                pending = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    if not PHYSICAL.match(master):
                        components.append((name, master, float(x), float(y), orient))
    if header["units"] is None or header["die"] is None:
        fail(path + " has no UNITS or DIEAREA line")
    if not components:
        fail(path + " has no placed component")
    return header, components


header, components = read_def(def_file)
_, base_components = read_def(base_def)
units_per_um = header["units"]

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

layout = pya.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("eco")
cell_layer = layout.layer(10, 0)
macro_layer = layout.layer(11, 0)
kind_layers = {entry[0]: layout.layer(index + 20, 0) for index, entry in enumerate(KINDS)}
outline_layer = layout.layer(1, 0)
notch_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
label_layer = layout.layer(4, 0)


def footprint(master, x, y, orient):
    if master not in sizes:
        fail("no LEF size for " + master)
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return pya.Box(int(x), int(y), int(x + cell_width * units_per_um), int(y + cell_height * units_per_um))


macro_boxes = {}
for name, master, x, y, orient in components:
    box = footprint(master, x, y, orient)
    if master.startswith("fake"):
        macro_boxes[name.split(".")[0]] = box
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)

# A disc is far larger than a cell, so it marks the place and not the
# footprint.
radius = {kind: int(diameter * units_per_um / 2) for kind, _, _, diameter, _ in KINDS}
counts = {kind: 0 for kind, _, _, _, _ in KINDS}
for kind, name, master, x, y, orient in added:
    center = footprint(master, x, y, orient).center()
    disc = pya.Box(center.x - radius[kind], center.y - radius[kind], center.x + radius[kind], center.y + radius[kind])
    top.shapes(kind_layers[kind]).insert(pya.Polygon.ellipse(disc, 24))
    counts[kind] += 1

# The notch is the blockage that reaches the die's northeast corner.
x0, y0, x1, y1 = [int(value) for value in header["die"]]
notch = None
for rect in header["blockages"]:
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


um = units_per_um
short_names = {"u_data_ram": "data", "u_rel_ram": "rel", "u_cnt_ram_0": "cnt 0", "u_cnt_ram_1": "cnt 1"}
for unit, box in macro_boxes.items():
    text(short_names.get(unit, unit), box.left + 1.0 * um, box.center().y - 1.1 * um, 2.2, label_layer)
text("notch (PCS)", notch.left + 28 * um, notch.center().y, 4.0, text_layer)

# Three columns of swatches below the die
entries = [(cell_layer, "standard cells", False), (macro_layer, "SRAM macros", False)]
entries += [(kind_layers[kind], "%s (%d)" % (title, counts[kind]), True) for kind, _, title, _, _ in KINDS]
row_height = 5.4 * um
column_width = 77.0 * um
legend_top = y0 - 4.0 * um
for index, (layer, label, round_swatch) in enumerate(entries):
    column, row = divmod(index, 3)
    x = x0 + column * column_width
    y = legend_top - (row + 1) * row_height
    swatch = pya.Box(int(x), int(y), int(x + 3.6 * um), int(y + 3.6 * um))
    top.shapes(layer).insert(pya.Polygon.ellipse(swatch, 24) if round_swatch else swatch)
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


# Dither pattern 1 is hollow, which leaves the macros as outlines.
view.clear_layers()
add_layer(outline_layer, 0xFFFFFF, 0x000000, 1, 2)
add_layer(notch_layer, 0xF0F0F0, 0xB0B0B0, 5)
add_layer(cell_layer, CELL_FILL, CELL_FILL, 0)
add_layer(macro_layer, 0xFFFFFF, MACRO_FRAME, 1, 2)
for kind, color, _, _, ring in KINDS:
    if ring:
        add_layer(kind_layers[kind], color, color, 1, 3)
    else:
        add_layer(kind_layers[kind], color, 0x000000, 0, 1)
add_layer(text_layer, 0x000000, 0x000000, 0)
add_layer(label_layer, MACRO_FRAME, MACRO_FRAME, 0)

picture = top.dbbox().enlarged(2.0, 2.0)
image_height = int(round(image_width * picture.height() / picture.width()))
view.save_image_with_options(out_file, image_width, image_height, 0, 0, 0, picture, False)

# The picture is committed, so a text chunk right after the PNG header
# (8 bytes of signature, 25 of IHDR) says where it came from.
with open(out_file, "rb") as image:
    data = image.read()
note = b"Comment\0Generated by flow/eco_image.py (make eco1-picture) from " + def_file.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 25
with open(out_file, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])

print("eco_image: %d cells drawn, %s written" % (len(components), out_file))
print("eco_image: %-20s %6s" % ("added cells", "count"))
for kind, _, title, _, _ in KINDS:
    print("eco_image: %-20s %6d" % (title, counts[kind]))
print("eco_image: %-20s %6d" % ("added in all", len(added)))
print("eco_image: %-20s %6d" % ("removed", removed))
