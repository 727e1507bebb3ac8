#!/usr/bin/env python3
"""Registers and macros of a flat netlist that sample an asynchronously asserting reset without being cleared by it."""
import argparse
import collections
import gzip
import re
import sys
import time


class CheckError(Exception):
    pass


# three-valued logic, with None for unknown

def logic_not(value):
    return None if value is None else 1 - value


def logic_and(values):
    result = 1
    for value in values:
        if value == 0:
            return 0
        if value is None:
            result = None
    return result


def logic_or(values):
    result = 0
    for value in values:
        if value == 1:
            return 1
        if value is None:
            result = None
    return result


def logic_xor(values):
    result = 0
    for value in values:
        if value is None:
            return None
        result ^= value
    return result


# Liberty Boolean functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\].]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"can't read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tree, rest = parse_or(tokens, 0)
    if rest != len(tokens):
        raise CheckError(f"can't read the function {text!r}")
    return tree


def parse_or(tokens, index):
    terms = []
    term, index = parse_xor(tokens, index)
    terms.append(term)
    while index < len(tokens) and tokens[index] in ("+", "|"):
        term, index = parse_xor(tokens, index + 1)
        terms.append(term)
    return (terms[0] if len(terms) == 1 else ("or", terms)), index


def parse_xor(tokens, index):
    terms = []
    term, index = parse_and(tokens, index)
    terms.append(term)
    while index < len(tokens) and tokens[index] == "^":
        term, index = parse_and(tokens, index + 1)
        terms.append(term)
    return (terms[0] if len(terms) == 1 else ("xor", terms)), index


def parse_and(tokens, index):
    terms = []
    term, index = parse_unary(tokens, index)
    terms.append(term)
    while index < len(tokens):
        if tokens[index] in ("*", "&"):
            index += 1
        elif tokens[index] in (")", "+", "|", "^"):
            break
        term, index = parse_unary(tokens, index)
        terms.append(term)
    return (terms[0] if len(terms) == 1 else ("and", terms)), index


def parse_unary(tokens, index):
    if index >= len(tokens):
        raise CheckError("function ends early")
    token = tokens[index]
    if token == "!":
        operand, index = parse_unary(tokens, index + 1)
        tree = ("not", operand)
    elif token == "(":
        tree, index = parse_or(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ")":
            raise CheckError("unbalanced parentheses in a function")
        index += 1
    elif token in ("0", "1"):
        tree = ("const", int(token))
        index += 1
    elif token[0].isalpha() or token[0] == "_":
        tree = ("pin", token)
        index += 1
    else:
        raise CheckError(f"unexpected {token!r} in a function")
    while index < len(tokens) and tokens[index] == "'":
        tree = ("not", tree)
        index += 1
    return tree, index


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        return logic_not(evaluate(tree[1], values))
    operands = [evaluate(term, values) for term in tree[1]]
    return {"and": logic_and, "or": logic_or, "xor": logic_xor}[kind](operands)


def tree_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return tree_pins(tree[1])
    return set().union(*(tree_pins(term) for term in tree[1]))


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None
        self.statetable = False
        self.macro = False


GROUP_OPEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "type"}


