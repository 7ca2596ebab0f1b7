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
SIZE_REPORT = globals().get("size", "")
START_DEF = globals().get("start", "")
MARK = 6.0  # grows each ECO cell to stay visible at about 1.2 um per pixel
DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Colours in drawing order
CLASSES = {
    "cells": 0xd9d9d9,
    "macros": 0x8c8c8c,
    "removed": 0x1f5fd0,
    "added": 0xe00000,
    "spares": 0xf08c00,
    "die": 0x000000,
}


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


# CELL SIZES
if not DEF_FILE or not LEF_FILES or not PICTURE_FILE or not SIZE_REPORT or not START_DEF:
    fail("usage: klayout -zz -r scripts/eco_picture.py -rd def=DEF -rd start=DEF -rd size=REPORT -rd lef=\"LEF ...\" -rd out=PNG")

# ECO CELLS
# The size report lists the added and removed cells and the spares used, each under its heading.
sections = {}
heading = None
for line in open(SIZE_REPORT):
    if not line.strip():
        heading = None
    elif not line.startswith(" "):
        heading = line.strip()
        sections[heading] = set()
    elif heading:
        sections[heading].add(line.split()[0])
for name in ("added", "removed", "spares used"):
    if name not in sections:
        fail(f"{SIZE_REPORT}: no list of {name} cells")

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
def read_components(path):
    units = 1000
    die = None
    components = []
    with open(path) as text:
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
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    if die is None or not components:
        fail(f"{path}: no DIEAREA or no placed components")
    return die, components


try:
    die, components = read_components(DEF_FILE)
    start_die, start_components = read_components(START_DEF)
except OSError as error:
    fail(f"cannot read a DEF file: {error}")

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cells")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(CLASSES, 1)}
shapes = {name: top.shapes(layers[name]) for name in CLASSES}

counts = dict.fromkeys(CLASSES, 0)


def box_of(master, x, y, orientation):
    if master not in sizes:
        fail(f"{master} is in no LEF file")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


for name, master, x, y, orientation in components:
    if FILL.match(master) or DECAP.match(master):
        continue
    box = box_of(master, x, y, orientation)
    if name in sections["added"]:
        kind, box = "added", box.enlarged(MARK, MARK)
    elif name in sections["spares used"]:
        kind, box = "spares", box.enlarged(MARK, MARK)
    elif master.startswith("RM_"):
        kind = "macros"
    else:
        kind = "cells"
    shapes[kind].insert(box)
    counts[kind] += 1
for name, master, x, y, orientation in start_components:
    if name in sections["removed"]:
        shapes["removed"].insert(box_of(master, x, y, orientation).enlarged(MARK, MARK))
        counts["removed"] += 1
for kind, heading in (("added", "added"), ("removed", "removed"), ("spares", "spares used")):
    if counts[kind] != len(sections[heading]):
        fail(f"{len(sections[heading])} cells listed as {heading}, {counts[kind]} found in the layouts")

# Die outline as a frame of 4 um bars
left, bottom, right, upper = die
outline = pya.DPolygon(pya.DBox(left, bottom, right, upper))
outline.insert_hole([pya.DPoint(left + 4, bottom + 4), pya.DPoint(right - 4, bottom + 4),
                     pya.DPoint(right - 4, upper - 4), pya.DPoint(left + 4, upper - 4)])
shapes["die"].insert(outline)

# LEGEND
LABELS = {"cells": "standard cells", "macros": "SRAM macros", "added": "cells added", "removed": "cells removed",
          "spares": "spare cells used"}
font = pya.TextGenerator.default_generator()
for index, (name, label) in enumerate(LABELS.items()):
    x = left + index * 370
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
print(f"eco_picture: {counts['added']} cells added, {counts['removed']} removed, {counts['spares']} spares used, "
      f"{PICTURE_FILE} {WIDTH}x{height}")
