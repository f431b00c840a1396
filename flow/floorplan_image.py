import os
import re
from collections import deque

import pya

LANE_COLOURS = [0x4E79A7, 0x76B7B2, 0x59A14F, 0x9C755F, 0xFF9DA7]
OTHER_UNITS = [
    ("flattener", ("u_flattener.",), 0xF28E2B),
    ("renderer", ("u_renderer.",), 0xE15759),
    ("register interface", ("u_reg_if.", "u_reg_bridge_core."), 0xB07AA1),
    ("line control", ("u_line_ctl_",), 0xEDC948),
    ("clock tree", (), 0x7F7F7F),
    ("other cells", (), 0xC8C8C8),
]

MACRO_KINDS = {
    "RM_IHPSG13_1P_256x48_c2_bm_bist": "descriptor",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "chord bank",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "span buffer",
}
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
PORT_GROUPS = {"vid_": "video in", "key_": "key out", "reg_": "register port", "scan_": "scan"}

# synthesis flattened the logic and only registers keep their unit's name, so the other cells
# take the unit of the nearest named cell over signal nets. Nets with more pins than this (scan
# enable, shared ties) would join units and are not followed.
MAX_NET_PINS = 24

# cell sizes and outputs
sizes = {}
outputs = set()
for lef in os.environ["LEF_FILES"].split():
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.add((macro, pin))


def statements(path):
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("UNITS", "DIEAREA"):
                yield words[0], line, words
            elif section is None and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[:2] == ["END", section]:
                section = None
            elif section:
                yield section, line, words


# placed design
dbu = 1000
die = None
cells = {}
ports = {}
nets = []
for section, line, words in statements(os.environ["DEF_FILE"]):
    if section == "UNITS":
        dbu = int(words[3])
    elif section == "DIEAREA":
        corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        die = pya.Box(*corners[:4])
    elif section == "COMPONENTS" and words[0] == "-":
        name = words[1].replace("\\", "")
        master = words[2]
        where = words.index("(")
        x = int(words[where + 1])
        y = int(words[where + 2])
        width, height = sizes[master]
        if words[where + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, pya.Box(x, y, x + round(width * dbu), y + round(height * dbu)))
    elif section == "PINS":
        if words[0] == "-":
            port = words[1]
        if "PLACED" in words or "FIXED" in words:
            where = words.index("(")
            ports[port] = pya.Point(int(words[where + 1]), int(words[where + 2]))
    elif section == "NETS":
        if words[0] == "-":
            net = {"clock": False, "pins": []}
            nets.append(net)
            connections = True
        elif words[0] in ("+", "NEW"):
            connections = False
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            net["clock"] = True
        if connections:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split(" + ")[0]):
                if instance != "PIN":
                    net["pins"].append((instance.replace("\\", ""), pin))

# KLayout ends with status 0 on SystemExit, so errors are raised as RuntimeError
if die is None or not cells or not nets:
    raise RuntimeError("the DEF has no die area, components or nets")
if not any(master in MACRO_KINDS for master, _ in cells.values()):
    raise RuntimeError("the DEF has none of the SRAM macros")

# lanes as found, then the other units
lanes = sorted({int(lane) for lane in re.findall(r"^g_lane\[(\d+)\]\.", "\n".join(cells), re.MULTILINE)})
if not lanes or len(lanes) > len(LANE_COLOURS):
    raise RuntimeError(f"lanes {lanes} found, 1 to {len(LANE_COLOURS)} expected")
lane_units = [(f"lane {lane}", (f"g_lane[{lane}].",), colour) for lane, colour in zip(lanes, LANE_COLOURS)]
UNITS = lane_units + OTHER_UNITS
CLOCK_TREE = len(UNITS) - 2
OTHER = len(UNITS) - 1

# units by instance name, top-level hierarchy (reset synchronizers, crossings) to the others
unit_of = {}
physical = set()
for name, (master, box) in cells.items():
    if master.startswith(PHYSICAL):
        physical.add(name)
        continue
    for index, (_, prefixes, _) in enumerate(UNITS):
        if prefixes and name.startswith(prefixes):
            unit_of[name] = index
            break
    else:
        if "." in name:
            unit_of[name] = OTHER
found = set(unit_of.values())
for index, (label, prefixes, _) in enumerate(UNITS):
    if prefixes and index not in found:
        raise RuntimeError(f"no instance name starts with {' or '.join(prefixes)} ({label})")

# clock tree, drivers of clock nets
for net in nets:
    if net["clock"]:
        for name, pin in net["pins"]:
            if name not in unit_of and (cells[name][0], pin) in outputs:
                unit_of[name] = CLOCK_TREE

# remaining logic, nearest named cell over signal nets
neighbours = {}
for net in nets:
    if not net["clock"] and len(net["pins"]) <= MAX_NET_PINS:
        names = [name for name, _ in net["pins"]]
        for name in names:
            neighbours.setdefault(name, []).extend(names)
queue = deque(name for name, unit in unit_of.items() if unit < CLOCK_TREE)
while queue:
    name = queue.popleft()
    for neighbour in neighbours.get(name, ()):
        if neighbour not in unit_of and neighbour not in physical:
            unit_of[neighbour] = unit_of[name]
            queue.append(neighbour)

counts = [0] * len(UNITS)
for name in cells:
    if name not in physical:
        counts[unit_of.get(name, OTHER)] += 1
