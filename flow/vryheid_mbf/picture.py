# ============================================================================
# picture.py
# Placed top floorplan as a PNG picture
# ============================================================================

# Run as: klayout -zz -rd design=PLACED.def -rd lefs="A.lef B.lef" -rd png=OUT.png -r picture.py
import pya

GROUPS = [
    ("tiles",        0x808080, lambda name, cell: cell == "mbf_tile"),
    ("srams",        0x3050ff, lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("stations",     0xff9020, lambda name, cell: name.startswith("u_station")),
    ("output",       0xff3030, lambda name, cell: name.startswith("u_output")),
    ("port buffers", 0xffff00, lambda name, cell: name.startswith(("input", "output"))),
    ("other logic",  0x40d040, lambda name, cell: True),
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_inst_names = True
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(design, options)
top = placed.top_cell()

picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("vryheid_mbf")
layers = [picture.layer(index + 1, 0) for index in range(len(GROUPS) + 1)]
canvas.shapes(layers[-1]).insert(top.bbox())

for instance in top.each_inst():
    name = instance.property("name")
    cell = placed.cell(instance.cell_index).name
    if name is None or cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    for index, (_, _, member) in enumerate(GROUPS):
        if member(name, cell):
            canvas.shapes(layers[index]).insert(instance.bbox())
            break

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, (label, color, _) in enumerate(GROUPS):
    props = pya.LayerPropertiesNode()
    props.source = f"{index + 1}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.name = label
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = f"{len(GROUPS) + 1}/0"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2400, 640)
