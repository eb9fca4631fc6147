import re
import sys

import pya

# Run by klayout -zz -r with -rd def_file, out_file, tech_file, lef_files, gds_files, top and
# black_boxes (a regular expression of macros that have no layout).

options = pya.Technology.technology_from_xml(open(tech_file).read()).load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds merge: no cell {top} in {def_file}")

# cells that the layout places
macros = set()
for lef in lefdef.lef_files:
    with open(lef) as stream:
        macros.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE))
placed = {layout.cell(index).name for index in design.each_child_cell()}
used = placed & macros

# The abstract views from LEF are emptied, so that the cell layouts read below fill them.
for name in used:
    layout.cell(name).clear()

for gds in gds_files.split():
    layout.read(gds)

empty = sorted(name for name in used if layout.cell(name).is_empty())
black = re.compile(black_boxes)
missing = [name for name in empty if not black.fullmatch(name)]
if missing:
    sys.exit(f"gds merge: no layout for {', '.join(missing)}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(out_file)
print(f"gds merge: {len(used)} cells, black boxes {', '.join(empty) or 'none'}, wrote {out_file}")
