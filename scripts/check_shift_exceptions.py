#!/usr/bin/env python3
"""Structural proof of the shift-mode timing exceptions.

Every set_false_path and set_multicycle_path of the shift constraints is read,
and the pins that its -to names are found in the final netlist with the
timer's wildcards (* and ?). Its -from only narrows the paths, so the proof
covers every path into those pins. For each register behind them one of two
statements is proved, or the check fails:

  off chain  The register is on no chain of the chain description and is no
             lockup latch, and the combinational fan-out of its outputs ends
             only on registers, memories and ports that no chain includes. It
             reaches no pin of a chain flop (D, SI, SE or clock), no lockup
             latch, no clock gate and no scan_out port, so nothing that a
             chain shifts out depends on what it captures.
  on chain   The named pin is the flop's functional D input, the flop's
             next-state function does not depend on it while SE is 1, and SE
             is driven from the scan enable port through buffers and
             inverters only, with the polarity that gives 1 under the shift
             constraints' case analysis. The flop therefore shifts SI, whose
             paths the exception leaves timed.

The chain description is first checked against the netlist: every chain flop
and lockup latch exists, and each SI is driven, through buffers and inverters
only, by the previous flop, by a lockup latch fed from it, or by scan_in.
Anything that cannot be read or traced fails the check.
"""
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

SCAN_INPUT = "SI"
SCAN_ENABLE = "SE"


class Failure(Exception):
    pass


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


LIBERTY_TOKEN = re.compile(
    r'(?P<open>\{)|(?P<close>\})'
    r'|(?P<group>\b(?:cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?(?P<argument>[^)"]*)"?\s*\)\s*\{)'
    r'|(?P<attribute>\b(?:direction|next_state|clocked_on|data_in|enable|function|clock_gating_integrated_cell)\s*:\s*(?P<value>"[^"]*"|[^;]*);)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "combinational"
        self.clock_gate = False
        self.next_state = None
        self.clocked_on = None
        self.buses = set()


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                stack.append(None)
            elif match.group("group"):
                kind = match.group("group").split("(")[0].strip()
                argument = match.group("argument").strip()
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument) if argument in wanted else None
                    if cell is not None:
                        cells[argument] = cell
                elif cell is None:
                    continue
                elif kind in ("pin", "bus") and len(stack) == 3:
                    pin = argument
                    if kind == "bus":
                        cell.buses.add(argument)
                elif kind in ("ff", "latch", "statetable"):
                    cell.kind = kind
                elif kind == "memory":
                    cell.kind = "memory"
            elif match.group("close"):
                if not stack:
                    raise Failure(f"{path}: unbalanced braces in the Liberty file")
                closed = stack.pop()
                if closed is not None and closed[0] == "cell" and len(stack) == 1:
                    cell = None
                if closed is not None and closed[0] in ("pin", "bus") and len(stack) == 2:
                    pin = None
            elif match.group("attribute") and cell is not None:
                name = match.group("attribute").split(":")[0].strip()
                value = match.group("value").strip().strip('"')
                if name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif name == "direction" and pin is not None and len(stack) == 3:
                    cell.directions[pin] = value
                elif name == "function" and pin is not None and len(stack) == 3:
                    cell.functions[pin] = value
                elif name == "next_state":
                    cell.next_state = value
                elif name == "clocked_on":
                    cell.clocked_on = value
    return cells


# boolean functions of liberty

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise Failure(f"cannot read the Liberty function '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = bool(values[token])
        else:
            raise Failure(f"no value for '{token}' in the Liberty function '{expression}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = conjunction()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = disjunction()
    if position != len(tokens):
        raise Failure(f"cannot read the Liberty function '{expression}'")
    return result


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


# netlist

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


CONSTANT = re.compile(r"\d*'[bhd][0-9a-fA-FxzXZ_]+")
SIMPLE = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*\d+\s*\])?")


