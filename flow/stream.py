"""Merge the final DEF with the cells' layouts into one GDS, run as klayout -zz -r with -rd options."""

import re
import sys

import klayout.db as db

names = ("def_file", "gds_out", "tech_file", "lef_files", "cell_gds", "top", "allow_empty")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"stream.py: missing -rd {' '.join(missing)}")

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology names its LEF files relative to the DEF's folder, which is not the platform's, so
# every LEF is given with its full path, or the vias lose their shapes with only a warning.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"stream.py: {def_file} has no cell {top}")

# cell layouts, which fill the empty cells of the DEF by name
for path in cell_gds.split():
    layout.read(path)
for cell in layout.top_cells():
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

# Only the SRAMs may stay empty, since their views have no layout and are checked as black boxes.
top_cell = layout.cell(top)
empty = sorted(layout.cell(index).name for index in top_cell.called_cells() if layout.cell(index).is_empty())
unexpected = [name for name in empty if not re.fullmatch(allow_empty, name)]
if unexpected:
    sys.exit(f"stream.py: no layout for {' '.join(unexpected)}")
print(f"stream.py: empty black boxes: {' '.join(empty) if empty else 'none'}")

layout.write(gds_out)
print(f"stream.py: wrote {gds_out}")
