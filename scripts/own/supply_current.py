"""Supply current density"""

import collections
import csv
import pathlib
import re
import sys

import odb

BIN_UM = 20.0
WORST_SHOWN = 5


def lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or per cut."""
    text = re.sub(r"#.*", "", pathlib.Path(path).read_text())
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]+);", body)
        if found:
            value = found.group(1).split()
            if len(value) != 1:
                sys.exit(f"current: {name} gives its limit as a table, which this script does not read")
            limits[name] = float(value[0])
    return limits


class Shapes:
    """A net's metal by layer, and its vias by cut layer, in bins."""

    def __init__(self, block, net):
        self.dbu = block.getDbUnitsPerMicron()
        self.bin = int(BIN_UM * self.dbu)
        self.metal = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        for wire in net.getSWires():
            for box in wire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    cut, cuts, layers = self.via_of(box)
                    self.add(self.vias, cut, rect, (cuts, "wiring"))
                    for layer in layers:
                        self.add(self.metal, layer, rect, "via enclosure")
                else:
                    self.add(self.metal, box.getTechLayer().getName(), rect, "wiring")
        for iterm in net.getITerms():
            owner = f"pin of {iterm.getInst().getMaster().getName()}"
            for layer, rect in iterm.getGeometries():
                self.add(self.metal, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), owner)

    @staticmethod
    def via_of(box):
        block_via = box.getBlockVia()
        if block_via and block_via.hasParams():
            params = block_via.getViaParams()
            layers = (params.getBottomLayer().getName(), params.getTopLayer().getName())
            return params.getCutLayer().getName(), params.getNumCutRows() * params.getNumCutCols(), layers
        via = block_via or box.getTechVia()
        cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
        layers = {shape.getTechLayer().getName() for shape in via.getBoxes()
                  if shape.getTechLayer().getType() == "ROUTING"}
        return cuts[0].getTechLayer().getName(), len(cuts), layers

    def add(self, index, layer, rect, what):
        for i in range(rect[0] // self.bin, rect[2] // self.bin + 1):
            for j in range(rect[1] // self.bin, rect[3] // self.bin + 1):
                index[layer, i, j].append((rect, what))

    def near(self, index, layer, point):
        return index.get((layer, point[0] // self.bin, point[1] // self.bin), [])

    def width(self, layer, point):
        """Width of the widest shape that holds the point, and what it is."""
        best = (0, None)
        for rect, what in self.near(self.metal, layer, point):
            if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]:
                best = max(best, (min(rect[2] - rect[0], rect[3] - rect[1]), what), key=lambda entry: entry[0])
        return best

    def cuts(self, cut, first, second):
        """Cuts of the largest via on that cut layer that the segment touches."""
        x0, x1 = sorted((first[0], second[0]))
        y0, y1 = sorted((first[1], second[1]))
        best = 0
        for rect, (cuts, _) in self.near(self.vias, cut, first) + self.near(self.vias, cut, second):
            if rect[0] <= x1 and x0 <= rect[2] and rect[1] <= y1 and y0 <= rect[3]:
                best = max(best, cuts)
        return best


def main(odb_path, ir_folder, tech_lef):
    limits = lef_limits(tech_lef)
    print("current: limits " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()), flush=True)
    tables = sorted(pathlib.Path(ir_folder).glob("*.current.csv"))
    if not tables:
        print(f"current: no *.current.csv in {ir_folder}; the sign-off ir check writes them")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    cut_between = {}
    for layer in db.getTech().getLayers():
        if layer.getType() == "CUT" and layer.getLowerLayer() and layer.getUpperLayer():
            cut_between[frozenset((layer.getLowerLayer().getName(), layer.getUpperLayer().getName()))] = layer.getName()

    failures = 0
    for table in tables:
        net_name = table.name[:-len(".current.csv")]
        net = block.findNet(net_name)
        if net is None:
            print(f"current: {table} names no net of {odb_path}")
            failures += 1
            continue
        shapes = Shapes(block, net)
        dbu = shapes.dbu
        worst = {}
        over = []
        unmatched = []
        segments = 0
        print(f"current: {net_name} from {table}", flush=True)

        # Judge each resistor of the solver's grid
        with open(table, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if len(header) != 7 or header[-1].strip() != "Current":
                print(f"current: {table} has the columns {header}, not two nodes and a current")
                failures += 1
                continue
            for row in reader:
                segments += 1
                first = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                second = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                milliamps = abs(float(row[6])) * 1e3
                if row[0] == row[3]:
                    layer = row[0]
                    width_a, what_a = shapes.width(layer, first)
                    width_b, what_b = shapes.width(layer, second)
                    width = min(width_a, width_b) / dbu
                    what = what_a if width_a <= width_b else what_b
                    density = milliamps / width if width else None
                    unit = f"mA/um over {width:g} um"
                else:
                    layer = cut_between.get(frozenset((row[0], row[3])))
                    cuts = shapes.cuts(layer, first, second) if layer else 0
                    what = "via"
                    density = milliamps / cuts if cuts else None
                    unit = f"mA per cut over {cuts} cut{'s' if cuts != 1 else ''}"
                if density is None or layer not in limits:
                    unmatched.append(row)
                    continue
                ratio = density / limits[layer]
                entry = (ratio, density, unit, what, row)
                if ratio > worst.get(layer, (-1,))[0]:
                    worst[layer] = entry
                if ratio > 1.0:
                    over.append(entry)

        # Report by layer
        for layer in sorted(worst, key=lambda name: list(limits).index(name)):
            ratio, density, unit, what, row = worst[layer]
            print(f"current: {net_name} {layer:10s} worst {density:.3f} {unit} ({what}), "
                  f"{100 * ratio:.0f}% of {limits[layer]:g} at ({row[1]}, {row[2]})")
        for ratio, density, unit, what, row in sorted(over, reverse=True)[:WORST_SHOWN]:
            print(f"current: {net_name} over the limit: {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]}), "
                  f"{density:.3f} {unit} ({what}), {100 * ratio:.0f}%")
        if unmatched:
            row = unmatched[0]
            print(f"current: {net_name} {len(unmatched)} segments lie on no shape of the net, "
                  f"such as {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
        print(f"current: {net_name} {segments} segments, {len(over)} over the limit", flush=True)
        failures += len(over) + len(unmatched)

    print(f"current: {'pass' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python -no_init -exit supply_current.py ODB IR_FOLDER TECH_LEF")
    sys.exit(main(*sys.argv[1:]))