class Netlist:
    def __init__(self):
        self.instances = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.buses = {}
        self.aliases = {}


def split_terms(text):
    terms = []
    index = 0
    while index < len(text):
        character = text[index]
        if character in " \t\n,":
            index += 1
        elif character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            select = re.match(r"\s*\[\s*\d+\s*\]", text[end:])
            if select:
                end += select.end()
            terms.append(text[index:end])
            index = end
        else:
            end = index
            while end < len(text) and text[end] != ",":
                end += 1
            terms.append(text[index:end].strip())
            index = end
    return terms


def split_connection(expression, netlist):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Failure(f"cannot read the connection '{expression}'")
        parts = []
        for term in split_terms(expression[1:-1]):
            parts.extend(split_connection(term, netlist))
        return parts
    if CONSTANT.fullmatch(expression):
        width = re.match(r"\d+", expression)
        return [None] * (int(width.group()) if width else 1)
    if expression.startswith("\\"):
        name, _, select = expression[1:].partition(" ")
        select = re.sub(r"\s+", "", select)
        if select and not re.fullmatch(r"\[\d+\]", select):
            raise Failure(f"cannot read the connection '{expression}'")
        name += select
        if not select and name in netlist.buses:
            return bus_bits(netlist, name)
        return [name]
    simple = SIMPLE.fullmatch(expression)
    if not simple:
        raise Failure(f"cannot read the connection '{expression}'")
    name, select = simple.groups()
    if select:
        return [name + re.sub(r"\s+", "", select)]
    if name in netlist.buses:
        return bus_bits(netlist, name)
    return [name]


def bus_bits(netlist, name):
    low, high = netlist.buses[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = text.split(";")
    modules = 0
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        if body.startswith("module"):
            modules += 1
            if modules > 1:
                raise Failure(f"{path}: more than one module, the netlist must be flat")
            continue
        if body == "endmodule":
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", body, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = unescape(name)
                if high is not None:
                    netlist.buses[name] = (int(low), int(high))
                if kind != "wire":
                    if high is None:
                        netlist.ports[name] = kind
                    else:
                        for index in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                            netlist.ports[f"{name}[{index}]"] = kind
            continue
        assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", body, re.S)
        if assignment:
            left = split_connection(assignment.group(1), netlist)
            right = split_connection(assignment.group(2), netlist)
            if len(left) != len(right):
                raise Failure(f"{path}: cannot read '{body[:120]}'")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        instance = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)", body, re.S)
        if not instance:
            raise Failure(f"{path}: cannot read '{body[:120]}'")
        cell, name, connections = instance.groups()
        name = unescape(name)
        pins = {}
        position = 0
        while True:
            start = connections.find(".", position)
            if start < 0:
                if connections[position:].strip(" \n\t,"):
                    raise Failure(f"{path}: cannot read the connections of {name}")
                break
            opening = connections.find("(", start)
            pin = connections[start + 1:opening].strip()
            depth = 0
            index = opening
            while index < len(connections):
                character = connections[index]
                if character == "\\":
                    while index < len(connections) and not connections[index].isspace():
                        index += 1
                    continue
                if character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise Failure(f"{path}: cannot read the connections of {name}")
            pins[pin] = split_connection(connections[opening + 1:index], netlist)
            position = index + 1
        netlist.instances[name] = (cell, pins)
    if modules != 1:
        raise Failure(f"{path}: no module found")
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                if net is not None:
                    net = resolve(netlist, net)
                    netlist.loads[net].append((name, pin, bit, len(nets)))
    for port in netlist.ports:
        netlist.loads[resolve(netlist, port)].append((None, port, 0, 1))
    return netlist


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


