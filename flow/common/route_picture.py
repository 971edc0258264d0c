# ==========================================================================
# route_picture.py -- small picture of a routed level's GDS
# ==========================================================================
# klayout -zz -r route_picture.py with GDS, LYP and PNG set. Shows the
# routing layers M2 to M6 and the cell outlines, without fill.

import os

import klayout.lay as lay

shown = {"M2", "M3", "M4", "M5", "M6", "V5"}

view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LYP"])
view.max_hier()

node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    words = properties.name.split()
    properties.visible = len(words) == 5 and words[3] in shown and words[4] == "drawing"
    node.next()

view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "300")), int(os.environ.get("HEIGHT", "600")))