def read_liberty(path, cells, bus_types, macro):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        source = opener(path, "rt")
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    stack = []
    skip_depth = 0
    pending = ""
    with source:
        for raw in source:
            if skip_depth:
                skip_depth += raw.count("{") - raw.count("}")
                continue
            line = raw.strip()
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", " ", line)
            while line:
                line = line.lstrip()
                if not line:
                    break
                if line.startswith("}"):
                    if stack:
                        stack.pop()
                    line = line[1:]
                    continue
                match = GROUP_OPEN.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    rest = line[match.end():]
                    if kind not in KEPT_GROUPS or (stack and stack[-1][0] in ("ff", "latch", "statetable", "type")):
                        skip_depth = 1 + rest.count("{") - rest.count("}")
                        break
                    record = {}
                    in_cell = bool(stack) and stack[-1][0] == "cell"
                    if kind in ("ff", "latch", "statetable") and not in_cell:
                        raise CheckError(f"{path}: a {kind} group outside a cell")
                    if kind == "cell":
                        record = Cell(argument)
                        record.macro = macro
                        cells[argument] = record
                    elif kind in ("pin", "bus") and in_cell:
                        record = stack[-1][1].pins.setdefault(argument, {"bus": kind == "bus"})
                    elif kind in ("pin", "bus"):
                        record = {}
                    elif kind in ("ff", "latch"):
                        variables = [name.strip().strip('"') for name in argument.split(",")]
                        record = {"kind": kind, "variables": variables}
                        stack[-1][1].state = record
                    elif kind == "statetable":
                        stack[-1][1].statetable = True
                        record = {}
                    elif kind == "type":
                        record = bus_types.setdefault(argument, {})
                    stack.append((kind, record))
                    line = rest
                    continue
                match = ATTRIBUTE.match(line)
                if match:
                    if stack:
                        kind, record = stack[-1]
                        name, value = match.group(1), match.group(2).strip('"')
                        if kind in ("pin", "bus", "ff", "latch", "type"):
                            record[name] = value
                    line = line[match.end():]
                    continue
                # complex attributes and anything else up to the next statement end
                end = line.find(";")
                if end < 0:
                    break
                line = line[end + 1:]
    if stack:
        raise CheckError(f"{path}: ends inside the group {stack[-1][0]}")


class CellModel:
    """Pin roles and functions of one library cell, as this check uses them."""

    def __init__(self, cell, bus_types):
        self.name = cell.name
        self.inputs = set()
        self.outputs = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.sampling_pins = set()
        self.bus_bits = {}
        self.sequential = cell.state is not None or cell.statetable
        self.macro = cell.macro
        self.clear = self.preset = None
        self.both = (None, None)
        self.variables = []
        for pin, attributes in cell.pins.items():
            direction = attributes.get("direction")
            if direction == "input":
                self.inputs.add(pin)
            elif direction == "output":
                function = attributes.get("function")
                self.outputs[pin] = parse_function(function) if function else None
            elif direction == "inout":
                raise CheckError(f"{cell.name} has the bidirectional pin {pin}")
            if attributes.get("bus"):
                bus_type = bus_types.get(attributes.get("bus_type", ""))
                if not bus_type:
                    raise CheckError(f"{cell.name}: no bus type for {pin}")
                first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                self.bus_bits[pin] = list(range(first, last - 1, -1) if first >= last else range(first, last + 1))
        if self.macro:
            for pin in self.inputs:
                if cell.pins[pin].get("clock") == "true":
                    self.clock_pins.add(pin)
                else:
                    self.sampling_pins.add(pin)
            self.outputs = {pin: None for pin in self.outputs}
        elif cell.statetable:
            for pin in self.inputs:
                attributes = cell.pins[pin]
                if attributes.get("clock_gate_clock_pin") == "true":
                    self.clock_pins.add(pin)
                elif attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                    self.sampling_pins.add(pin)
                else:
                    raise CheckError(f"{cell.name}: the role of pin {pin} in its state table is unknown")
            self.outputs = {pin: None for pin in self.outputs}
        elif cell.state:
            state = cell.state
            self.variables = state["variables"]
            clock_key, data_key = ("clocked_on", "next_state") if state["kind"] == "ff" else ("enable", "data_in")
            if clock_key not in state or data_key not in state:
                raise CheckError(f"{cell.name}: its {state['kind']} lacks {clock_key} or {data_key}")
            self.clock_pins = tree_pins(parse_function(state[clock_key]))
            self.sampling_pins = tree_pins(parse_function(state[data_key]))
            if "clear" in state:
                self.clear = parse_function(state["clear"])
                self.async_pins |= tree_pins(self.clear)
            if "preset" in state:
                self.preset = parse_function(state["preset"])
                self.async_pins |= tree_pins(self.preset)
            self.both = (state.get("clear_preset_var1"), state.get("clear_preset_var2"))
            if self.async_pins & (self.clock_pins | self.sampling_pins):
                raise CheckError(f"{cell.name}: a pin is both asynchronous and clocked")
        for pin, tree in self.outputs.items():
            if tree is None and not self.sequential and not self.macro:
                raise CheckError(f"{cell.name}: output {pin} has no function")
        known = self.clock_pins | self.async_pins | self.sampling_pins
        if self.sequential and not self.macro and known - self.inputs:
            raise CheckError(f"{cell.name}: its state names pins it lacks ({' '.join(sorted(known - self.inputs))})")

    def asserted_state(self, pin_values):
        """The first state variable while a reset holds the pins at these values, or 'free'."""
        clear = evaluate(self.clear, pin_values) if self.clear else 0
        preset = evaluate(self.preset, pin_values) if self.preset else 0
        if clear == 0 and preset == 0:
            return "free"
        if clear is None or preset is None:
            return None
        if clear and preset:
            return {"L": 0, "H": 1}.get(self.both[0])
        return 0 if clear else 1

    def output_value(self, pin, state):
        tree = self.outputs.get(pin)
        if tree is None or state is None or len(self.variables) != 2:
            return None
        first, second = self.variables
        return evaluate(tree, {first: state, second: 1 - state})