# the design seen through both

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def cell(self, instance):
        kind = self.netlist.instances[instance][0]
        if kind not in self.cells:
            raise Failure(f"{instance}: cell {kind} is in none of the Liberty files")
        return self.cells[kind]

    def direction(self, instance, pin):
        if instance is None:
            return {"input": "output", "output": "input"}.get(self.netlist.ports[pin], "inout")
        cell = self.cell(instance)
        base = pin.split("[")[0]
        if pin in cell.directions:
            return cell.directions[pin]
        if base in cell.directions:
            return cell.directions[base]
        raise Failure(f"{instance}: pin {pin} of {cell.name} has no direction in Liberty")

    def net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets or nets[0] is None:
            return None
        return resolve(self.netlist, nets[0])

    def drivers(self, net):
        found = []
        for instance, pin, bit, width in self.netlist.loads.get(net, []):
            if self.direction(instance, pin) == "output":
                found.append((instance, pin))
        return found

    def is_sequential(self, instance):
        return self.cell(instance).kind != "combinational"

    def trace_back(self, net, limit=64):
        """The source of a net through one-input cells, with its inversion."""
        inverted = False
        path = []
        for _ in range(limit):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, None, inverted, path
            instance, pin = drivers[0]
            if instance is None:
                return None, pin, inverted, path
            cell = self.cell(instance)
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            if cell.kind != "combinational" or len(inputs) != 1 or pin not in cell.functions:
                return instance, pin, inverted, path
            function = cell.functions[pin]
            if evaluate(function, {inputs[0]: 0}) == evaluate(function, {inputs[0]: 1}):
                return instance, pin, inverted, path
            if evaluate(function, {inputs[0]: 0}):
                inverted = not inverted
            path.append(instance)
            net = self.net(instance, inputs[0])
            if net is None:
                return instance, pin, inverted, path
        raise Failure(f"trace from {net} did not end within {limit} cells")

    def fan_out(self, instance):
        """Inputs of sequential cells and ports reached combinationally from an instance's outputs."""
        cell = self.cell(instance)
        start = [self.net(instance, pin) for pin, direction in cell.directions.items() if direction == "output"]
        pending = [net for net in start if net is not None]
        seen = set(pending)
        sinks = set()
        while pending:
            net = pending.pop()
            for load, pin, bit, width in self.netlist.loads.get(net, []):
                if load is None:
                    if self.netlist.ports[pin] != "input":
                        sinks.add((None, pin))
                    continue
                if load == instance or self.direction(load, pin) != "input":
                    continue
                if self.is_sequential(load):
                    sinks.add((load, pin))
                    continue
                for output, direction in self.cell(load).directions.items():
                    if direction == "output":
                        following = self.net(load, output)
                        if following is not None and following not in seen:
                            seen.add(following)
                            pending.append(following)
        return sinks


# shift constraints

