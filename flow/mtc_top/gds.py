# GDS of mtc_top: the final DEF with the cells' own layouts in place of their LEF abstracts
# (KLayout, -rd def_file, lyt, lefs, cells, empty and out)

import os
import re
import sys

import pya

# every placed master needs a layout, but those that may stay empty (the kit's SRAM has none)
loaded = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    loaded.update(cell.name for cell in library.each_cell())
with open(def_file) as stream:
    text = stream.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
missing = sorted(m for m in masters if m not in loaded and not re.fullmatch(empty, m))
if missing:
    sys.exit(f"no layout for: {' '.join(missing)}")

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The reader takes relative paths from the DEF's folder, and a LEF it can't find only gives
# a dummy macro with a warning, so every path goes in absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in cells.split()]
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for cell in layout.each_cell():
    if re.fullmatch(empty, cell.name):
        cell.clear()

# a hardened block must come out drawn, not as the reader's dummy
for name in masters:
    cell = layout.cell(name)
    if cell is not None and not re.fullmatch(empty, name) and cell.bbox().empty():
        sys.exit(f"{name} has no shapes in the merged layout")

layout.write(out)
print(f"wrote {out}: {len(masters)} masters, top {top.name}")
