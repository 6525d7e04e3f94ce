# Streams a finished level to GDS: the DEF's wiring with the kit's cell layouts merged in.
# Usage: klayout -zz -r flow/stream.py -rd tech=LYT -rd design=NAME -rd def_file=DEF
#        -rd lefs=A.lef,B.lef -rd gds_files=A.gds,B.gds -rd out=GDS
# LEF paths are absolute, since KLayout would read them relative to the DEF.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [path for path in lefs.split(",") if path]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The LEF abstracts are cleared and replaced by the cells of the same name in the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    if path:
        layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
# The SRAM views have no layout, so their cells stay empty. Any other empty or orphan cell fails.
errors = 0
allowed_empty = re.compile(r"fake(ram|regfile).*")
for cell in result.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"empty SRAM view: {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")
