"""Signal wires above the top routing layer

Run with OpenROAD's Python:
    openroad -python -no_init -exit scripts/own/signal_layers.py DATABASE [TOP_LAYER]
"""

import sys

import odb

path = sys.argv[1]
top_layer = sys.argv[2] if len(sys.argv) > 2 else "Metal5"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
tech = database.getTech()
allowed = set()
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        allowed.add(layer.getName())
        if layer.getName() == top_layer:
            break
print(f"signal_layers: {path}, routing layers {sorted(allowed)}", flush=True)

# Walk every signal and clock net's routed wire
decoder = odb.dbWireDecoder()
nets = 0
above = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            if layer.getType() == "ROUTING" and layer.getName() not in allowed:
                above.append((net.getName(), layer.getName()))
                break
        opcode = decoder.next()

print(f"signal_layers: {nets} routed nets, {len(above)} with a wire above {top_layer}", flush=True)
for name, layer in above[:10]:
    print(f"FAIL: {name} on {layer}", flush=True)
sys.exit(1 if above or nets == 0 else 0)
