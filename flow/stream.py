# GDS from the final DEF, with the kit's cell and macro layouts

# Run with: klayout -zz -rd def_file=... -rd lyt=... -rd gds_files="..." -rd output=... -r flow/stream.py
import sys

import pya

# Read the DEF through the technology's LEF and DEF options
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("malambo_chip")
print(f"stream: read {layout.cells()} cells", flush=True)

# Drop the LEF abstracts, keep the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's layouts into the emptied cells
for path in gds_files.split():
    print(f"stream: merging {path}", flush=True)
    layout.read(path)

# Copy the top cell's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell("malambo_chip").copy_tree(top)
# Some kit SRAM leaf cells are empty in the kit's own GDS; only a placed
# master without layout is an error.
masters = {result.cell(index).name for index in result.top_cell().each_child_cell()}
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in masters]
orphans = [cell.name for cell in result.each_cell() if cell.name != "malambo_chip" and cell.parent_cells() == 0]
for name in empty:
    print(f"stream: cell {name} has no layout", flush=True)
for name in orphans:
    print(f"stream: cell {name} is not placed", flush=True)
result.write(output)
print(f"stream: wrote {output}", flush=True)
sys.exit(1 if empty or orphans else 0)
