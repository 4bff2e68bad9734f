# ============================================================================
# flat_picture.py
# Flat routed die with the tile layout as a PNG
# ============================================================================

# Run as: klayout -zz -rd gds=final.gds -rd png=final_flat.png [-rd width=1200] \
#   -r flat_picture.py

import os
import sys

import pya

# Kit layer numbers (sg13g2.lyp), listed bottom to top
# name          layer      fill      pattern
LAYERS = [
    ("Metal1",     (8, 0),    0x23354F, 0),
    ("Activ",      (1, 0),    0x3FAE49, 0),
    ("SRAM",       (25, 0),   0x7A62D9, 0),
    ("TopMetal1",  (126, 0),  0x8C7B55, 0),
    ("TopMetal2",  (134, 0),  0xC0661A, 0),
    ("prBoundary", (189, 4),  0xFFFFFF, 1),
]


# KLayout ends with status 0 on sys.exit() with a message, so the status is
# given as a number.
def fail(message):
    print(f"[ERROR] {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

if not os.path.isfile(gds):
    fail(f"{gds} does not exist")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} holds {len(tops)} top cells, expected one")
top = tops[0]
if top.bbox().empty():
    fail(f"top cell {top.name} in {gds} is empty")

# The top-alone stream keeps mbf_tile empty, which would show as a hole.
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.bbox().empty():
        fail(f"{child.name} in {gds} has no layout, the stream is not flat")

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.show_layout(layout, False)

# Every standard cell and SRAM carries a boundary of its own, so only the
# die's is drawn.
view.clear_layers()
for name, (number, datatype), color, pattern in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/{datatype}"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    if name == "prBoundary":
        props.upper_hier_level = 1
    view.insert_layer(view.end_layers(), props)

# Filler cells carry Activ and poly of their own, so they are hidden to set
# the placed logic apart from the empty rows.
for cell in layout.each_cell():
    if cell.name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        view.hide_cell(cell.cell_index(), 0)

view.max_hier()

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

width = globals().get("width", "1200")
if not width.isdigit() or int(width) < 100:
    fail(f"width {width} is not a whole number of at least 100 pixels")
width = int(width)

# A margin of 0.4% keeps the die boundary inside the picture.
die = top.dbbox()
margin = die.width() * 0.004
frame = die.enlarged(margin, margin)
height = round(width * frame.height() / frame.width())

view.save_image_with_options(png, width, height, 0, 3, 0, frame, False)
print(f"[INFO] wrote {png}, {width} x {height} pixels, {top.name} {die.width():.0f} x {die.height():.0f} um")
