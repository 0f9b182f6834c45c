import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{macro}.lef" for macro in ("fakeram7_128x64", "fakeram7_64x256", "fakeram7_64x28")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.special_routing_datatype = 5

view = pya.LayoutView()
view.load_layout(def_in, options, True)
view.max_hier()

# cells, macros and pins only: supply straps and wires hide the placement
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = properties.source.upper()
    properties.visible = source.startswith(("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN"))
    if source.startswith("OUTLINE"):
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(png, 1200, 800)
