import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, image = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]

# cell sizes from the views
lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x64")]
lefs += extra_lefs
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for master, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[master] = (float(width), float(height))

# placed components
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M)

# one layer a group: the first level of the instance name, macros apart
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
groups = {}
canvas.shapes(picture.layer(0, 0)).insert(db.DBox(*die))
for name, master, x, y, orient in components:
    if master.upper().startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith(("fake", "tseq_")):
        group = "macro"
    else:
        group = re.split(r"[./]", name.replace("\\", ""))[0] if re.search(r"[./]", name) else "top"
    groups.setdefault(group, len(groups) + 1)
    left, bottom = float(x) / units, float(y) / units
    canvas.shapes(picture.layer(groups[group], 0)).insert(db.DBox(left, bottom, left + width, bottom + height))

# colours
palette = [0xE6194B, 0x3CB44B, 0xFFE119, 0x4363D8, 0xF58231, 0x911EB4, 0x46F0F0, 0xF032E6, 0xBCF60C,
           0xFABEBE, 0x008080, 0xE6BEFF, 0x9A6324, 0xFFFAC8, 0x800000, 0xAAFFC3, 0x808000, 0xFFD8B1]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for group, layer in sorted(groups.items(), key=lambda item: item[0] != "macro"):
    properties = lay.LayerProperties()
    properties.source_layer = layer
    properties.source_datatype = 0
    colour = 0x303030 if group == "macro" else palette[layer % len(palette)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerProperties()
frame.source_layer = 0
frame.source_datatype = 0
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(image, 720, 576)
print("groups:", ", ".join(sorted(groups)))
