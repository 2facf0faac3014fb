# Congestion map of a global route: wiring demand per gcell with the overflowed gcells on top
# Run with KLayout in batch mode:
#   klayout -b -r flow/congestion_picture.py -rd design=STAGE.def -rd lefs="TECH.lef CELLS.lef ..." \
#       -rd guides=GUIDES.txt -rd congestion=CONGESTION.rpt -rd output=MAP.png -rd width=600 -rd label=TEXT
# The demand of a gcell is the number of nets whose route guides cover it on a signal layer, drawn in
# five shades up to the 99.5th percentile. The overflowed gcells of the congestion report are framed
# in black. The router writes no report when nothing overflows, so a missing report draws no frame.
import os
import re
import sys

import pya

arguments = {name: globals().get(name) for name in ("design", "lefs", "guides", "congestion", "output")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    sys.exit("congestion_picture: missing -rd " + ", ".join(missing))
width = int(globals().get("width") or 600)
label = globals().get("label") or ""
signal_layers = ("Metal2", "Metal3", "Metal4", "Metal5")

# master sizes
sizes = {}
for path in arguments["lefs"].split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# die, macros and placement blockages of the DEF
dbu = 1000
die = None
components = []
blockages = []
section = None
statement = ""
for line in open(arguments["design"]):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        dbu = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = numbers[:4]
    elif words[0] in ("COMPONENTS", "BLOCKAGES"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section:
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                master, x, y, orient = match.groups()[1:]
                components.append((master, int(x), int(y), orient))
        elif "PLACEMENT" in text:
            match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match:
                kind = "soft" if "+ SOFT" in text or "+ PARTIAL" in text else "hard"
                blockages.append((kind, [int(value) for value in match.groups()]))
if die is None:
    sys.exit("congestion_picture: no DIEAREA in " + arguments["design"])

# demand per gcell from the route guides
gcell = None
demand = {}
with open(arguments["guides"]) as guides:
    for line in guides:
        words = line.split()
        if len(words) != 5 or words[4] not in signal_layers:
            continue
        x0, y0, x1, y1 = (int(value) for value in words[:4])
        if gcell is None:
            gcell = min(x1 - x0, y1 - y0)
        for column in range(x0 // gcell, (x1 - 1) // gcell + 1):
            for row in range(y0 // gcell, (y1 - 1) // gcell + 1):
                demand[(column, row)] = demand.get((column, row), 0) + 1
if not demand:
    sys.exit("congestion_picture: no guides on %s in %s" % (" ".join(signal_layers), arguments["guides"]))
values = sorted(demand.values())
top = values[int(0.995 * (len(values) - 1))]

# overflowed gcells
overflow = []
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
if os.path.exists(arguments["congestion"]):
    for line in open(arguments["congestion"]):
        match = pattern.search(line)
        if match:
            overflow.append([round(float(value) * dbu) for value in match.groups()])
else:
    print("congestion_picture: no congestion report at %s, so no gcell is framed" % arguments["congestion"])

# layout of the picture
layout = pya.Layout()
layout.dbu = 1.0 / dbu
cell = layout.create_cell("congestion")
layer_die = layout.layer(1, 0)
layer_macros = layout.layer(3, 0)
layer_blocked = layout.layer(4, 0)
layer_soft = layout.layer(5, 0)
shade_layers = [layout.layer(10 + level, 0) for level in range(5)]
layer_overflow = layout.layer(20, 0)

cell.shapes(layer_die).insert(pya.Box(*die))
for master, x, y, orient in components:
    if master not in sizes:
        continue
    w, h = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if w * h > 400 * dbu * dbu:
        cell.shapes(layer_macros).insert(pya.Box(x, y, x + w, y + h))
for kind, box in blockages:
    cell.shapes(layer_blocked if kind == "hard" else layer_soft).insert(pya.Box(*box))
for (column, row), count in demand.items():
    level = min(4, int(5 * count / (top + 1)))
    cell.shapes(shade_layers[level]).insert(
        pya.Box(column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell))
for box in overflow:
    cell.shapes(layer_overflow).insert(pya.Box(*box).enlarged(gcell, gcell))
if label:
    text = pya.Text(label, pya.Trans(die[0], die[3] + (die[3] - die[1]) // 40))
    text.size = (die[3] - die[1]) // 25
    cell.shapes(layer_die).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", str((die[3] - die[1]) / dbu / 25))
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")


def add_layer(layer, fill, frame, pattern_index, width_pixels=1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern_index
    properties.width = width_pixels
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
shades = [0xf7f7f7, 0xfee8c8, 0xfdbb84, 0xef6548, 0xb30000]
for level, layer in enumerate(shade_layers):
    add_layer(layer, shades[level], shades[level], 0, 0)
add_layer(layer_blocked, 0x999999, 0x999999, 5)
add_layer(layer_soft, 0x2f8f4f, 0x2f8f4f, 9)
add_layer(layer_macros, 0x5b7fa6, 0x1f3f66, 0)
add_layer(layer_overflow, 0x000000, 0x000000, 1, 2)
add_layer(layer_die, 0x000000, 0x000000, 1, 1)
view.zoom_box(pya.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, (die[3] + (die[3] - die[1]) // 12) / dbu))
height = round(width * (die[3] - die[1]) * 1.09 / (die[2] - die[0]))
view.save_image(arguments["output"], width, height)
print("congestion_picture: %d gcells with demand up to %d nets (99.5%% at %d), %d overflowed gcells, %s"
      % (len(demand), values[-1], top, len(overflow), arguments["output"]))
