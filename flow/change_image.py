# Picture of a metal-only change
# Run as: klayout -zz -r flow/change_image.py -rd layout_def=DEF -rd edits=6_eco_edit.tcl -rd image=PNG

import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
margin = 4.0

# Read the used spares and touched nets that the edit session wrote
for path in (layout_def, edits):
    if not os.path.isfile(path):
        print(f"change_image: error: {path} does not exist")
        sys.exit(1)
lists = {}
with open(edits) as text:
    for line in text:
        match = re.match(r"set (touched_nets|used_spares) (.*)$", line.strip())
        if match:
            words = re.findall(r"\{([^{}]*)\}|(\S+)", match.group(2).strip()[1:-1])
            lists[match.group(1)] = {(braced or plain).replace("\\", "") for braced, plain in words}
for key in ("touched_nets", "used_spares"):
    if not lists.get(key):
        print(f"change_image: error: {edits} lists no {key}")
        sys.exit(1)
used = lists["used_spares"]
touched = lists["touched_nets"]
print(f"change_image: {len(used)} used spares and {len(touched)} touched nets")

# Read the cell sizes and the routing widths
sizes = {}
for lef_file in sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_L_1x_*.lef"))):
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
widths = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}

# Read the cells and the touched nets' wiring from the DEF
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
cells = []
segments = []
section = None
net = None
layer = None
with open(layout_def) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            match = placed.match(line)
            if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                cells.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)) / 1000,
                              int(match.group(4)) / 1000))
            continue
        if words[0] == "-":
            net = words[1].replace("\\", "")
            layer = None
        if net not in touched:
            continue
        for keyword in ("ROUTED", "NEW", "FIXED"):
            if keyword in words:
                layer = words[words.index(keyword) + 1]
        points = []
        route = re.sub(r"RECT\s*\([^)]*\)", "", line)
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", route):
            last = points[-1] if points else (None, None)
            points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
        if layer in widths and len(points) >= 2:
            for start, end in zip(points, points[1:]):
                segments.append((layer, start, end))
print(f"change_image: {len(cells)} cells, {len(segments)} wire segments of touched nets")

# Frame the used spares
boxes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for name, master, x, y in cells
         if name in used and master in sizes]
if not boxes:
    print("change_image: error: no used spare was found in the DEF")
    sys.exit(1)
window = pya.DBox(min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                  max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)

# Draw the cells, the spares and the wiring
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
layers = {
    "cell": (layout.layer(1, 0), 0xc8c8c8, 0),
    "spare": (layout.layer(2, 0), 0x000000, 0),
    "used": (layout.layer(3, 0), 0xd02020, 1),
}
colours = {"M2": 0x2060ff, "M3": 0x20a040, "M4": 0xe08000, "M5": 0x9040c0, "M6": 0x00a0a0, "M7": 0x806000}
for index, name in enumerate(widths):
    layers[name] = (layout.layer(10 + index, 0), colours[name], 1)
for name, master, x, y in cells:
    if master not in sizes:
        continue
    box = pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1])
    if not box.overlaps(window):
        continue
    kind = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
    top.shapes(layers[kind][0]).insert(box)
for name, (x0, y0), (x1, y1) in segments:
    half = widths[name] / 2
    box = pya.DBox(min(x0, x1) / 1000 - half, min(y0, y1) / 1000 - half,
                   max(x0, x1) / 1000 + half, max(y0, y1) / 1000 + half)
    top.shapes(layers[name][0]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for name, (index, colour, filled) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(window)
view.save_image(image, 1400, int(1400 * window.height() / window.width()))
print(f"change_image: wrote {image}, window {window}")
