# GDS of a routed level: its DEF with the kit's cell layouts (klayout -zz -rd layout_def=.. -rd top=.. -rd gds=..)

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_lefs = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
cell_gds = [f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# The technology file names its LEF relative to the DEF's folder, so the LEFs are given here
# by their full paths. Without them the vias of the DEF come out empty.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", name) for name in cell_lefs]

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(top)
if top is None:
    sys.exit(f"stream: no top cell in {layout_def}")

# cells come from the kit's layouts, vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_gds:
    layout.read(os.path.join(platform, "gds", name))

# The DRC deck reads metal on datatype 0 only, so the block's pins are drawn there too.
for number in range(1, 10):
    metal = 19 if number == 1 else 20 if number == 2 else 10 * number
    pins = layout.find_layer(metal, 251)
    if pins is not None and pins >= 0:
        top.shapes(layout.layer(metal, 0)).insert(top.shapes(pins))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("VIA")]
loose = [cell.name for cell in result.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
if empty or loose:
    sys.exit(f"stream: cells without layout {empty[:5]}, cells outside the top {loose[:5]}")

result.write(gds)
print(f"stream: {gds} with {sum(1 for _ in result.each_cell())} cells")
