# Draws the routed layout as a PNG, cells as boxes by kind and the signal wiring of M2 to M7 over them:
#   klayout -zz -r scripts/routed_picture.py -rd def=6_final.def -rd tech=klayout.lyt -rd out=routed.png
import os
import re
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The cells' LEFs carry FOREIGN, which would leave them empty without their GDS, so LEF geometry is forced.
config = options.lefdef_config
config.macro_resolution_mode = 1
options.lefdef_config = config
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# CELL KINDS
kinds = [
    ("macro", 0x404040, lambda name: name.startswith("fakeram")),
    ("clock", 0xd62728, lambda name: name.startswith("ICG")),
    ("register", 0x1f77b4, lambda name: name.startswith("SDF") or name.startswith("DFF")),
    ("logic", 0xb0d8a0, lambda name: not re.match(r"(TAPCELL|FILLER|DECAP|VIA|via)", name)),
]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {kind: picture.layer(number + 1, 0) for number, (kind, colour, test) in enumerate(kinds)}
for instance in top.each_inst():
    for kind, colour, test in kinds:
        if test(instance.cell.name):
            canvas.shapes(layers[kind]).insert(instance.bbox())
            break

# SIGNAL WIRING
# Routing of the nets is on datatype 0 of M2 to M7. The grid's rails and straps are special wiring on the same
# layers, so shapes as wide as a strap or as long as a row segment are left out.
wire_colours = {20: 0x9467bd, 30: 0x8c564b, 40: 0xe377c2, 50: 0x7f7f7f, 60: 0xbcbd22, 70: 0x17becf}
strap = int(0.1 / source.dbu)
rail = int(60.0 / source.dbu)
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.datatype != 0 or info.layer not in wire_colours:
        continue
    target = picture.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if min(box.width(), box.height()) < strap and max(box.width(), box.height()) < rail:
            canvas.shapes(target).insert(box)
outline = picture.layer(100, 0)
canvas.shapes(outline).insert(top.bbox())

# VIEW
# The view reads layouts from files only, so the picture goes through a scratch file next to the PNG.
scratch = out + ".oas"
picture.write(scratch)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
os.remove(scratch)
view.max_hier()
view.clear_layers()
entries = [(picture.get_info(layers[kind]).layer, colour, 0) for kind, colour, test in kinds]
entries += [(number, colour, 1) for number, colour in sorted(wire_colours.items())]
entries.append((100, 0x000000, 1))
for number, colour, pattern in entries:
    properties = pya.LayerProperties()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, int(globals().get("width", "900")), int(globals().get("height", "700")))
