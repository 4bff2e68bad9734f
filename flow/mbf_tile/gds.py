# ============================================================================
# gds.py
# Stream of the routed tile with the kit's cell layouts
# ============================================================================

import os
import sys

import pya

kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")

technology = pya.Technology()
technology.load(os.path.join(kit_tech, "sg13g2.lyt"))

# The LEF paths are made absolute. The technology file would take them from
# the DEF's folder and silently drop every via that it cannot find there.
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit_tech, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(design, options)

top_index = layout.cell(top).cell_index()

# Cells read from LEF hold only their outlines and pins. They are emptied so
# that the kit's layouts fill them, and the router's vias are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for path in cells.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# The SRAM layouts carry a few empty placeholder cells of their own.
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed in {top}")
        errors += 1

# Without time stamps, equal layouts give equal streams
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(out, options)
print(f"[INFO] wrote {out}, {streamed.cells()} cells")
sys.exit(1 if errors else 0)
