# ============================================================================
# gds_check.py
# Read-back of the streams and XOR of the assembled top
# ============================================================================

# Run as: klayout -b -rd flat=FLAT.gds -rd top_alone=TOP.gds -rd tile=TILE.gds \
#   -rd lef=mbf_tile.lef -r gds_check.py

import os
import re
import sys

import pya

top_name = "vryheid_mbf"
tile_name = "mbf_tile"
tile_count = 4

errors = []


def fail(message):
    print(f"[ERROR] {message}")
    errors.append(message)


def read(path, layout=None):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    if layout is None:
        layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
        return None
    return layout


def placeholder(cell):
    return cell.name.startswith("RM_IHPSG13_1P_BITKIT")


def check_cells(layout, label, top, hollow=()):
    """One top cell of the expected name, and layout in every cell but the
    SRAM placeholders and the cells named in hollow."""
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{label} has the top cells {tops}, expected {top} alone")
    for cell in layout.each_cell():
        if cell.name in hollow:
            if not cell.is_empty():
                fail(f"{label} holds geometry in {cell.name}, which must be an empty reference")
        elif cell.is_empty() and not placeholder(cell):
            fail(f"{label} has no layout in cell {cell.name}")


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

flat_layout = read(flat)
top_layout = read(top_alone)
tile_layout = read(tile)

if flat_layout is not None:
    check_cells(flat_layout, "flat stream", top_name)
if tile_layout is not None:
    check_cells(tile_layout, "tile stream", tile_name)
if top_layout is not None:
    check_cells(top_layout, "top-alone stream", top_name, hollow=[tile_name])
    if not top_layout.has_cell(tile_name):
        fail(f"top-alone stream has no cell {tile_name}")
    else:
        placed = top_layout.cell(tile_name).each_parent_inst()
        count = sum(parent.inst().size() for parent in placed)
        if count != tile_count:
            fail(f"top-alone stream places {tile_name} {count} times, expected {tile_count}")

if errors:
    sys.exit(1)

units = {flat_layout.dbu, top_layout.dbu, tile_layout.dbu}
if len(units) != 1:
    fail(f"database units differ: {sorted(units)}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Tile outline against its abstract
# ----------------------------------------------------------------------------

# The outline is the DIEAREA layer (189/4) that the stream took from the DEF.
if not os.path.isfile(lef):
    fail(f"{lef} is missing")
else:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(lef).read(), re.M)
    outline = pya.Region(tile_layout.cell(tile_name).begin_shapes_rec(tile_layout.layer(189, 4)))
    box = outline.bbox()
    if size is None:
        fail(f"{lef} gives no SIZE")
    elif outline.is_empty() or (box.width(), box.height()) != (
        round(float(size.group(1)) / tile_layout.dbu),
        round(float(size.group(2)) / tile_layout.dbu),
    ):
        fail(f"tile outline {box} differs from the abstract's size {size.group(1)} x {size.group(2)} um")
    else:
        print(f"[INFO] tile outline {box.width() * tile_layout.dbu} x {box.height() * tile_layout.dbu} um, as in the abstract")

# ----------------------------------------------------------------------------
# Assembly
# ----------------------------------------------------------------------------

# The tile stream is read into the top-alone layout as an integrator would
# stream it in. Cells of the same name add up, so a kit cell that differs
# between the two streams shows in the XOR instead of being hidden. The two
# SRAM layouts share cell names but not the names of their via cells, so the
# assembled stream holds a few more cells than the flat one.
assembled = read(top_alone)
read(tile, assembled)
if errors:
    sys.exit(1)
check_cells(assembled, "assembled stream", top_name)

# ----------------------------------------------------------------------------
# XOR on every layer
# ----------------------------------------------------------------------------

# Deep regions keep the hierarchy, because the flat top holds about 190
# million shapes.
store = pya.DeepShapeStore()
store.threads = int(os.environ.get("HANDOFF_THREADS", "3"))

assembled_top = assembled.cell(top_name)
flat_top = flat_layout.cell(top_name)
layers = sorted(
    {(info.layer, info.datatype) for info in assembled.layer_infos()}
    | {(info.layer, info.datatype) for info in flat_layout.layer_infos()}
)


# Labels are compared cell by cell, because the SRAM bit cells alone carry
# about 25 million of them when flattened. The XOR places every cell.
def texts(layout, cell):
    found = {}
    for index in [cell.cell_index(), *cell.called_cells()]:
        child = layout.cell(index)
        for layer, info in zip(layout.layer_indexes(), layout.layer_infos()):
            for shape in child.shapes(layer).each(pya.Shapes.STexts):
                text = shape.text
                found.setdefault((info.layer, info.datatype), set()).add((child.name, text.string, text.x, text.y))
    return found


def region(layout, cell, number, datatype):
    return pya.Region(cell.begin_shapes_rec(layout.layer(number, datatype)), store)


assembled_texts = texts(assembled, assembled_top)
flat_texts = texts(flat_layout, flat_top)

print(f"{'layer':<8} {'xor':>8} {'texts':>8}")
differing = 0
for number, datatype in layers:
    difference = region(assembled, assembled_top, number, datatype) ^ region(flat_layout, flat_top, number, datatype)
    polygons = difference.count()
    mismatched = len(assembled_texts.get((number, datatype), set()) ^ flat_texts.get((number, datatype), set()))
    print(f"{f'{number}/{datatype}':<8} {polygons:>8} {mismatched:>8}", flush=True)
    if polygons or mismatched:
        differing += 1
        fail(f"layer {number}/{datatype}: {polygons} XOR polygons, {mismatched} texts differ")

print(f"[INFO] {len(layers)} layers compared, {differing} differ")
sys.exit(1 if errors else 0)
