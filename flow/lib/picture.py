# ----------------------------------------------------------------------------
# picture.py    Layout picture of a DEF, for klayout -zz
# ----------------------------------------------------------------------------

import glob
import os

import klayout.db as db
import klayout.lay as lay

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    + [os.path.join(lef_dir, name + ".lef") for name in
       ("fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1200, 1200)
