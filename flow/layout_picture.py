# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Read the placed DEF with the kit's LEF views
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = sys.argv[1]
png_file = sys.argv[2]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
)]
lefdef.macro_resolution_mode = 1
print(f"Reading {def_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

# Save the picture
view.save_image(png_file, 900, 540)
print(f"Wrote {png_file}")
