import os
import re
import sys

import pya

# SETTINGS
# Given by klayout -rd: def_file, out_file, lef_files, gds_files, tech_file, black_boxes.
lefs = lef_files.split()
layouts = gds_files.split()
empty_allowed = [re.compile(name) for name in black_boxes.split()]

# The technology's LEF paths count from the DEF's folder, so every LEF is given by its full path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

# ROUTED DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name
top_index = layout.cell(top_name).cell_index()

# CELL LAYOUTS
# The DEF reader makes every cell from its LEF view. These are emptied, and the kit's and the
# blocks' own layouts fill them; the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts:
    layout.read(path)

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in result.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty():
        if any(pattern.fullmatch(cell.name) for pattern in empty_allowed):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1

result.write(out_file)
print(f"gds: wrote {out_file} with top cell {top_name}, {errors} errors")
sys.exit(1 if errors else 0)
