import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()

# ROUTING LAYERS ONLY
# Cell layers fill the whole core at this scale, and the M8 and M9 supply
# mesh hides the rest, so M3 to M7 are shown.
colours = {30: 0x2e8b57, 40: 0x1f5fbf, 50: 0xe08a1e, 60: 0xc8283c, 70: 0x7a3fb0}
layout = view.cellview(0).layout()
for node in view.each_layer():
    index = node.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    node.visible = info is not None and info.layer in colours and info.datatype == 0
    if node.visible:
        node.fill_color = colours[info.layer]
        node.frame_color = colours[info.layer]
        node.dither_pattern = 0

bbox = layout.top_cell().dbbox()
height = int(width * bbox.height() / bbox.width())
view.zoom_box(bbox)
view.save_image(png, width, height)
print(f"picture: {png} {width} x {height}")
