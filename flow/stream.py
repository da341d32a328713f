# GDS of the final database: routing from the DEF, cells from the kit's GDS
import os
import re
import sys
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map

# The technology file names its LEF relative to the flow's own folder, which
# would drop every via with only a warning, so the LEFs are given here in full
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Every cell but the top and its vias is refilled from the cell GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The SRAM macros have no layout in the kit and stay empty, as black boxes
black_boxes = re.compile(os.environ["BLACK_BOXES"])
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.name != design:
        if black_boxes.fullmatch(cell.name):
            print(f"{cell.name}: no layout, kept as a black box")
        else:
            print(f"error: {cell.name} has no layout in any GDS file")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

final.write(gds_file)
