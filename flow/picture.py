import os
import re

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

# a routed layout shows its signal wires on the upper layers and the SRAMs as filled boxes
routed = globals().get("routed", "0") == "1"
wire_colors = {"M5": 0xd02020, "M6": 0xe0a000, "M7": 0x20a0ff}

view = pya.LayoutView()
view.load_layout(def_in, options, True)
view.max_hier()

# SRAM boxes from the DEF's placement and the LEF's size, since the abstracts draw nothing on the wire layers
if routed:
    sizes = {}
    for macro in ("fakeram7_128x64", "fakeram7_64x256", "fakeram7_64x28"):
        with open(os.path.join(platform, f"{macro}.lef")) as lef:
            width, height = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read()).groups()
        sizes[macro] = (float(width), float(height))
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    macros = layout.layer(pya.LayerInfo(200, 0, "SRAM"))
    units = 1000.0
    placed = re.compile(r"^\s*-\s+\S+\s+(fakeram7_\w+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_in) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = placed.match(line)
            if found:
                macro, x, y, orientation = found.groups()
                width, height = sizes[macro]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                top.shapes(macros).insert(pya.DBox(left, bottom, left + width, bottom + height))
            elif line.startswith("END COMPONENTS"):
                break
    view.add_missing_layers()

# cells, macros and pins only: supply straps and wires hide the placement
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = properties.source.upper()
    name = source.split("@")[0].split()[0].strip("'")
    if routed:
        properties.visible = name in wire_colors or name.startswith("SRAM")
        if name in wire_colors:
            properties.fill_color = wire_colors[name]
            properties.frame_color = wire_colors[name]
            properties.dither_pattern = 1
        elif properties.visible:
            properties.fill_color = 0xffffff
            properties.frame_color = 0xffffff
            properties.dither_pattern = 1
    else:
        properties.visible = source.startswith(("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN"))
        if source.startswith("OUTLINE"):
            properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(png, 1200, 800)
