import re
import sys

import pya

# SETTINGS
DEF_FILE = globals().get("def", "")
LEF_FILES = globals().get("lef", "").split()
PICTURE_FILE = globals().get("out", "")
WIDTH = 1600
MARGIN = 20.0
SPARE_MARGIN = 10.0  # grows each cluster box to stay visible at about 1.2 um per pixel
DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")
SPARE = re.compile(r"^(spare_\d+_\d+)_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Colours in drawing order
CLASSES = {
    "cells": 0xd9d9d9,
    "macros": 0x8c8c8c,
    "decaps": 0x1f5fd0,
    "spares": 0xe00000,
    "die": 0x000000,
}


def fail(message):
    print(f"cell_picture: {message}", file=sys.stderr)
    sys.exit(1)


# CELL SIZES
if not DEF_FILE or not LEF_FILES or not PICTURE_FILE:
    fail("usage: klayout -zz -r scripts/cell_picture.py -rd def=DEF -rd lef=\"LEF ...\" -rd out=PNG")

sizes = {}
for path in LEF_FILES:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if not found:
        fail(f"{path}: no MACRO with a SIZE line")
    for macro, width, height in found:
        sizes[macro] = (float(width), float(height))

# COMPONENTS
units = 1000
die = None
components = []
try:
    with open(DEF_FILE) as text:
        section = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.split() if word.lstrip("-").isdigit()]
                die = [number / units for number in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orientation))
except OSError as error:
    fail(f"cannot read {DEF_FILE}: {error}")
if die is None or not components:
    fail(f"{DEF_FILE}: no DIEAREA or no placed components")

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cells")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(CLASSES, 1)}
shapes = {name: top.shapes(layers[name]) for name in CLASSES}

clusters = {}
counts = dict.fromkeys(CLASSES, 0)
for name, master, x, y, orientation in components:
    if FILL.match(master):
        continue
    if master not in sizes:
        fail(f"{master} of {name} is in no LEF file")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    spare = SPARE.match(name)
    if spare:
        clusters[spare.group(1)] = clusters.get(spare.group(1), pya.DBox()) + box
        counts["spares"] += 1
        continue
    if master.startswith("RM_"):
        kind = "macros"
    elif DECAP.match(master):
        kind = "decaps"
    else:
        kind = "cells"
    shapes[kind].insert(box)
    counts[kind] += 1

if not counts["decaps"]:
    fail(f"{DEF_FILE}: no sg13g2_decap cell")
if not clusters:
    fail(f"{DEF_FILE}: no spare_ cell")
for cluster in clusters.values():
    shapes["spares"].insert(cluster.enlarged(SPARE_MARGIN, SPARE_MARGIN))

# Die outline as a frame of 4 um bars
left, bottom, right, upper = die
outline = pya.DPolygon(pya.DBox(left, bottom, right, upper))
outline.insert_hole([pya.DPoint(left + 4, bottom + 4), pya.DPoint(right - 4, bottom + 4),
                     pya.DPoint(right - 4, upper - 4), pya.DPoint(left + 4, upper - 4)])
shapes["die"].insert(outline)

# LEGEND
LABELS = {"cells": "standard cells", "macros": "SRAM macros", "decaps": "decap cells", "spares": "spare clusters"}
font = pya.TextGenerator.default_generator()
for index, (name, label) in enumerate(LABELS.items()):
    x = left + index * 400
    shapes[name].insert(pya.DBox(x, bottom - 60, x + 30, bottom - 30))
    glyphs = font.text(label, layout.dbu, 24).moved(round((x + 40) / layout.dbu), round((bottom - 57) / layout.dbu))
    shapes["die"].insert(glyphs)

# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, colour in enumerate(CLASSES.values(), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

frame = pya.DBox(left - MARGIN, bottom - 80, right + MARGIN, upper + MARGIN)
height = round(WIDTH * frame.height() / frame.width())
view.save_image_with_options(PICTURE_FILE, WIDTH, height, 0, 1, 0, frame, False)
print(f"cell_picture: {counts['cells']} cells, {counts['macros']} macros, {counts['decaps']} decaps, "
      f"{len(clusters)} spare clusters of {counts['spares']} cells, {PICTURE_FILE} {WIDTH}x{height}")
