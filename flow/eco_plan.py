#!/usr/bin/env python3
# usage: eco_plan.py --old OLD.v --new NEW.v --libs LIB... --out PLAN.json --work DIR
import argparse
import collections
import gzip
import json
import os
import random
import re
import subprocess
import sys

# Each leaf gets 64 patterns at each of these densities of ones. Wide AND
# and OR reductions read 1 or 0 on nearly every unbiased pattern, so only the
# dense and sparse words tell such functions apart. Patterns serve to pair
# renamed registers and as a first filter; they miss a change that needs a
# rare state (a TAP capture under one instruction is about 1 in 512), so an
# endpoint whose cone reaches an added or removed register counts as changed
# by structure, and every other endpoint that the patterns do not tell apart
# is compared exactly (prove_equal).
DENSITIES = (1, 1, 3, 6, -3, -6)
WORDS = len(DENSITIES)
MASK = (1 << (64 * WORDS)) - 1


def biased_random():
    value = 0
    for word, density in enumerate(DENSITIES):
        bits = random.getrandbits(64)
        for _ in range(abs(density) - 1):
            bits = bits | random.getrandbits(64) if density > 0 else bits & random.getrandbits(64)
        value |= bits << (64 * word)
    return value


def fail(message):
    sys.exit(f"eco_plan: {message}")


# liberty cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_end = pin_start
                while pin_depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        pin_depth += 1
                    elif body[pin_end] == "}":
                        pin_depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                top = re.sub(r"\{[^{}]*\}", "", pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch)\s*\(", body))
            gate = "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential or gate}
    return cells


def python_expression(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"(~\1)", expression)
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {function!r} names {sorted(unknown)}")
    return compile(expression, function, "eval")


def read_netlist(path, libs, work):
    base = os.path.basename(path)
    output = os.path.join(work, base + ".json")
    script = os.path.join(work, base + ".ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -lib -ignore_miss_dir {lib}\n")
        handle.write(f"read_verilog {path}\n")
        handle.write("hierarchy -top glenboro_tex\n")
        handle.write(f"write_json {output}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys could not read {path}: {result.stderr[-2000:]}")
    with open(output) as handle:
        return json.load(handle)["modules"]["glenboro_tex"]


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]*_$", "", instance)


