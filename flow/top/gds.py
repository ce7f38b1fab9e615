import os
import sys

import pya

# inputs from klayout -rd: design_def, lefs, gds, layers (the kit's .lyt) and out
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
# The LEF paths are made absolute: the reader takes a relative one from the DEF's folder
# and, not finding it there, places the partitions as empty cells without their size,
# so that every mirrored one lands off its place with only a warning.
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cells()[0]

# Cells drawn from LEF are emptied so that the GDS of the kit and of the
# partition take their place; only the router's vias stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds.split():
    layout.read(name)

# The register-file and SRAM macros have no layout, so they stay empty boxes.
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

assembled = pya.Layout()
assembled.dbu = layout.dbu
assembled.create_cell(top.name).copy_tree(top)
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
assembled.write(out, writer)
