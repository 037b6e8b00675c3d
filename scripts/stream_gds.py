"""Stream a routed DEF to GDS with the cells' and SRAMs' own layouts merged in.

Usage: klayout -zz -r scripts/stream_gds.py -rd def_file=LAYOUT.def -rd top=NAME -rd out=LAYOUT.gds
       -rd tech=TECH.lyt -rd layer_map=MAP -rd lefs="LEF ..." -rd gds="GDS ..." [-rd allow_empty=REGEX]
"""
import re
import sys

import pya

allow = re.compile(globals().get("allow_empty", "") or "$^")

# The technology's LEF paths count from the DEF's folder, so the LEF files are given here,
# or the signal vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream: no cell {top} in the DEF")

# the LEF abstracts give way to the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(design)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not allow.match(cell.name)]
if empty:
    sys.exit(f"stream: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"stream: {len(orphans)} cells outside {top}, such as {', '.join(sorted(orphans)[:5])}")

merged.write(out)
print(f"stream: {out} with {merged.cells()} cells")
