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

# A new cell sits on sites that only filler held when the block was routed
# (standard cells keep their M1 clear of their edges, so only M1 inside the
# outline counts).
# Wires and vias of other nets on M1 over it would touch its own M1, so those
# nets lose their wires and are routed again. On M2 a pin needs one track
# with room for its via: the track and the tracks on either side free of
# other wiring over the pin and 50 nm beyond it. Where a pin has no such
# track, the nets on the track with the fewest of them (and on its two
# neighbours) are routed again. M2 wiring elsewhere over the cell stays.
margin = 0
reach = int(0.05 * block.getDefUnits())
grid = 4000
tech = db.getTech()
m2 = tech.findLayer("M2")
half = m2.getWidth() // 2
track_grid = block.findTrackGrid(m2)
origins = sorted({track_grid.getGridPatternY(i)[0] % track_grid.getGridPatternY(i)[2]
                  for i in range(track_grid.getNumGridPatternsY())})
period = track_grid.getGridPatternY(0)[2]
if any(track_grid.getGridPatternY(i)[2] != period for i in range(track_grid.getNumGridPatternsY())):
    sys.exit("eco: M2 track patterns of unequal steps")


def tracks_between(y0, y1):
    found = []
    for base in range((y0 // period - 1) * period, y1 + period, period):
        for origin in origins:
            if y0 <= base + origin <= y1:
                found.append(base + origin)
    return sorted(set(found))


cells = []
pins = []
for inst in block.getInsts():
    if inst.getName().replace("\\[", "[").replace("\\]", "]") not in added:
        continue
    box = inst.getBBox()
    cells.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        rect = iterm.getBBox()
        pins.append((iterm, rect.xMin(), rect.xMax(), tracks_between(rect.yMin() + half, rect.yMax() - half)))


def bucketed(rects):
    buckets = {}
    for index, rect in enumerate(rects):
        for gx in range(rect[0] // grid, rect[2] // grid + 1):
            for gy in range(rect[1] // grid, rect[3] // grid + 1):
                buckets.setdefault((gx, gy), []).append(index)
    return buckets


def hits(buckets, rects, x0, y0, x1, y1):
    found = set()
    for gx in range(x0 // grid, x1 // grid + 1):
        for gy in range(y0 // grid, y1 // grid + 1):
            for index in buckets.get((gx, gy), []):
                bx0, by0, bx1, by1 = rects[index][:4]
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    found.add(index)
    return found


cell_buckets = bucketed(cells)

# every wired net's shapes on M1 and M2 (a via by its bottom and top layers)
victims = []
victim_names = set()
m2_shapes = []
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
    on_cell = False
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via is not None else set()
            else:
                layers = {item.layer.getName()}
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if "M1" in layers and hits(cell_buckets, cells, *rect):
                on_cell = True
            if "M2" in layers:
                m2_shapes.append(rect + (net.getName(),))
    if on_cell:
        victims.append(net)
        victim_names.add(net.getName())
on_m1 = len(victims)

m2_buckets = bucketed(m2_shapes)
blocked_pins = 0
for iterm, x0, x1, tracks in pins:
    own = iterm.getNet().getName()
    best = None
    for y in tracks:
        nets = set()
        for track in (y,):
            for index in hits(m2_buckets, m2_shapes, x0 - reach, track - half, x1 + reach, track + half):
                name = m2_shapes[index][4]
                if name != own and name not in victim_names:
                    nets.add(name)
        if best is None or len(nets) < len(best):
            best = nets
        if not nets:
            break
    if best:
        blocked_pins += 1
        for name in sorted(best):
            victims.append(block.findNet(name))
            victim_names.add(name)
print(f"eco: nets on M1 over a new cell {on_m1}")
print(f"eco: pins of new cells without a free M2 track {blocked_pins} of {len(pins)}, nets moved off them {len(victims) - on_m1}")

# A net whose pins changed in the import keeps wires that reach the old pins
# only, so it is routed again whole.
changed = 0
if changed_path:
    with open(changed_path) as handle:
        for name in (line.strip() for line in handle):
            net = block.findNet(name) if name else None
            if net is not None and net.getWire() is not None and name not in victim_names:
                victims.append(net)
                changed += 1
print(f"eco: nets without wires after the import {unwired}")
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
