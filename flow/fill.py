# Seal ring and density fill

# Run with: klayout -zz -rd input=... -rd seal=... -rd output=... -r flow/fill.py
import time

import pya

start = time.time()


def log(text):
    print(f"fill: {time.time() - start:6.1f} s {text}", flush=True)


layout = pya.Layout()
layout.read(input)
top = layout.cell("malambo_chip")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Seal ring
# The kit's seal ring cell goes into the top cell as it is, around the die.
layout.read(seal)
seal_cell = layout.cell("sealring_top")
seal_cell.name = "malambo_chip_sealring"
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))
seal_metal = pya.Region(seal_cell.begin_shapes_rec(layout.layer(8, 0))).merged()
inside = seal_metal.holes().sized(-um(2.0))
log(f"seal ring inner area {inside.bbox()}")

# Blocked areas
# Macros, pads, corners and bond pads carry their own density, so nothing is
# filled over them. Activ and poly fill also stays off every core cell.
hard_prefixes = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
hard = pya.Region()
cells = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(hard_prefixes):
        hard.insert(inst.bbox())
    elif not name.startswith(("VIA", "malambo_chip_sealring")):
        cells.insert(inst.bbox())
hard = hard.merged().sized(um(1.0))
cells = cells.merged()
log(f"{hard.count()} blocked macro and pad areas, {cells.count()} cell areas")


# Read a layer of the design outside macros and pads
def design_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    for pattern in ("RM_IHPSG13*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad*"):
        shapes.unselect_cells(pattern)
    return pya.Region(shapes)


# Fill one layer with squares of one size, then smaller ones in what is left
def fill(name, layer, keep_out, patterns):
    target = layout.layer(layer, 22)
    region = inside - keep_out
    total = 0
    for width, height, gap_x, gap_y in patterns:
        cell = layout.create_cell(f"malambo_fill_{name}_{width:g}x{height:g}")
        cell.shapes(target).insert(pya.Box(0, 0, um(width), um(height)))
        box = pya.Box(0, 0, um(width + gap_x), um(height + gap_y))
        box.move(-um(gap_x / 2), -um(gap_y / 2))
        left = pya.Region()
        before = top.child_instances()
        top.fill_region(region, cell.cell_index(), box, None, left, pya.Vector(), None)
        total += top.child_instances() - before
        region = left
    log(f"{name}: {total} fill shapes")


# Metal1 to Metal5
# Fill stays 0.42 um from drawn metal and 1 um from TRANS; large squares go
# first, small ones into the remaining gaps.
trans = design_shapes(26, 0).sized(um(1.0))
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    metal = design_shapes(layer, 0) + design_shapes(layer, 2) + design_shapes(layer, 23)
    keep_out = hard + trans + metal.sized(um(0.42))
    fill(name, layer, keep_out, [(3.5, 3.5, 1.5, 1.5), (1.0, 1.0, 1.5, 1.5)])

# TopMetal1 and TopMetal2
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    metal = design_shapes(layer, 0) + design_shapes(layer, 2)
    keep_out = hard + metal.sized(um(3.0)) + trans.sized(um(3.9))
    fill(name, layer, keep_out, [(5.0, 10.0, 3.05, 3.05)])

# Activ and GatPoly
# Only outside the cells, whose rows leave no room between the well edges.
# Every front-end shape outside the macros and pads lies in a cell, so the
# cell outlines, widened by the largest spacing rule (1.1 um), are the only
# keep-out.
front = hard + cells.sized(um(1.1))
fill("Activ", 1, front, [(3.4, 3.4, 1.6, 1.6)])
activ_fill = pya.Region(top.begin_shapes_rec(layout.layer(1, 22)))
fill("GatPoly", 5, front + activ_fill.sized(um(1.1)), [(5.0, 1.4, 5.0, 1.1)])

layout.write(output)
log(f"wrote {output}")