# structural Verilog

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[(){}\[\]:;,.=#])", re.S)


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


def tokenize(text, path):
    tokens = []
    lines = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            rest = text[position:].lstrip()
            if not rest:
                break
            line += text.count("\n", position, length - len(rest))
            raise CheckError(f"{path}, line {line}: can't read {rest.splitlines()[0][:60]!r}")
        token = match.group(1)
        line += text.count("\n", position, match.start(1))
        position = match.end()
        if token.startswith("//") or token.startswith("/*"):
            line += token.count("\n")
            continue
        tokens.append(token)
        lines.append(line)
    return tokens, lines


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    tokens, lines = tokenize(text, path)
    netlist = Netlist()
    index = 0
    count = len(tokens)

    def fail(message):
        where = lines[min(index, count - 1)] if count else 0
        raise CheckError(f"{path}, line {where}: {message}")

    def expect(token):
        nonlocal index
        if index >= count or tokens[index] != token:
            fail(f"expected {token!r}")
        index += 1

    def name():
        nonlocal index
        if index >= count:
            fail("ends early")
        token = tokens[index]
        if token.startswith("\\"):
            index += 1
            return token[1:]
        if re.fullmatch(r"[A-Za-z_][\w$]*", token):
            index += 1
            return token
        fail(f"expected a name, found {token!r}")

    def net_expression():
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            parts = []
            while True:
                parts.extend(net_expression())
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return parts
        if "'" in token:
            index += 1
            digits = re.sub(r"_", "", token.split("'")[1][1:])
            base = token.split("'")[1][0].lower()
            width = int(token.split("'")[0])
            if base != "b" or len(digits) != width or set(digits) - {"0", "1"}:
                fail(f"can't read the constant {token}")
            return [f"1'b{digit}" for digit in digits]
        base = name()
        if index < count and tokens[index] == "[":
            index += 1
            bit = tokens[index]
            index += 1
            if index < count and tokens[index] == ":":
                fail("part selects are not read")
            expect("]")
            return [f"{base}[{bit}]"]
        return [base]

    def declared_range():
        nonlocal index
        if tokens[index] != "[":
            return None
        index += 1
        high = int(tokens[index])
        index += 1
        expect(":")
        low = int(tokens[index])
        index += 1
        expect("]")
        return range(high, low - 1, -1) if high >= low else range(high, low + 1)

    modules = 0
    while index < count:
        token = tokens[index]
        if token == "module":
            modules += 1
            if modules > 1:
                fail("more than one module; a flat netlist has one")
            index += 1
            name()
            expect("(")
            while tokens[index] != ")":
                index += 1
            expect(")")
            expect(";")
        elif token == "endmodule":
            index += 1
        elif token in ("input", "output", "wire", "inout"):
            index += 1
            bits = declared_range()
            while True:
                base = name()
                nets = [f"{base}[{bit}]" for bit in bits] if bits is not None else [base]
                if token == "input":
                    netlist.inputs.extend(nets)
                elif token == "output":
                    netlist.outputs.extend(nets)
                elif token == "inout":
                    fail(f"the inout port {base} is not read")
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            index += 1
            target = net_expression()
            expect("=")
            driver = net_expression()
            expect(";")
            if len(target) != len(driver):
                fail("an assignment of unequal widths")
            for left, right in zip(target, driver):
                netlist.assigns.append((left, right, lines[index - 1]))
        else:
            line = lines[index]
            cell = name()
            if tokens[index] == "#":
                fail("parameters are not read")
            instance = name()
            expect("(")
            connections = {}
            while tokens[index] != ")":
                expect(".")
                pin = name()
                expect("(")
                if tokens[index] == ")":
                    connections[pin] = []
                else:
                    connections[pin] = net_expression()
                expect(")")
                if tokens[index] == ",":
                    index += 1
            expect(")")
            expect(";")
            netlist.instances.append((cell, instance, connections, line))
    if modules != 1:
        raise CheckError(f"{path}: no module")
    return netlist


# the design as a graph of nets and cell pins

class Design:
    def __init__(self, netlist, models):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.instances = {}
        self.unconnected_physical = 0
        self.outputs = set(netlist.outputs)
        self.inputs = set(netlist.inputs)
        for net in netlist.inputs:
            self.driver[net] = ("port", net)
        for cell, instance, connections, line in netlist.instances:
            model = models.get(cell)
            if model is None:
                if any(connections.values()):
                    raise CheckError(f"line {line}: {instance} is a {cell}, which no Liberty file describes")
                self.unconnected_physical += 1
                continue
            pins = {}
            for pin, nets in connections.items():
                if pin in model.bus_bits:
                    bits = model.bus_bits[pin]
                    if nets and len(nets) != len(bits):
                        raise CheckError(f"line {line}: {instance} connects {len(nets)} nets to the {len(bits)} bits of {pin}")
                    names = [f"{pin}[{bit}]" for bit in bits]
                elif len(nets) > 1:
                    raise CheckError(f"line {line}: {instance} connects {len(nets)} nets to the single pin {pin}")
                else:
                    names = [pin]
                base_input = pin in model.inputs
                if not base_input and pin not in model.outputs:
                    raise CheckError(f"line {line}: {cell} has no pin {pin}")
                for pin_name, net in zip(names, nets):
                    pins[pin_name] = net
                    if base_input:
                        self.loads[net].append((instance, pin_name))
                    else:
                        if net in self.driver:
                            raise CheckError(f"line {line}: {net} has two drivers, {self.describe(self.driver[net])} and {instance}/{pin_name}")
                        self.driver[net] = (instance, pin_name)
            self.instances[instance] = (model, pins)
        for left, right, line in netlist.assigns:
            if left in self.driver:
                raise CheckError(f"line {line}: {left} has two drivers")
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

    @staticmethod
    def describe(driver):
        return f"{driver[0]}/{driver[1]}"

    def base_pin(self, pin):
        return pin.split("[", 1)[0]

    def constant(self, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        driver = self.driver.get(net)
        if driver and driver[0] not in ("port", "assign"):
            model, pins = self.instances[driver[0]]
            tree = model.outputs.get(driver[1])
            if tree is not None and not model.sequential and not tree_pins(tree):
                return evaluate(tree, {})
        return None

    def cone(self, sources):
        """Nets reached from the sources through combinational cells, each with the net it came from."""
        previous = {net: None for net in sources}
        queue = collections.deque(sources)
        while queue:
            net = queue.popleft()
            for instance, pin in self.loads.get(net, ()):
                if instance == "assign":
                    targets = [(pin, None)]
                else:
                    model, pins = self.instances[instance]
                    if model.sequential or model.macro:
                        continue
                    targets = [(pins[output], instance) for output in model.outputs if pins.get(output)]
                for target, through in targets:
                    if target not in previous:
                        previous[target] = (net, through)
                        queue.append(target)
        return previous

    def evaluate_cone(self, previous, asserted):
        """Values of the reached nets, with the asserting nets held and every other input of the cone unknown."""
        values = {}
        waiting = {}
        ready = collections.deque()
        gates = {}
        for net in previous:
            if net in asserted:
                values[net] = asserted[net]
                continue
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                values[net] = None
                continue
            gates.setdefault(driver[0], []).append(net)
        dependants = collections.defaultdict(list)
        for gate in gates:
            if gate == "assign":
                continue
            model, pins = self.instances[gate]
            inputs = {pins[pin] for pin in model.inputs if pins.get(pin) in previous and pins[pin] not in values}
            waiting[gate] = len(inputs)
            for net in inputs:
                dependants[net].append(gate)
            if not inputs:
                ready.append(gate)
        assigned = gates.get("assign", [])

        def settle(net, value):
            values[net] = value
            for gate in dependants.get(net, ()):
                waiting[gate] -= 1
                if waiting[gate] == 0:
                    ready.append(gate)
            for instance, pin in self.loads.get(net, ()):
                if instance == "assign" and pin in previous and pin not in values:
                    settle(pin, value)

        for net in list(values):
            for instance, pin in self.loads.get(net, ()):
                if instance == "assign" and pin in previous and pin not in values:
                    settle(pin, values[net])
        for net in assigned:
            source = self.driver[net][1]
            if source not in previous and net not in values:
                settle(net, self.constant(source))
        while ready:
            gate = ready.popleft()
            model, pins = self.instances[gate]
            inputs = {}
            for pin in model.inputs:
                net = pins.get(pin)
                if net is None:
                    inputs[pin] = None
                elif net in values:
                    inputs[pin] = values[net]
                else:
                    inputs[pin] = self.constant(net)
            for output, tree in model.outputs.items():
                net = pins.get(output)
                if net in previous and net not in values:
                    settle(net, evaluate(tree, inputs))
        unsettled = [net for net in previous if net not in values]
        if unsettled:
            raise CheckError(f"a combinational loop in the reset cone, through {len(unsettled)} nets such as {unsettled[0]}")
        return values

    def pin_value(self, net, values):
        if net in values:
            return values[net]
        return self.constant(net)


# the check

RULE = [
    "rule: a reset source is an input port held at its active level. Its asserting nets are the port and the outputs",
    "of every register whose clear or preset the source reaches through gates, and its cone is every net that these",
    "reach through gates. A register or macro that the cone reaches passes if its clear or preset is asserted by the",
    "source (cleared asynchronously), or if each data, scan or enable pin that the cone reaches is a constant when",
    "the asserting nets hold their asserted values, tie cells drive their constants and every other net is unknown",
    "(cleared synchronously). It fails if such a pin is unknown, if the cone reaches a clock pin, or if the cone",
    "reaches a clear or preset that the source does not assert. Output ports may take the cone.",
]


def register_name(instance):
    base = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def path_to(net, previous, hops):
    steps = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        link = previous.get(net)
        if link is None:
            hop = hops.get(net)
            if hop is None:
                steps.append(net)
                break
            steps.append(f"{net} [{hop[1]}]")
            net = hop[0]
            continue
        steps.append(net)
        net = link[0]
    return " > ".join(reversed(steps))


def check_source(design, port, level, elements):
    asserted = {port: 0 if level == "low" else 1}
    hops = {}
    for _ in range(100):
        previous = design.cone(list(asserted))
        values = design.evaluate_cone(previous, asserted)
        added = {}
        for instance, (model, pins) in elements.items():
            if not model.async_pins:
                continue
            reached = [pins[pin] for pin in model.async_pins if pins.get(pin) in previous]
            if not reached:
                continue
            pin_values = {pin: design.pin_value(pins[pin], values) if pins.get(pin) else None for pin in model.async_pins}
            state = model.asserted_state(pin_values)
            if state == "free":
                continue
            for output in model.outputs:
                net = pins.get(output)
                if net is None:
                    continue
                value = model.output_value(output, state)
                if asserted.get(net, "absent") != value:
                    added[net] = value
                    hops[net] = (reached[0], f"{instance}/{output}")
        if not added:
            break
        asserted.update(added)
    else:
        raise CheckError(f"the asserting nets of {port} do not settle")

    results = {}
    for instance, (model, pins) in elements.items():
        reached_clock = [pin for pin in sorted(model.clock_pins) if pins.get(pin) in previous]
        reached_async = [pin for pin in sorted(model.async_pins) if pins.get(pin) in previous]
        reached_sampling = [pin for pin in sorted(pins) if design.base_pin(pin) in model.sampling_pins and pins[pin] in previous]
        if not (reached_clock or reached_async or reached_sampling):
            continue
        failures = []
        for pin in reached_clock:
            failures.append((pin, "a clock pin that the reset reaches", path_to(pins[pin], previous, hops)))
        if reached_async:
            pin_values = {pin: design.pin_value(pins[pin], values) if pins.get(pin) else None for pin in model.async_pins}
            if model.asserted_state(pin_values) not in ("free", None):
                results[instance] = ("fail", failures) if failures else ("async", [])
                continue
            failures.append((reached_async[0], "asynchronous pin that the reset does not assert",
                             path_to(pins[reached_async[0]], previous, hops)))
        for pin in reached_sampling:
            if values.get(pins[pin]) is None:
                failures.append((pin, "not constant while the reset is asserted", path_to(pins[pin], previous, hops)))
        results[instance] = ("fail", failures) if failures else ("sync", [])
    return results, asserted, previous


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat structural Verilog")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files, gzipped or not")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT:LEVEL", help="reset port and its active level, low or high")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()
    started = time.time()

    try:
        resets = []
        for item in args.reset:
            port, _, level = item.partition(":")
            if level not in ("low", "high"):
                raise CheckError(f"--reset {item}: give the level as low or high")
            resets.append((port, level))
        cells, bus_types = {}, {}
        for path in args.liberty:
            read_liberty(path, cells, bus_types, macro=False)
        for path in args.macro_liberty:
            read_liberty(path, cells, bus_types, macro=True)
        netlist = read_netlist(args.netlist)
        used = {cell for cell, _, connections, _ in netlist.instances if any(connections.values())}
        models = {}
        for cell in used:
            if cell in cells:
                models[cell] = CellModel(cells[cell], bus_types)
        try:
            design = Design(netlist, models)
        except CheckError as error:
            raise CheckError(f"{args.netlist}, {error}")
        for port, _ in resets:
            if port not in design.inputs:
                raise CheckError(f"the netlist has no input port {port}")
        elements = {instance: entry for instance, entry in design.instances.items() if entry[0].sequential or entry[0].macro}
        outcomes = {}
        summaries = []
        for port, level in resets:
            results, asserted, previous = check_source(design, port, level, elements)
            outcomes[port] = (results, asserted, previous)
    except CheckError as error:
        print(f"check_reset_cones: {error}", file=sys.stderr)
        return 2

    failed = collections.defaultdict(list)
    lines = []
    lines.append(f"netlist {args.netlist}")
    lines.extend(RULE)
    lines.append(f"{len(elements)} sequential elements checked ({sum(1 for model, _ in elements.values() if model.macro)} macros), "
                 f"{design.unconnected_physical} unconnected physical cells skipped")
    lines.append("")
    for port, level in resets:
        results, asserted, previous = outcomes[port]
        counts = collections.Counter(kind for kind, _ in results.values())
        outputs = sorted(net for net in previous if net in design.outputs)
        summaries.append(f"{port}: {len(results)} reached, {counts['sync']} cleared synchronously, "
                         f"{counts['async']} cleared asynchronously, {counts['fail']} failed")
        lines.append(f"source {port} (active {level}): {len(asserted)} asynchronously asserting nets, "
                     f"{len(previous)} nets in the cone, {len(outputs)} output ports reached")
        for net in sorted(asserted):
            if net != port:
                lines.append(f"  asserting {net} = {asserted[net] if asserted[net] is not None else 'X'}")
        lines.append("  " + summaries[-1])
        for kind, label in (("async", "cleared asynchronously"), ("sync", "cleared synchronously")):
            for instance in sorted(results):
                if results[instance][0] == kind:
                    lines.append(f"  {label} {instance}")
        for instance in sorted(results):
            kind, failures = results[instance]
            if kind == "fail":
                failed[instance].append(port)
                for pin, reason, path in failures:
                    lines.append(f"FAIL {instance} pin {pin} source {port}: {reason}; path {path}")
        lines.append("")

    groups = collections.Counter(register_name(instance) for instance in failed)
    if groups:
        lines.append("failed elements by register")
        for register in sorted(groups):
            sources = sorted({port for instance in failed if register_name(instance) == register for port in failed[instance]})
            lines.append(f"  {register:<48} {groups[register]:>5}  {' '.join(sources)}")
        lines.append("")
    verdict = "FAIL" if failed else "PASS"
    closing = (f"reset cones {verdict}: {len(elements)} sequential elements checked, {len(failed)} failed "
               f"({time.time() - started:.1f} s)")
    lines.append(closing)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
    for summary in summaries:
        print(summary)
    for register in sorted(groups):
        print(f"failed register {register}: {groups[register]}")
    print(closing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
