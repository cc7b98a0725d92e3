# Layout picture: klayout -zz -r flow/layout_image.py -rd def_file=X.def -rd png_file=X.png [-rd width=N]
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_128x64.lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Macros by their M4 obstruction, cells by threshold voltage, the M7 supply
# straps and the pins; signal shapes are noise at this scale
colours = {"M4.OBS": 0xa0a0a0, "RVTN.OBS": 0x2f5fb3, "LVTN.OBS": 0xe0902a,
           "SLVTN.OBS": 0xc0302a, "M7": 0x5aa05a, "M4.PIN": 0x202020}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    layer_name = node.source.split("@")[0].split(" ")[0]
    colour = colours.get(layer_name)
    node.visible = colour is not None
    if colour is not None:
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
image_width = int(width) if "width" in dir() else 2400
view.save_image(png_file, image_width, image_width * 3 // 10)
