# Layout picture
# Run as: klayout -zz -r flow/layout_image.py -rd layout_def=DEF -rd image=PNG

import glob
import os

import pya

# Read the DEF with the kit and macro LEFs
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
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
