"""Draws a placed or routed DEF to a small PNG with KLayout, for the README."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF VIEWS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
options.lefdef_config = config

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()

# The M1 and M2 rails and the M8 and M9 mesh hide the cells, so only the middle layers are shown.
hidden = ("M1", "M2", "V1", "V7", "M8", "V8", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name in hidden or properties.source_name.split(".")[0] in hidden:
        properties.visible = False
    layer.next()
view.zoom_fit()
view.save_image(png_path, 800, 730)
