import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("R", "L", "SL")
macros = ("fakeram7_128x64", "fakeram7_64x256", "fakeram7_64x28")

# the kit's technology file gives the layer map for LEF and DEF
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top_name = top.name

# cell abstracts give way to the kit's layouts
layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
drawn = set()
for path in layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts:
    layout.read(path, merge)

# every standard cell in use must come from the kit's layouts; the kit has none of the SRAMs,
# so they keep their LEF pins and obstructions
standard = set()
for path in lefs[1:1 + len(vts)]:
    with open(path) as lef:
        standard.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used = set(instance.cell.name for instance in top.each_inst())
missing = sorted(name for name in used if name in standard and name not in drawn)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
empty = sorted(name for name in used if name.startswith(macros))
if not empty:
    sys.exit("gds: no SRAM in the layout")

# the kit's cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
    layout.prune_cell(index, -1)
if len(layout.top_cells()) != 1:
    sys.exit("gds: more than one top cell")

layout.write(gds_file)
print(f"gds: {len(used & standard)} standard cells from the kit's layouts, abstracts kept for {', '.join(empty)}")
print(f"gds: wrote {gds_file}, top cell {top_name}")
