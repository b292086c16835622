# usage: openroad -python -exit flow/eco_hold.py IN.odb IN.def OUT.odb ROUTED_NETS
# (IN.def is IN.odb written as DEF)
import re
import sys

import odb

source, source_def, output, routed_path = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()

# The router's patches (RECT in a net's DEF wiring: metal added beside a via
# or a wire end to meet minimum area and spacing) are not among the shapes of
# the wire's paths, so they are read from the DEF. Without them the held
# wiring lacked 175,956 patches, and new routes met them at less than the
# corner and end-of-line spacing.
patches = {}
units = None
in_nets = False
net_name = None
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
options = r"(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+))*"
rect_line = re.compile(r"(?:\+\s*ROUTED|NEW)\s+(\S+)" + options + r"\s+" + point +
                       r"\s+RECT(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
with open(source_def) as handle:
    for line in handle:
        if units is None:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            continue
        if not in_nets:
            in_nets = re.match(r"\s*NETS\s+\d+", line) is not None
            continue
        if re.match(r"\s*END\s+NETS", line):
            break
        found = re.match(r"\s*-\s+(\S+)", line)
        if found:
            net_name = found.group(1)
        if "RECT" not in line:
            continue
        found = rect_line.search(line)
        if not found or net_name is None:
            sys.exit(f"eco: unread patch in {source_def}: {line.strip()}")
        layer, x, y, dx0, dy0, dx1, dy1 = found.groups()
        x, y = int(x), int(y)
        patches.setdefault(net_name, []).append((layer, x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1)))
if units is None or not in_nets:
    sys.exit(f"eco: no units or nets in {source_def}")
if block.getDefUnits() % units:
    sys.exit(f"eco: database units {block.getDefUnits()} are no multiple of the DEF's {units}")
scale = block.getDefUnits() // units
nets_by_def_name = {}
for net in block.getNets():
    nets_by_def_name[net.getName()] = net
    nets_by_def_name[re.sub(r"([\[\]/])", r"\\\1", net.getName())] = net
for name in patches:
    if name not in nets_by_def_name:
        sys.exit(f"eco: patched net {name} is not in the database")

# Every signal net that keeps its wires becomes a special net whose wiring is
# the same shapes as special wires. The detailed router then routes only the
# nets without wires and cannot move any other wiring.
held = 0
patched = 0
routed = []
patches_of = {}
for name, shapes in patches.items():
    patches_of.setdefault(nets_by_def_name[name].getName(), []).extend(shapes)
for shapes in patches_of.values():
    for layer, *_ in shapes:
        if tech.findLayer(layer) is None:
            sys.exit(f"eco: patch on unknown layer {layer}")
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
    for layer, x0, y0, x1, y1 in patches_of.get(net.getName(), []):
        odb.dbSBox_create(special, tech.findLayer(layer), x0 * scale, y0 * scale, x1 * scale, y1 * scale, "NONE")
        patched += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    net.clearGuides()
    held += 1
print(f"eco: nets held as special wiring {held} with {patched} patches, nets to route {len(routed)}")
with open(routed_path, "w") as handle:
    handle.write("\n".join(sorted(routed)) + "\n")
odb.write_db(db, output)
