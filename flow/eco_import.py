# usage: openroad -python -exit flow/eco_import.py START.odb PLAN.json CHAINS.json PREFIX OUT.odb OUT_CHAINS.json REPORT.json
import collections
import json
import math
import re
import sys

import odb

start, plan_path, chains_path, prefix, output, output_chains, report_path = sys.argv[1:8]


def fail(message):
    print(f"eco_import: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]*_$", "", instance)


db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()
with open(plan_path) as handle:
    plan = json.load(handle)
with open(chains_path) as handle:
    chains = json.load(handle)

instances = {unescape(inst.getName()): inst for inst in block.getInsts()}


def net_pins(net):
    return sorted(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms()) + \
        sorted(b.getName() for b in net.getBTerms())


# the pins of every signal net before the import, to find the nets whose
# wires no longer fit their pins
start_pins = {net.getName(): net_pins(net) for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None}
registers = {}
for name, inst in instances.items():
    if re.match(r"^(DFF|SDF)", inst.getMaster().getName()):
        registers[register_name(name)] = inst


def is_flop(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# the port at the root of a clock net, through buffers, inverters and gates
def clock_root(net):
    for _ in range(40):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        master = source.getMaster().getName()
        if master.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return ""
        net = inputs[0].getNet()
    return ""


counter = collections.Counter()
new_nets = {}


def new_net(bit):
    key = str(bit)
    if key not in new_nets:
        net = odb.dbNet_create(block, f"{prefix}_net_{bit}")
        if net is None:
            fail(f"cannot create net {prefix}_net_{bit}")
        new_nets[key] = net
        counter["nets created"] += 1
    return new_nets[key]


tie_nets = {}


def constant_net(value):
    if value not in tie_nets:
        master = db.findMaster("TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R")
        inst = odb.dbInst_create(block, master, f"{prefix}_tie_{value}")
        net = odb.dbNet_create(block, f"{prefix}_tie_net_{value}")
        inst.findITerm("H" if value else "L").connect(net)
        created.append(inst)
        tie_nets[value] = net
    return tie_nets[value]


# the net that a leaf of the new netlist reaches in the layout; an input
# port is taken behind its input buffer
def leaf_net(leaf):
    kind, owner, pin = (leaf + [""])[:3]
    if kind == "net":
        # a net of the layout whose function the plan proved equal
        net = block.findNet(owner) or block.findNet(re.sub(r"([\[\]])", r"\\\1", owner))
        if net is None:
            fail(f"reused net {owner} is not in the layout")
        reused_nets.add(net.getName())
        return net
    if kind == "flop":
        inst = registers.get(owner)
        if inst is None:
            fail(f"leaf register {owner} is not in the layout")
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{prefix}_leaf_{len(new_nets)}_{counter['leaf nets']}")
            counter["leaf nets"] += 1
            iterm.connect(net)
        return net
    if kind == "port":
        bterm = block.findBTerm(owner)
        if bterm is None:
            fail(f"leaf port {owner} is not in the layout")
        net = bterm.getNet()
        sinks = loads(net)
        if len(sinks) == 1 and sinks[0].getInst().getMaster().getName().startswith("BUF"):
            net = output_iterm(sinks[0].getInst()).getNet()
        return net
    inst = instances.get(owner)
    if inst is None:
        fail(f"leaf instance {owner} is not in the layout")
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"leaf pin {owner}/{pin} has no net in the layout")
    return iterm.getNet()


def resolve(reference):
    if "constant" in reference:
        return constant_net(reference["constant"])
    if "net" in reference:
        return new_net(reference["net"])
    return leaf_net(reference["leaf"])


created = []
released = []
reused_nets = set()
removed_area = 0

# imported cones
for cell in plan["cells"]:
    master = db.findMaster(cell["master"])
    if master is None:
        fail(f"no master {cell['master']}")
    name = f"{prefix}_{cell['name'].lstrip('_').replace('$', '_')}"
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"cannot create instance {name}")
    created.append(inst)
    for pin, reference in cell["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{cell['master']} has no pin {pin}")
        iterm.connect(resolve(reference))
    counter["cells imported"] += 1

# added flops, as scan flops where their clock peers are
added = []
for flop in plan["added_flops"]:
    peers = [registers[p] for p in flop["clock_peers"] if p in registers]
    if not peers:
        fail(f"no clock peer of {flop['register']} in the layout")
    scan = peers[0].getMaster().getName().startswith("SDF")
    master_name = flop["master"]
    if scan:
        master_name = re.sub(r"^DFFHQN", "SDFH", master_name)
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, escape(flop["name"]))
    if inst is None:
        fail(f"cannot create flop {flop['name']}")
    created.append(inst)
    for pin, reference in flop["pins"].items():
        inst.findITerm(pin).connect(resolve(reference))
    added.append((inst, flop, peers, scan))
    registers[flop["register"]] = inst
    counter["flops added"] += 1