class Netlist:
    def __init__(self, module, library):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.library = library
        self.driver = {}
        self.names = {}
        # bit_names: each bit's own name, with its index in a wider net
        self.bit_names = {}
        for name, record in module["netnames"].items():
            width = len(record["bits"])
            for index, bit in enumerate(record["bits"]):
                if isinstance(bit, int) and (bit not in self.names or not name.startswith("$")):
                    self.names.setdefault(bit, name)
                if isinstance(bit, int) and not name.startswith("$") and bit not in self.bit_names:
                    self.bit_names[bit] = name if width == 1 else f"{name}[{record.get('offset', 0) + index}]"
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        self.kinds = {}
        for name, cell in self.cells.items():
            kind = self.kind(cell["type"])
            self.kinds[name] = kind
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
        self.registers = {}
        for name, kind in self.kinds.items():
            if kind == "flop":
                register = register_name(name)
                if register in self.registers:
                    fail(f"two flops named {register}")
                self.registers[register] = name

    def kind(self, master):
        if master not in self.library:
            return "macro"
        if self.library[master]["sequential"]:
            return "gate" if master.startswith("ICG") else "flop"
        return "logic"

    def direction(self, cell, pin):
        master = cell["type"]
        if master in self.library and pin in self.library[master]["pins"]:
            return self.library[master]["pins"][pin][0]
        return cell.get("port_directions", {}).get(pin, "")

    # the endpoints whose function is compared: flop and gate inputs
    # except the clock, macro inputs and output ports
    def endpoints(self):
        found = {}
        for name, cell in self.cells.items():
            kind = self.kinds[name]
            if kind == "logic":
                continue
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) != "input" or pin in ("CLK", "clk", "rclk", "wclk"):
                    continue
                owner = register_name(name) if kind == "flop" else name
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    found[(kind, owner, label)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    found[("port", label, "")] = bit
        return found


def leaf_key(netlist, source):
    if source[0] == "port":
        port = netlist.ports[source[1]]
        return ("port", source[1] if len(port["bits"]) == 1 else f"{source[1]}[{source[2]}]")
    _, name, pin, index = source
    kind = netlist.kinds[name]
    if kind == "flop":
        return ("flop", register_name(name), pin)
    bits = netlist.cells[name]["connections"][pin]
    return (kind, name, pin if len(bits) == 1 else f"{pin}[{index}]")


class Evaluator:
    def __init__(self, netlist, seed_values, alias=None, unknown=()):
        self.unknown = set(unknown)
        self.netlist = netlist
        self.values = {}
        self.seed_values = seed_values
        self.compiled = {}
        self.alias = alias if alias is not None else {}

    def leaf_value(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = biased_random()
        return self.seed_values[key]

    def value(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return MASK
        if not isinstance(bit, int):
            return self.leaf_value(("undefined", str(bit)))
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = self.leaf_value(("undriven", self.netlist.names.get(current, str(current))))
                stack.pop()
                continue
            if source[0] == "port" or self.netlist.kinds[source[1]] != "logic":
                key = leaf_key(self.netlist, source)
                if key[0] == "flop":
                    register = self.alias.get(key[1], key[1])
                    state = self.leaf_value(("unpaired",) if register in self.unknown else ("flop", register))
                    master = self.netlist.cells[source[1]]["type"]
                    function = self.netlist.library[master]["pins"][key[2]][1] or ""
                    self.values[current] = (~state) & MASK if "N" in function.upper() else state
                else:
                    self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            cell = self.netlist.cells[source[1]]
            pending = [b for p, bits in cell["connections"].items()
                       if self.netlist.direction(cell, p) == "input"
                       for b in bits if isinstance(b, int) and b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = cell["type"]
            pins = self.netlist.library[master]["pins"]
            inputs = {p: self.value_of(bits[0]) for p, bits in cell["connections"].items()
                      if self.netlist.direction(cell, p) == "input"}
            key = (master, source[2])
            if key not in self.compiled:
                function = pins[source[2]][1]
                if function is None:
                    fail(f"{master} pin {source[2]} has no function")
                self.compiled[key] = python_expression(function, list(pins))
            self.values[current] = eval(self.compiled[key], {}, inputs) & MASK
            stack.pop()
        return self.values[bit]

    def value_of(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return MASK
        return self.values[bit] if bit in self.values else self.value(bit)


def cone(netlist, bits, stops=frozenset()):
    cells = set()
    stack = [b for b in bits if isinstance(b, int)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in stops:
            continue
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port" or netlist.kinds[source[1]] != "logic":
            continue
        cells.add(source[1])
        cell = netlist.cells[source[1]]
        for pin, pin_bits in cell["connections"].items():
            if netlist.direction(cell, pin) == "input":
                stack.extend(b for b in pin_bits if isinstance(b, int))
    return cells


def build_loads(netlist):
    if not hasattr(netlist, "loads"):
        netlist.loads = collections.defaultdict(list)
        for name, cell in netlist.cells.items():
            for pin, bits in cell["connections"].items():
                if netlist.direction(cell, pin) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            netlist.loads[bit].append((name, pin, index, len(bits)))


def tainted(netlist, registers):
    """Every net whose value depends, through logic, on the outputs of the
    given registers."""
    build_loads(netlist)
    frontier = []
    for register in registers:
        cell = netlist.cells[netlist.registers[register]]
        frontier.extend(b for p, bits in cell["connections"].items()
                        if netlist.direction(cell, p) == "output" for b in bits if isinstance(b, int))
    seen = set(frontier)
    while frontier:
        following = []
        for bit in frontier:
            for name, _, _, _ in netlist.loads.get(bit, []):
                if netlist.kinds[name] != "logic":
                    continue
                for pin, bits in netlist.cells[name]["connections"].items():
                    if netlist.direction(netlist.cells[name], pin) == "output":
                        for b in bits:
                            if isinstance(b, int) and b not in seen:
                                seen.add(b)
                                following.append(b)
        frontier = following
    return seen


def reach(netlist, register, depth=6):
    build_loads(netlist)
    cell = netlist.cells[netlist.registers[register]]
    frontier = [b for p, bits in cell["connections"].items() if netlist.direction(cell, p) == "output" for b in bits]
    found = set()
    seen = set(frontier)
    for _ in range(depth):
        following = []
        for bit in frontier:
            for name, pin, index, width in netlist.loads.get(bit, []):
                kind = netlist.kinds[name]
                if kind == "logic":
                    for output_pin, output_bits in netlist.cells[name]["connections"].items():
                        if netlist.direction(netlist.cells[name], output_pin) == "output":
                            following.extend(b for b in output_bits if isinstance(b, int) and b not in seen)
                            seen.update(output_bits)
                elif kind == "macro":
                    found.add((name, pin if width == 1 else f"{pin}[{index}]"))
        frontier = following
    return found


# Exact compare of the endpoints that random patterns did not tell apart:
# both netlists' logic is written as one BLIF, register states, ports and
# macro outputs as shared inputs, with one XOR output for each endpoint
# pair. ABC's SAT sweep (fraig) turns an output into the constant 0 only
# where it proves the two functions equal; every other endpoint counts as
# changed, the undecided ones included.
def truth_table(netlist, master, pin, cache):
    key = (master, pin)
    if key not in cache:
        pins = netlist.library[master]["pins"]
        inputs = [p for p, (direction, _) in pins.items() if direction == "input"]
        function = pins[pin][1]
        if function is None:
            fail(f"{master} pin {pin} has no function")
        code = python_expression(function, inputs)
        rows = []
        for value in range(1 << len(inputs)):
            assignment = {p: (value >> i) & 1 for i, p in enumerate(inputs)}
            if eval(code, {}, assignment) & 1:
                rows.append("".join(str(assignment[p]) for p in inputs))
        cache[key] = (inputs, rows)
    return cache[key]


def prove_equal(old, new, alias, pairs, work, label="miter"):
    leaves = {}
    lines = []
    cache = {}

    def leaf(key):
        if key not in leaves:
            leaves[key] = f"L{len(leaves)}"
        return leaves[key]

    def write(netlist, prefix, names, renamed):
        wanted = [bit for bit in names if isinstance(bit, int)]
        seen = set()
        while wanted:
            bit = wanted.pop()
            if bit in seen:
                continue
            seen.add(bit)
            net = f"{prefix}{bit}"
            source = netlist.driver.get(bit)
            if source is None:
                lines.append(f".names {leaf(('undriven', netlist.names.get(bit, str(bit))))} {net}\n1 1")
                continue
            if source[0] == "port" or netlist.kinds[source[1]] != "logic":
                key = leaf_key(netlist, source)
                if key[0] == "flop":
                    register = renamed.get(key[1], key[1])
                    master = netlist.cells[source[1]]["type"]
                    function = netlist.library[master]["pins"][key[2]][1] or ""
                    polarity = "0 1" if "N" in function.upper() else "1 1"
                    lines.append(f".names {leaf(('flop', register))} {net}\n{polarity}")
                else:
                    lines.append(f".names {leaf(key)} {net}\n1 1")
                continue
            cell = netlist.cells[source[1]]
            inputs, rows = truth_table(netlist, cell["type"], source[2], cache)
            signals = []
            for pin in inputs:
                driver = cell["connections"][pin][0]
                if driver == "0" or driver == "1":
                    signals.append(f"C{driver}")
                elif isinstance(driver, int):
                    signals.append(f"{prefix}{driver}")
                    wanted.append(driver)
                else:
                    signals.append(leaf(("undefined", str(driver))))
            lines.append(f".names {' '.join(signals)} {net}" + "".join(f"\n{row} 1" for row in rows))

    def signal(prefix, bit):
        return f"C{bit}" if bit in ("0", "1") else f"{prefix}{bit}" if isinstance(bit, int) else leaf(("undefined", str(bit)))

    write(old, "o", [b for _, b, _ in pairs], {})
    write(new, "n", [b for _, _, b in pairs], alias)
    outputs = []
    for index, (_, old_bit, new_bit) in enumerate(pairs):
        outputs.append(f"M{index}")
        lines.append(f".names {signal('o', old_bit)} {signal('n', new_bit)} M{index}\n10 1\n01 1")
    path = os.path.join(work, f"{label}.blif")
    with open(path, "w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(leaves.values()) + "\n.outputs " + " ".join(outputs) + "\n")
        handle.write(".names C0\n.names C1\n1\n")
        handle.write("\n".join(lines) + "\n.end\n")
    result_path = os.path.join(work, f"{label}_swept.blif")
    command = f"read_blif {path}; strash; fraig -C 100000; write_blif {result_path}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if result.returncode or not os.path.exists(result_path):
        fail(f"abc could not sweep the miter: {result.stdout[-2000:]} {result.stderr[-2000:]}")
    # an output is proved equal where the swept network drives it with the
    # constant 0: a .names line with no inputs and no onset row
    with open(result_path) as handle:
        text = handle.read()
    proved = set()
    blocks = re.split(r"\n(?=\.)", text)
    for block in blocks:
        block_lines = block.strip().split("\n")
        head = block_lines[0].split()
        if head[0] == ".names" and len(head) == 2 and head[1].startswith("M"):
            if not any(line.strip() == "1" for line in block_lines[1:]):
                proved.add(int(head[1][1:]))
    return {pairs[i][0] for i in proved}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout-netlist", required=True,
                        help="the routed layout's Verilog, whose net names an import may reuse")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    random.seed(1)

    library = read_liberty(arguments.libs)
    if not library:
        fail("no liberty cells read")
    old = Netlist(read_netlist(arguments.old, arguments.libs + arguments.macro_libs, arguments.work), library)
    new = Netlist(read_netlist(arguments.new, arguments.libs + arguments.macro_libs, arguments.work), library)

    # Registers that only changed their name (a flop takes the name of the
    # net that it drives between two units) are paired by the function of
    # their inputs and clock, repeated while new pairs appear.
    leaves = {}
    alias = {}
    old_values = Evaluator(old, leaves)
    old_endpoints = old.endpoints()

    def signature(netlist, evaluator, register, endpoints):
        name = netlist.registers[register]
        cell = netlist.cells[name]
        pins = sorted(k for k in endpoints if k[0] == "flop" and k[1] == register)
        clock = cell["connections"].get("CLK", [None])[0]
        clock_source = netlist.driver.get(clock)
        clock_key = leaf_key(netlist, clock_source) if clock_source else None
        return (cell["type"].split("_")[0], clock_key,
                tuple((k[2], evaluator.value(endpoints[k])) for k in pins))

    while True:
        new_values = Evaluator(new, leaves, alias)
        new_endpoints = new.endpoints()
        added = sorted(set(new.registers) - set(old.registers) - set(alias))
        removed = sorted(set(old.registers) - set(new.registers) - set(alias.values()))
        # an unpaired register, its own feedback included, reads as one
        # common value, so that a pair is not hidden by its own name
        old_unpaired = Evaluator(old, leaves, {}, removed)
        new_unpaired = Evaluator(new, leaves, alias, added)
        old_signatures = collections.defaultdict(list)
        for register in removed:
            old_signatures[signature(old, old_unpaired, register, old_endpoints)].append(register)
        pairs = 0
        taken = set()
        for register in added:
            candidates = [c for c in old_signatures.get(signature(new, new_unpaired, register, new_endpoints), []) if c not in taken]
            if len(candidates) > 1:
                # equal inputs, told apart by the macro pins that they reach
                reached = reach(new, register)
                scores = sorted(((len(reached & reach(old, c)), c) for c in candidates), reverse=True)
                if scores[0][0] > 0 and scores[0][0] > scores[1][0]:
                    candidates = [scores[0][1]]
            if len(candidates) == 1:
                alias[register] = candidates[0]
                taken.add(candidates[0])
                pairs += 1
        print(f"eco_plan: registers paired by function {pairs}")
        if pairs == 0:
            break
    new_values = Evaluator(new, leaves, alias)
    new_endpoints = {(k[0], alias.get(k[1], k[1]) if k[0] == "flop" else k[1], k[2]): bit
                     for k, bit in new.endpoints().items()}
    renamed_old = set(alias.values())
    added = sorted(set(new.registers) - set(old.registers) - set(alias))
    removed = sorted(set(old.registers) - set(new.registers) - renamed_old)
    new_tainted = tainted(new, added)
    old_tainted = tainted(old, removed)
    changed = []
    unresolved = []
    by_structure = 0
    for key, bit in sorted(new_endpoints.items()):
        if key[0] == "flop" and key[1] not in old.registers:
            continue
        if key not in old_endpoints:
            changed.append(key)
            continue
        if bit in new_tainted or old_endpoints[key] in old_tainted:
            changed.append(key)
            by_structure += 1
            continue
        if new_values.value(bit) != old_values.value(old_endpoints[key]):
            changed.append(key)
            continue
        unresolved.append((key, old_endpoints[key], bit))
    by_signature = len(changed) - by_structure
    proved = prove_equal(old, new, alias, unresolved, arguments.work)
    by_proof = [key for key, _, _ in unresolved if key not in proved]
    changed = sorted(changed + by_proof)
    print(f"eco_plan: endpoints that reach an added or removed register {by_structure}, "
          f"told apart by patterns {by_signature}, not proved equal {len(by_proof)} of {len(unresolved)}")
    new_gates = sorted(n for n, k in new.kinds.items() if k in ("gate", "macro") and n not in old.cells)
    if new_gates:
        fail(f"new clock gates or macros are outside an ECO: {new_gates[:5]}")

    # clock of each added flop: an unchanged flop on the same clock net
    clock_peers = {}
    for register in added:
        cell = new.cells[new.registers[register]]
        clock_bit = cell["connections"].get("CLK", [None])[0]
        peers = [alias.get(r, r) for r, n in new.registers.items()
                 if alias.get(r, r) in old.registers and new.cells[n]["connections"].get("CLK", [None])[0] == clock_bit]
        if not peers:
            fail(f"added flop {register} shares its clock with no existing flop")
        clock_peers[register] = peers

    # the new cones of every changed endpoint and added flop
    roots = [new_endpoints[key] for key in changed]
    for register in added:
        cell = new.cells[new.registers[register]]
        for pin, bits in cell["connections"].items():
            if new.direction(cell, pin) == "input" and pin != "CLK":
                roots.extend(bits)
    # Nets of the new cones that the layout already has: a net of the new
    # netlist whose function equals, by signature and then exactly, a net
    # that a cell drives in the routed layout's netlist is taken from the
    # layout, and the cone stops there. The layout's netlist has the same
    # register names as the old synthesized one, and its scan flops hold the
    # same state.
    layout = Netlist(read_netlist(arguments.layout_netlist, arguments.libs + arguments.macro_libs, arguments.work), library)
    layout_values = Evaluator(layout, leaves)
    layout_by_signature = {}
    for name, cell in layout.cells.items():
        if layout.kinds[name] != "logic":
            continue
        for pin, bits in cell["connections"].items():
            if layout.direction(cell, pin) != "output" or not isinstance(bits[0], int):
                continue
            if bits[0] not in layout.bit_names:
                continue
            value = layout_values.value(bits[0])
            if value not in (0, MASK):
                layout_by_signature.setdefault(value, bits[0])
    candidates = []
    for name in sorted(cone(new, roots)):
        cell = new.cells[name]
        for pin, bits in cell["connections"].items():
            if new.direction(cell, pin) == "output" and isinstance(bits[0], int):
                match = layout_by_signature.get(new_values.value(bits[0]))
                if match is not None:
                    candidates.append((bits[0], match, bits[0]))

    proved_reuse = prove_equal(layout, new, alias, candidates, arguments.work, "reuse")
    reused = {new_bit: layout.bit_names[layout_bit] for new_bit, layout_bit, _ in candidates if new_bit in proved_reuse}
    print(f"eco_plan: cone nets equal to a layout net {len(reused)} of {len(candidates)} candidates")
    imported = sorted(cone(new, roots, set(reused)))

    def reference(bit):
        if bit in ("0", "1"):
            return {"constant": int(bit)}
        if not isinstance(bit, int):
            fail(f"undefined bit {bit} in the new netlist")
        source = new.driver.get(bit)
        if source is None:
            fail(f"undriven net {new.names.get(bit, bit)} in the new netlist")
        if bit in reused:
            return {"leaf": ["net", reused[bit]]}
        if source[0] == "cell" and source[1] in imported_set:
            return {"net": bit}
        if source[0] == "cell" and new.kinds[source[1]] == "flop" and register_name(source[1]) in added_set:
            return {"net": bit}
        key = list(leaf_key(new, source))
        if key[0] == "flop":
            key[1] = alias.get(key[1], key[1])
        return {"leaf": key}

    imported_set = set(imported)
    added_set = set(added)
    cells = []
    for name in imported:
        cell = new.cells[name]
        connections = {}
        for pin, bits in cell["connections"].items():
            connections[pin] = reference(bits[0]) if new.direction(cell, pin) == "input" else {"net": bits[0]}
        cells.append({"name": name, "master": cell["type"], "pins": connections})
    flops = []
    for register in added:
        name = new.registers[register]
        cell = new.cells[name]
        connections = {}
        for pin, bits in cell["connections"].items():
            if pin == "CLK":
                continue
            connections[pin] = reference(bits[0]) if new.direction(cell, pin) == "input" else {"net": bits[0]}
        flops.append({"name": name, "register": register, "master": cell["type"], "pins": connections,
                      "clock_peers": clock_peers[register]})
    endpoints = []
    for key in changed:
        endpoints.append({"kind": key[0], "owner": old.registers.get(key[1], key[1]) if key[0] == "flop" else key[1],
                          "pin": key[2], "driver": reference(new_endpoints[key])})

    plan = {
        "generator": "flow/eco_plan.py",
        "old": arguments.old,
        "new": arguments.new,
        "changed_endpoints": endpoints,
        "added_flops": flops,
        "removed_flops": [old.registers[r] for r in removed],
        "reused_nets": sorted(set(reused.values())),
        "renamed_registers": {new.registers[new_name]: old.registers[old_name] for new_name, old_name in sorted(alias.items())},
        "cells": cells,
        "net_names": {str(b): new.names.get(b, "") for c in cells + flops for r in c["pins"].values()
                      if "net" in r for b in [r["net"]]},
    }
    with open(arguments.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    kinds = collections.Counter(e["kind"] for e in endpoints)
    print(f"eco_plan: endpoints changed {len(endpoints)} ({dict(kinds)}), flops added {len(flops)}, "
          f"flops removed {len(removed)}, registers renamed {len(alias)}, cells imported {len(cells)}")
    for entry in endpoints[:400]:
        print(f"eco_plan: changed {entry['kind']} {entry['owner']} {entry['pin']}")
    for register in added:
        print(f"eco_plan: added flop {register}")
    for register in removed:
        print(f"eco_plan: removed flop {register}")


if __name__ == "__main__":
    main()
