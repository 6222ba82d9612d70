"""Floorplan and scan check of the placed chip.

Run with OpenROAD's Python:
    openroad -python -no_init -exit scripts/check_floorplan.py build/flow/place/malambo_chip.odb
On the final database, give the placed one second: the utilization target is
then judged on the final layout, and the placed figure is shown beside it.
"""

import re
import sys

import odb

# Plan figures
BANK_MASTER = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
BANK_WIDTH = 784.48
BANK_HEIGHT = 626.70
COLUMN_GAP = 15.0
STRIP_GAP = 5.0
HALO_X = 5.0
HALO_Y = 7.56
UTILIZATION_TARGET = 56.0
UTILIZATION_BAND = 4.0
DIE_AREA_GOAL = 9684000.0
REGION_DENSITY_LIMIT = 75.0
PLANNED_DENSITY = {"channel 1": 63.0, "channel 2": 54.0, "centre slot": 65.0}
SIGNAL_LAYERS = "Metal2-Metal5"
GRID_LAYERS = {"Metal1", "TopMetal1", "TopMetal2"}
CHAINS = 8
CORRIDOR_MIN = 350.0

# Bank slots: row, column, orientation and the region its pins face
BANK_SLOTS = {
    0: ("A", 0, "R0", "channel 1"),
    1: ("A", 1, "R0", "channel 1"),
    2: ("A", 2, "R0", "channel 1"),
    3: ("B", 0, "MX", "channel 1"),
    4: ("B", 2, "R0", "channel 2"),
    5: ("C", 0, "MX", "channel 2"),
    6: ("C", 1, "MX", "channel 2"),
    7: ("C", 2, "MX", "channel 2"),
}

# Other macros: orientation and the region their pins face
STRIPS = {
    "RM_IHPSG13_1P_64x64_c2_bm_bist": ("R0", "channel 2"),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ("MX", "channel 1"),
    "RM_IHPSG13_1P_512x32_c2_bm_bist": ("R0", "centre slot"),
    "RM_IHPSG13_1P_512x16_c2_bm_bist": ("MX", "channel 1"),
}

# Pad sides
PAD_SIDES = [
    (r"u_pad_smp_", "W"),
    (r"u_pad_hst_", "E"),
    (r"u_pad_(core_clk|rst_n|tst_|sts_)", "S"),
]
SUPPLY_PER_SIDE = {"sg13g2_IOPadVdd": None, "sg13g2_IOPadVss": None,
                   "sg13g2_IOPadIOVdd": None, "sg13g2_IOPadIOVss": None}

failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message, flush=True)
    if not condition:
        failures.append(message)


def microns(value):
    return value / 1000.0