def tcl_commands(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\\\n", " ", text)
    commands = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append((number, line))
    return commands


def read_exceptions(path):
    variables = {}
    exceptions = []
    cases = {}
    for number, line in tcl_commands(path):
        words = line.split(None, 2)
        if words[0] == "set" and len(words) == 3:
            query = re.fullmatch(r"\[\s*get_pins\s+(\{[^}]*\}|\S+)\s*\]", words[2].strip())
            if query:
                variables[words[1]] = query.group(1).strip("{}")
            continue
        if words[0] == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[\s*get_ports\s+(\S+)\s*\]", line)
            if not match:
                raise Failure(f"{path}:{number}: cannot read '{line}'")
            cases[match.group(2)] = int(match.group(1))
            continue
        if words[0] in ("set_false_path", "set_multicycle_path"):
            arguments = re.findall(r"\[[^\]]*\]|\S+", line)[1:]
            exception = {"line": number, "text": line, "to": None}
            index = 0
            while index < len(arguments):
                argument = arguments[index]
                if argument in ("-setup", "-hold", "-rise", "-fall", "-start", "-end") or re.fullmatch(r"\d+", argument):
                    index += 1
                    continue
                if argument in ("-from", "-to", "-through"):
                    value = arguments[index + 1] if index + 1 < len(arguments) else ""
                    if value.startswith("$") and value[1:] in variables:
                        pattern = variables[value[1:]]
                    else:
                        query = re.fullmatch(r"\[\s*get_pins\s+(\{[^}]*\}|\S+)\s*\]", value)
                        if not query:
                            raise Failure(f"{path}:{number}: {argument} takes '{value}', which this proof cannot read")
                        pattern = query.group(1).strip("{}")
                    exception[argument[1:]] = pattern
                    index += 2
                    continue
                raise Failure(f"{path}:{number}: cannot read '{argument}' in '{line}'")
            if exception["to"] is None:
                raise Failure(f"{path}:{number}: the exception names no -to pins, so no endpoint can be proved")
            exceptions.append(exception)
            continue
        if words[0].startswith("set_") and words[0] not in ("set_case_analysis",):
            raise Failure(f"{path}:{number}: '{words[0]}' is not read by this proof")
    return exceptions, cases


def timer_pattern(pattern):
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.compile(expression + r"\Z")


def matching_pins(netlist, pattern):
    if "/" not in pattern:
        raise Failure(f"'{pattern}' names no pin")
    instance_pattern, pin_pattern = pattern.rsplit("/", 1)
    instance_regex = timer_pattern(instance_pattern)
    pin_regex = timer_pattern(pin_pattern)
    found = []
    for name, (cell, pins) in netlist.instances.items():
        if instance_regex.match(name):
            found.extend((name, pin) for pin in pins if pin_regex.match(pin))
    return sorted(found)


# chain description

def check_chains(design, chains):
    problems = []
    members = {}
    lockups = {}
    for chain in chains["chains"]:
        number = chain["chain"]
        for position, flop in enumerate(chain["flops"]):
            if flop in members:
                problems.append(f"{flop} is on chains {members[flop][0]} and {number}")
            members[flop] = (number, position)
        for lockup in chain.get("lockups", []):
            lockups[lockup["instance"]] = number
    for name in list(members) + list(lockups):
        if name not in design.netlist.instances:
            problems.append(f"chain description names {name}, which is not in the netlist")
    if problems:
        return members, lockups, problems

    for chain in chains["chains"]:
        number = chain["chain"]
        previous = None
        for flop in chain["flops"]:
            net = design.net(flop, SCAN_INPUT)
            source, pin, inverted, path = design.trace_back(net) if net is not None else (None, None, False, [])
            if source in lockups:
                source, pin, inverted, path = design.trace_back(design.net(source, "D"))
            expected = previous if previous is not None else None
            if previous is None:
                if source is not None or pin != chain["scan_in"]:
                    problems.append(f"chain {number}: {flop}/{SCAN_INPUT} is not fed from {chain['scan_in']}")
            elif source != expected:
                problems.append(f"chain {number}: {flop}/{SCAN_INPUT} is fed from {source or pin or 'nothing'}, not from {expected}")
            previous = flop
    return members, lockups, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    exceptions, cases = read_exceptions(options.sdc)
    if not exceptions:
        raise Failure(f"{options.sdc}: no exception to prove")
    with open(options.chains) as handle:
        chains = json.load(handle)
    netlist = read_netlist(options.netlist)
    cells = read_liberty(options.liberty, {cell for cell, pins in netlist.instances.values()})
    design = Design(netlist, cells)
    enable_port = chains.get("scan_enable")
    if enable_port not in cases:
        raise Failure(f"{options.sdc}: no case analysis holds the scan enable {enable_port}")
    print(f"check_shift_exceptions: {len(netlist.instances)} instances, {len(chains['chains'])} chains, "
          f"{enable_port} held at {cases[enable_port]}")

    members, lockups, problems = check_chains(design, chains)
    for problem in problems:
        print(f"check_shift_exceptions: FAIL chain description: {problem}")
    failures = len(problems)

    for exception in exceptions:
        pins = matching_pins(netlist, exception["to"])
        label = f"line {exception['line']}"
        if not pins:
            print(f"check_shift_exceptions: FAIL {label}: -to {exception['to']} matches no pin")
            failures += 1
            continue
        off_chain = on_chain = 0
        for instance, pin in pins:
            cell = design.cell(instance)
            if cell.kind != "ff" or cell.next_state is None:
                print(f"check_shift_exceptions: FAIL {label}: {instance} ({cell.name}) is not a flop")
                failures += 1
                continue
            if pin in (SCAN_INPUT, SCAN_ENABLE) or pin in names_in(cell.clocked_on or "") \
                    or pin not in names_in(cell.next_state):
                print(f"check_shift_exceptions: FAIL {label}: {instance}/{pin} is not the flop's data input")
                failures += 1
                continue
            if instance in lockups:
                print(f"check_shift_exceptions: FAIL {label}: {instance} is a lockup latch of chain {lockups[instance]}")
                failures += 1
                continue

            if instance in members:
                chain, position = members[instance]
                inputs = names_in(cell.next_state)
                if SCAN_ENABLE not in inputs:
                    print(f"check_shift_exceptions: FAIL {label}: {instance} is on scan chain {chain} at flop {position}, "
                          f"and {cell.name} has no scan enable to deselect {pin} during shift")
                    failures += 1
                    continue
                others = sorted(inputs - {pin, SCAN_ENABLE})
                depends = False
                for state in range(1 << len(others)):
                    values = {name: (state >> bit) & 1 for bit, name in enumerate(others)}
                    values[SCAN_ENABLE] = 1
                    if evaluate(cell.next_state, {**values, pin: 0}) != evaluate(cell.next_state, {**values, pin: 1}):
                        depends = True
                if depends:
                    print(f"check_shift_exceptions: FAIL {label}: {instance} is on scan chain {chain}, "
                          f"and {cell.name} still takes {pin} with {SCAN_ENABLE} at 1")
                    failures += 1
                    continue
                source, source_pin, inverted, path = design.trace_back(design.net(instance, SCAN_ENABLE))
                held = cases[enable_port] ^ int(inverted)
                if source is not None or source_pin != enable_port or held != 1:
                    print(f"check_shift_exceptions: FAIL {label}: {instance}/{SCAN_ENABLE} is not held at 1 by "
                          f"{enable_port} during shift (driven from {source or source_pin})")
                    failures += 1
                    continue
                on_chain += 1
                continue

            bad = []
            reached = []
            for load, load_pin in sorted(design.fan_out(instance), key=str):
                if load is None:
                    if load_pin.startswith("scan_out"):
                        bad.append(f"port {load_pin}")
                    else:
                        reached.append(f"port {load_pin}")
                elif load in members:
                    bad.append(f"{load}/{load_pin} (chain {members[load][0]})")
                elif load in lockups:
                    bad.append(f"{load}/{load_pin} (lockup latch)")
                elif design.cell(load).clock_gate:
                    bad.append(f"{load}/{load_pin} (clock gate)")
                else:
                    reached.append(f"{load}/{load_pin}")
            if bad:
                print(f"check_shift_exceptions: FAIL {label}: {instance} is on no chain but reaches "
                      + ", ".join(bad[:5]) + (f" and {len(bad) - 5} more" if len(bad) > 5 else ""))
                failures += 1
                continue
            print(f"check_shift_exceptions: {label}: {instance} on no chain, reaches only "
                  + (", ".join(reached) if reached else "nothing"))
            off_chain += 1
        print(f"check_shift_exceptions: {label}: {len(pins)} pins, {off_chain} registers proved on no chain, "
              f"{on_chain} chain flops proved to shift SI")

    if failures:
        print(f"check_shift_exceptions: FAIL: {failures} findings, the shift exceptions are not proved")
        return 1
    print(f"check_shift_exceptions: PASS {len(exceptions)} exceptions proved")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"check_shift_exceptions: FAIL: {error}")
        sys.exit(1)
