# GDS of the routed block, streamed by KLayout from the final DEF with the cells' own layouts
#   klayout -zz -r flow/merge_gds.py -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..."
#           -rd design=TOP -rd def_file=DEF -rd gds_file=OUT [-rd empty_allowed=REGEX]

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The .lyt names its LEF files relative to the DEF's folder, so a DEF read from anywhere
# else would lose its vias with only a warning. The LEF files are given in full here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Every LEF macro with a FOREIGN cell takes that cell from the cells' GDS files and stays
# an instance of it.
library = pya.Layout()
for path in cells.split():
    library.read(path)
options.lefdef_config.macro_layouts = [library]
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"merge_gds: top cells {tops}, expected {design}")

# A cell without shapes has no layout in the GDS files; only the allowed ones may stay so.
allowed = re.compile(globals().get("empty_allowed", "^$"))
empty = []
for cell in layout.each_cell():
    if cell.name != design and cell.is_empty() and not allowed.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

layout.write(gds_file)
references = {}
for instance in layout.cell(design).each_inst():
    name = instance.cell.name
    references[name] = references.get(name, 0) + 1
print(f"merge_gds: {gds_file}, {sum(references.values())} instances of {len(references)} cells")
for name in sorted(references):
    if allowed.match(name):
        print(f"merge_gds: {references[name]} references to {name}, which has no layout")
