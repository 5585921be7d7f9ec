import sys

import odb

# the database with its fill as one grounded special net
database, shapes, output = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()

# The tree builder escapes the slashes in its names, and sign-off extracts
# and times the names without the escapes.
for item in list(block.getInsts()) + list(block.getNets()):
    plain = item.getName().replace("\\/", "/")
    if plain != item.getName():
        item.rename(plain)

# Grounded fill gives each wire at least the capacitance of the floating
# fill, so the figures are an upper bound.
net = odb.dbNet.create(block, "FILL_GROUND")
net.setSigType("GROUND")
net.setSpecial()
wire = odb.dbSWire.create(net, "ROUTED")
scale = block.getDbUnitsPerMicron() / 1000.0
layers = {}
count = 0
for line in open(shapes):
    name, left, bottom, right, top = line.split()
    if name not in layers:
        layers[name] = tech.findLayer(name)
    odb.dbSBox.create(wire, layers[name], round(int(left) * scale), round(int(bottom) * scale),
                      round(int(right) * scale), round(int(top) * scale), "NONE")
    count += 1
odb.write_db(db, output)
print(f"fill-odb: {count} fill shapes on net FILL_GROUND")
