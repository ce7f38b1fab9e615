import re
import sys

import pya

# The LEF paths are given in full, since those of the .lyt count from the DEF's folder and a
# DEF read from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cells that the kit draws or that may stay empty keep only their names; vias keep their shapes
drawn = set()
for library in libraries.split():
    cells = pya.Layout()
    cells.read(library)
    drawn.update(cell.name for cell in cells.each_cell())
for cell in layout.each_cell():
    if cell.name in drawn or re.fullmatch(allow_empty, cell.name):
        cell.clear()

for library in libraries.split():
    layout.read(library)

# cells placed in the design but left without a layout
empty = set()
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty():
        empty.add(child.name)
refused = sorted(name for name in empty if not re.fullmatch(allow_empty, name))
for name in sorted(empty):
    print(f"gds: {name} has no layout" + ("" if name in refused else ", allowed"))
if refused:
    sys.exit(f"gds: {len(refused)} cells have no layout, such as {refused[0]}")

# only the design's own hierarchy goes out
keep = {top.cell_index()}
keep.update(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())

saving = pya.SaveLayoutOptions()
saving.format = "GDS2"
layout.write(output, saving)
print(f"gds: wrote {output} with {len(keep) - 1} cells under {top.name}")
