import csv
import sys

import klayout.db as db
import klayout.lay as lay

table, outline, image = sys.argv[1:4]
TILE = 2.0
STEPS = 8
PALETTE = [0x30123B, 0x4454C4, 0x2C91F7, 0x1BD0D5, 0x62FC6B, 0xD2E935, 0xFE9B2D, 0xDB3A07]

# the rail and load with the top's largest drop, as the document names it
with open(table) as lines:
    rows = list(csv.DictReader(lines, delimiter="\t"))
if not rows:
    sys.exit(f"ir picture: {table} holds no drop")
shown = max(rows, key=lambda row: float(row["worst_mv"]))
rail = float(shown["supply_v"]) if shown["net"] == "VDD" else 0.0

# largest drop of the pins in each tile, in mV
tiles = {}
with open(shown["voltages"]) as lines:
    for row in csv.DictReader(lines):
        x, y = float(row["X location"]), float(row["Y location"])
        drop = abs(float(row["Voltage"]) - rail) * 1e3
        key = (int(x // TILE), int(y // TILE))
        tiles[key] = max(tiles.get(key, 0.0), drop)
if not tiles:
    sys.exit(f"ir picture: {shown['voltages']} holds no pin")
largest = max(tiles.values())

with open(outline) as lines:
    boxes = list(csv.DictReader(lines, delimiter="\t"))
die = next(box for box in boxes if box["name"] == "die")
die = db.DBox(*(float(die[key]) for key in ("x0", "y0", "x1", "y1")))

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("drop")
for (column, row), drop in tiles.items():
    step = min(int(drop / largest * STEPS), STEPS - 1)
    canvas.shapes(picture.layer(step + 1, 0)).insert(db.DBox(column * TILE, row * TILE, (column + 1) * TILE, (row + 1) * TILE))
frames = picture.layer(100, 0)
canvas.shapes(frames).insert(die)
for box in boxes:
    if box["name"] != "die":
        canvas.shapes(frames).insert(db.DBox(*(float(box[key]) for key in ("x0", "y0", "x1", "y1"))))

def label(string, x, y):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.valign = db.VAlign.VAlignCenter
    return text


# scale to the right of the die
labels = picture.layer(101, 0)
height = die.height() / (STEPS + 2)
left = die.right + 8
for step in range(STEPS):
    bottom = die.bottom + step * height
    canvas.shapes(picture.layer(step + 1, 0)).insert(db.DBox(left, bottom, left + 8, bottom + height))
    canvas.shapes(labels).insert(label(f"{step * largest / STEPS:.2f}", left + 10, bottom))
canvas.shapes(labels).insert(label(f"{largest:.2f} mV", left + 10, die.bottom + STEPS * height))
canvas.shapes(labels).insert(label(f"{shown['net']}, {shown['load']}", left, die.bottom + (STEPS + 1) * height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#000000")
view.create_layout(False)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for step in range(STEPS):
    properties = lay.LayerProperties()
    properties.source_layer = step + 1
    properties.source_datatype = 0
    properties.fill_color = PALETTE[step]
    properties.frame_color = PALETTE[step]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for layer, colour in ((100, 0x000000), (101, 0xFFFFFF)):
    properties = lay.LayerProperties()
    properties.source_layer = layer
    properties.source_datatype = 0
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die.left - 4, die.bottom - 4, left + 62, die.top + 4))
view.save_image(image, 760, 420)
print(f"ir picture: {shown['net']} under the {shown['load']} load, largest drop {largest:.2f} mV in {len(tiles)} tiles, "
      f"written to {image}")
