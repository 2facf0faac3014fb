#!/usr/bin/env python3
"""Functional patch between the frozen and the patched netlist, for the routed database.

Every net of the three netlists (frozen synthesis, patched synthesis, routed) becomes a literal of one
and-inverter graph whose inputs are ports, register outputs, clock gate outputs and macro outputs, named
by the register's source name or the instance and pin. A register pin, macro pin, clock gate pin or
output port whose literal differs between the frozen and the patched netlist is changed, unless ABC's SAT
sweep of the whole graph proves the two functions equal. A changed pin is rectified where that is smaller: its
routed net stays and one small gate network in front of the pin adds the difference. Otherwise the gates behind
the pin are copied from the patched netlist until they reach a literal that the routed netlist already carries.

Usage: eco_patch.py --liberty LIB... --frozen V --patched V --routed V --patch OUT --report OUT [--work DIR]
"""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# Liberty: pin directions and functions, and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as given:
            text = given.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n{}]*)\s*;?", text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "sequential": False}
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "latch", "statetable"):
                    cell["sequential"] = True
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    cell["pins"].setdefault(name, {"direction": None, "function": None})
            elif match.group(0) == "}":
                if stack:
                    kind, name = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
            else:
                key, value = match.group(3), match.group(4).strip().strip('"')
                if cell is None or len(stack) < 2:
                    continue
                if key == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                if key == "area" and len(stack) == 2:
                    cell["area"] = float(value)
                if len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                    pin = cell["pins"][stack[-1][1]]
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
    return cells


def pin_direction(cells, cell_name, pin):
    cell = cells.get(cell_name)
    if cell is None:
        fail(f"no Liberty for cell {cell_name}")
    entry = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    if entry is None or entry["direction"] is None:
        fail(f"no direction for {cell_name}/{pin}")
    return entry["direction"]


# Verilog netlists, flat, as synthesis and the router write them. Names are kept as the database
# holds them: an escaped identifier has its brackets escaped, a bit of a vector does not.

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([(){}\[\],.;:=])")


