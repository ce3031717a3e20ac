import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

WINDOW, MARGIN = 10.0, 0.6
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

folder, top_name = os.path.abspath(sys.argv[1]), sys.argv[2]
layout = db.Layout()
layout.read(os.path.join(folder, "vps.gds"))
top = layout.cell(top_name)

# MACRO PINS
technology = db.Technology()
technology.load(os.path.join(PLATFORM, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in
                                   ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                    "fakeram_256x128.lef")]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
abstract = db.Layout()
abstract.read(os.path.join(folder, "vps.def"), options)
macro = abstract.cell("fakeram_256x128")
pins = db.Region()
for instance in abstract.cell(top_name).each_inst():
    if instance.cell_index == macro.cell_index():
        for info in abstract.layer_infos():
            if info.layer == 40:
                pins.insert(db.Region(macro.begin_shapes_rec(abstract.layer(info))).transformed(instance.cplx_trans))
pins = pins.transformed(db.ICplxTrans(abstract.dbu / layout.dbu))
top.shapes(layout.layer(40, 0)).insert(pins)
own = pins.sized(2)

# TAPS
# A window holds the taps within the latch-up distance of it, so that the
# rule sees the tap that serves each device.
taps = collections.defaultdict(db.Region)
search = top.begin_instances_rec()
search.targets = "TAPCELL*"
for found in search.each():
    placement = found.trans() * found.inst_trans()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in (1, 2, 7, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 110):
            continue
        shapes = found.inst_cell().begin_shapes_rec(index)
        taps[index].insert(db.Region(shapes).transformed(placement))

# DECK
# The deck's front-end rules take hours on the whole die in one piece, so
# every 10 um window is cut out with a margin and checked alone, four at a
# time. Markers on M4 inside a macro pin are the abstract's own.
deck_text = ElementTree.parse(os.path.join(PLATFORM, "drc/asap7.lydrc")).findtext("text")
deck_text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", deck_text, flags=re.M)
deck = os.path.join(folder, "windows", "deck.drc")
os.makedirs(os.path.dirname(deck), exist_ok=True)
with open(deck, "w") as file:
    file.write(deck_text)

# WINDOWS
outline = top.dbbox()
columns, lines = math.ceil(outline.width() / WINDOW), math.ceil(outline.height() / WINDOW)
jobs = []
for column in range(columns):
    for line in range(lines):
        window = db.DBox(outline.left + column * WINDOW, outline.bottom + line * WINDOW,
                         outline.left + (column + 1) * WINDOW, outline.bottom + (line + 1) * WINDOW)
        zone = window.enlarged(MARGIN).to_itype(layout.dbu)
        part = db.Layout()
        part.dbu = layout.dbu
        cell = part.create_cell(top_name)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype in (0, 251):
                shapes = cell.shapes(part.layer(info.layer, 0))
                shapes.insert(db.Region(top.begin_shapes_rec_touching(index, zone)))
                shapes.insert(taps[index] & db.Region(zone.enlarged(int(31 / layout.dbu))))
        path = os.path.join(folder, "windows", f"window_{column}_{line}.gds")
        part.write(path)
        jobs.append((path, window))


def run(job):
    path, window = job
    report = path.replace(".gds", ".lyrdb")
    subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=True)
    database = rdb.ReportDatabase("")
    database.load(report)
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().split(" :")[0].strip() or "M1.S.2"
        for value in item.each_value():
            box = (value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon()
                   else value.edge_pair().bbox() if value.is_edge_pair() else value.edge().bbox() if value.is_edge() else None)
            if box is None or not box.touches(window):
                continue
            if rule.startswith("M4.") and (db.Region(box.to_itype(layout.dbu).enlarged(1)) - own).is_empty():
                continue
            found.append((rule, box))
    return found


markers = collections.defaultdict(list)
with concurrent.futures.ThreadPoolExecutor(4) as pool:
    for found in pool.map(run, jobs):
        for rule, box in found:
            markers[rule].append(box)

with open(os.path.join(folder, "drc_markers.txt"), "w") as file:
    for rule in sorted(markers):
        for box in markers[rule]:
            file.write(f"{rule} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
print(f"{len(jobs)} windows")
for rule in sorted(markers):
    print(f"{rule} {len(markers[rule])}")