# changed endpoints take their new drivers
for endpoint in plan["changed_endpoints"]:
    kind = endpoint["kind"]
    if kind == "flop":
        inst = registers.get(register_name(endpoint["owner"]))
        if inst is None:
            fail(f"changed register {endpoint['owner']} is not in the layout")
        iterm = inst.findITerm(endpoint["pin"])
    elif kind == "port":
        bterm = block.findBTerm(endpoint["owner"])
        if bterm is None:
            fail(f"changed port {endpoint['owner']} is not in the layout")
        source = driver(bterm.getNet())
        if source is None or not source.getMaster().getName().startswith("BUF"):
            fail(f"output port {endpoint['owner']} has no output buffer")
        iterm = [i for i in source.getITerms() if i.isInputSignal()][0]
    else:
        inst = instances.get(endpoint["owner"])
        if inst is None:
            fail(f"changed instance {endpoint['owner']} is not in the layout")
        iterm = inst.findITerm(endpoint["pin"])
    if iterm is None:
        fail(f"no pin {endpoint['pin']} on {endpoint['owner']}")
    old = iterm.getNet()
    net = resolve(endpoint["driver"])
    if old is not None and old.getId() == net.getId():
        continue
    iterm.disconnect()
    iterm.connect(net)
    if old is not None:
        released.append(old)
    counter["endpoints rewired"] += 1

# a load on the chain: a scan input, a lockup latch, or a buffer of the
# shift path (hold buffers sit between links) that leads to one
def leads_to_scan_input(iterm, depth=0):
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    if iterm.getMTerm().getName() == "SI" or master.startswith("DLL"):
        return True
    if depth > 8 or is_flop(inst):
        return False
    inputs = [i for i in inst.getITerms() if i.isInputSignal()]
    output_pin = output_iterm(inst)
    if len(inputs) != 1 or output_pin is None or output_pin.getNet() is None:
        return False
    return any(leads_to_scan_input(i, depth + 1) for i in loads(output_pin.getNet()))


# removed flops leave their chains closed behind them
chain_of = {}
for chain in chains["chains"]:
    for position, name in enumerate(chain["flops"]):
        chain_of[name] = chain
for name in plan["removed_flops"]:
    inst = instances.get(name)
    if inst is None:
        fail(f"removed flop {name} is not in the layout")
    scan_in = inst.findITerm("SI")
    output_pin = output_iterm(inst)
    if scan_in is not None:
        chain = chain_of.get(name)
        if chain is None:
            fail(f"scan flop {name} is on no chain")
        if any(lockup["after"] == name for lockup in chain["lockups"]):
            fail(f"removed flop {name} comes before a lockup latch")
        upstream = scan_in.getNet()
        downstream = [i for i in loads(output_pin.getNet()) if leads_to_scan_input(i)]
        ports = list(output_pin.getNet().getBTerms())
        if len(downstream) + len(ports) != 1:
            fail(f"removed flop {name} drives {len(downstream)} scan inputs and {len(ports)} ports")
        if downstream:
            downstream[0].disconnect()
            downstream[0].connect(upstream)
        else:
            fail(f"removed flop {name} ends chain {chain['chain']}")
        chain["flops"].remove(name)
        released.append(output_pin.getNet())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isInputSignal() and iterm.getSigType() == "SIGNAL":
            released.append(net)
    removed_area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    odb.dbInst_destroy(inst)
    counter["flops removed"] += 1

# dead gates behind the released nets
removed_cells = []
work = [net.getName() for net in released if net is not None]
while work:
    net = block.findNet(work.pop())
    if net is None or net.isSpecial() or net.getSigType() != "SIGNAL":
        continue
    if loads(net) or list(net.getBTerms()):
        continue
    source = driver(net)
    if source is not None:
        if is_flop(source) or source.getMaster().getType() != "CORE" or source.getMaster().getName().startswith("ICG"):
            continue
        for iterm in source.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
                work.append(iterm.getNet().getName())
        removed_cells.append(unescape(source.getName()))
        removed_area += source.getMaster().getWidth() * source.getMaster().getHeight()
        odb.dbInst_destroy(source)
        counter["cells swept"] += 1
    odb.dbNet_destroy(net)
    counter["nets swept"] += 1

