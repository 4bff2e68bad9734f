# ============================================================================
# picture.py
# Changed top with its used spare cells marked
# ============================================================================

# Run as: klayout -zz -rd design=FINAL.def -rd lefs="A.lef B.lef" -rd cells=CELLS.txt \
#   -rd png=OUT.png -rd zoom_png=ZOOM.png -r picture.py
# CELLS.txt is the stage's table of used spares (gate, cell, island, pin, net).
import pya

GROUPS = [
    ("tiles",         0xc0c0c0, lambda name, cell: cell == "mbf_tile"),
    ("srams",         0x9aa8ff, lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("spare islands", 0x3050ff, lambda name, cell: name.startswith("spare_")),
    ("logic",         0xb0e0b0, lambda name, cell: True),
]
USED = len(GROUPS) + 1
WIRES = len(GROUPS) + 2
OUTLINE = len(GROUPS) + 3
MARK_UM = 40.0

used = set()
with open(cells) as table:
    next(table)
    for line in table:
        fields = line.split()
        if len(fields) >= 2:
            used.add(fields[1])
if not used:
    raise SystemExit(f"[ERROR] {cells} names no used spare")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_inst_names = True
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(design, options)
top = placed.top_cell()

picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("vryheid_mbf")
layers = {index: picture.layer(index, 0) for index in range(1, OUTLINE + 1)}
canvas.shapes(layers[OUTLINE]).insert(top.bbox())

# Cells by group, and a frame round each used spare
mark = int(MARK_UM / placed.dbu)
found = set()
for instance in top.each_inst():
    name = instance.property("name")
    cell = placed.cell(instance.cell_index).name
    if name is None or cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    for index, (_, _, member) in enumerate(GROUPS):
        if member(name, cell):
            canvas.shapes(layers[index + 1]).insert(instance.bbox())
            break
    if name in used:
        found.add(name)
        box = instance.bbox().enlarged(mark, mark)
        canvas.shapes(layers[USED]).insert(pya.Polygon(box).round_corners(0, mark, 32))
missing = used - found
if missing:
    raise SystemExit(f"[ERROR] used spares not in {design}: {sorted(missing)}")

# Wires of the nets that the change added
wires = 0
for layer_index in placed.layer_indexes():
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is not None and str(net).startswith("group_done_"):
            canvas.shapes(layers[WIRES]).insert(shape.polygon if not shape.is_box() else shape.box)
            wires += 1
if wires == 0:
    raise SystemExit(f"[ERROR] no wire of a group_done_ net in {design}")


def draw(path, box, width, height):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture.dup(), False)
    view.clear_layers()
    styles = [(label, color, 0) for label, color, _ in GROUPS]
    styles += [("used spares", 0xff0000, 1), ("new nets", 0xd000d0, 0), ("die", 0x000000, 1)]
    for index, (label, color, pattern) in enumerate(styles):
        props = pya.LayerPropertiesNode()
        props.source = f"{index + 1}/0"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        props.width = 2 if label in ("used spares", "new nets") else 1
        props.name = label
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    if box is None:
        view.zoom_fit()
    else:
        view.zoom_box(box)
    view.save_image(path, width, height)


draw(png, None, 2400, 640)

# Close view of the used islands and the logic they join
area = pya.Box()
for instance in top.each_inst():
    if instance.property("name") in used:
        area += instance.bbox()
area = area.enlarged(int(150 / placed.dbu), int(120 / placed.dbu))
draw(zoom_png, pya.DBox(area.left * placed.dbu, area.bottom * placed.dbu,
                            area.right * placed.dbu, area.top * placed.dbu), 2400, 900)
print(f"[INFO] {len(found)} used spares marked, {wires} wire shapes of new nets")
