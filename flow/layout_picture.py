import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
spare_list = None
if "--spares" in arguments:
    at = arguments.index("--spares")
    spare_list = arguments[at + 1]
    del arguments[at:at + 2]
gds, image, width = arguments[0], arguments[1], int(arguments[2])
lef_files = arguments[3:]

# spare clusters from the spare list: the mean of each cluster's cell origins
clusters = {}
if spare_list:
    with open(spare_list) as rows:
        header = None
        for row in rows:
            if row.startswith("#") or not row.strip():
                continue
            fields = row.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            entry = dict(zip(header, fields))
            if entry["cluster"] not in ("", "-"):
                clusters.setdefault(entry["cluster"], []).append((float(entry["x_um"]), float(entry["y_um"])))
    if not clusters:
        raise SystemExit(f"layout_picture: {spare_list} lists no spare cluster")

# block sizes from the LEF views of the slice and the macros
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        content = lef.read()
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", content, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[macro] = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("bitmap-oversampling", "2")
view.load_layout(gds, 0)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
die = top.dbbox()


# every placed slice and macro, named by the instance name that the DEF reader keeps as property 1
def find_blocks(cell, trans):
    found = []
    for instance in cell.each_inst():
        child = instance.cell
        if child.name in sizes:
            placed = trans * instance.dcplx_trans
            found.append((placed * sizes[child.name], instance.property(1) or child.name))
            found += find_blocks(child, placed)
    return found


blocks = find_blocks(top, db.DCplxTrans())
if lef_files and not blocks:
    raise SystemExit(f"layout_picture: {gds} places none of the blocks in {' '.join(lef_files)}")

# signal metals first, so that the outlines and labels are drawn over them
# the rails on M1 and M2 and the straps from M6 up cover every row, so they are left out.
view.clear_layers()
outline = layout.layer(db.LayerInfo("picture_outline"))
plate = layout.layer(db.LayerInfo("picture_plate"))
label = layout.layer(db.LayerInfo("picture_label"))
marker = layout.layer(db.LayerInfo("picture_spares"))
layers = [(30, 0x3CB44B, 0, 0), (40, 0x4363D8, 0, 0), (50, 0xF58231, 0, 0),
          (outline, 0x000000, 1, 3), (plate, 0xFFFFFF, 0, 0), (label, 0x000000, 0, 0), (marker, 0xE6194B, 0, 1)]
for source, colour, pattern, line in layers:
    properties = lay.LayerProperties()
    if source in (outline, plate, label, marker):
        properties.source_layer_index = source
    else:
        properties.source_layer = source
        properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

# a margin of a few pixels keeps the die outline inside the picture
scale = (width - 8) / die.width()
frame = die.enlarged(4 / scale, 4 / scale)
top.shapes(outline).insert(die)
for box, name in blocks:
    top.shapes(outline).insert(box)

# spare clusters as squares of 6 pixels
for cells in clusters.values():
    x = sum(cell[0] for cell in cells) / len(cells)
    y = sum(cell[1] for cell in cells) / len(cells)
    top.shapes(marker).insert(db.DBox(x, y, x, y).enlarged(3 / scale, 3 / scale))

# labels, 10 pixels high whatever the width of the picture
font = db.TextGenerator.default_generator()
magnification = 10 / scale / font.dheight()
pitch = round(13 / scale / layout.dbu)
padding = 3 / scale


# u_slice2 reads SLICE 2 and u_log.u_bank_a.u_macro reads LOG BANK A
def words(name):
    result = []
    for part in name.split("."):
        part = re.sub(r"^u_", "", part)
        part = re.sub(r"([a-z])(\d+)$", r"\1_\2", part)
        if part != "macro":
            result += part.split("_")
    return result


def lettering(lines):
    region = db.Region()
    for row, line in enumerate(lines):
        glyphs = font.text(line, layout.dbu, magnification)
        region += glyphs.moved(-glyphs.bbox().center().x, -pitch * row)
    return region.moved(-region.bbox().center().x, -region.bbox().center().y)


# a label is wrapped to the width of its box, else turned to run up a tall box, else left out
for box, name in blocks:
    inner = box.enlarged(-3 / scale, -3 / scale)
    lines = []
    for word in words(name):
        joined = f"{lines[-1]} {word}" if lines else word
        if lines and lettering([joined]).bbox().width() * layout.dbu + 2 * padding <= inner.width():
            lines[-1] = joined
        else:
            lines.append(word)
    for shape in (lettering(lines), lettering([" ".join(lines)]).transformed(db.ICplxTrans.R90)):
        backing = shape.bbox().to_dtype(layout.dbu).moved(box.center() - db.DPoint()).enlarged(padding, padding)
        inside = inner.contains(backing.p1) and inner.contains(backing.p2)
        crossed = [other for other, _ in blocks
                   if other.overlaps(backing) and not (other.contains(box.p1) and other.contains(box.p2))]
        if inside and not crossed:
            top.shapes(plate).insert(backing)
            top.shapes(label).insert(shape.moved(round(box.center().x / layout.dbu), round(box.center().y / layout.dbu)))
            break
    else:
        print(f"layout_picture: {name} is left without a label, it does not fit its box")

view.zoom_box(frame)
view.save_image(image, width, round(width * frame.height() / frame.width()))