# a place for each new cell: the mean of what it connects to, repeated so
# that cells inside a cone settle between their neighbours
locations = {}
for _ in range(8):
    for inst in created:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getId() == inst.getId():
                    continue
                if neighbour.getId() in locations:
                    points.append(locations[neighbour.getId()])
                elif neighbour.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
                    points.append(center(neighbour))
        if points:
            locations[inst.getId()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
core = block.getCoreArea()
for inst in created:
    x, y = locations.get(inst.getId(), ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2))
    x = min(max(int(x), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(int(y), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

clock_roots = {}


def flop_clock(inst):
    if inst.getId() not in clock_roots:
        clock_roots[inst.getId()] = clock_root(inst.findITerm("CLK").getNet())
    return clock_roots[inst.getId()]


# clock and scan connections of the added flops
for inst, flop, peers, scan in added:
    here = center(inst)
    nearest = min(peers, key=lambda p: math.dist(center(p), here))
    inst.findITerm("CLK").connect(nearest.findITerm("CLK").getNet())
    if not scan:
        continue
    inst.findITerm("SE").connect(nearest.findITerm("SE").getNet())
    domain = clock_root(nearest.findITerm("CLK").getNet())
    # the nearest link of any chain that stays within 2% of the shortest
    lengths = [len(c["flops"]) for c in chains["chains"]]
    best = None
    for chain in chains["chains"]:
        longest = max(max(lengths), len(chain["flops"]) + 1)
        if longest - min(lengths) > 0.02 * longest:
            continue
        lockup_after = {lockup["after"] for lockup in chain["lockups"]}
        for position in range(len(chain["flops"]) - 1):
            before = instances.get(chain["flops"][position]) or registers.get(register_name(chain["flops"][position]))
            after = instances.get(chain["flops"][position + 1]) or registers.get(register_name(chain["flops"][position + 1]))
            if before is None or after is None or chain["flops"][position] in lockup_after:
                continue
            cost = math.dist(center(before), here) + math.dist(here, center(after)) - math.dist(center(before), center(after))
            if best is not None and cost >= best[0]:
                continue
            if flop_clock(before) != domain or flop_clock(after) != domain:
                continue
            if best is None or cost < best[0]:
                best = (cost, chain, position, before, after)
    if best is None:
        fail(f"no chain place for {flop['register']}")
    cost, chain, position, before, after = best
    if clock_root(before.findITerm("CLK").getNet()) != domain or clock_root(after.findITerm("CLK").getNet()) != domain:
        fail(f"chain {chain['chain']} place for {flop['register']} is not on clock {domain}")
    scan_in = after.findITerm("SI")
    link = scan_in.getNet()
    inst.findITerm("SI").connect(link)
    scan_in.disconnect()
    scan_in.connect(output_iterm(inst).getNet())
    chain["flops"].insert(position + 1, unescape(inst.getName()))
    counter["flops stitched"] += 1
    print(f"eco_import: {flop['register']} on chain {chain['chain']} after {chain['flops'][position]}, {cost / 1000:.1f} um more")

for chain in chains["chains"]:
    chain["length"] = len(chain["flops"])
    chain["inverted"] = chain["length"] % 2
chains["generator"] = "flow/eco_import.py from " + chains.get("generator", "")

for net in block.getNets():
    if net.getSigType() == "SIGNAL" and not net.isSpecial() and not list(net.getITerms()) and not list(net.getBTerms()):
        odb.dbNet_destroy(net)
        counter["empty nets removed"] += 1

changed_nets = sorted(name for name, pins in start_pins.items()
                      if block.findNet(name) is not None and net_pins(block.findNet(name)) != pins)
with open(report_path.replace(".json", ".nets"), "w") as handle:
    handle.write("\n".join(changed_nets) + "\n")
print(f"eco_import: layout nets reused by the new cones {len(reused_nets)}")
print(f"eco_import: wired nets whose pins changed {len(changed_nets)}")

# Registers that the patched RTL names otherwise take their new names, so
# that the netlist matches the patched RTL and its synthesis by name.
renamed = []
for new_name, old_name in sorted(plan.get("renamed_registers", {}).items()):
    inst = instances.get(old_name)
    if inst is None or block.findInst(escape(new_name)) is not None:
        fail(f"register {old_name} cannot take the name {new_name}")
    inst.rename(escape(new_name))
    renamed.append([old_name, new_name])
counter["registers renamed"] += len(renamed)
new_names = dict(renamed)
for chain in chains["chains"]:
    chain["flops"] = [new_names.get(name, name) for name in chain["flops"]]
    for lockup in chain["lockups"]:
        lockup["after"] = new_names.get(lockup["after"], lockup["after"])


area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in created) / 1e6
report = {
    "cells_added": [unescape(i.getName()) for i in created],
    "cells_removed": removed_cells + plan["removed_flops"],
    "area_added_um2": area,
    "area_removed_um2": removed_area / 1e6,
    "registers_renamed": renamed,
    "counts": dict(counter),
    "chains": {c["chain"]: c["length"] for c in chains["chains"]},
}
with open(report_path, "w") as handle:
    json.dump(report, handle, indent=1)
with open(report_path.replace(".json", ".added"), "w") as handle:
    handle.write("\n".join(report["cells_added"]) + "\n")
with open(output_chains, "w") as handle:
    json.dump(chains, handle, indent=1)
for key, value in sorted(counter.items()):
    print(f"eco_import: {key} {value}")
print(f"eco_import: cell area added {area:.2f} um2, removed {removed_area / 1e6:.2f} um2, net {area - removed_area / 1e6:.2f} um2")
odb.write_db(db, output)
