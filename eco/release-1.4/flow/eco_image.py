import os
import re
import time

import pya

started = time.time()
margin = float(os.environ.get("IMAGE_MARGIN", "4"))


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# CHANGED NETS AND USED SPARES
net_names = []
spare_names = []
with open(os.environ["IMAGE_REPORT"]) as report:
    for line in report:
        spare = re.match(r"metal eco \S+: spare (\S+) \(\S+\) at ", line)
        if spare:
            spare_names.append(plain(spare.group(1)))
        nets = re.match(r"metal eco \S+: nets (.*)", line)
        if nets:
            net_names.extend(plain(name) for name in nets.group(1).split())
net_names = list(dict.fromkeys(net_names))
if not net_names:
    raise RuntimeError(f"eco image: no changed nets in {os.environ['IMAGE_REPORT']}")

# WIRE WIDTHS AND CELL SIZES
# The widths of ASAP7's technology LEF stand in when IMAGE_LEFS holds only
# cell LEFs.
widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
          "M6": 0.032, "M7": 0.032, "M8": 0.04, "M9": 0.04}
sizes = {}
for lef in os.environ.get("IMAGE_LEFS", "").split():
    with open(lef) as text:
        section = None
        routing = False
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("LAYER", "MACRO") and len(words) == 2 and section is None:
                section = words
                routing = False
            elif section and words[0] == "END" and words[1:] == section[1:2]:
                section = None
            elif section and section[0] == "LAYER":
                if words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif words[0] == "WIDTH" and routing:
                    widths[section[1]] = float(words[1])
                    routing = False
            elif section and section[0] == "MACRO" and words[0] == "SIZE":
                sizes[section[1]] = (float(words[1]), float(words[3]))


# DEF STATEMENTS
# Only the statements of the sections asked for are joined, so that a large
# top-level DEF is read in one pass of a few seconds.
def def_statements(path, sections):
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] in sections:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


wanted_nets = set(net_names)
wanted_spares = set(spare_names)
units = 1000.0
rules = {}
routes = {}
placements = {}
for section, words in def_statements(os.environ["IMAGE_DEF"], ("NONDEFAULTRULES", "COMPONENTS", "NETS")):
    if section == "UNITS":
        units = float(words[3])
    elif section == "NONDEFAULTRULES":
        rule = rules.setdefault(words[1], {})
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                rule[words[index + 1]] = int(words[index + 3]) / units
    elif section == "COMPONENTS" and plain(words[1]) in wanted_spares:
        place = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        placements[plain(words[1])] = (words[2], int(words[place + 2]), int(words[place + 3]), words[place + 5])
    elif section == "NETS" and plain(words[1]) in wanted_nets:
        routes[plain(words[1])] = words

missing = sorted(wanted_nets - set(routes))
if missing:
    raise RuntimeError(f"eco image: nets not in {os.environ['IMAGE_DEF']}: {' '.join(missing)}")
missing = sorted(wanted_spares - set(placements))
if missing:
    raise RuntimeError(f"eco image: spares not in {os.environ['IMAGE_DEF']}: {' '.join(missing)}")


# ROUTED SEGMENTS
# A wire runs half its width past each end point unless the point gives its
# own extension. A star repeats the coordinate of the point before.
def segment_box(start, end, width, start_extension, end_extension):
    if start > end:
        start, end = end, start
        start_extension, end_extension = end_extension, start_extension
    if start[0] == end[0]:
        return pya.DBox(start[0] / units - width / 2, start[1] / units - start_extension,
                        end[0] / units + width / 2, end[1] / units + end_extension)
    return pya.DBox(start[0] / units - start_extension, start[1] / units - width / 2,
                    end[0] / units + end_extension, end[1] / units + width / 2)


def net_shapes(words):
    rule = {}
    if "NONDEFAULTRULE" in words:
        rule = rules.get(words[words.index("NONDEFAULTRULE") + 1], {})
    wires = []
    vias = []
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            width = rule.get(layer, widths[layer])
            last = None
            index += 2
            continue
        if word in ("+", ";"):
            layer = None
        elif layer is None:
            pass
        elif word == "TAPER":
            width = widths[layer]
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            if word == "TAPERRULE":
                width = rules.get(words[index + 1], {}).get(layer, widths[layer])
            index += 1
        elif word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            x, y = last
            wires.append((layer, pya.DBox((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)))
            index += 6
        elif word == "VIRTUAL":
            x = last[0] if words[index + 2] == "*" else int(words[index + 2])
            y = last[1] if words[index + 3] == "*" else int(words[index + 3])
            last = (x, y)
            index += 4
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) / units if len(values) > 2 else width / 2
            if last is not None:
                wires.append((layer, segment_box(last, (x, y), width, start_extension, extension)))
            last = (x, y)
            start_extension = extension
            index = close
        elif word not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            side = max(widths.get(layer, 0.024), 0.024) * 1.5
            centre = pya.DPoint(last[0] / units, last[1] / units)
            vias.append(pya.DBox(centre, centre).enlarged(side / 2, side / 2))
        index += 1
    return wires, vias


