# usage: openroad -python -exit flow/eco_hold.py IN.odb OUT.odb ROUTED_NETS
import sys

import odb

source, output, routed_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Every signal net that keeps its wires becomes a special net whose wiring is
# the same shapes as special wires. The detailed router then routes only the
# nets without wires and cannot move any other wiring.
held = 0
routed = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            routed.append(net.getName())
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, item.layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    net.clearGuides()
    held += 1
print(f"eco: nets held as special wiring {held}, nets to route {len(routed)}")
with open(routed_path, "w") as handle:
    handle.write("\n".join(sorted(routed)) + "\n")
odb.write_db(db, output)