def db_name(escaped):
    return escaped.replace("[", "\\[").replace("]", "\\]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text + " "):
        if text[position:match.start()].strip():
            fail(f"unread netlist text {text[position:match.start()][:40]!r}")
        position = match.end() if match.group(1) is None else match.end() - 1
        if match.group(1) is not None:
            result.append(("id", db_name(match.group(1))))
        elif match.group(2):
            result.append(("const", match.group(2)))
        elif match.group(3):
            result.append(("id", match.group(3)))
        elif match.group(4):
            result.append(("num", int(match.group(4))))
        else:
            result.append(("sym", match.group(5)))
    return result


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # bit -> input / output
        self.ranges = {}         # vector -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: bit})
        self.assigns = []        # (lhs bit, rhs bit)
        with open(path) as given:
            self.tokens = tokens(given.read())
        self.position = 0
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            fail(f"{self.path}: expected {value!r}, read {token[1]!r}")
        self.position += 1
        return token

    def parse(self):
        while self.peek()[1] != "module":
            self.take()
        self.take("module")
        self.take()
        while self.take()[1] != ";":
            pass
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.take()
                msb = lsb = None
                if self.peek()[1] == "[":
                    self.take("[")
                    msb = self.take()[1]
                    self.take(":")
                    lsb = self.take()[1]
                    self.take("]")
                while True:
                    name = self.take()[1]
                    if msb is not None:
                        self.ranges[name] = (msb, lsb)
                    if word != "wire":
                        for bit in self.expand(name):
                            self.ports[bit] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            else:
                cell = self.take()[1]
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = self.expression() if self.peek()[1] != ")" else []
                    self.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                self.instances[name] = (cell, pins)

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            width, value = word.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return ["1'b1" if number >> index & 1 else "1'b0" for index in range(int(width) - 1, -1, -1)]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()[1]
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()[1]
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return self.expand(word)


# and-inverter graph shared by all netlists: literal = 2 * node + inversion, node 0 is constant 0

class Graph:
    def __init__(self):
        self.nodes = [("const",)]
        self.table = {}

    def leaf(self, name):
        key = ("leaf", name)
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return 2 * self.table[key]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ b == 1:
            return 0
        key = ("and", a, b)
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return 2 * self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def evaluate(function, inputs, graph):
    """Literal of a Liberty function, its pins given as literals."""
    items = FUNCTION_TOKEN.findall(function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def parse_or():
        nonlocal position
        value = parse_xor()
        while peek() in ("+", "|"):
            position += 1
            value = graph.disj(value, parse_xor())
        return value

    def parse_xor():
        nonlocal position
        value = parse_and()
        while peek() == "^":
            position += 1
            value = graph.xor(value, parse_and())
        return value

    def parse_and():
        nonlocal position
        value = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                position += 1
            value = graph.conj(value, parse_unary())
        return value

    def parse_unary():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            value = parse_unary() ^ 1
        elif token == "(":
            value = parse_or()
            if peek() != ")":
                fail(f"unbalanced function {function}")
            position += 1
        elif token == "0":
            value = 0
        elif token == "1":
            value = 1
        elif token in inputs:
            value = inputs[token]
        else:
            fail(f"function {function} names {token}")
        while peek() == "'":
            position += 1
            value ^= 1
        return value

    value = parse_or()
    if position != len(items):
        fail(f"unread function {function}")
    return value


def register_key(name):
    """A register's source name: its instance name less the type that synthesis appends."""
    return name.split("$_")[0] if "$_" in name else name


class Design:
    """A netlist's nets as literals, its cut points (sinks) and its drivers."""

    def __init__(self, netlist, cells, graph, label):
        self.netlist = netlist
        self.label = label
        self.graph = graph
        self.driver = {}         # bit -> (instance, pin), or ("port", bit) for an input port
        self.loads = defaultdict(list)
        self.literal = {}
        self.sinks = {}          # (key, pin) -> bit
        self.sequential = {}     # instance -> key
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                fail(f"{label}: no Liberty for {cell} ({name})")
            stateful = library["sequential"] or not any(
                pin["function"] for pin in library["pins"].values() if pin["direction"] == "output")
            if stateful:
                self.sequential[name] = register_key(name)
            for pin, bit in pins.items():
                bit = self.resolve(bit)
                direction = pin_direction(cells, cell, pin)
                if direction == "output":
                    if bit in self.driver and bit not in ("1'b0", "1'b1"):
                        fail(f"{label}: {bit} has several drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
                    if stateful:
                        self.sinks[(register_key(name), pin)] = bit
        for bit, direction in netlist.ports.items():
            if direction == "output":
                self.sinks[("port", bit)] = self.resolve(bit)
        self.cells = cells

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                fail(f"{self.label}: assign loop at {bit}")
        return bit

    def lit(self, bit):
        bit = self.resolve(bit)
        if bit == "1'b0":
            return 0
        if bit == "1'b1":
            return 1
        if bit in self.literal:
            value = self.literal[bit]
            if value is None:
                fail(f"{self.label}: combinational loop through {bit}")
            return value
        source = self.driver.get(bit)
        if source is None:
            value = self.graph.leaf(f"undriven {self.label} {bit}")
        elif source[0] == "port":
            value = self.graph.leaf(f"port {bit}")
        else:
            name, pin = source
            if name in self.sequential:
                value = self.graph.leaf(f"{self.sequential[name]} {pin}")
            else:
                self.literal[bit] = None
                cell, pins = self.netlist.instances[name]
                entry = self.cells[cell]["pins"][pin]
                inputs = {input_pin: self.lit(input_bit) for input_pin, input_bit in pins.items()
                          if pin_direction(self.cells, cell, input_pin) != "output"}
                value = evaluate(entry["function"], inputs, self.graph)
        self.literal[bit] = value
        return value


# Functional classes: the whole graph goes to ABC, whose SAT sweeping merges every pair of nodes that it
# proves equal. Literals that come out of the sweep as one output literal are equal functions; a pair that
# the sweep leaves apart is taken as different, which at worst makes the patch larger.

def functional_classes(graph, literals, work, abc):
    leaves = [node for node, entry in enumerate(graph.nodes) if entry[0] == "leaf"]
    gates = [node for node, entry in enumerate(graph.nodes) if entry[0] == "and"]
    index = {0: 0}
    for position, node in enumerate(leaves + gates, start=1):
        index[node] = position

    def encoded(literal):
        return 2 * index[literal >> 1] + (literal & 1)

    os.makedirs(work, exist_ok=True)
    given = os.path.join(work, "graph.aig")
    swept = os.path.join(work, "swept.aig")
    with open(given, "wb") as written:
        written.write(f"aig {len(leaves) + len(gates)} {len(leaves)} 0 {len(literals)} {len(gates)}\n".encode())
        for literal in literals:
            written.write(f"{encoded(literal)}\n".encode())
        encoding = bytearray()
        for node in gates:
            _, left, right = graph.nodes[node]
            high, low = sorted((encoded(left), encoded(right)), reverse=True)
            for delta in (2 * index[node] - high, high - low):
                while delta >= 0x80:
                    encoding.append(delta & 0x7F | 0x80)
                    delta >>= 7
                encoding.append(delta)
        written.write(bytes(encoding))
    command = f"&r {given}; &fraig; &w -s {swept}"
    result = subprocess.run([abc, "-c", command], capture_output=True, text=True, timeout=3600)
    with open(os.path.join(work, "sweep.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(swept):
        fail(f"the SAT sweep did not finish, see {work}/sweep.log")
    with open(swept, "rb") as read:
        header = read.readline().split()
        if header[0] not in (b"aag", b"aig") or int(header[4]) != len(literals) or int(header[3]) != 0:
            fail(f"the SAT sweep wrote an unexpected header {header}")
        outputs = [int(read.readline()) for _ in literals]
    return dict(zip(literals, outputs))


# Rectification: a changed pin keeps its routed net (old function F) and gets one small difference function
# D in front of it, new = F xor D, F or D, or F and D. D comes from a BDD collapse of the difference over
# register and port outputs, where the old read logic cancels out, and is mapped by ABC onto the cells that
# synthesis used. Each result is proved by ABC cec against the patched function before it is taken.

def run_abc(abc, command, work, label):
    result = subprocess.run([abc, "-c", command], capture_output=True, text=True, timeout=3600)
    with open(os.path.join(work, f"{label}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode == 0


def cone_nodes(graph, literals):
    seen = set()
    stack = [literal >> 1 for literal in literals]
    while stack:
        node = stack.pop()
        if node in seen or node == 0:
            continue
        seen.add(node)
        if graph.nodes[node][0] == "and":
            stack.extend((graph.nodes[node][1] >> 1, graph.nodes[node][2] >> 1))
    return seen


def write_cone(graph, path, leaves, outputs):
    """Binary AIGER of the outputs over the given leaves, in that order."""
    gates = sorted(node for node in cone_nodes(graph, outputs) if graph.nodes[node][0] == "and")
    index = {0: 0}
    for position, node in enumerate(list(leaves) + gates, start=1):
        index[node] = position
    for node in cone_nodes(graph, outputs):
        if node not in index:
            fail(f"cone of {path} reaches leaf {graph.nodes[node]} outside its inputs")

    def encoded(literal):
        return 2 * index[literal >> 1] + (literal & 1)

    with open(path, "wb") as written:
        written.write(f"aig {len(leaves) + len(gates)} {len(leaves)} 0 {len(outputs)} {len(gates)}\n".encode())
        for literal in outputs:
            written.write(f"{encoded(literal)}\n".encode())
        encoding = bytearray()
        for node in gates:
            _, left, right = graph.nodes[node]
            high, low = sorted((encoded(left), encoded(right)), reverse=True)
            for delta in (2 * index[node] - high, high - low):
                while delta >= 0x80:
                    encoding.append(delta & 0x7F | 0x80)
                    delta >>= 7
                encoding.append(delta)
        written.write(bytes(encoding))
        for position in range(len(leaves)):
            written.write(f"i{position} x{position}\n".encode())
        for position in range(len(outputs)):
            written.write(f"o{position} y{position}\n".encode())


def read_cone(graph, path, leaf_literals):
    """Outputs of a binary AIGER file as literals of the graph, its inputs given as literals."""
    with open(path, "rb") as read:
        header = read.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0 or int(header[2]) != len(leaf_literals):
            fail(f"{path}: unexpected header {header}")
        inputs, outputs, gates = int(header[2]), int(header[4]), int(header[5])
        raw = [int(read.readline()) for _ in range(outputs)]
        data = read.read()
    value = [0] + list(leaf_literals)
    position = 0

    def number():
        nonlocal position
        result, shift = 0, 0
        while True:
            byte = data[position]
            position += 1
            result |= (byte & 0x7F) << shift
            shift += 7
            if byte < 0x80:
                return result

    def literal(encoded):
        return value[encoded >> 1] ^ (encoded & 1)

    for gate in range(gates):
        own = 2 * (inputs + 1 + gate)
        high = own - number()
        low = high - number()
        value.append(graph.conj(literal(high), literal(low)))
    return [literal(encoded) for encoded in raw]


def genlib(cells, masters, path):
    lines = ["GATE ZERO 0 Y=CONST0;", "GATE ONE 0 Y=CONST1;"]
    for master in sorted(masters):
        cell = cells[master]
        outputs = [(pin, entry) for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
        inputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"]
        if cell["sequential"] or len(outputs) != 1 or not inputs or not outputs[0][1]["function"]:
            continue
        pin, entry = outputs[0]
        lines.append(f"GATE {master} {cell.get('area', 1.0)} {pin}={entry['function']}; PIN * UNKNOWN 1 999 1 0 1 0")
    with open(path, "w") as written:
        written.write("\n".join(lines) + "\n")


def mapped_literals(netlist, cells, graph, given):
    """Literal of every net of a mapped netlist, its inputs given by name."""
    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bit in pins.items():
            if cell in ("ZERO", "ONE") or pin_direction(cells, cell, pin) == "output":
                driver[bit] = (name, pin)
    aliases = dict(netlist.assigns)
    memo = {}

    def value(bit):
        while bit in aliases:
            bit = aliases[bit]
        if bit == "1'b0":
            return 0
        if bit == "1'b1":
            return 1
        if bit in given:
            return given[bit]
        if bit in memo:
            return memo[bit]
        if bit not in driver:
            fail(f"mapped net {bit} has no driver")
        name, pin = driver[bit]
        cell, pins = netlist.instances[name]
        if cell in ("ZERO", "ONE"):
            memo[bit] = 1 if cell == "ONE" else 0
            return memo[bit]
        inputs = {input_pin: value(input_bit) for input_pin, input_bit in pins.items()
                  if pin_direction(cells, cell, input_pin) != "output"}
        memo[bit] = evaluate(cells[cell]["pins"][pin]["function"], inputs, graph)
        return memo[bit]

    return value


def mapped_cone(netlist, cells, bit):
    """Instances of a mapped netlist behind one net."""
    aliases = dict(netlist.assigns)
    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if cell in ("ZERO", "ONE") or pin_direction(cells, cell, pin) == "output":
                driver[net] = name
    found = set()
    stack = [bit]
    while stack:
        net = stack.pop()
        while net in aliases:
            net = aliases[net]
        name = driver.get(net)
        if name is None or name in found:
            continue
        found.add(name)
        cell, pins = netlist.instances[name]
        if cell not in ("ZERO", "ONE"):
            stack.extend(net for pin, net in pins.items() if pin_direction(cells, cell, pin) != "output")
    return found


def rectify(graph, cells, pins, masters, work, abc):
    """For each pin (key, old literal, new literal) the smallest proved form, or nothing.

    Returns the mapped netlist, the names of its inputs as ("leaf", literal) or ("old", key), and for each
    rectified key its form, output net and instances."""
    os.makedirs(work, exist_ok=True)
    report = []

    # differences and the conditions under which the OR and AND forms hold
    outputs = []
    for key, old, new in pins:
        outputs += [graph.xor(old, new), graph.conj(new, old ^ 1), graph.conj(old, new ^ 1), graph.disj(new, old ^ 1)]
    leaves = sorted(node for node in cone_nodes(graph, outputs) if graph.nodes[node][0] == "leaf")
    given = os.path.join(work, "difference.aig")
    collapsed = os.path.join(work, "collapsed.aig")
    write_cone(graph, given, leaves, outputs)
    if not run_abc(abc, f"read_aiger {given}; strash; fraig; collapse; strash; dc2; write_aiger {collapsed}", work,
                   "collapse") or not os.path.exists(collapsed):
        report.append(f"rectification: the collapse did not finish (see {work}/collapse.log), whole cones copied")
        return None, report
    reduced = read_cone(graph, collapsed, [2 * node for node in leaves])

    # candidate forms over the collapsed differences and a cut point at each old net
    candidates = []
    for position, (key, old, new) in enumerate(pins):
        difference, set_only, clear_only, keep = reduced[4 * position: 4 * position + 4]
        cut = graph.leaf(f"old {key[0]} {key[1]}")
        candidates.append((key, "xor", graph.xor(cut, difference)))
        if clear_only == 0:
            candidates.append((key, "or", graph.disj(cut, set_only)))
        if set_only == 0:
            candidates.append((key, "and", graph.conj(cut, keep)))
    cuts = {graph.leaf(f"old {key[0]} {key[1]}") >> 1: key for key, _, _ in pins}
    leaves = sorted(node for node in cone_nodes(graph, [literal for _, _, literal in candidates])
                    if graph.nodes[node][0] == "leaf")
    library = os.path.join(work, "cells.genlib")
    genlib(cells, masters, library)
    forms = os.path.join(work, "forms.aig")
    mapped = os.path.join(work, "mapped.v")
    write_cone(graph, forms, leaves, [literal for _, _, literal in candidates])
    if not run_abc(abc, f"read_genlib {library}; read_aiger {forms}; strash; dch; map -a; write_verilog {mapped}",
                   work, "map") or not os.path.exists(mapped):
        fail(f"mapping of the rectification did not finish, see {work}/map.log")
    netlist = Netlist(mapped)
    names = {f"x{position}": (("old", cuts[node]) if node in cuts else ("leaf", 2 * node))
             for position, node in enumerate(leaves)}

    # the smallest form of each pin, by cells and then by area
    best = {}
    for position, (key, form, _) in enumerate(candidates):
        instances = mapped_cone(netlist, cells, f"y{position}")
        size = (len(instances), sum(cells.get(netlist.instances[name][0], {}).get("area", 0.0) for name in instances))
        if key not in best or size < best[key][3]:
            best[key] = (form, f"y{position}", instances, size)

    # proof: the chosen form, with the routed old net put back at the cut, against the patched function
    olds = {key: old for key, old, _ in pins}
    given_literals = {name: (olds[source[1]] if source[0] == "old" else source[1]) for name, source in names.items()}
    value = mapped_literals(netlist, cells, graph, given_literals)
    keys = [key for key, _, _ in pins]
    specification = [new for _, _, new in pins]
    implementation = [value(best[key][1]) for key in keys]
    leaves = sorted(node for node in cone_nodes(graph, specification + implementation)
                    if graph.nodes[node][0] == "leaf")
    write_cone(graph, os.path.join(work, "specification.aig"), leaves, specification)
    write_cone(graph, os.path.join(work, "implementation.aig"), leaves, implementation)
    proved = run_abc(abc, f"cec {work}/specification.aig {work}/implementation.aig", work, "cec")
    with open(os.path.join(work, "cec.log")) as log:
        proved = proved and "Networks are equivalent" in log.read()
    if not proved:
        fail(f"the rectification is not proved equal to the patched netlist, see {work}/cec.log")
    report.append(f"rectification: {len(keys)} pins proved by cec against the patched functions")
    return (netlist, names, best), report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", default=None)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    graph = Graph()
    frozen = Design(Netlist(arguments.frozen), cells, graph, "frozen")
    patched = Design(Netlist(arguments.patched), cells, graph, "patched")
    routed = Design(Netlist(arguments.routed), cells, graph, "routed")
    report = []

    # every net of the three netlists as a literal, and the functional class of each
    for design in (frozen, patched, routed):
        for bit in sorted(set(design.driver) | set(design.loads)):
            design.lit(bit)
    literals = sorted({value for design in (frozen, patched, routed) for value in design.literal.values()})
    work = arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.patch)), "sweep")
    classes = functional_classes(graph, literals, work, arguments.abc)

    def function_of(design, bit):
        literal = design.lit(bit)
        return literal if literal in (0, 1) else classes[literal]

    # changed and new cut points
    removed = sorted(key for key in frozen.sinks if key not in patched.sinks)
    if removed:
        fail(f"{len(removed)} register or port pins of the frozen netlist are gone, such as {removed[:3]}")
    added = sorted(key for key in patched.sinks if key not in frozen.sinks)
    structural = 0
    changed = []
    for key in sorted(frozen.sinks):
        before = frozen.lit(frozen.sinks[key])
        after = patched.lit(patched.sinks[key])
        if before == after:
            structural += 1
        elif function_of(frozen, frozen.sinks[key]) != function_of(patched, patched.sinks[key]):
            changed.append(key)
    report.append(f"{len(frozen.sinks)} register, macro and output pins compared: {structural} structurally equal, "
                  f"{len(frozen.sinks) - structural - len(changed)} proved equal by the sweep, {len(changed)} changed; "
                  f"{len(added)} new")

    new_registers = sorted({key[0] for key in added})
    changed_registers = sorted({key[0] for key in changed})
    for key in changed:
        if key[0] == "port":
            fail(f"output port {key[1]} changes, which the patch does not handle")
    report.append("changed pins: " + ", ".join(f"{name}/{pin}" for name, pin in changed))
    report.append(f"new registers: {len(new_registers)}, changed registers: {len(changed_registers)}")

    # instances of the routed netlist by the key of their register, and the routed nets by literal
    routed_instance = {}
    for name in routed.netlist.instances:
        routed_instance.setdefault(register_key(name), name)
    routed_by_literal = {}
    for bit in sorted(set(routed.driver) | set(routed.loads)):
        if bit in ("1'b0", "1'b1"):
            continue
        literal = function_of(routed, bit)
        source = routed.driver.get(bit)
        # the net nearest its source: not behind a buffer
        behind_buffer = False
        if source and source[0] != "port" and source[0] not in routed.sequential:
            cell, pins = routed.netlist.instances[source[0]]
            inputs = [pin for pin in pins if pin_direction(cells, cell, pin) != "output"]
            function = cells[cell]["pins"][source[1]]["function"]
            behind_buffer = len(inputs) == 1 and function == inputs[0]
        rank = (behind_buffer, bit)
        if literal not in routed_by_literal or rank < routed_by_literal[literal][0]:
            routed_by_literal[literal] = (rank, bit)

    # copy of the patched gates behind each changed and new pin
    new_cells = []           # (name, master)
    connections = []         # (instance, pin, kind, net)
    made = {}                # patched bit -> (new | existing | tie, net)
    counter = [0]
    new_instance = {}        # patched instance -> new name

    def realize(bit):
        bit = patched.resolve(bit)
        if bit in made:
            return made[bit]
        literal = function_of(patched, bit)
        if literal in (0, 1):
            # constants come from tie cells of their own
            made[bit] = ("tie", "1" if literal else "0")
        elif literal in routed_by_literal:
            made[bit] = ("existing", routed_by_literal[literal][1])
        else:
            source = patched.driver.get(bit)
            if source is None or source[0] == "port":
                fail(f"patched net {bit} has no source in the routed netlist")
            if source[0] in patched.sequential and register_key(source[0]) not in new_registers:
                fail(f"register output {source[0]}/{source[1]} is not in the routed netlist")
            add_instance(source[0])
        return made[bit]

    def add_instance(name):
        if name in new_instance:
            return
        cell, pins = patched.netlist.instances[name]
        if name in patched.sequential:
            instance = name
        else:
            counter[0] += 1
            instance = f"{arguments.prefix}{counter[0]}"
        new_instance[name] = instance
        new_cells.append((instance, cell))
        # outputs first, so that a loop through a new register finds its net
        for pin, bit in pins.items():
            if pin_direction(cells, cell, pin) == "output":
                bit = patched.resolve(bit)
                net = bit if name in patched.sequential else f"{instance}_{pin.lower()}"
                made[bit] = ("new", net)
                connections.append((instance, pin, "new", net))
        for pin, bit in pins.items():
            if pin_direction(cells, cell, pin) != "output":
                connections.append((instance, pin) + realize(bit))

    def copy_size(bit):
        copied = set()
        stack = [bit]
        while stack:
            bit = patched.resolve(stack.pop())
            literal = function_of(patched, bit)
            source = patched.driver.get(bit)
            if literal in (0, 1) or literal in routed_by_literal or source is None or source[0] == "port":
                continue
            if source[0] in patched.sequential or source[0] in copied:
                continue
            copied.add(source[0])
            cell, pins = patched.netlist.instances[source[0]]
            stack.extend(input_bit for input_pin, input_bit in pins.items()
                         if pin_direction(cells, cell, input_pin) != "output")
        return len(copied)

    # rectification where it is smaller than the copied cone
    for key in changed:
        if key[0] not in routed_instance or key not in routed.sinks:
            fail(f"changed register pin {key[0]}/{key[1]} is not in the routed netlist")
    masters = {cell for name, (cell, _) in patched.netlist.instances.items() if name not in patched.sequential}
    rectification, lines = rectify(graph, cells, [(key, routed.lit(routed.sinks[key]), patched.lit(patched.sinks[key]))
                                                  for key in changed], masters, os.path.join(work, "rectify"),
                                   arguments.abc)
    report.extend(lines)
    chosen = {}
    if rectification:
        mapped, names, best = rectification
        for key in changed:
            form, net, instances, _ = best[key]
            copied = copy_size(patched.sinks[key])
            report.append(f"pin {key[0]}/{key[1]}: {form} form of {len(instances)} cells, whole cone {copied} cells")
            if len(instances) < copied:
                chosen[key] = net

    patched_bit = {}
    for bit, literal in sorted(patched.literal.items(),
                               key=lambda item: (patched.driver.get(item[0], ("",))[0] not in patched.sequential,
                                                 item[0])):
        patched_bit.setdefault(literal, bit)
    mapped_made = {}

    def place_mapped(net):
        aliases = dict(mapped.assigns)
        while net in aliases:
            net = aliases[net]
        if net in ("1'b0", "1'b1"):
            return ("tie", net[-1])
        if net in names:
            source = names[net]
            if source[0] == "old":
                return ("existing", routed.sinks[source[1]])
            literal = source[1]
            if classes.get(literal, literal) in routed_by_literal:
                return ("existing", routed_by_literal[classes.get(literal, literal)][1])
            if literal not in patched_bit:
                fail(f"rectification input {graph.nodes[literal >> 1]} is in neither netlist")
            return realize(patched_bit[literal])
        if net in mapped_made:
            return mapped_made[net]
        for name, (cell, pins) in mapped.instances.items():
            if net not in pins.values():
                continue
            if cell in ("ZERO", "ONE"):
                mapped_made[net] = ("tie", "1" if cell == "ONE" else "0")
                return mapped_made[net]
            output = [pin for pin in pins if pin_direction(cells, cell, pin) == "output"]
            if pins[output[0]] != net:
                continue
            counter[0] += 1
            instance = f"{arguments.prefix}{counter[0]}"
            new_cells.append((instance, cell))
            mapped_made[net] = ("new", f"{instance}_{output[0].lower()}")
            connections.append((instance, output[0]) + mapped_made[net])
            for pin, bit in pins.items():
                if pin != output[0]:
                    connections.append((instance, pin) + place_mapped(bit))
            return mapped_made[net]
        fail(f"mapped net {net} has no driver")

    reconnected = []
    for key in changed:
        register, pin = key
        if key in chosen:
            kind, net = place_mapped(chosen[key])
        else:
            kind, net = realize(patched.sinks[key])
        reconnected.append((routed_instance[register], pin, kind, net))
    report.append(f"rectified pins: {len(chosen)}, pins with the whole cone copied: {len(changed) - len(chosen)}")
    for register in new_registers:
        instances = [name for name in patched.sequential if register_key(name) == register]
        for name in instances:
            add_instance(name)

    # dead cells of the routed netlist: drivers whose every output is left unread once the changed pins move
    moved = {(instance, pin) for instance, pin, _, _ in reconnected}
    readers = defaultdict(set)
    for bit, loads in routed.loads.items():
        for instance, pin in loads:
            if (instance, pin) not in moved:
                readers[bit].add((instance, pin))
    for instance, pin, kind, net in connections + reconnected:
        if kind == "existing":
            readers[net].add((instance, pin))
    outputs_of = defaultdict(list)
    for bit, source in routed.driver.items():
        if source[0] != "port":
            outputs_of[source[0]].append(bit)
    port_bits = {routed.resolve(bit) for bit, direction in routed.netlist.ports.items() if direction == "output"}
    dead = set()
    front = [routed.netlist.instances[instance][1][pin] for instance, pin in moved]
    while front:
        bit = routed.resolve(front.pop())
        source = routed.driver.get(bit)
        if readers[bit] - {reader for reader in readers[bit] if reader[0] in dead} or bit in port_bits:
            continue
        # diodes on an unread net go with it
        for instance, pin in list(readers[bit]):
            cell = routed.netlist.instances[instance][0]
            if not any(entry["direction"] == "output" for entry in cells[cell]["pins"].values()):
                dead.add(instance)
        if source is None or source[0] == "port" or source[0] in routed.sequential or source[0] in dead:
            continue
        instance = source[0]
        if any(readers[other] - {reader for reader in readers[other] if reader[0] in dead} or other in port_bits
               for other in outputs_of[instance]):
            continue
        dead.add(instance)
        cell, pins = routed.netlist.instances[instance]
        for pin, input_bit in pins.items():
            if pin_direction(cells, cell, pin) != "output":
                front.append(input_bit)

    # patch text, one Tcl list a line
    masters = defaultdict(int)
    for _, master in new_cells:
        masters[master] += 1
    lines = [f"# functional patch written by scripts/eco_patch.py from {arguments.frozen}, {arguments.patched} "
             f"and {arguments.routed}"]
    for name, master in new_cells:
        lines.append(f"cell {{{name}}} {master}")
    for instance, pin, kind, net in connections:
        lines.append(f"connect {{{instance}}} {pin} {kind} {{{net}}}")
    for instance, pin, kind, net in reconnected:
        lines.append(f"reconnect {{{instance}}} {pin} {kind} {{{net}}}")
    for instance in sorted(dead):
        lines.append(f"remove {{{instance}}} {routed.netlist.instances[instance][0]}")
    with open(arguments.patch, "w") as written:
        written.write("\n".join(lines) + "\n")

    new_nets = {net for _, _, kind, net in connections if kind == "new"}
    existing_nets = {net for _, _, kind, net in connections + reconnected if kind == "existing"}
    report.append(f"patch: {len(new_cells)} cells to add ("
                  + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")")
    report.append(f"patch: {len(new_nets)} new nets, {len(existing_nets)} existing nets read, "
                  f"{len(reconnected)} register pins moved, {len(dead)} routed cells dead")
    for line in report:
        print(f"eco_patch: {line}")
    with open(arguments.report, "w") as written:
        written.write("\n".join(report) + "\n")
        written.write("changed registers:\n" + "".join(f"  {name}\n" for name in changed_registers))
        written.write("new registers:\n" + "".join(f"  {name}\n" for name in new_registers))
        written.write("dead cells:\n" + "".join(f"  {name}\n" for name in sorted(dead)))


if __name__ == "__main__":
    main()
