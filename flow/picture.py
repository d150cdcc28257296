# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
wires = "--wires" in sys.argv[3:]
kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

# read the placed design with the kit's abstracts
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + name for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
]]
lefdef.macro_resolution_mode = 1
# the supply grid would hide the signal wires, so it is left out of a routed picture
lefdef.produce_special_routing = not wires
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef
view = lay.LayoutView()
view.load_layout(definition, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# mark each block pin with a square large enough to see
# A pin is a fraction of a pixel at this scale, so it gets a 1.2 um marker.
markers = layout.layer(db.LayerInfo(100, 0, "PINS"))
size = int(0.6 / layout.dbu)
for name in ["M4.PIN", "M5.PIN"]:
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        center = shape.bbox().center()
        top.shapes(markers).insert(db.Box(center.x - size, center.y - size, center.x + size, center.y + size))
view.add_missing_layers()

# show cell outlines, SRAMs, channels and pins
styles = {
    "OUTLINE": (0x9a9a9a, 0xffffff, 1),
    "M4.OBS": (0x2050b0, 0x3060c0, 0),
    "PLACEMENT_BLK": (0xe09020, 0xf0a030, 5),
    "PINS": (0xc01010, 0xd02020, 0),
}
# show the signal wires of a routed layout instead of the cell outlines, which with the fill
# would cover the whole core; lower layers lightest
if wires:
    del styles["OUTLINE"]
    for name, color in [("M2", 0xc8d8ec), ("M3", 0xb8dcb8), ("M4", 0x90b0e0), ("M5", 0x80c080),
                        ("M6", 0x5070c0), ("M7", 0x308030)]:
        styles[name] = (color, color, 1)
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    if name in styles:
        node.frame_color, node.fill_color, node.dither_pattern = styles[name]
        node.visible = True
    else:
        node.visible = False
    nodes.next()

# write the picture
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1000)
print(f"picture: {picture} from {definition}")
