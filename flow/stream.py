# GDS from the final DEF, with the kit's cell and macro layouts

# Run with: klayout -zz -rd def_file=... -rd lyt=... -rd map_file=... -rd lef_files="..."
#           -rd gds_files="..." -rd output=... -r flow/stream.py
import os
import sys
import time

import pya

start = time.time()


def log(text):
    print(f"stream: {time.time() - start:5.1f} s {text}", flush=True)


# Read the DEF through the kit's LEFs
# LEF and map paths are made absolute here. The reader takes relative ones
# from the DEF's folder, and a via whose LEF it cannot find is dropped with
# only a warning.
lefs = [os.path.abspath(path) for path in lef_files.split()]
missing = [path for path in lefs + [map_file] if not os.path.isfile(path)]
if missing:
    log(f"missing {' '.join(missing)}")
    sys.exit(1)
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.abspath(map_file)
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("malambo_chip")
log(f"read {layout.cells()} cells from {def_file}")

# Drop the LEF abstracts, keep the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's layouts into the emptied cells
for path in gds_files.split():
    layout.read(path)
log(f"merged {len(gds_files.split())} kit GDS files")

# Copy the top cell's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell("malambo_chip").copy_tree(top)
chip = result.top_cell()

# Check every placed master
# Some kit SRAM leaf cells are empty in the kit's own GDS, so only a placed
# master without layout is an error.
masters = {result.cell(index).name for index in chip.each_child_cell()}
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in masters)
orphans = sorted(cell.name for cell in result.each_cell() if cell.name != "malambo_chip" and cell.parent_cells() == 0)
for name in empty:
    log(f"cell {name} has no layout")
for name in orphans:
    log(f"cell {name} is not placed")

# Count the placed instances by kind
counts = {"via": 0, "macro": 0, "pad": 0, "bond pad": 0, "cell": 0}
for inst in chip.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_"):
        kind = "via"
    elif name.startswith("RM_IHPSG13"):
        kind = "macro"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        kind = "pad"
    elif name.startswith("bondpad"):
        kind = "bond pad"
    else:
        kind = "cell"
    counts[kind] += inst.size()
log(", ".join(f"{count} {kind} instances" for kind, count in counts.items()))

# Check that no two pads abut
# Some supply pads break the kit's rules where they touch another pad, so an
# I/O filler must separate every pair. Outlines come from the pads' own
# boundary layer, since their layout overhangs it.
boundary = result.layer(189, 4)
pads = []
for inst in chip.each_inst():
    if inst.cell.name.startswith("sg13g2_IOPad"):
        outline = pya.Region(inst.cell.begin_shapes_rec(boundary)).bbox()
        pads.append((inst.property(1) or inst.cell.name, outline.transformed(inst.trans)))
abutting = []
for index, (name, outline) in enumerate(pads):
    for other, other_outline in pads[index + 1:]:
        if outline.touches(other_outline):
            abutting.append((name, other))
for name, other in abutting:
    log(f"pads {name} and {other} abut")
log(f"{len(pads)} pads, {len(abutting)} abutting pairs")

result.write(output)
log(f"wrote {output}")
sys.exit(1 if empty or orphans or abutting or not pads else 0)
