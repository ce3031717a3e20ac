import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
definition, picture = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# Cell outlines, macro pins and the supply straps, each in one colour
shown = {100: "#9a9a9a", 235: "#000000", 40: "#d62728", 50: "#1f77b4", 60: "#2ca02c", 90: "#9467bd"}
for node in view.each_layer():
    number = node.source_layer
    node.visible = number in shown
    if number in shown:
        node.fill_color = node.frame_color = int(shown[number][1:], 16)
        node.dither_pattern = 1 if number in (100, 235) else 5
view.zoom_fit()
view.save_image(picture, 900, 700)
