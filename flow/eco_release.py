# usage: openroad -python -exit flow/eco_release.py IN.odb ADDED OUT.odb [CHANGED_NETS]
import sys

import odb

source, added_path, output = sys.argv[1:4]
changed_path = sys.argv[4] if len(sys.argv) > 4 else None
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
with open(added_path) as handle:
    added = {line.strip() for line in handle if line.strip()}

# A new cell sits on sites that only filler held when the block was routed,
# and the wires of other nets that pass over it on M1, V1 and M2 take the
# tracks that its pins need. The router cannot move wiring of a net that it
# does not route, so those nets lose their wires and are routed again.
margin = int(0.1 * block.getDefUnits())
grid = 4000
buckets = {}
for inst in block.getInsts():
    if inst.getName().replace("\\[", "[").replace("\\]", "]") not in added:
        continue
    box = inst.getBBox()
    rect = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    for gx in range(rect[0] // grid, rect[2] // grid + 1):
        for gy in range(rect[1] // grid, rect[3] // grid + 1):
            buckets.setdefault((gx, gy), []).append(rect)


def crosses(shape):
    x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    for gx in range(x0 // grid, x1 // grid + 1):
        for gy in range(y0 // grid, y1 // grid + 1):
            for bx0, by0, bx1, by1 in buckets.get((gx, gy), []):
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    return True
    return False


# wires on M1 and M2, and vias whose lower layer is M1 or M2
low_layers = {"M1", "M2"}
victims = []
unwired = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        unwired += 1
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    hit = False
    while not hit and paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getBottomLayer().getName() if via is not None else ""
            else:
                layer = item.layer.getName()
            if layer in low_layers and crosses(shape):
                hit = True
                break
    if hit:
        victims.append(net)

# A net whose pins changed in the import keeps wires that reach the old pins
# only, so it is routed again whole.
changed = 0
victim_names = {net.getName() for net in victims}
if changed_path:
    with open(changed_path) as handle:
        for name in (line.strip() for line in handle):
            net = block.findNet(name) if name else None
            if net is not None and net.getWire() is not None and name not in victim_names:
                victims.append(net)
                changed += 1
print(f"eco: nets without wires after the import {unwired}")
print(f"eco: nets whose wires cross a new cell {len(victims) - changed}")
print(f"eco: nets whose pins changed in the import {changed}")
for net in victims:
    odb.dbWire_destroy(net.getWire())

# only the unwired nets keep guides, so that the router routes only them
routed = 0
unguided = []
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getWire() is not None:
        net.clearGuides()
    elif len(net.getITerms()) + len(net.getBTerms()) > 1:
        routed += 1
        if not net.getGuides():
            unguided.append(net.getName())
print(f"eco: nets to route {routed}")
if unguided:
    print(f"eco: {len(unguided)} nets to route have no guides, for example {unguided[:5]}")
    sys.exit(1)
with open(output.replace(".odb", ".victims"), "w") as handle:
    handle.write("\n".join(sorted(net.getName() for net in victims)) + "\n")
odb.write_db(db, output)
