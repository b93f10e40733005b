# ----------------------------------------------------------------------
# clock_image.py   Unit-gate clock branches on the final layout
# ----------------------------------------------------------------------

import os
import re
import sys

import pya

# KLayout leaves the script's own folder off the module path, so it is
# added here to find the shared drawing code.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_drawing import Drawing, cell_sizes, fail, read_def

# def_file, lef_files, out_file and width are set by klayout -rd.
image_width = int(width)

# ----------------------------------------------------------------------
# Gates and colors
# ----------------------------------------------------------------------

# Cell, label, color of its flops and the side its label goes on.  The
# two queue gates sit 0.8 um apart, so their labels face away.
GATES = [
    ("u_stream_gate.u_cell",          "stream",  0x1F77B4, "north"),
    ("u_erasure_gate.u_cell",         "erasure", 0xFF7F0E, "south"),
    ("u_lane_gate.u_cell",            "lane",    0x2CA02C, "north"),
    ("u_chien_gate.u_cell",           "chien",   0xD62728, "north"),
    ("u_forney_gate.u_cell",          "forney",  0x9467BD, "east"),
    ("u_stats_gate.u_cell",           "stats",   0x8C564B, "east"),
    ("u_sched.u_queue_gate_0.u_cell", "queue 0", 0xE377C2, "west"),
    ("u_sched.u_queue_gate_1.u_cell", "queue 1", 0x17BECF, "east"),
    ("u_sched.u_slot_gate.u_cell",    "slot",    0xBCBD22, "east"),
]
CELL_FILL    = 0xE6E6E6
MACRO_FRAME  = 0x404040
DELAY_FILL   = 0x000000
SRAM_FILL    = 0xFFE000
LABEL_FILL   = 0xFFFFFF

# Sizes in um
GATE_MARK    = 5.0
DELAY_MARK   = 2.6
SRAM_MARK    = 4.0
LABEL_HEIGHT = 3.0
LABEL_GAP    = 3.6
LABEL_MARGIN = 0.6
SINK_HEIGHT  = 0.6

BUFFER = re.compile(r"^(BUF|INV|CKINV)")
FLOP   = re.compile(r"^(DFF|SDF|DLL|DHL)")

# ----------------------------------------------------------------------
# Layout and clock nets
# ----------------------------------------------------------------------

sizes = cell_sizes(lef_files)
units_per_um, die, blockages, components = read_def(def_file)
masters = {name: master for name, master, _, _, _ in components}

missing = [gate for gate, _, _, _ in GATES if gate not in masters]
if missing:
    fail(def_file + " lacks the unit gate cells " + ", ".join(missing))

delay_cells = sorted(name for name in masters if name.startswith("clkdly_"))
if not delay_cells:
    fail(def_file + " has no clkdly_* delay cell")

sram_buffers = sorted(name for name in masters if name.startswith("clkbuf_sram_"))
if not sram_buffers:
    fail(def_file + " has no clkbuf_sram_* buffer")

# Only the pin lists are kept, and the routing lines that follow each
# net's first "+" are skipped.
pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
net_pins = {}
pin_net = {}
in_nets = False
connecting = False
with open(def_file) as source:
    for line in source:
        text = line.lstrip()
        if not in_nets:
            in_nets = text.startswith("NETS ")
            continue
        if text.startswith("END NETS"):
            break
        if text.startswith("- "):
            words = text.split(None, 2)
            net = words[1]
            net_pins[net] = []
            text = words[2] if len(words) > 2 else ""
            connecting = True
        if not connecting:
            continue
        for instance, pin in pin_pattern.findall(text.split("+")[0]):
            net_pins[net].append((instance, pin))
            pin_net[(instance, pin)] = net
        if "+" in text or ";" in text:
            connecting = False
if not net_pins:
    fail(def_file + " has no NETS section")

# ----------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------

# The clock is followed from GCLK through buffers, inverters and the
# register gates of synthesis.  Any other load stops the picture, because
# a branch that ends elsewhere would be drawn short without notice.
def branch(gate):
    sinks, register_gates, buffers = [], [], []
    drivers = [(gate, "GCLK")]
    while drivers:
        driver = drivers.pop()
        if driver not in pin_net:
            fail("%s pin %s is on no net" % driver)
        for instance, pin in net_pins[pin_net[driver]]:
            if (instance, pin) == driver:
                continue
            master = masters.get(instance, "")
            if BUFFER.match(master) and pin == "A":
                buffers.append(instance)
                drivers.append((instance, "Y"))
            elif "clockgate" in instance and pin == "CLK":
                register_gates.append(instance)
                drivers.append((instance, "GCLK"))
            elif FLOP.match(master) and pin == "CLK":
                sinks.append(instance)
            else:
                fail("the clock of %s reaches %s pin %s (%s), neither a buffer, a register gate nor a flop"
                     % (gate, instance, pin, master or "no cell"))
    if not sinks:
        fail(gate + " clocks no flop")
    return sinks, register_gates, buffers


branches = {gate: branch(gate) for gate, _, _, _ in GATES}
delay_gate = {}
for gate, (_, _, buffers) in branches.items():
    for name in buffers:
        if name.startswith("clkdly_"):
            delay_gate[name] = gate

# ----------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------

drawing = Drawing("clock", units_per_um, sizes)
um = units_per_um
cell_layer = drawing.layer(10)
macro_layer = drawing.layer(11)
sink_layers = {gate: drawing.layer(20 + index) for index, (gate, _, _, _) in enumerate(GATES)}
gate_layer = drawing.layer(40)
delay_layer = drawing.layer(41)
sram_layer = drawing.layer(42)
backing_layer = drawing.layer(43)
scratch_layer = drawing.layer(44)

