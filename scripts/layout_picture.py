import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_256x34.lef",
]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()

# The grid, the rails, the implants and the cells' obstructions cover
# everything below them, so the picture shows only the signal layers M3 to M7
# and the SRAM outlines.
shown = ("M3", "M4", "M5", "M6", "M7", "V3", "V4", "V5", "V6")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0].split(".")
    if name[0] not in shown or name[-1] in ("OBS", "BLK"):
        properties.visible = False
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(sys.argv[2], 900, 680)
