import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
lef_folder = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeregfile_128x64.lef", "fakeregfile_32x46.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_folder + name for name in lef_names]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 580)
