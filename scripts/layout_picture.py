import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py DEF PNG [WIDTH [LAYERS]]
if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py DEF PNG [WIDTH [LAYERS]]")
def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
shown_layers = sys.argv[4].split(",") if len(sys.argv) > 4 else None

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
]
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Only the layers named, such as the routing layers of a routed design, whose cells' threshold layers would
# otherwise cover the core.
if shown_layers:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        properties.visible = properties.source.split(" ")[0] in shown_layers
        view.set_layer_properties(layer, properties)
        layer.next()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width()) + 20
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.04))
view.save_image(png_file, width, height)
