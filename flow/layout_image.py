# Layout picture
# Run as: klayout -zz -r flow/layout_image.py -rd layout_def=DEF -rd image=PNG [-rd by_unit=1]

import collections
import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
by_unit = globals().get("by_unit", "0") not in ("", "0")

if not by_unit:
    # Read the DEF with the kit and macro LEFs
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] \
        + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_L_1x_*.lef"))) \
        + sorted(glob.glob(os.path.join(platform, "fake*.lef")))
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_pins = False
    config.produce_routing = False
    config.produce_via_geometry = False
    layout = pya.Layout()
    layout.read(layout_def, options)
    print(f"image: read {layout_def}")

    # Draw the outlines, the macros, the cells and the upper supply layers
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    shown = {"M4": 0xa0a0a0, "M8": 0x40a040, "M9": 0xc08000, "OUTLINE": 0x2040c0}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        name = properties.source.split("@")[0].split(" ")[0]
        colour = shown.get(name.split(".")[0]) if "." not in name else None
        properties.visible = colour is not None
        if colour is not None:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if name == "OUTLINE" else 5
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    view.save_image(image, 1400, 1000)
    print(f"image: wrote {image}")
    sys.exit(0)

# Check the DEF
if not os.path.isfile(layout_def):
    print(f"image: error: {layout_def} does not exist")
    sys.exit(1)

# Read the cell sizes from the kit and macro LEFs
sizes = {}
lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) \
    + sorted(glob.glob(os.path.join(platform, "fake*.lef")))
for lef_file in lef_files:
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
print(f"image: {len(sizes)} cell sizes from {len(lef_files)} LEFs")

# Read the placed cells and their nets from the DEF
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
names, masters, origins = [], [], []
nets = []
section = None
units_per_micron = 1000
die = None
in_net = False
with open(layout_def) as def_file:
    for line in def_file:
        words = line.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if section is None:
            if keyword in ("COMPONENTS", "NETS"):
                section = keyword
            elif keyword == "UNITS":
                units_per_micron = int(line.split()[3])
            elif keyword == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            continue
        if keyword == "END":
            section = None
            in_net = False
            continue
        if section == "COMPONENTS":
            match = placed.match(line)
            if match:
                names.append(match.group(1))
                masters.append(match.group(2))
                origins.append((int(match.group(3)), int(match.group(4)), match.group(5)))
            continue
        if keyword == "-":
            nets.append([])
            in_net = True
            line = words[1].partition(" ")[2]
        if in_net:
            head = re.split(r"[+;]", line, maxsplit=1)
            nets[-1].extend(pin.group(1) for pin in connection.finditer(head[0]) if pin.group(1) != "PIN")
            if len(head) > 1:
                in_net = False
if not names:
    print(f"image: error: {layout_def} has no placed cells in a COMPONENTS section")
    sys.exit(1)
if die is None:
    print(f"image: error: {layout_def} has no DIEAREA")
    sys.exit(1)
missing = sorted(set(master for master in masters if master not in sizes))
if missing:
    print(f"image: error: no LEF size for {', '.join(missing[:5])}")
    sys.exit(1)
print(f"image: read {len(names)} cells and {len(nets)} nets from {layout_def}")

# Sort the cells into units, flow cells and fillers
left_out = re.compile(r"(FILLER|DECAP|TAPCELL)", re.IGNORECASE)
flow_cell = re.compile(r"(clk|delaybuf|hold|input|output|tie|scan_lockup)", re.IGNORECASE)
OTHER = "other"
SPARE = "spare cells"
unit = [None] * len(names)
drawn = [True] * len(names)
macros = []
for index, (name, master) in enumerate(zip(names, masters)):
    if left_out.match(master):
        drawn[index] = False
    elif master.startswith("fake"):
        drawn[index] = False
        macros.append(index)
    elif name.startswith("spare_"):
        unit[index] = SPARE
    elif flow_cell.match(name) or master.upper().startswith("TIE"):
        unit[index] = OTHER
    elif re.match(r"[ug]_[^.]*\.", name):
        unit[index] = name.split(".", 1)[0].replace("\\", "")
named = sum(1 for value in unit if value not in (None, OTHER))

# Give unnamed logic the unit of its neighbours
# Synthesis flattens the design and names only the registers by hierarchy, so
# every other cell takes the unit that most of its net neighbours belong to.
# Nets above the fanout limit (clocks, resets, scan enable) are skipped
# because they cross units.
fanout_limit = 24
index_of = {name: index for index, name in enumerate(names)}
neighbours = [[] for _ in names]
for pins in nets:
    members = [index_of[pin] for pin in pins if pin in index_of and drawn[index_of[pin]]]
    if 1 < len(members) <= fanout_limit:
        for member in members:
            neighbours[member].append(members)
pending = set(index for index in range(len(names)) if drawn[index] and unit[index] is None)
frontier = set(pending)
rounds = 0
while frontier:
    found = {}
    for index in frontier:
        votes = collections.Counter()
        for members in neighbours[index]:
            for member in members:
                if unit[member] not in (None, OTHER):
                    votes[unit[member]] += 1
        if votes:
            found[index] = max(sorted(votes), key=votes.get)
    for index, value in found.items():
        unit[index] = value
    pending -= found.keys()
    frontier = set(member for index in found for members in neighbours[index] for member in members if member in pending)
    rounds += 1