def box_of(inst):
    box = inst.getBBox()
    return tuple(microns(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 1e-3 and height > 1e-3 else 0.0


def first_number(name):
    found = re.search(r"(\d+)", name)
    return int(found.group(1)) if found else 0


def pin_edge(master):
    """'bottom' or 'top': the edge of the unrotated macro that holds its signal pins."""
    height = microns(master.getHeight())
    low = high = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if microns(shape.yMin()) < 1.0:
                    low += 1
                elif microns(shape.yMax()) > height - 1.0:
                    high += 1
    return "bottom" if low >= high else "top"


def facing(inst):
    """The region-side point just beyond the macro's pin edge."""
    x0, y0, x1, y1 = box_of(inst)
    edge = pin_edge(inst.getMaster())
    flipped = inst.getOrient() in ("MX", "R180")
    pins_down = (edge == "bottom") != flipped
    return ((x0 + x1) / 2, y0 - 1.0) if pins_down else ((x0 + x1) / 2, y1 + 1.0)


def inside(point, region):
    return region[0] <= point[0] <= region[2] and region[1] <= point[1] <= region[3]


def scan_source(net):
    """('flop' or 'pad', instance) that drives a net through buffers, hold delay cells and inverter pairs, else ('none', None)."""
    while net is not None:
        drivers = [i.getInst() for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return ("none", None)
        master = drivers[0].getMaster().getName()
        if re.match(r"sg13g2_s?df", master):
            return ("flop", drivers[0])
        if master.startswith("sg13g2_IOPad"):
            return ("pad", drivers[0])
        if not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            return (master, drivers[0])
        net = drivers[0].findITerm("A").getNet()
    return ("none", None)


def main(path, placed=None):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    grid = microns(db.getTech().getManufacturingGrid())
    core = block.getCoreArea()
    core = tuple(microns(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    rows = [tuple(microns(v) for v in (r.getBBox().xMin(), r.getBBox().yMin(),
                                       r.getBBox().xMax(), r.getBBox().yMax()))
            for r in block.getRows()]
    rows_top = core[3]
    print(f"check_floorplan: {path}, core {core}", flush=True)

    # Expected bank grid
    channel = (rows_top - core[1] - 3 * BANK_HEIGHT) / 2
    column_x = [core[0] + k * (BANK_WIDTH + COLUMN_GAP) for k in range(3)]
    row_y = {"A": rows_top - BANK_HEIGHT, "B": core[1] + BANK_HEIGHT + channel, "C": core[1]}
    regions = {
        "channel 1": (core[0], row_y["B"] + BANK_HEIGHT, core[2], row_y["A"]),
        "channel 2": (core[0], row_y["C"] + BANK_HEIGHT, core[2], row_y["B"]),
        "centre slot": (column_x[0] + BANK_WIDTH, row_y["B"], column_x[2], row_y["B"] + BANK_HEIGHT),
    }
    check(abs(channel - 252.54) < 1.0, f"channels are {channel:.2f} um high (plan about 252)")

    insts = list(block.getInsts())
    macros = [i for i in insts if i.getMaster().getType() == "BLOCK"]
    cells = [i for i in insts if i.getMaster().getType().startswith("CORE")]
    pads = [i for i in insts if i.getMaster().getName().startswith("sg13g2_IOPad")]

    # Macro legality
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst)
        on_grid = all(abs(v / grid - round(v / grid)) < 1e-6 for v in (x0, y0))
        check(on_grid and x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3]
              and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{inst.getName()} is fixed inside the core on the {grid} um grid")
    for index, inst in enumerate(macros):
        for other in macros[index + 1:]:
            check(overlap(box_of(inst), box_of(other)) == 0.0,
                  f"{inst.getName()} and {other.getName()} do not overlap")

    # Banks: slot, orientation, pin side
    banks = sorted((i for i in macros if i.getMaster().getName() == BANK_MASTER),
                   key=lambda i: (first_number(i.getName()), i.getName()))
    print(f"check_floorplan: {len(banks)} banks", flush=True)
    for index, inst in enumerate(banks):
        row, column, orient, region = BANK_SLOTS[index]
        x0, y0, _, _ = box_of(inst)
        check(abs(x0 - column_x[column]) < 0.01 and abs(y0 - row_y[row]) < 0.01,
              f"bank {index} in row {row}, column {column} ({x0:.2f}, {y0:.2f})")
        check(inst.getOrient() == orient, f"bank {index} is {inst.getOrient()} (plan {orient})")
        check(inside(facing(inst), regions[region]), f"bank {index} turns its pins to {region}")

    # Strips and the centre slot's memories
    for inst in macros:
        name = inst.getMaster().getName()
        if name not in STRIPS:
            continue
        orient, region = STRIPS[name]
        check(inst.getOrient() == orient, f"{name} is {inst.getOrient()} (plan {orient})")
        check(inside(facing(inst), regions[region]), f"{name} turns its pins to {region}")
    if len(banks) == 8:
        back = {"RM_IHPSG13_1P_64x64_c2_bm_bist": (banks[3], "below"),
                "RM_IHPSG13_1P_256x64_c2_bm_bist": (banks[4], "above")}
        for inst in macros:
            if inst.getMaster().getName() in back:
                bank, where = back[inst.getMaster().getName()]
                a, b = box_of(inst), box_of(bank)
                gap = b[1] - a[3] if where == "below" else a[1] - b[3]
                check(abs(gap - STRIP_GAP) < 0.01 and abs(a[0] - b[0]) < 0.01,
                      f"{inst.getMaster().getName()} sits {where} the back of {bank.getName()}")
    slot = regions["centre slot"]
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst)
        if overlap((x0, y0, x1, y1), slot):
            check(x1 - x0 < slot[2] - slot[0] - 2 * HALO_X - 20.0,
                  f"{inst.getName()} leaves the centre slot open across its width")

    # Open corridor from channel 1 to channel 2 through the centre slot
    edges = [slot[0], slot[2]]
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst)
        if overlap((x0, y0, x1, y1), slot):
            edges += [x0 - HALO_X, x1 + HALO_X]
    edges = sorted(e for e in edges if slot[0] <= e <= slot[2])
    corridor = 0.0
    for left, right in zip(edges, edges[1:]):
        column = (left, slot[1], right, slot[3])
        if not any(overlap(box_of(i), column) for i in macros):
            corridor = max(corridor, right - left)
    print(f"figure: slot_corridor_um {corridor:.1f}", flush=True)
    check(corridor >= CORRIDOR_MIN, f"centre slot corridor {corridor:.1f} um wide (at least {CORRIDOR_MIN:.0f})")

    # Keep-outs
    halos = [(b[0] - HALO_X, b[1] - HALO_Y, b[2] + HALO_X, b[3] + HALO_Y) for b in map(box_of, macros)]
    gaps = []
    for k in (0, 1):
        gap_x0 = column_x[k] + BANK_WIDTH
        for row in ("A", "C"):
            gaps.append((gap_x0, row_y[row], gap_x0 + COLUMN_GAP, row_y[row] + BANK_HEIGHT))
    in_halo = [c.getName() for c in cells if any(overlap(box_of(c), h) > 0 for h in halos)]
    in_gap = [c.getName() for c in cells if any(overlap(box_of(c), g) > 0 for g in gaps)]
    outside = [c.getName() for c in cells if not inside(box_of(c)[:2], core) or not inside(box_of(c)[2:], core)]
    check(not in_halo, f"no cell in a macro halo ({len(in_halo)} found{': ' + in_halo[0] if in_halo else ''})")
    check(not in_gap, f"no cell in the gaps between bank columns ({len(in_gap)} found)")
    check(not outside, f"every cell inside the core ({len(outside)} outside)")

    # Utilization and region densities
    def area(i):
        x0, y0, x1, y1 = box_of(i)
        return (x1 - x0) * (y1 - y0)
    logic = [c for c in cells if not c.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    cell_area = sum(map(area, logic))
    macro_area = sum(map(area, macros))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / (core_area - macro_area)
    die = block.getDieArea()
    die_area = microns(die.xMax() - die.xMin()) * microns(die.yMax() - die.yMin())
    print(f"figure: die_area_um2 {die_area:.0f}", flush=True)
    check(die_area <= DIE_AREA_GOAL, f"die {die_area:,.0f} um2 (at most {DIE_AREA_GOAL:,.0f})")

    # The target is the final layout's: tree, repair and ECO cells count,
    # fillers and fill don't. A placed database alone is held below the
    # band's top, and its figure is shown.
    if placed:
        print(f"figure: utilization_final_pct {utilization:.1f}", flush=True)
        check(utilization >= UTILIZATION_TARGET,
              f"final utilization {utilization:.1f}% (cells {cell_area:.0f} um2 over {core_area - macro_area:.0f} um2; "
              f"at least {UTILIZATION_TARGET:.0f})")
        placed_db = odb.dbDatabase.create()
        odb.read_db(placed_db, placed)
        placed_insts = placed_db.getChip().getBlock().getInsts()
        placed_area = sum(area(c) for c in placed_insts if c.getMaster().getType().startswith("CORE")
                          and not c.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
        print(f"figure: utilization_placed_pct {100.0 * placed_area / (core_area - macro_area):.1f}", flush=True)
    else:
        print(f"figure: utilization_placed_pct {utilization:.1f}", flush=True)
        print(f"note: the {UTILIZATION_TARGET:.0f}% target is judged on the final layout", flush=True)
        check(utilization <= UTILIZATION_TARGET + UTILIZATION_BAND,
              f"placed utilization {utilization:.1f}% (cells {cell_area:.0f} um2 over {core_area - macro_area:.0f} um2; "
              f"at most {UTILIZATION_TARGET + UTILIZATION_BAND:.0f})")

    # The bank grid sets the core's width
    grid_width = 3 * BANK_WIDTH + 2 * COLUMN_GAP
    core_width = core[2] - core[0]
    check(grid_width <= core_width < grid_width + 1.0,
          f"core {core_width:.2f} um wide, as the bank grid needs ({grid_width:.2f} um)")
    for name, region in regions.items():
        placeable = sum(overlap(r, region) for r in rows)
        used = sum(overlap(box_of(c), region) for c in logic)
        density = 100.0 * used / placeable if placeable else 0.0
        print(f"figure: density_{name.replace(' ', '_')}_pct {density:.1f}", flush=True)
        check(density <= REGION_DENSITY_LIMIT,
              f"{name} density {density:.1f}% (plan {PLANNED_DENSITY[name]:.0f}, limit {REGION_DENSITY_LIMIT:.0f})")

    # Pads
    die = block.getDieArea()
    die_size = microns(die.xMax())

    def side(inst):
        x0, y0, x1, y1 = box_of(inst)
        if y1 <= 320.0:
            return "S"
        if y0 >= die_size - 320.0:
            return "N"
        return "W" if x1 <= 320.0 else "E"
    check(len(pads) == 64, f"{len(pads)} pads (plan 64)")
    for inst in pads:
        for pattern, wanted in PAD_SIDES:
            if re.match(pattern, inst.getName()):
                check(side(inst) == wanted, f"{inst.getName()} on side {side(inst)} (plan {wanted})")
    for master in SUPPLY_PER_SIDE:
        counts = {s: 0 for s in "NESW"}
        for inst in pads:
            if inst.getMaster().getName() == master:
                counts[side(inst)] += 1
        check(sum(counts.values()) == 6, f"{master} pads per side {counts}")

    # Scan flops and chains
    flops = [c for c in cells if re.match(r"sg13g2_s?df", c.getMaster().getName())]
    plain = [c for c in flops if not c.getMaster().getName().startswith("sg13g2_sdf")]
    check(flops and not plain, f"{len(flops)} flops, {len(plain)} without scan")
    sources = {}
    for flop in flops:
        scan_in = flop.findITerm("SCD")
        sources[flop.getName()] = scan_source(scan_in.getNet() if scan_in else None)
    kinds = [kind for kind, _ in sources.values()]
    if kinds.count("none") == len(flops):
        print("note: scan chains are not stitched yet", flush=True)
    else:
        heads = sorted(inst.getName() for kind, inst in sources.values() if kind == "pad")
        fed = {inst.getName() for kind, inst in sources.values() if kind == "flop"}
        tails = sorted(f.getName() for f in flops if f.getName() not in fed)
        stray = [name for name, (kind, _) in sources.items() if kind not in ("pad", "flop")]
        check(not stray, f"every scan input comes from a flop or a scan-in pad ({len(stray)} do not"
              + (f", such as {stray[0]}" if stray else "") + ")")
        check(len(heads) == CHAINS and all(re.match(r"u_pad_hst_in_data\d$", h) for h in heads),
              f"{len(heads)} scan chains start at hst_in_data pads (plan {CHAINS})")
        outputs = {scan_source(block.findInst(f"u_pad_hst_out_data{n}").findITerm("c2p").getNet())[1].getName()
                   for n in range(CHAINS)}
        check(set(tails) == outputs, f"{len(tails)} chains end at the hst_out_data registers")
        check(not any("first_stage" in name for name in tails), "no chain ends on a synchronizer's first stage")

    # Supply layers
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        stray = set()
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                shape = tuple(microns(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                over_macro = any(overlap(shape, box_of(m)) > 0 for m in macros)
                strap = max(shape[2] - shape[0], shape[3] - shape[1]) > 10.0
                if strap and layer not in GRID_LAYERS and not (layer == "Metal5" and over_macro):
                    stray.add(f"{layer} {shape}")
        check(not stray, f"{net_name} straps only on Metal1 rails, TopMetal1, TopMetal2 and Metal5 over macros"
              + (f" (also {sorted(stray)})" if stray else ""))
    flow_text = open("flow/floorplan.tcl").read()
    check(f"set_routing_layers -signal {SIGNAL_LAYERS}" in flow_text,
          f"the flow routes signals on {SIGNAL_LAYERS}")

    print(f"check_floorplan: {len(failures)} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
