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
# Pads, corners and bond pads carry their own density on every layer, so
# nothing is filled over them. The SRAMs block Metal1 to Metal4 and the front
# end, but have no Metal5 or TopMetal shapes, so those layers are filled over
# them. Activ and poly fill also stays off every core cell.
pad_prefixes = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
pads = pya.Region()
macros = pya.Region()
cells = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(pad_prefixes):
        pads.insert(inst.bbox())
    elif name.startswith("RM_IHPSG13"):
        macros.insert(inst.bbox())
    elif not name.startswith(("VIA", "malambo_chip_sealring")):
        cells.insert(inst.bbox())
pads = pads.merged().sized(um(1.0))
macros = macros.merged().sized(um(1.0))
hard = pads + macros
cells = cells.merged()
log(f"{pads.count()} pad ring areas, {macros.count()} macros, {cells.count()} cell areas")


# Read a layer of the design outside macros and pads
def design_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    for pattern in ("RM_IHPSG13*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad*"):
        shapes.unselect_cells(pattern)
    return pya.Region(shapes)


# Fill a region with centred squares on one pitch, then smaller ones on a
# finer pitch in what is left; each pattern is (shapes, pitch) with shapes
# given as (layer, width, height)
def fill(name, keep_out, patterns):
    region = inside - keep_out
    targets = set()
    for shapes, pitch_x, pitch_y in patterns:
        cell = layout.create_cell(f"malambo_fill_{name}_{pitch_x:g}x{pitch_y:g}")
        for layer, width, height in shapes:
            target = layout.layer(layer, 22)
            targets.add(target)
            box = pya.Box(0, 0, um(width), um(height))
            cell.shapes(target).insert(box.moved(um((pitch_x - width) / 2), um((pitch_y - height) / 2)))
        left = pya.Region()
        top.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(pitch_x), um(pitch_y)),
                        None, left, pya.Vector(), None)
        region = left
    for target in sorted(targets):
        squares = pya.Region(top.begin_shapes_rec(target))
        area = squares.area() * dbu * dbu / 1e6
        log(f"{name}: {squares.count()} squares on {layout.get_info(target)}, {area:.3f} mm2")


# Metal1 to Metal5
# Fill stays 0.42 um from drawn metal and 1 um from TRANS; large squares go
# first, small ones into the remaining gaps. Metal2 gets denser squares in
# five sizes, because the routed rows leave narrow gaps, and the centre
# windows were under 25% (22.97% and 24.27% in run signoff-straps).
trans = design_shapes(26, 0).sized(um(1.0))
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    metal = design_shapes(layer, 0) + design_shapes(layer, 2) + design_shapes(layer, 23)
    blocked = pads if layer == 67 else hard
    keep_out = blocked + trans + metal.sized(um(0.42))
    if layer == 10:
        # Five sizes. Each square stands 0.21 um inside its pitch box, and
        # the box may come to 0.21 um from metal, so squares keep 0.42 um
        # from metal and from each other, also where two parts of the region
        # meet (squares placed to the keep-out's edge came 0.415 um apart
        # there, M2Fil.b in run signoff-packed). In a routed 200 um tile at
        # the centre, squares to the edge filled 5.4% against 4.4% with three
        # sizes 0.42 um inside the keep-out.
        keep_out = blocked + trans + metal.sized(um(0.21))
        patterns = [([(layer, size, size)], size + 0.42, size + 0.42) for size in (4.58, 3.0, 2.08, 1.5, 1.0)]
        fill(name, keep_out, patterns)
    else:
        patterns = [([(layer, 3.5, 3.5)], 5.0, 5.0), ([(layer, 1.0, 1.0)], 2.5, 2.5)]
        fill(name, keep_out, patterns)

# TopMetal1 and TopMetal2
# The pads' own TopMetal reaches their outline, so fill keeps the 3 um fill
# spacing from the outline too.
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    metal = design_shapes(layer, 0) + design_shapes(layer, 2)
    keep_out = pads.sized(um(3.0)) + metal.sized(um(3.0)) + trans.sized(um(3.9))
    fill(name, keep_out, [([(layer, 5.0, 10.0)], 8.05, 13.05)])

# Activ and GatPoly
# Only outside the cells, whose rows leave no room between the well edges.
# Every front-end shape outside the macros and pads lies in a cell, so the
# cell outlines, widened by the largest spacing rule (1.1 um), are the only
# keep-out. Each Activ square gets a poly square 0.2 um larger on every side
# (the rule GFil.j allows poly fill over Activ fill), so both layers draw on
# the same area and reach their density minimums together.
front = hard.sized(um(0.1)) + trans.sized(um(0.1)) + cells.sized(um(1.1))
fill("Activ", front, [([(1, 4.0, 4.0), (5, 4.4, 4.4)], 5.3, 5.3),
                      ([(1, 1.4, 1.4), (5, 1.8, 1.8)], 2.7, 2.7)])

layout.write(output)
log(f"wrote {output}")
