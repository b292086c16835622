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
# dense and sparse words tell such functions apart.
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
        for name, record in module["netnames"].items():
            for bit in record["bits"]:
                if isinstance(bit, int) and (bit not in self.names or not name.startswith("$")):
                    self.names.setdefault(bit, name)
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


def cone(netlist, bits):
    cells = set()
    stack = [b for b in bits if isinstance(b, int)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port" or netlist.kinds[source[1]] != "logic":
            continue
        cells.add(source[1])
        cell = netlist.cells[source[1]]
        for pin, pin_bits in cell["connections"].items():
            if netlist.direction(cell, pin) == "input":
                stack.extend(b for b in pin_bits if isinstance(b, int))
    return cells


def reach(netlist, register, depth=6):
    if not hasattr(netlist, "loads"):
        netlist.loads = collections.defaultdict(list)
        for name, cell in netlist.cells.items():
            for pin, bits in cell["connections"].items():
                if netlist.direction(cell, pin) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            netlist.loads[bit].append((name, pin, index, len(bits)))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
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
    changed = []
    for key, bit in sorted(new_endpoints.items()):
        if key[0] == "flop" and key[1] not in old.registers:
            continue
        if key not in old_endpoints:
            changed.append(key)
            continue
        if new_values.value(bit) != old_values.value(old_endpoints[key]):
            changed.append(key)
    added = sorted(set(new.registers) - set(old.registers) - set(alias))
    removed = sorted(set(old.registers) - set(new.registers) - renamed_old)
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
    imported = sorted(cone(new, roots))

    def reference(bit):
        if bit in ("0", "1"):
            return {"constant": int(bit)}
        if not isinstance(bit, int):
            fail(f"undefined bit {bit} in the new netlist")
        source = new.driver.get(bit)
        if source is None:
            fail(f"undriven net {new.names.get(bit, bit)} in the new netlist")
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
