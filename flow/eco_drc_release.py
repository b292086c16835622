# usage: openroad -python -exit flow/eco_drc_release.py IN.odb DRC_REPORT OUT.odb
# Takes the wires off every signal net that the router's report names in a
# violation that it could not mend with the other nets held, so that the next
# round routes them again.
import re
import sys

import odb

source, report, output = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

names = set()
violations = 0
with open(report) as handle:
    for line in handle:
        if line.startswith("violation type"):
            violations += 1
            continue
        if not line.strip().startswith("srcs:"):
            continue
        found = re.findall(r"net:(\S+)", line)
        signal = [n.replace("\\", "") for n in found if n not in ("VDD", "VSS")]
        if not signal:
            sys.exit(f"eco: a violation between supply nets or obstructions only: {line.strip()}")
        names.update(signal)
if violations == 0:
    sys.exit(f"eco: no violation read from {report}")

released = 0
for name in sorted(names):
    net = block.findNet(name) or block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    if net is None:
        sys.exit(f"eco: net {name} of the router's report is not in the database")
    if net.isSpecial():
        sys.exit(f"eco: net {name} of the router's report is special")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        released += 1
print(f"eco: violations left {violations}, nets in them {len(names)}, wires taken off {released}")
with open(output.replace(".odb", ".victims"), "w") as handle:
    handle.write("\n".join(sorted(names)) + "\n")
odb.write_db(db, output)