for index in pending:
    unit[index] = OTHER
print(f"image: {named} cells by name, {sum(1 for value in unit if value not in (None, OTHER)) - named} "
      f"by net neighbours in {rounds} rounds, {sum(1 for value in unit if value == OTHER)} without a unit")

# Draw the cells, one layer per unit
order = [
    ("u_pix_in", 0x8c564b), ("u_phase_split", 0xff7f0e), ("u_row_store", 0xbcbd22), ("u_shift_est", 0x1f77b4),
    ("u_conf_unit", 0x9467bd), ("g_lane[0]", 0x2ca02c), ("g_lane[1]", 0x17becf), ("u_pass_sched", 0xd62728),
    ("u_field_band", 0x393b79), ("u_dep_out", 0xe377c2), ("u_cfg_sync", 0x637939), ("u_reg_port", 0xe7ba52),
]
spare = [0x843c39, 0x6b6ecf, 0x8ca252, 0xbd9e39, 0xad494a, 0xa55194, 0x5254a3, 0x9c9ede]
counts = collections.Counter(value for value in unit if value is not None)
colours = {value: colour for value, colour in order if value in counts}
for number, value in enumerate(sorted(value for value in counts if value not in colours and value not in (OTHER, SPARE))):
    colours[value] = spare[number % len(spare)]
legend = list(colours) + [OTHER] + ([SPARE] if SPARE in counts else [])
colours[OTHER] = 0xc8c8c8
colours[SPARE] = 0x000000
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("qpd_top")
layers = {value: layout.layer(number, 0, value) for number, value in enumerate(legend, start=1)}
for index, value in enumerate(unit):
    if value is None or not drawn[index]:
        continue
    x, y, orientation = origins[index]
    width, height = (round(size * units_per_micron) for size in sizes[masters[index]])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(layers[value]).insert(pya.Box(x, y, x + width, y + height))

# Draw the die, the macros with their names and the legend
# The stick font takes about 0.85 of the text size per character and 1.8 per
# line, and the names are sized with these to fit inside their macros.
glyph_width = 0.85
line_pitch = 1.8
outline_layer = layout.layer(100, 0, "outline")
macro_layer = layout.layer(101, 0, "macros")
text_layer = layout.layer(102, 0, "names")
top.shapes(outline_layer).insert(pya.Box(*die))
for index in macros:
    x, y, orientation = origins[index]
    width, height = (round(size * units_per_micron) for size in sizes[masters[index]])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(macro_layer).insert(pya.Box(x, y, x + width, y + height))
    rotated = height > 2 * width
    along, across = (height, width) if rotated else (width, height)
    label = names[index].replace("\\", "")
    parts = label.split(".")
    best = None
    for breaks in range(2 ** (len(parts) - 1)):
        lines = [parts[0]]
        for position, part in enumerate(parts[1:]):
            if breaks >> position & 1:
                lines.append(part)
            else:
                lines[-1] += "." + part
        size = min(0.9 * along / (glyph_width * max(len(line) for line in lines)),
                   0.8 * across / ((len(lines) - 1) * line_pitch + 1))
        if best is None or size > best[0]:
            best = (size, "\n".join(lines))
    rotation = pya.Trans.R90 if rotated else pya.Trans.R0
    text = pya.Text(best[1], pya.Trans(rotation, x + width // 2, y + height // 2))
    text.size = round(best[0])
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

step = (die[3] - die[1]) // (len(legend) + 1)
key = step // 2
text_size = (die[3] - die[1]) // 55
margin = (die[3] - die[1]) // 50
for row, value in enumerate(legend):
    x = die[2] + 2 * margin
    y = die[3] - (row + 1) * step
    top.shapes(layers[value]).insert(pya.Box(x, y, x + key, y + key))
    text = pya.Text(value, pya.Trans(x + key + text_size, y + key // 2))
    text.size = text_size
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
right = die[2] + 2 * margin + key + text_size + glyph_width * text_size * max(len(value) for value in legend)
frame = pya.DBox(die[0] - margin, die[1] - margin, right + margin, die[3] + margin) * layout.dbu
print(f"image: {len(macros)} macros, cells per unit: " + ", ".join(f"{value} {counts[value]}" for value in legend))

# Save the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
# Use font 2, the sans stick font, because the default font ignores the text size
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
styles = {f"{number}/0": value for number, value in enumerate(legend, start=1)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split("@")[0].split(" ")[-1]
    if name in styles:
        properties.fill_color = colours[styles[name]]
        properties.frame_color = colours[styles[name]]
        properties.dither_pattern = 0
    elif name == "101/0":
        properties.fill_color = 0xf4f4f4
        properties.frame_color = 0x202020
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.fill_color = 0x202020
        properties.frame_color = 0x202020
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_box(frame)
view.save_image(image, 1400, 1000)
print(f"image: wrote {image}")
