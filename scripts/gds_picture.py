# klayout -zz -r scripts/gds_picture.py -rd gds=GDS -rd png=PNG [-rd width=1600]
# The streamed layout, drawn by KLayout: the routing layers M2 to M7 (GDS layers
# 20, 30, 40, 50, 60, 70 of the kit's map) in their own colours, top cell
# expanded to the leaves; base layers, M1 and vias are hidden.
import sys

import pya

width = int(globals().get("width", "1600"))
view = pya.LayoutView()
index = view.load_layout(gds, True)  # noqa: F821
layout = view.cellview(index).layout()
top = layout.top_cell()
if top is None:
    sys.exit("gds_picture: no top cell")
colours = {20: 0x3060ff, 30: 0x20a020, 40: 0xe08000, 50: 0xc02020, 60: 0x9040c0, 70: 0x00a0a0}
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    visible = node.source_layer in colours
    node.visible = visible
    if visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 0
        shown += 1
    view.set_layer_properties(iterator, node)
    iterator.next()
if not shown:
    sys.exit("gds_picture: none of M2 to M7 found")
box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.max_hier()
view.zoom_box(box)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, width, height)  # noqa: F821
print(f"gds_picture: wrote {png} ({width} x {height}) of {top.name}")  # noqa: F821
