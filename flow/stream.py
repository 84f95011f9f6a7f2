import os
import re

import pya

# variables from the command line: design, def_file, lyt, lefs, gds_files, allow_empty, out
# the reader takes LEF paths from the DEF's folder, so every path is made absolute
lef_files = [os.path.abspath(name) for name in lefs.split() if name]
layout_files = [os.path.abspath(name) for name in gds_files.split() if name]

# the DEF with the platform's layer map, each cell as an empty cell of its name
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"stream: {def_file} has no cell {design}")

# cell layouts
# a cell that one file has drawn is kept, so the standard cells inside a hardened block's GDS do not
# add a second copy to the library's.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in layout_files:
    layout.read(name, merge)

# the design's own tree alone
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# a cell left empty is an error, except the SRAM abstracts that have no layout
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    raise SystemExit(f"stream: {len(empty)} cells have no layout, such as {empty[0]}")

# no timestamps, so that a rebuild of the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"stream: wrote {out}, {layout.cells()} cells")