shapes = {name: net_shapes(routes[name]) for name in net_names}
area = pya.DBox()
for wires, vias in shapes.values():
    for layer, box in wires:
        area += box
    for box in vias:
        area += box
if area.empty():
    raise RuntimeError("eco image: the changed nets carry no routed wires")
area = area.enlarged(margin, margin)

# BACKGROUND AND OVERLAY
view = pya.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.load_layout(os.environ["IMAGE_GDS"], True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
view.clear_layers()


def add_layer(source, colour, fill=True, frame_width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)


# Dimmed lowest metals, with cell outlines, so that cells can be told apart
# under the wires.
add_layer("100/0@1", "#404040", fill=False)
add_layer("19/0@1", "#202a40")
add_layer("20/0@1", "#2c2a1c")

# Spare cells
spare_layer = layout.layer(1001, 0)
for name in spare_names:
    master, x, y, orient = placements[name]
    if master not in sizes:
        raise RuntimeError(f"eco image: no LEF in IMAGE_LEFS gives the size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(spare_layer).insert(pya.DBox(x / units, y / units, x / units + width, y / units + height))
spare_colour = "#c060ff"
add_layer("1001/0@1", spare_colour, frame_width=3)

# Changed nets
# Wires are a few pixels across at most, so every box gets a thick frame to
# stay visible at any zoom.
palette = ["#ff3030", "#30c0ff", "#ffd020", "#40ff40", "#ff50ff", "#ff9020",
           "#a080ff", "#00ffc0", "#ff8080", "#c0ff40", "#4080ff", "#ffb0e0"]
colours = {}
signal_nets = [name for name in net_names if not re.fullmatch(r"spare_\d+_(high|low)", name)]
for name in net_names:
    colours[name] = palette[signal_nets.index(name) % len(palette)] if name in signal_nets else "#d0d0d0"

segments = 0
via_count = 0
for number, name in enumerate(net_names):
    wires, vias = shapes[name]
    wire_layer = layout.layer(1100 + number, 0)
    via_layer = layout.layer(1100 + number, 1)
    for layer, box in wires:
        top.shapes(wire_layer).insert(box)
    for box in vias:
        top.shapes(via_layer).insert(box)
    segments += len(wires)
    via_count += len(vias)
    add_layer(f"{1100 + number}/0@1", colours[name], frame_width=4)
    add_layer(f"{1100 + number}/1@1", "#ffffff", frame_width=1)

# Legend
# The legend takes a black column right of the changed area, so that it
# never covers a wire.
legend = net_names + [f"spare {name}" for name in spare_names]
legend_width = max(len(name) for name in legend) * 14 + 36
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
fitted = round((width - legend_width) * area.height() / area.width())
height = int(os.environ.get("IMAGE_HEIGHT", str(max(400, (len(legend) + 2) * 24, min(1600, fitted)))))
scale = max(area.width() / (width - legend_width), area.height() / height)
picture = pya.DBox(area.left, area.center().y - height * scale / 2,
                   area.left + width * scale, area.center().y + height * scale / 2)
column = picture.right - legend_width * scale
top.shapes(layout.layer(1097, 0)).insert(pya.DBox(column, picture.bottom, picture.right, picture.top))
add_layer("1097/0@1", "#000000")
for row, name in enumerate(legend):
    position = pya.DPoint(column + 18 * scale, picture.top - (row + 1.5) * 24 * scale)
    top.shapes(layout.layer(1096 - row, 0)).insert(pya.DText(name, pya.DTrans(position), 16 * scale, 2))
    add_layer(f"{1096 - row}/0@1", colours.get(name, spare_colour), frame_width=1)

# PICTURE
view.max_hier()
view.save_image_with_options(os.environ["IMAGE_PNG"], width, height, 0, 0, 0, picture, False)
print(f"eco image: {len(net_names)} nets, {segments} segments, {via_count} vias, {len(spare_names)} spares "
      f"in {area.width():.1f} x {area.height():.1f} um, written to {os.environ['IMAGE_PNG']} "
      f"in {time.time() - started:.1f} s")
