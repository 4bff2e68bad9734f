# ============================================================================
# gds.py
# Stream of the routed top with the tile and kit layouts
# ============================================================================

# Run as: klayout -zz -rd design=final.def -rd lefs="..." -rd cells="..." \
#   -rd tile=TILE.gds -rd top=vryheid_mbf -rd out=final.gds -r gds.py
# Without tile, the stream keeps mbf_tile as an empty cell for the tile's own
# stream to fill (final_top.gds).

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

# Cells read from LEF hold only their outlines and pins, and are emptied for
# the real layouts. The router's via cells are kept under names of the top's
# own, because the tile's stream holds via cells of the same names.
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{top}_{cell.name}"
    else:
        cell.clear()

# ----------------------------------------------------------------------------
# Kit and tile layouts
# ----------------------------------------------------------------------------

def merge(path, root=None):
    """Copy the cells of a stream that the layout lacks or holds empty, and
    share every other cell by name. Both SRAM streams hold subcells of the
    same names, which a plain read would draw twice."""
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        # KLayout exits with status 0 on sys.exit with a message.
        print(f"[ERROR] {path} has a database unit of {source.dbu}, the top {layout.dbu}")
        sys.exit(1)
    if root is None:
        wanted = [cell.cell_index() for cell in source.each_cell()]
    else:
        wanted = [source.cell(root).cell_index(), *source.cell(root).called_cells()]

    mapped = {}
    copied = []
    for index in wanted:
        name = source.cell(index).name
        if layout.has_cell(name) and not layout.cell(name).is_empty():
            mapped[index] = layout.cell(name).cell_index()
            continue
        mapped[index] = layout.cell(name).cell_index() if layout.has_cell(name) else layout.add_cell(name)
        copied.append(index)

    for index in copied:
        original = source.cell(index)
        target = layout.cell(mapped[index])
        for layer, info in zip(source.layer_indexes(), source.layer_infos()):
            target.shapes(layout.layer(info)).insert(original.shapes(layer))
        for instance in original.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            target.insert(array)


for path in cells.split():
    merge(path)

tile = globals().get("tile", "")
if tile:
    merge(tile, "mbf_tile")

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# The SRAM layouts carry a few empty placeholder cells of their own.
errors = 0
for cell in streamed.each_cell():
    if cell.name == "mbf_tile" and not tile:
        continue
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
