# GDS stream-out

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

# Read the routed DEF with the kit's layer map
# LEF files are named with absolute paths and not looked up beside the DEF, because a DEF read
# from another folder would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Empty the LEF abstracts, keeping the vias the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cell and SRAM layouts
for path in cells.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Copy the design's own tree into a clean layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Check that every cell has a layout
# The SRAM layouts hold some placeholder cells that are empty by design.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, for example {empty[:5]}")
if orphans:
    sys.exit(f"gds: {len(orphans)} cells are not placed, for example {orphans[:5]}")
print(f"gds: {result.cells()} cells, none empty")

result.write(out)
print(f"gds: wrote {out}")