boxes = {}
macro_boxes = {}
for name, master, x, y, orient in components:
    box = drawing.footprint(master, x, y, orient)
    boxes[name] = box
    if master.startswith("fake"):
        macro_boxes[name.split(".")[0]] = box
        drawing.top.shapes(macro_layer).insert(box)
    else:
        drawing.top.shapes(cell_layer).insert(box)

# ----------------------------------------------------------------------
# Sinks and marks
# ----------------------------------------------------------------------

# A flop is one row high, about a pixel, so it is drawn taller to keep
# its color visible.
for gate, _, _, _ in GATES:
    for name in branches[gate][0]:
        box = boxes[name]
        grow = max(0, int((SINK_HEIGHT * um - box.height()) / 2))
        drawing.top.shapes(sink_layers[gate]).insert(box.enlarged(0, grow))


def mark(name, diameter, layer, round_mark):
    center = boxes[name].center()
    radius = int(diameter * um / 2)
    square = pya.Box(center.x - radius, center.y - radius, center.x + radius, center.y + radius)
    drawing.top.shapes(layer).insert(pya.Polygon.ellipse(square, 32) if round_mark else square)
    return center


for name in sram_buffers:
    mark(name, SRAM_MARK, sram_layer, False)
for name in delay_cells:
    mark(name, DELAY_MARK, delay_layer, True)

# ----------------------------------------------------------------------
# Gate labels
# ----------------------------------------------------------------------

# The text is drawn at the origin first to learn its size.
def gate_label(string, center, side):
    drawing.text(string, 0, 0, LABEL_HEIGHT, scratch_layer)
    scratch = drawing.top.shapes(scratch_layer)
    text = pya.Region(scratch)
    scratch.clear()
    box = text.bbox()
    gap = int(LABEL_GAP * um)
    if side == "east":
        dx, dy = center.x + gap - box.left, center.y - box.center().y
    elif side == "west":
        dx, dy = center.x - gap - box.right, center.y - box.center().y
    elif side == "north":
        dx, dy = center.x - box.center().x, center.y + gap - box.bottom
    else:
        dx, dy = center.x - box.center().x, center.y - gap - box.top
    drawing.top.shapes(drawing.text_layer).insert(text.moved(dx, dy))
    drawing.top.shapes(backing_layer).insert(box.moved(dx, dy).enlarged(int(LABEL_MARGIN * um)))


for gate, label, _, side in GATES:
    gate_label(label, mark(gate, GATE_MARK, gate_layer, True), side)

drawing.outline(die, blockages)
drawing.labels(macro_boxes)

# ----------------------------------------------------------------------
# Legend and picture
# ----------------------------------------------------------------------

entries = [(cell_layer, "standard cells", False), (macro_layer, "SRAM macros", False)]
entries += [(sink_layers[gate], "%s flops (%d)" % (label, len(branches[gate][0])), False) for gate, label, _, _ in GATES]
entries += [
    (gate_layer,  "unit gate cells (%d)" % len(GATES),          True),
    (delay_layer, "delay cells (%d)" % len(delay_cells),         True),
    (sram_layer,  "SRAM clock buffers (%d)" % len(sram_buffers), False),
]
drawing.legend(entries, 5)

# Dither pattern 1 is hollow, which leaves the macros as outlines.
styles = [
    (drawing.outline_layer, 0xFFFFFF,  0x000000,    1, 2),
    (drawing.notch_layer,   0xF0F0F0,  0xB0B0B0,    5, 0),
    (cell_layer,            CELL_FILL, CELL_FILL,   0, 0),
    (macro_layer,           0xFFFFFF,  MACRO_FRAME, 1, 2),
]
styles += [(sink_layers[gate], color, color, 0, 0) for gate, _, color, _ in GATES]
styles += [
    (sram_layer,            SRAM_FILL,   0x000000,    0, 2),
    (delay_layer,           DELAY_FILL,  0xFFFFFF,    0, 1),
    (gate_layer,            0xFFFFFF,    0x000000,    0, 3),
    (backing_layer,         LABEL_FILL,  0x000000,    0, 1),
    (drawing.text_layer,    0x000000,    0x000000,    0, 0),
    (drawing.label_layer,   MACRO_FRAME, MACRO_FRAME, 0, 0),
]
note = "Generated by flow/clock_image.py (make revb-clock-picture) from " + def_file
drawing.save(out_file, image_width, styles, note)

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

print("clock_image: %d cells drawn, %s written" % (len(components), out_file))
print("clock_image: %-30s %-8s %6s %9s %8s %7s" % ("unit gate", "label", "flops", "reg gates", "buffers", "delays"))
for gate, label, _, _ in GATES:
    sinks, register_gates, buffers = branches[gate]
    delays = sum(1 for name in buffers if name.startswith("clkdly_"))
    print("clock_image: %-30s %-8s %6d %9d %8d %7d" % (gate, label, len(sinks), len(register_gates), len(buffers) - delays, delays))
print("clock_image: %-30s %6d" % ("delay cells", len(delay_cells)))
print("clock_image: %-30s %6d" % ("delay cells off the branches", len(delay_cells) - len(delay_gate)))
print("clock_image: %-30s %6d" % ("SRAM clock buffers", len(sram_buffers)))
