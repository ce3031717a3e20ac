import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 5):
    sys.exit("usage: layout_picture.py DEF PNG [WIDTH HEIGHT]")
definition, picture = sys.argv[1], sys.argv[2]
try:
    width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (1200, 400)
except ValueError:
    sys.exit("layout_picture: WIDTH and HEIGHT must be whole numbers of pixels")

# READ
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.dbu = 0.001

# The technology maps special routing and via metal onto the signal layers.
# Both are moved to datatypes of their own, to keep the rails and the
# stacked supply vias out of the picture of the routing.
config.special_routing_suffix = ".SPECIAL"
config.via_geometry_suffix = ".VIA"
layer_map = config.layer_map.to_string()
for number, layer in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1):
    layer_map += f"\nM{number}.SPECIAL : {layer}/1\nM{number}.VIA : {layer}/2"
config.layer_map = db.LayerMap.from_string(layer_map)

layout = db.Layout()
try:
    layout.read(definition, options)
except RuntimeError as error:
    sys.exit(f"layout_picture: cannot read {definition}: {error}")
if layout.top_cell() is None:
    sys.exit(f"layout_picture: {definition} holds no design")
top = layout.top_cell()

# MACRO OUTLINES
macro_layer = layout.layer(1000, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.bbox())

# LAYERS
# Listed from the bottom of the drawing order up.
shown = [
    ("235/0", "#f0f0f0", 1, 1),   # cell outlines
    ("80/1", "#dcdcdc", 1, 1),    # M8 straps
    ("90/1", "#d4d4d4", 1, 1),    # M9 straps
    ("20/0", "#8db8ec", 0, 1),    # M2
    ("30/0", "#f5a08c", 0, 1),    # M3
    ("40/0", "#82c785", 0, 1),    # M4
    ("50/0", "#c39bd3", 0, 1),    # M5
    ("60/0", "#f2c14e", 0, 1),    # M6
    ("70/0", "#66cccc", 0, 1),    # M7
    ("1000/0", "#000000", 1, 2),  # macros
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for source, color, pattern, line in shown:
    node = lay.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# SAVE
die = top.dbbox()
view.zoom_box(die)
if os.path.exists(picture):
    os.remove(picture)
try:
    view.save_image_with_options(picture, width, height, 0, 2, 0, die, False)
except RuntimeError as error:
    sys.exit(f"layout_picture: cannot write {picture}: {error}")
if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
    sys.exit(f"layout_picture: {picture} was not written")
print(f"layout_picture: {picture} ({width} x {height} px, die {die.width():.1f} x {die.height():.1f} um)")