for (label, _, _), count in zip(UNITS, counts):
    print(f"{label}: {count} cells")

# scale, the labels are drawn in a font of fixed pixel size
image_width = 800
pixel = die.width() / (image_width - 20 - 110)
tick = round(8 * pixel)
line = round(17 * pixel)
gap = round(6 * pixel)
line_width = round(pixel)

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
colours = {}


def layer(colour):
    index = layout.layer(len(colours) + 1, 0)
    colours[index] = colour
    return index


def text(string, x, y, halign=pya.Text.HAlignLeft):
    label = pya.Text(string, pya.Trans(pya.Point(x, y)))
    label.halign = halign
    label.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(label)


def tint(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    return sum((255 - (255 - channel) // 4) << shift for channel, shift in zip(channels, (16, 8, 0)))


def outline(box):
    return pya.Region(box) - pya.Region(box.enlarged(-line_width, -line_width))


# layers in drawing order. The text layer takes the background colour, which hides the origin
# mark of every label.
unit_layers = [layer(colour) for _, _, colour in UNITS]
tint_layers = [layer(tint(colour)) for _, _, colour in UNITS]
line_layer = layer(0x404040)
pin_layer = layer(0x000000)
text_layer = layer(0xFFFFFF)

# cells and macros
for name, (master, box) in cells.items():
    if name not in physical and master not in MACRO_KINDS:
        top.shapes(unit_layers[unit_of.get(name, OTHER)]).insert(box)
for name, (master, box) in cells.items():
    if master in MACRO_KINDS:
        top.shapes(tint_layers[unit_of.get(name, OTHER)]).insert(box)
        top.shapes(line_layer).insert(outline(box))
        text(MACRO_KINDS[master], box.center().x, box.center().y, pya.Text.HAlignCenter)
top.shapes(line_layer).insert(outline(die))

# ports, the clock ports marked larger
near = round(2 * pixel)
spans = {}
clocks = 0
for port, point in ports.items():
    if point.x <= die.left + near:
        edge = "west"
        box = pya.Box(die.left - tick, point.y - line_width, die.left, point.y + line_width)
    elif point.x >= die.right - near:
        edge = "east"
        box = pya.Box(die.right, point.y - line_width, die.right + tick, point.y + line_width)
    elif point.y <= die.bottom + near:
        edge = "south"
        box = pya.Box(point.x - line_width, die.bottom - tick, point.x + line_width, die.bottom)
    elif point.y >= die.top - near:
        edge = "north"
        box = pya.Box(point.x - line_width, die.top, point.x + line_width, die.top + tick)
    else:
        continue
    top.shapes(pin_layer).insert(box)
    group = next((label for prefix, label in PORT_GROUPS.items() if port.startswith(prefix)), None)
    if group:
        spans.setdefault((edge, group), pya.Box())
        spans[(edge, group)] += box
    if port.startswith("clk_"):
        marker = box.enlarged(4 * line_width, 4 * line_width)
        top.shapes(pin_layer).insert(marker)
        if edge == "east":
            text(port, marker.right + gap, point.y)
        elif edge == "west":
            text(port, marker.left - gap, point.y, pya.Text.HAlignRight)
        elif edge == "south":
            text(port, marker.right + gap, die.bottom - line)
        else:
            text(port, marker.right + gap, die.top + line)
        clocks += 1
        print(f"{port} enters at the {edge} edge")
if clocks == 0 or not spans:
    raise RuntimeError("the DEF has no clock or signal ports on the die edge")

# port groups, a line further out than the clock names
east_line = 1
west_line = 1
for (edge, group), box in sorted(spans.items(), key=lambda item: -item[1].top):
    print(f"{group} at the {edge} edge")
    if edge == "north":
        text(group, box.center().x, die.top + 2 * line, pya.Text.HAlignCenter)
    elif edge == "south":
        text(group, box.center().x, die.bottom - 2 * line, pya.Text.HAlignCenter)
    elif edge == "east":
        text(group, die.right + tick + gap, die.top - east_line * line)
        east_line += 1
    else:
        text(group, die.left - tick - gap, die.top - west_line * line, pya.Text.HAlignRight)
        west_line += 1

# legend in rows below the die
area_right = die.right + round(100 * pixel)
swatch = round(11 * pixel)
x = die.left
y = die.bottom - 4 * line
for index, (label, _, _) in enumerate(UNITS):
    advance = swatch + gap + round((len(label) * 8 + 20) * pixel)
    if x + advance > area_right:
        x = die.left
        y -= line
    top.shapes(unit_layers[index]).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    text(label, x + swatch + gap, y)
    x += advance
scale = 500 * dbu
top.shapes(line_layer).insert(pya.Box(x, y - line_width, x + scale, y + line_width))
top.shapes(line_layer).insert(pya.Box(x, y - swatch // 2, x + line_width, y + swatch // 2))
top.shapes(line_layer).insert(pya.Box(x + scale - line_width, y - swatch // 2, x + scale, y + swatch // 2))
text("500 um", x + scale + gap, y)

# image
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "1")
for index, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

area = pya.DBox(
    (die.left - 20 * pixel) / dbu,
    (y - line) / dbu,
    (die.right + 110 * pixel) / dbu,
    (die.top + 3 * line + gap) / dbu,
)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(os.environ["IMAGE_FILE"], image_width, image_height, 0, 1, 0, area, False)
print(f"{os.environ['IMAGE_FILE']}: {image_width} x {image_height} pixels")
