import sys

import odb

odb_path, nets_path, spares_path, out_path = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
names = [line.split("\t")[0] for line in open(nets_path).read().splitlines() if line.strip()]
spares = open(spares_path).read().split()

# WIRES OF THE REROUTED NETS
rows = []
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_shapes: no net {name} in {odb_path}")
    wire = net.getWire()
    if wire is None:
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if not box.isVia():
                rows.append(("wire", name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# SPARES IN USE
for name in spares:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco_shapes: no cell {name} in {odb_path}")
    box = inst.getBBox()
    rows.append(("spare", name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))

with open(out_path, "w") as out:
    for kind, name, x0, y0, x1, y1 in rows:
        out.write(f"{kind}\t{name}\t{x0 / dbu:.3f}\t{y0 / dbu:.3f}\t{x1 / dbu:.3f}\t{y1 / dbu:.3f}\n")
print(f"eco_shapes: {sum(row[0] == 'wire' for row in rows)} wire shapes of {len(names)} nets, {len(spares)} spares")
