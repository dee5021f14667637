# Clock-tree picture
# Run as: klayout -zz -r flow/tree_image.py -rd tree=DUMP -rd layout_def=DEF -rd image=PNG

import colorsys
import glob
import os
import sys

import pya


def fail(message):
    print(f"tree_image: {message}", file=sys.stderr)
    sys.exit(1)


# Check the inputs
for name in ("tree", "layout_def", "image"):
    if not globals().get(name):
        fail(f"{name} is not given (-rd {name}=...)")
for path in (tree, layout_def):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

# Read the tree dump
drivers = []
with open(tree) as dump:
    for number, line in enumerate(dump, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 5 or len(fields) % 2 == 0:
            fail(f"{tree} line {number} is not a driver line")
        name, kind, level = fields[0], fields[1], int(fields[2])
        values = [float(value) for value in fields[3:]]
        sinks = list(zip(values[2::2], values[3::2]))
        drivers.append((name, kind, level, values[0], values[1], sinks))
if not drivers:
    fail(f"{tree} holds no drivers")
print(f"tree_image: read {len(drivers)} drivers from {tree}")

# Read the DEF with the kit and macro LEFs
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_L_1x_*.lef"))) \
    + sorted(glob.glob(os.path.join(platform, "fake*.lef")))
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = "name"
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = False
config.produce_routing = False
config.produce_via_geometry = False
source = pya.Layout()
source.read(layout_def, options)
top = source.top_cell()
outline = source.find_layer("OUTLINE")
if outline is None or top.shapes(outline).is_empty():
    fail(f"{layout_def} has no die area")
die = pya.Region(top.shapes(outline)).bbox().to_dtype(source.dbu)
macros = []
for instance in top.each_inst():
    if instance.cell.name.startswith("fake"):
        macros.append((instance.property("name") or instance.cell.name, instance.dbbox()))
print(f"tree_image: read {layout_def}, die {die.width():.1f} x {die.height():.1f} um, {len(macros)} macros")

# Colour of a tree level, blue at the root to red at the leaves
top_level = max(level for _, _, level, _, _, _ in drivers)


def level_colour(level):
    hue = 240.0 * (1.0 - level / max(top_level, 1)) / 360.0
    red, green, blue = (int(255 * part) for part in colorsys.hsv_to_rgb(hue, 0.9, 0.85))
    return (red << 16) | (green << 8) | blue


# Drawing layers by name: number, index, fill, frame, dither pattern, line width
picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("clock_tree")
styles = {}


def layer(name, fill, frame=None, pattern=0, width=1):
    if name not in styles:
        number = len(styles) + 1
        styles[name] = (number, picture.layer(number, 0, name), fill, frame if frame is not None else fill, pattern, width)
    return cell.shapes(styles[name][1])


# Write text as polygons, so that its size follows the drawing
# The standard font has cells 0.6 um wide and letters 0.7 um high at unit size.
font = pya.TextGenerator.default_generator()


def text_width(text, height):
    return 0.6 / 0.7 * height * len(text)


def write(text, x, y, height, centred=False, upright=False):
    region = font.text(text, picture.dbu, height / 0.7)
    box = region.bbox()
    shift = pya.Trans(-box.center().x if centred else 0, -box.center().y)
    turn = pya.Trans(pya.Trans.R90 if upright else pya.Trans.R0, round(x / picture.dbu), round(y / picture.dbu))
    layer("names", 0x202020).insert(region.transformed(turn * shift))


# Draw the die and the macros with their names
text_size = 2.6
layer("die", 0x000000, pattern=1, width=2).insert(die)
for name, box in macros:
    layer("macros", 0xe8e8e8, 0x707070).insert(box)
    label = name.replace(".u_macro", "")
    length = max(box.height(), box.width())
    height = min(text_size, 0.9 * text_size * length / text_width(label, text_size))
    write(label, box.center().x, box.center().y, height, centred=True, upright=box.height() > box.width())


# Lighten a colour towards white
def tint(colour, share):
    parts = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    red, green, blue = (int(part + (255 - part) * share) for part in parts)
    return (red << 16) | (green << 8) | blue


# Draw a line from every driver to each of its sinks
# A sink at a driver's own location is taken to be that driver, so the net
# between two drivers is drawn thicker than a leaf net.
places = {(round(x, 3), round(y, 3)) for _, _, _, x, y, _ in drivers}
for name, kind, level, x, y, sinks in drivers:
    for sink_x, sink_y in sinks:
        edge = pya.DEdge(x, y, sink_x, sink_y)
        if (round(sink_x, 3), round(sink_y, 3)) in places:
            layer(f"tree {level}", level_colour(level), width=3).insert(edge)
        else:
            layer(f"leaf {level}", tint(level_colour(level), 0.45), width=1).insert(edge)

# Mark the drivers
marks = {
    "root": ("roots", 0xd00000, 3.0),
    "buffer": ("buffers", 0x202020, 0.9),
    "delay_buffer": ("delay buffers", 0x8a5a00, 0.9),
    "gate": ("clock gates", 0xd000d0, 1.6),
    "gate_copy": ("clock gates", 0xd000d0, 1.6),
}
roots = 0
for name, kind, level, x, y, sinks in drivers:
    title, colour, size = marks.get(kind, marks["buffer"])
    layer(title, colour).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    if kind == "root":
        offset = 3.0 if roots % 2 == 0 else -3.0 - text_width(name, text_size)
        write(name, x + offset, y - 3.5, text_size)
        roots += 1

# Draw the legend below the die
row = die.bottom - 7.0
step = min(12.0, (die.width() - 20.0) / (top_level + 1))
write("level", die.left, row, text_size)
for level in range(top_level + 1):
    left = die.left + 14.0 + level * step
    layer(f"tree {level}", level_colour(level), width=3).insert(pya.DEdge(left, row, left + step * 0.6, row))
    write(str(level), left + step * 0.3, row - 3.5, text_size, centred=True)
row -= 11.0
left = die.left
for title, colour, size in [marks["root"], marks["buffer"], marks["delay_buffer"], marks["gate"]]:
    layer(title, colour).insert(pya.DBox(left, row - size / 2, left + size, row + size / 2))
    write(title, left + size + 1.5, row, text_size)
    left += size + 7.0 + text_width(title, text_size)
layer("macros", 0xe8e8e8, 0x707070).insert(pya.DBox(left, row - 1.5, left + 5.0, row + 1.5))
write("macros", left + 6.5, row, text_size)
left += 11.5 + text_width("macros", text_size)
layer(f"tree {top_level // 2}", level_colour(top_level // 2), width=3).insert(pya.DEdge(left, row, left + 6.0, row))
write("between drivers", left + 7.5, row, text_size)
left += 12.5 + text_width("between drivers", text_size)
layer(f"leaf {top_level // 2}", tint(level_colour(top_level // 2), 0.45), width=1).insert(pya.DEdge(left, row, left + 6.0, row))
write("to registers and macros", left + 7.5, row, text_size)

# Render the picture
# Later layers in the list are drawn over earlier ones.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.max_hier()
order = ["macros", "die"] + [f"leaf {level}" for level in range(top_level + 1)] \
    + [f"tree {level}" for level in range(top_level + 1)] \
    + ["buffers", "delay buffers", "clock gates", "roots", "names"]
view.clear_layers()
for name in order:
    if name not in styles:
        continue
    number, _, fill, frame, pattern, width = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(die.left - 3.0, row - 6.0, die.right + 3.0, die.top + 3.0))
view.save_image(image, 1400, 1000)
print(f"tree_image: wrote {image}")
