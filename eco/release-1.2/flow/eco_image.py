import os
import re

import pya

# INPUTS
gds = os.environ["IMAGE_GDS"]
def_file = os.environ["IMAGE_DEF"]
lefs = os.environ["IMAGE_LEFS"].split()
new_cells = re.compile(os.environ["IMAGE_NEW"])
repair_cells = re.compile(os.environ["IMAGE_REPAIR"])
png = os.environ["IMAGE_PNG"]

# CELL SIZES
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACED CELLS
# Components as the DEF gives them, in database units of the DEF.
units = 1000.0
boxes = {"new": [], "repair": []}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
text = open(def_file).read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match:
    units = float(match.group(1))
for line in text.splitlines():
    found = component.match(line)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    name = name.replace("\\", "")
    kind = "new" if new_cells.search(name) else "repair" if repair_cells.search(name) else None
    if kind is None:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units
    bottom = int(y) / units
    boxes[kind].append(pya.DBox(left, bottom, left + width, bottom + height))

# DRAWING
# The GDS as drawn, with the new cells filled on a layer of their own and
# the repair buffers on another.
view = pya.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.max_hier()

# Only the first two metals of the standing layout show, so that the rows of
# cells stay readable under the highlights.
shown = {int(number) for number in os.environ.get("IMAGE_LAYERS", "19 20").split()}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer not in shown:
        node.visible = False
    layers.next()

for kind, layer_number, colour in (("new", 1000, 0xff2020), ("repair", 1001, 0x20a0ff)):
    layer = layout.layer(layer_number, 0)
    for box in boxes[kind]:
        top.shapes(layer).insert(box)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, int(os.environ.get("IMAGE_WIDTH", "2400")), int(os.environ.get("IMAGE_HEIGHT", "600")))
print(f"eco image: {len(boxes['new'])} new cells and {len(boxes['repair'])} repair buffers drawn in {png}")
