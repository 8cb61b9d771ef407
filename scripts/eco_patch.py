#!/usr/bin/env python3
"""Functional ECO on spare cells: from a routed netlist and a resynthesized one to a patch."""

import argparse
import gzip
import itertools
import re
import sys

import numpy as np

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
CONSTANTS = {"1'b0": False, "1'b1": True, "1'h0": False, "1'h1": True}


class PatchError(Exception):
    pass


# Liberty

def liberty_expression(text):
    """Liberty's function syntax as a Python expression over bit vectors."""
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    if text.strip() in ("1", "0"):
        return "ONES" if text.strip() == "1" else "ZEROS"
    return text


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "next_state": None, "ff": None})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None and match.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = liberty_expression(match.group(1))
                match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell["ff"] = (match.group(1), match.group(2))
                    pin = None
                match = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell["next_state"] = liberty_expression(match.group(1))
    return cells


def is_sequential(cell_name):
    return cell_name.startswith(SEQUENTIAL_PREFIXES)


# Netlists

class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement, liberty)
        self.index()

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
            piece = token.group(0)
            if piece == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(piece)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text.split()[0][1:]
        return text.replace(" ", "")

    def declare(self, keyword, statement):
        match = re.match(keyword + r"\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [self.net_name(name) for name in match.group(4).split(",")]
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]
        return names

    def read_statement(self, statement, liberty):
        if not statement:
            return
        first = statement.split()[0]
        if first == "input":
            self.inputs += self.declare("input", statement)
        elif first == "output":
            self.outputs += self.declare("output", statement)
        elif first in ("wire", "inout"):
            pass
        elif first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.assigns.append((self.net_name(left), self.net_name(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise PatchError(f"{self.path}: cannot read '{statement[:80]}'")
            cell, name, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            if cell not in liberty:
                raise PatchError(f"{self.path}: cell {cell} of {name} is in no Liberty file given")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
                if pin.group(2).strip():
                    connections[pin.group(1)] = self.net_name(pin.group(2))
            self.instances[name] = (cell, connections)

    def index(self):
        self.driver = {}
        self.sinks = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.liberty_outputs(cell)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)
            self.sinks.setdefault(right, []).append(("assign", left))
        for port in self.outputs:
            self.sinks.setdefault(port, []).append(("port", port))

    def liberty_outputs(self, cell):
        return LIBERTY[cell]["outputs"]

    def registers(self):
        """Sequential instances by register name, without synthesis's cell suffix."""
        found = {}
        aliases = getattr(self, "aliases", {})
        for name, (cell, pins) in self.instances.items():
            if is_sequential(cell) and LIBERTY[cell]["next_state"] and LIBERTY[cell]["ff"]:
                found[aliases.get(name, register_name(name))] = name
        return found

    def adopt(self, instance, register, pin, net):
        """A spare flop that stands for a new register, its output on a net of its own."""
        if not hasattr(self, "aliases"):
            self.aliases = {}
        self.aliases[instance] = register
        self.instances[instance][1][pin] = net
        self.driver[net] = (instance, pin)

    def order(self):
        """Combinational instances and assigns, each after the drivers of its inputs."""
        state = {}
        order = []
        for start in list(self.instances) + [("assign", left) for left, _ in self.assigns]:
            stack = [(start, False)]
            while stack:
                node, done = stack.pop()
                if done:
                    state[node] = 2
                    order.append(node)
                    continue
                if state.get(node) == 2:
                    continue
                if state.get(node) == 1:
                    raise PatchError(f"{self.path}: combinational loop through {node}")
                if isinstance(node, str) and is_sequential(self.instances[node][0]):
                    state[node] = 2
                    continue
                state[node] = 1
                stack.append((node, True))
                for net in self.input_nets(node):
                    source = self.driver.get(net)
                    if source is None:
                        continue
                    upstream = source[0] if source[0] != "assign" else ("assign", net)
                    if state.get(upstream) != 2:
                        stack.append((upstream, False))
        return [node for node in order if not (isinstance(node, str) and is_sequential(self.instances[node][0]))]

    def input_nets(self, node):
        if isinstance(node, tuple):
            return [self.assign_source(node[1])]
        cell, pins = self.instances[node]
        outputs = LIBERTY[cell]["outputs"]
        return [net for pin, net in pins.items() if pin not in outputs]

    def assign_source(self, left):
        if not hasattr(self, "_assign_map"):
            self._assign_map = dict(self.assigns)
        return self._assign_map[left]

    def output_nets(self, node):
        if isinstance(node, tuple):
            return [node[1]]
        cell, pins = self.instances[node]
        outputs = LIBERTY[cell]["outputs"]
        return [net for pin, net in pins.items() if pin in outputs]


def register_name(instance):
    return instance.lstrip("\\").split("$")[0]


LIBERTY = {}
DEBUG = False


# Simulation

def evaluate(netlist, values, nodes, ones):
    """Evaluates the given nodes in order; values maps nets to bit vectors."""
    zeros = ones & 0 if isinstance(ones, int) else np.zeros_like(ones)
    for node in nodes:
        if isinstance(node, tuple):
            source = netlist.assign_source(node[1])
            values[node[1]] = value_of(values, source, ones, zeros)
            continue
        cell, pins = netlist.instances[node]
        library = LIBERTY[cell]
        scope = {"ONES": ones, "ZEROS": zeros}
        for pin in library["inputs"]:
            scope[pin] = value_of(values, pins.get(pin), ones, zeros)
        for pin, expression in library["outputs"].items():
            if pin in pins:
                values[pins[pin]] = eval(expression, {}, scope) & ones
    return values


def value_of(values, net, ones, zeros):
    if net is None:
        return zeros
    if net in CONSTANTS:
        return ones if CONSTANTS[net] else zeros
    if net not in values:
        raise PatchError(f"net {net} has no value")
    return values[net]


def inverted_state(cell):
    """True where the flop's internal variable holds the complement of D."""
    library = LIBERTY[cell]
    scope = {pin: (pin == "D") for pin in library["inputs"]}
    scope.update({"ONES": True, "ZEROS": False})
    return not (eval(library["next_state"], {}, scope) & True)


def next_state(netlist, instance, values, ones):
    """The value that the register stores at the next edge, in the polarity of D."""
    cell, pins = netlist.instances[instance]
    zeros = np.zeros_like(ones)
    scope = {"ONES": ones, "ZEROS": zeros}
    for pin in LIBERTY[cell]["inputs"]:
        scope[pin] = value_of(values, pins.get(pin), ones, zeros)
    stored = eval(LIBERTY[cell]["next_state"], {}, scope) & ones
    return (~stored & ones) if inverted_state(cell) else stored


def state_outputs(netlist, instance, state, ones):
    """The nets that a register drives, from its stored value in the polarity of D."""
    cell, pins = netlist.instances[instance]
    library = LIBERTY[cell]
    internal = (~state & ones) if inverted_state(cell) else state
    first, second = library["ff"]
    scope = {first: internal, second: ~internal & ones}
    return {pins[pin]: eval(expression, {}, scope) & ones
            for pin, expression in library["outputs"].items() if pin in pins}


class Stimulus:
    """Random values of every register, latch, clock gate and input, shared by both netlists."""

    def __init__(self, words, seed, held):
        self.words = words
        self.random = np.random.default_rng(seed)
        self.held = held
        self.table = {}
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        # Word groups with a different chance of a one, so that wide conditions occur
        self.bias = np.repeat(np.array([0.5, 0.5, 0.1, 0.9, 0.97, 0.99, 0.995, 0.03]), words // 8)

    def value(self, key):
        if key in self.held:
            return self.ones if self.held[key] else np.zeros(self.words, dtype=np.uint64)
        if key not in self.table:
            bits = self.random.random((self.words, 64)) < self.bias[:, None]
            self.table[key] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(self.words)
        return self.table[key]


def simulate(netlist, stimulus):
    ones = stimulus.ones
    values = {}
    registers = netlist.registers()
    for register, instance in registers.items():
        values.update(state_outputs(netlist, instance, stimulus.value("reg:" + register), ones))
    held_instances = set(registers.values())
    for name, (cell, pins) in netlist.instances.items():
        if is_sequential(cell) and name not in held_instances:
            for pin, net in pins.items():
                if pin in LIBERTY[cell]["outputs"]:
                    values[net] = stimulus.value("free:" + register_name(name) + "/" + pin)
    for port in netlist.inputs:
        values[port] = stimulus.value("port:" + port)
    evaluate(netlist, values, netlist.order(), ones)
    states = {register: next_state(netlist, instance, values, ones) for register, instance in registers.items()}
    return values, states


# Cones

def bus_name(register):
    return re.sub(r"\[\d+\]$", "", register)


def fanin_gates(netlist, nets):
    """Combinational nodes in the transitive fan-in of the nets."""
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None:
            continue
        node = source[0] if source[0] != "assign" else ("assign", net)
        if node in found or (isinstance(node, str) and is_sequential(netlist.instances[node][0])):
            continue
        found.add(node)
        stack.extend(netlist.input_nets(node))
    return found


def exclusive_cone(netlist, order, target_pins):
    """Nodes whose every output reaches only the target pins, through one another."""
    targets = set(target_pins)
    cone = fanin_gates(netlist, [netlist.instances[i][1][p] for i, p in target_pins])
    exclusive = set()
    for node in reversed([node for node in order if node in cone]):
        private = True
        for net in netlist.output_nets(node):
            for sink in netlist.sinks.get(net, []):
                key = ("assign", sink[1]) if sink[0] == "assign" else sink[0]
                if sink not in targets and key not in exclusive:
                    private = False
        if private:
            exclusive.add(node)
    nodes = [node for node in order if node in exclusive]
    produced = {net for node in nodes for net in netlist.output_nets(node)}
    boundary = []
    for node in nodes:
        for net in netlist.input_nets(node):
            if net not in produced and net not in boundary and net not in CONSTANTS:
                boundary.append(net)
    for instance, pin in target_pins:
        net = netlist.instances[instance][1][pin]
        if net not in produced and net not in boundary:
            boundary.append(net)
    return nodes, boundary


def signature(vector):
    return vector.tobytes()


def minterm_patterns(count):
    """Bit vectors that enumerate every assignment of count variables."""
    size = 1 << count
    index = np.arange(size, dtype=np.uint64)
    words = max(1, size // 64)
    patterns = []
    for bit in range(count):
        bits = ((index >> np.uint64(bit)) & np.uint64(1)).astype(bool)
        if size < 64:
            bits = np.concatenate([bits, np.zeros(64 - size, dtype=bool)])
        patterns.append(np.packbits(bits.reshape(words, 64), axis=1, bitorder="little").view(np.uint64).reshape(words))
    mask = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
    if size < 64:
        mask[0] = np.uint64((1 << size) - 1)
    return patterns, mask


# Local functions

class Region:
    """A group's exclusive cones in both netlists, as functions of shared variables."""

    def __init__(self, bus, base, patched, base_values, patched_values, base_order, patched_order, limit):
        self.bus = bus
        self.base = base
        self.patched = patched
        registers = sorted(r for r in base.registers() if bus_name(r) == bus)
        self.registers = registers
        base_registers = base.registers()
        patched_registers = patched.registers()
        self.base_pins = [(base_registers[r], "D") for r in registers]
        self.patched_pins = [(patched_registers[r], "D") for r in registers]
        self.base_nodes, self.base_boundary = exclusive_cone(base, base_order, self.base_pins)
        self.patched_nodes, patched_boundary = exclusive_cone(patched, patched_order, self.patched_pins)

        # The patched boundary, mapped to base nets of the same function: a net
        # of the base's cone where one exists, else another base net
        local = {}
        for net in self.base_boundary + [n for node in self.base_nodes for n in base.output_nets(node)]:
            local.setdefault(signature(base_values[net]), (net, False))
            local.setdefault(signature(~base_values[net]), (net, True))
        base_by_signature = {}
        for net, vector in base_values.items():
            if not net.startswith("spare_"):
                base_by_signature.setdefault(signature(vector), net)
        self.extra = []
        self.patched_binding = {}
        pending = list(patched_boundary)
        nodes = set(self.patched_nodes)
        while pending:
            net = pending.pop(0)
            vector = patched_values[net]
            key, inverse = signature(vector), signature(~vector)
            if key in local or inverse in local:
                self.patched_binding[net] = local[key] if key in local else (local[inverse][0], not local[inverse][1])
                continue
            match = base_by_signature.get(key) or base_by_signature.get(inverse)
            if match is not None:
                self.extra.append(match)
                local.setdefault(signature(base_values[match]), (match, False))
                local.setdefault(signature(~base_values[match]), (match, True))
                pending.insert(0, net)
                continue
            source = patched.driver.get(net)
            if source is None or (source[0] != "assign" and is_sequential(patched.instances[source[0]][0])):
                raise PatchError(f"{bus}: the patched netlist's {net} has no counterpart in the base")
            node = source[0] if source[0] != "assign" else ("assign", net)
            nodes.add(node)
            pending.extend(n for n in patched.input_nets(node) if n not in CONSTANTS)
        self.patched_nodes = [node for node in patched_order if node in nodes]

        # The base outputs of the registers that the patched cone reads, so that
        # base logic on them, such as a counter's carries, can serve the patch
        patched_names = {name: register for register, name in patched.registers().items()}
        base_registers = base.registers()
        for node in self.patched_nodes:
            for net in patched.input_nets(node):
                source = patched.driver.get(net)
                register = patched_names.get(source[0]) if source else None
                if register not in base_registers:
                    continue
                instance = base_registers[register]
                cell, pins = base.instances[instance]
                for pin, output in pins.items():
                    if pin in LIBERTY[cell]["outputs"] and output not in self.extra and output not in self.base_boundary:
                        self.extra.append(output)

        # A boundary net that a few base gates make from the other inputs is
        # computed, not free, so that no impossible assignment is judged
        # A net of the same function as an input, up to inversion, counts as
        # that input
        inputs = self.base_boundary + self.extra
        self.base_signals = base_values
        self.support_nodes = []
        # Each other input is then made from registers and ports where a few
        # base gates allow, while the inputs stay within the limit
        anchors = [n for n in inputs if self.is_primary(n) or n in self.extra]
        signatures = {signature(base_values[n]) for n in anchors} | {signature(~base_values[n]) for n in anchors}
        for net in list(inputs):
            if self.is_primary(net):
                continue
            twins = []
            cone = self.derivation(net, set(n for n in anchors if n != net), 16, signatures, twins, True)
            if cone is None:
                continue
            new = [twin for twin in twins if twin not in inputs]
            known = all(twin in inputs or self.is_primary(twin) or signature(base_values[twin]) in signatures
                        or signature(~base_values[twin]) in signatures for twin in twins)
            after = [n for n in inputs if n != net] + new
            if known and len({min(signature(base_values[n]), signature(~base_values[n])) for n in after}) <= limit:
                self.support_nodes += [node for node in cone if node not in self.support_nodes]
                inputs.remove(net)
                inputs += new
                anchors += [twin for twin in new if twin not in anchors]
                for twin in new:
                    signatures |= {signature(base_values[twin]), signature(~base_values[twin])}
        self.base_nodes = [node for node in base_order if node in set(self.base_nodes) | set(self.support_nodes)]
        self.base_order = base_order

        # Variables: one for each function up to inversion
        self.variables = []
        self.binding = {}
        by_signature = {}
        for net in inputs:
            self.bind(net, base_values[net], by_signature)
        if len(self.variables) > limit:
            raise PatchError(f"{bus}: {len(self.variables)} variables, more than the limit of {limit}")

    def is_primary(self, net):
        """A register's or a port's net, or one that nothing drives."""
        source = self.base.driver.get(net)
        if source is None:
            return True
        return source[0] != "assign" and is_sequential(self.base.instances[source[0]][0])

    def derivation(self, net, available, depth, signatures, twins, top=False):
        """Base nodes that compute the net from available nets, within depth levels."""
        if net in available or net in CONSTANTS:
            return []
        if not top and (self.is_primary(net) or signature(self.base_signals[net]) in signatures):
            twins.append(net)
            return []
        if depth == 0:
            return None
        source = self.base.driver.get(net)
        if source is None:
            return None
        node = source[0] if source[0] != "assign" else ("assign", net)
        if isinstance(node, str) and is_sequential(self.base.instances[node][0]):
            return None
        nodes = []
        for input_net in self.base.input_nets(node):
            below = self.derivation(input_net, available, depth - 1, signatures, twins)
            if below is None:
                return None
            nodes += below
        return nodes + [node]

    def bind(self, net, vector, by_signature):
        key = signature(vector)
        if key in by_signature:
            self.binding[net] = by_signature[key]
            return
        inverse = signature(~vector)
        if inverse in by_signature:
            index, inverted = by_signature[inverse]
            self.binding[net] = (index, not inverted)
            return
        by_signature[key] = (len(self.variables), False)
        self.binding[net] = (len(self.variables), False)
        self.variables.append(net)

    def tables(self):
        """Truth tables over every assignment of the variables."""
        self.patterns, self.mask = minterm_patterns(len(self.variables))
        self.base_values = {}
        for net, (index, inverted) in self.binding.items():
            vector = self.patterns[index]
            self.base_values[net] = (~vector & self.mask) if inverted else vector
        evaluate(self.base, self.base_values, self.base_nodes, self.mask)

        # Other base nets that the inputs alone decide, such as the carries of a
        # counter, may serve the patch too
        known = set(self.base_values) | set(CONSTANTS)
        self.closure_nodes = []
        inside = set(self.base_nodes)
        for node in self.base_order:
            if node in inside or len(self.closure_nodes) >= 3000:
                continue
            if all(net in known for net in self.base.input_nets(node)):
                self.closure_nodes.append(node)
                known.update(self.base.output_nets(node))
        evaluate(self.base, self.base_values, self.closure_nodes, self.mask)
        patched_values = {}
        for net, (source, inverted) in self.patched_binding.items():
            vector = self.base_values[source]
            patched_values[net] = (~vector & self.mask) if inverted else vector
        evaluate(self.patched, patched_values, self.patched_nodes, self.mask)
        self.wanted = [value_of(patched_values, self.patched.instances[i][1][p], self.mask, self.mask & 0)
                       for i, p in self.patched_pins]

    def targets(self, values):
        return [value_of(values, self.base.instances[i][1][p], self.mask, self.mask & 0) for i, p in self.base_pins]

    def mismatch(self, values):
        wrong = np.zeros_like(self.mask)
        for have, want in zip(self.targets(values), self.wanted):
            wrong |= have ^ want
        return wrong

    def forced(self, net, value):
        """Target values with one net held at a constant inside the cone."""
        values = {key: vector for key, vector in self.base_values.items() if key in self.binding}
        nodes = self.base_nodes
        if net in values:
            values[net] = self.mask.copy() if value else self.mask & 0
            evaluate(self.base, values, nodes, self.mask)
            return values
        after = False
        result = dict(values)
        for node in nodes:
            evaluate(self.base, result, [node], self.mask)
            if net in self.base.output_nets(node):
                result[net] = self.mask.copy() if value else self.mask & 0
        return result

    def downstream(self, net):
        """Nets of the cone that depend on the given one."""
        found = {net}
        for node in [n for n in self.base_order if n in set(self.base_nodes) | set(self.closure_nodes)]:
            if any(n in found for n in self.base.input_nets(node)):
                found.update(self.base.output_nets(node))
        return found


# Rectification

def popcount(vector):
    return int(np.unpackbits(vector.view(np.uint8)).sum())


def sample_bits(vector, mask, count, random):
    bits = np.unpackbits(vector.view(np.uint8), bitorder="little").astype(bool)
    where = np.flatnonzero(bits)
    if len(where) > count:
        where = random.choice(where, count, replace=False)
    return where


def bits_at(vector, positions):
    bits = np.unpackbits(vector.view(np.uint8), bitorder="little")
    return bits[positions].astype(np.int64)


class Gate:
    """A spare cell kind with its Liberty function."""

    def __init__(self, cell):
        self.cell = cell
        library = LIBERTY[cell]
        self.inputs = list(library["inputs"])
        self.output, self.expression = next(iter(library["outputs"].items()))
        self.function = eval("lambda " + ", ".join(self.inputs + ["ONES", "ZEROS"]) + ": " + self.expression)

    def table(self, inputs, mask):
        return self.function(*inputs, mask, 0) & mask


def exact_synthesis(on_keys, off_keys, width, gates, most, leaf_columns=None, budget=10000000):
    """The fewest spare gates, up to most, whose output is 1 on on_keys and 0 on off_keys.

    Functions are compared only on the keys that matter, so that functions equal
    there count once. A circuit is a tree: ("leaf", index) or (gate, [sources]).
    """
    keys = sorted(set(on_keys) | set(off_keys))
    full = (1 << len(keys)) - 1
    on = sum(1 << k for k, key in enumerate(keys) if key in on_keys)
    off = sum(1 << k for k, key in enumerate(keys) if key in off_keys)
    columns = [[(key >> bit) & 1 for key in keys] for bit in range(width)]
    for bit, inverted in leaf_columns or []:
        columns.append([((key >> bit) & 1) ^ inverted for key in keys])
    leaves = [sum(bit << k for k, bit in enumerate(column)) for column in columns]

    def fits(table):
        return (table & on) == on and (table & off) == 0

    known = {}
    levels = {0: []}
    for index, table in enumerate(leaves):
        if fits(table):
            return ("leaf", index)
        if table not in known:
            known[table] = ("leaf", index)
            levels[0].append(table)

    def combine(gate, inputs, cost):
        table = gate.table(inputs, full)
        if table in known:
            return None
        known[table] = (gate, [known[t] for t in inputs])
        levels[cost].append(table)
        return known[table] if fits(table) else None

    # Each level is a gate on the levels below. The search stops at a budget of
    # gate evaluations, so that a wide support fails instead of running on.
    evaluations = 0
    for cost in range(1, most + 1):
        levels[cost] = []
        for gate in gates:
            arity = len(gate.inputs)
            for split in cost_splits(cost - 1, arity):
                pools = [levels[c] for c in split]
                if any(not pool for pool in pools):
                    continue
                combinations = 1
                for pool in pools:
                    combinations *= len(pool)
                if evaluations + combinations > budget:
                    continue
                evaluations += combinations
                for inputs in itertools.product(*pools):
                    made = combine(gate, list(inputs), cost)
                    if made is not None:
                        return made
    return None


def cost_splits(total, arity):
    """Ways to spread a number of gates over a gate's inputs."""
    if arity == 1:
        return [(total,)]
    splits = []
    for first in range(total + 1):
        for rest in cost_splits(total - first, arity - 1):
            splits.append((first,) + rest)
    return splits


def rectify(region, gates, random, most):
    """Every single net of the cone whose new function mends the region, cheapest first."""
    found = []
    candidates = list(region.base_boundary) + [n for node in region.base_nodes
                                               if node not in region.support_nodes
                                               for n in region.base.output_nets(node)]
    for net in candidates:
        if net not in region.base_values:
            continue
        if found:
            most = min(most, min(item[0] for item in found) - 1)
        zero = region.mismatch(region.forced(net, False))
        one = region.mismatch(region.forced(net, True))
        if (zero & one).any():
            continue
        on, off = zero, one
        if not on.any() and not off.any():
            continue

        # Signals that the new function may read: any net of the cone that does
        # not depend on the rectified one
        blocked = region.downstream(net) - {net}
        signals = [n for n in region.base_values if n not in blocked and n not in CONSTANTS]
        old = region.base_values[net]
        on_at = np.concatenate([sample_bits(on & ~old & region.mask, region.mask, 2048, random),
                                sample_bits(on & old, region.mask, 2048, random)])
        off_at = np.concatenate([sample_bits(off & old, region.mask, 2048, random),
                                 sample_bits(off & ~old & region.mask, region.mask, 2048, random)])
        # Support: signals picked one by one to part the minterms that need a
        # one from those that need a zero, on samples that grow with every
        # conflict found on the whole set
        support = []
        while len(support) < 6:
            columns = {n: (bits_at(region.base_values[n], on_at), bits_at(region.base_values[n], off_at)) for n in signals}
            while len(support) < 6:
                scores = [(conflict_count(columns, support + [n]), n) for n in signals if n not in support]
                least = min(score for score, _ in scores)
                tied = [n for score, n in scores if score == least]
                # Ties on the samples are parted on the whole set
                if len(tied) > 1:
                    tied.sort(key=lambda n: full_conflicts(region, support + [n], on, off))
                support.append(tied[0])
                if least == 0:
                    break
            on_key, off_key = full_keys(region, support, on), full_keys(region, support, off)
            shared = np.intersect1d(on_key[1], off_key[1])
            if len(shared) == 0:
                break
            on_at = np.concatenate([on_at, on_key[0][np.isin(on_key[1], shared)][:256]])
            off_at = np.concatenate([off_at, off_key[0][np.isin(off_key[1], shared)][:256]])
        if len(shared):
            if DEBUG:
                print("   feasible", net, "no support of five signals")
            continue
        keys_on, keys_off = set(np.unique(on_key[1]).tolist()), set(np.unique(off_key[1]).tolist())

        # Leaves: the support, and the nets of the cone that are their complements
        leaf_nets = list(support)
        extra_leaves = []
        for bit, name in enumerate(support):
            complement = signature(~region.base_values[name] & region.mask)
            for other in signals:
                if other not in leaf_nets and signature(region.base_values[other]) == complement:
                    extra_leaves.append((bit, 1))
                    leaf_nets.append(other)
                    break
        circuit = exact_synthesis(keys_on, keys_off, len(support), gates, most, extra_leaves)
        if circuit is not None:
            circuit = named_circuit(circuit, leaf_nets)
        if DEBUG:
            print("   candidate", net, "on", popcount(on), "off", popcount(off), "support", support, "gates", None if circuit is None else circuit_size(circuit))
        if circuit is None:
            continue
        found.append((circuit_size(circuit), net, support, circuit))
    found.sort(key=lambda item: (item[0], len(region.base.sinks.get(item[1], []))))
    return found


def conflict_count(columns, support):
    on_key = sum(columns[n][0] << k for k, n in enumerate(support))
    off_key = sum(columns[n][1] << k for k, n in enumerate(support))
    on_counts = np.bincount(on_key, minlength=1 << len(support))
    off_counts = np.bincount(off_key, minlength=1 << len(support))
    return int((on_counts * off_counts).sum())


def named_circuit(circuit, leaf_nets):
    """The circuit with each leaf replaced by its net."""
    if circuit[0] == "leaf":
        return ("net", leaf_nets[circuit[1]])
    gate, sources = circuit
    return (gate, [named_circuit(source, leaf_nets) for source in sources])


def full_conflicts(region, support, on, off):
    on_key, off_key = full_keys(region, support, on)[1], full_keys(region, support, off)[1]
    size = 1 << len(support)
    return int((np.bincount(on_key, minlength=size) * np.bincount(off_key, minlength=size)).sum())


def full_keys(region, support, where):
    """Minterm positions of a set and the support's value at each."""
    positions = np.flatnonzero(np.unpackbits(where.view(np.uint8), bitorder="little"))
    key = np.zeros(len(positions), dtype=np.int64)
    for k, n in enumerate(support):
        key |= bits_at(region.base_values[n], positions) << k
    return positions, key


def circuit_size(circuit):
    if circuit[0] in ("leaf", "net"):
        return 0
    return 1 + sum(circuit_size(source) for source in circuit[1])


# Spares and places

def read_def_places(path):
    """Instance origins in um, from a DEF's components."""
    places = {}
    units = 1000.0
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                places[plain_name(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                     int(match.group(4)) / units)
            pending = ""
    return places


def plain_name(name):
    return name.lstrip("\\").replace("\\", "").strip()


def read_spare_map(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            spares[fields[0]] = (fields[1], fields[4] if len(fields) > 4 else "-")
    return spares


def free_spares(netlist, spare_map):
    """Spares whose inputs are tied and whose outputs drive nothing."""
    ties = {net for name, (cell, pins) in netlist.instances.items() if cell.startswith("TIE")
            for net in pins.values()}
    free = {}
    for name, (cell, _) in spare_map.items():
        if name not in netlist.instances or cell.startswith("TIE") or is_sequential(cell):
            continue
        master, pins = netlist.instances[name]
        outputs = LIBERTY[master]["outputs"]
        tied = all(pins.get(pin) in ties for pin in LIBERTY[master]["inputs"])
        idle = all(not [s for s in netlist.sinks.get(net, []) if s[0] != name]
                   for pin, net in pins.items() if pin in outputs)
        if tied and idle:
            free[name] = master
    return free


def clock_port(netlist, instance):
    """The input port that a register's clock comes from, through buffers and gates."""
    net = netlist.instances[instance][1].get("CLK")
    for _ in range(64):
        if net in netlist.inputs:
            return net
        source = netlist.driver.get(net)
        if source is None:
            break
        if source[0] == "assign":
            net = netlist.assign_source(net)
            continue
        cell, pins = netlist.instances[source[0]]
        inputs = [pin for pin in LIBERTY[cell]["inputs"] if pin in pins]
        net = pins.get("CLK", pins.get(inputs[0])) if inputs else None
    raise PatchError(f"the clock of {instance} leads to no input port")


def related_registers(netlist, instance):
    """Registers that a register reads through logic, and those whose next state reads it."""
    registers = {name: register for register, name in netlist.registers().items()}
    found = set()
    for node in fanin_gates(netlist, [netlist.instances[instance][1]["D"]]):
        for net in netlist.input_nets(node):
            source = netlist.driver.get(net)
            if source and source[0] in registers:
                found.add(registers[source[0]])
    cell, pins = netlist.instances[instance]
    outputs = {net for pin, net in pins.items() if pin in LIBERTY[cell]["outputs"]}
    for register, name in netlist.registers().items():
        cone = fanin_gates(netlist, [netlist.instances[name][1]["D"]])
        if any(net in outputs for node in cone for net in netlist.input_nets(node)):
            found.add(register)
    return found


def nearest_flop(netlist, spare_map, places, clock, points, used, reach):
    """The free spare flop of a clock nearest to the given places."""
    if not points:
        return None
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    ties = {net for name, (cell, pins) in netlist.instances.items() if cell.startswith("TIE") for net in pins.values()}
    best = None
    for name, (cell, map_clock) in spare_map.items():
        if not is_sequential(cell) or map_clock != clock or name in used or name not in netlist.instances:
            continue
        master, pins = netlist.instances[name]
        data = [pins.get(pin) for pin in LIBERTY[master]["inputs"] if pin != "CLK"]
        outputs = [net for pin, net in pins.items() if pin in LIBERTY[master]["outputs"]]
        if not all(net in ties for net in data) or any(netlist.sinks.get(net) for net in outputs):
            continue
        distance = abs(places[name][1] - x) + abs(places[name][2] - y)
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, name)
    return None if best is None else best[1]


# The patch

class Patch:
    def __init__(self, netlist, places, free, reach):
        self.netlist = netlist
        self.places = places
        self.free = dict(free)
        self.reach = reach
        self.taken = []
        self.rewired = []
        self.summary = []

    def place_of_net(self, net):
        """The place of a base net's driver, or of its sinks where it has none."""
        points = []
        source = self.netlist.driver.get(net)
        for instance, pin in ([source] if source else self.netlist.sinks.get(net, [])):
            if instance in self.places:
                points.append(self.places[instance][1:])
        return points

    def add(self, region, net, circuit):
        name = re.sub(r"\W+", "_", region.bus).strip("_")
        sinks = [(instance, pin) for instance, pin in self.netlist.sinks.get(net, [])
                 if instance in {n for n in region.base_nodes if isinstance(n, str)}
                 or (instance, pin) in region.base_pins]
        if not sinks:
            raise PatchError(f"{region.bus}: {net} has no sink in the cone")
        gates = []
        self.collect(circuit, gates)
        outputs = {}
        for index, gate in enumerate(gates):
            outputs[id(gate)] = f"eco_{name}_{index}" if gate is not circuit else f"eco_{name}"
        sink_points = [self.places[i][1:] for i, _ in sinks if i in self.places]

        # Each gate goes to the free spare of its kind nearest to the cells it joins
        chosen = {}
        for round_ in range(2):
            for gate in gates:
                points = []
                for source in gate[1]:
                    if source[0] == "net":
                        points += self.place_of_net(source[1])
                    elif id(source) in chosen:
                        points.append(self.places[chosen[id(source)]][1:])
                if gate is circuit:
                    points += sink_points
                for other in gates:
                    if any(s is gate for s in other[1]) and id(other) in chosen:
                        points.append(self.places[chosen[id(other)]][1:])
                if id(gate) in chosen:
                    self.free[chosen[id(gate)]] = gate[0].cell
                chosen[id(gate)] = self.nearest(gate[0].cell, points, region.bus)
                del self.free[chosen[id(gate)]]

        for gate in gates:
            spare = chosen[id(gate)]
            master, x, y = self.places[spare]
            pins = {}
            for pin, source in zip(gate[0].inputs, gate[1]):
                pins[pin] = source[1] if source[0] == "net" else outputs[id(source)]
            pins[gate[0].output] = outputs[id(gate)]
            self.taken.append((spare, master, x, y, pins))
        for instance, pin in sinks:
            self.rewired.append((instance, pin, net, outputs[id(circuit)]))
        self.summary.append((region.bus, net, len(gates), describe(circuit), len(sinks)))

    def collect(self, circuit, gates):
        if circuit[0] == "net":
            return
        for source in circuit[1]:
            self.collect(source, gates)
        gates.append(circuit)

    def nearest(self, cell, points, bus):
        if not points:
            raise PatchError(f"{bus}: a {cell} joins no placed cell")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        best = None
        for spare, master in self.free.items():
            if master != cell:
                continue
            distance = abs(self.places[spare][1] - x) + abs(self.places[spare][2] - y)
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None or best[0] > self.reach:
            raise PatchError(f"{bus}: no free {cell} within {self.reach} um of ({x:.1f}, {y:.1f}) um"
                             + ("" if best is None else f", the nearest is {best[0]:.1f} um away"))
        return best[1]


def describe(circuit):
    if circuit[0] == "net":
        return circuit[1]
    return circuit[0].cell.split("_ASAP7")[0] + "(" + ", ".join(describe(s) for s in circuit[1]) + ")"


# Commands

def load(arguments):
    LIBERTY.update(read_liberty(arguments.liberty))
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held["port:" + port] = value == "1"
    return held


def compare(base, patched, stimulus, excluded):
    base_values, base_states = simulate(base, stimulus)
    patched_values, patched_states = simulate(patched, stimulus)
    missing = sorted(set(patched_states) - set(base_states))
    if missing:
        raise PatchError(f"registers of the patched netlist that the base lacks: {', '.join(missing[:10])}")
    differing = sorted(r for r in patched_states if (base_states[r] != patched_states[r]).any())
    outputs = [port for port in patched.outputs
               if not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in excluded)]
    changed = [port for port in outputs
               if port not in base_values or (base_values[port] != patched_values[port]).any()]
    return base_values, patched_values, differing, changed


def derive(arguments):
    held = load(arguments)
    base = Netlist(arguments.base, LIBERTY)
    patched = Netlist(arguments.patched, LIBERTY)
    places = read_def_places(arguments.placed)
    spare_map = read_spare_map(arguments.spares)

    # A register that the patch adds takes a free spare flop of its clock, the
    # one nearest to the base registers that it reads and feeds
    flops = []
    for register in sorted(set(patched.registers()) - set(base.registers())):
        instance = patched.registers()[register]
        clock = clock_port(patched, instance)
        neighbours = [places[base.registers()[r]][1:] for r in related_registers(patched, instance)
                      if r in base.registers() and base.registers()[r] in places]
        spare = nearest_flop(base, spare_map, places, clock, neighbours, [f[0] for f in flops], arguments.reach)
        if spare is None:
            raise PatchError(f"no free spare flop on {clock} within {arguments.reach} um for the new register {register}")
        output = "eco_" + re.sub(r"\W+", "_", register).strip("_") + "_q"
        cell = base.instances[spare][0]
        pin = next(p for p, e in LIBERTY[cell]["outputs"].items())
        base.adopt(spare, register, pin, output)
        flops.append((spare, register, clock, pin, output))

    stimulus = Stimulus(arguments.words, arguments.seed, held)
    base_values, patched_values, differing, changed = compare(base, patched, stimulus, arguments.exclude)
    if changed:
        raise PatchError(f"the patch changes outputs, which this flow does not mend: {', '.join(changed[:10])}")
    report = [f"# Patch from {arguments.base} to {arguments.patched}",
              f"registers of the base {len(base.registers())}, of the patched netlist {len(patched.registers())}",
              f"registers whose next state differs: {len(differing)}"]
    if not differing:
        raise PatchError("the netlists do not differ: there is nothing to patch")

    free = free_spares(base, spare_map)
    patch = Patch(base, places, free, arguments.reach)
    gates = [Gate(cell) for cell in sorted(set(free.values()), key=lambda c: (len(LIBERTY[c]["inputs"]), c))]
    report.append(f"free spares by kind: " + ", ".join(f"{cell.split('_ASAP7')[0]} {sum(1 for c in free.values() if c == cell)}"
                                                     for cell in sorted(set(free.values()))))
    base_order, patched_order = base.order(), patched.order()
    random = np.random.default_rng(arguments.seed)
    for bus in sorted({bus_name(r) for r in differing}):
        region = Region(bus, base, patched, base_values, patched_values, base_order, patched_order,
                        arguments.variables)
        region.tables()
        found = rectify(region, gates, random, arguments.most)
        if not found:
            raise PatchError(f"{bus}: no single net of the cone can be mended with {arguments.most} spare gates or fewer")
        size, net, support, circuit = found[0]
        report.append(f"{bus}: {len(region.registers)} registers, {len(region.base_nodes)} cells in the cone, "
                      f"{len(region.variables)} inputs; mended at {net} with {size} gates, the fewest found")
        patch.add(region, net, circuit)

    # The adopted flops, with every pin as the patch leaves it
    rewired_to = {(i, p): new for i, p, _, new in patch.rewired}
    for spare, register, clock, output_pin, output in flops:
        master, pins = base.instances[spare]
        _, x, y = places[spare]
        connections = {pin: rewired_to.get((spare, pin), net) for pin, net in pins.items()}
        patch.taken.append((spare, master, x, y, connections))
        patch.rewired = [row for row in patch.rewired if row[0] != spare]
        report.append(f"new register {register}: {spare} on {clock}, output {output}")

    write_patch(patch, arguments.out)
    with open(arguments.out + "/registers.tsv", "w") as handle:
        handle.write("# spare\tregister\n")
        for spare, register, clock, output_pin, output in flops:
            handle.write(f"{spare}\t{register}\n")
    for bus, net, size, text, sinks in patch.summary:
        report.append(f"{bus}: {net} is replaced at {sinks} pins by {text}")
    for spare, master, x, y, pins in patch.taken:
        report.append(f"  {spare} {master} at ({x:.3f}, {y:.3f}) um: " + ", ".join(f"{p}={n}" for p, n in pins.items()))
    with open(arguments.out + "/patch.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def write_patch(patch, folder):
    with open(folder + "/spares.tsv", "w") as handle:
        handle.write("# spare\tcell\tx (um)\ty (um)\tpin\tnet\n")
        for spare, master, x, y, pins in patch.taken:
            for pin, net in pins.items():
                handle.write(f"{spare}\t{master}\t{x:.3f}\t{y:.3f}\t{pin}\t{net}\n")
    with open(folder + "/rewired.tsv", "w") as handle:
        handle.write("# instance\tpin\tfrom net\tto net\n")
        for instance, pin, old, new in patch.rewired:
            handle.write(f"{instance}\t{pin}\t{old}\t{new}\n")


def check(arguments):
    """The patched layout's netlist against the patched RTL's, on random and biased states."""
    held = load(arguments)
    layout = Netlist(arguments.base, LIBERTY)
    patched = Netlist(arguments.patched, LIBERTY)
    if arguments.registers:
        for line in open(arguments.registers):
            if line.strip() and not line.startswith("#"):
                spare, register = line.split()
                layout.aliases = getattr(layout, "aliases", {})
                layout.aliases[spare] = register
    stimulus = Stimulus(arguments.words, arguments.seed, held)
    _, _, differing, changed = compare(layout, patched, stimulus, arguments.exclude)
    for item in differing[:20] + changed[:20]:
        print(f"FAIL {item} differs")
    if differing or changed:
        print(f"FAIL, {len(differing)} registers and {len(changed)} outputs differ")
        sys.exit(1)
    print(f"PASS, {len(patched.registers())} registers and {len(patched.outputs)} outputs agree "
          f"on {arguments.words * 64} random states")


def rename(arguments):
    """A copy of the layout's netlist with each adopted spare flop named as the register it stands for."""
    patched = Netlist(arguments.patched, LIBERTY) if arguments.patched else None
    names = {}
    for line in open(arguments.registers):
        if line.strip() and not line.startswith("#"):
            spare, register = line.split()
            instance = patched.registers().get(register) if patched else None
            if instance is None:
                raise PatchError(f"the patched netlist has no register {register}")
            names[spare] = instance
    text = open(arguments.base).read()
    for spare, instance in names.items():
        text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s*\()", lambda m: m.group(1) + "\\" + instance + " " + m.group(2), text)
        if count != 1:
            raise PatchError(f"{spare} appears {count} times as an instance in {arguments.base}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"renamed {len(names)} spare flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["derive", "check", "rename"])
    parser.add_argument("--base", required=True, help="routed netlist (check: the patched layout's)")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--placed", help="the base's DEF")
    parser.add_argument("--spares", help="the spare map")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--exclude", nargs="*", default=[], help="output ports left out, such as scan outputs")
    parser.add_argument("--registers", help="check: the spare flops that stand for new registers")
    parser.add_argument("--reach", type=float, default=60.0, help="um from a gate's cells to its spare")
    parser.add_argument("--most", type=int, default=3, help="spare gates per register group")
    parser.add_argument("--variables", type=int, default=26)
    parser.add_argument("--words", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=".")
    arguments = parser.parse_args()
    try:
        if arguments.command == "rename":
            LIBERTY.update(read_liberty(arguments.liberty))
            rename(arguments)
        elif arguments.command == "derive":
            derive(arguments)
        else:
            check(arguments)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
