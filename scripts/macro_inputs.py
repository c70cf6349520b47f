#!/usr/bin/env python3
# ---------------------------------------------------------------
# macro_inputs.py : descriptor macro inputs change only on clock edges
# ---------------------------------------------------------------

import argparse
import os
import pathlib
import re
import sys
from collections import namedtuple

DEFAULT_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
CORNER        = "slow_1p08V_125C"
CELL_LIBERTY  = f"sg13g2_stdcell_{CORNER}.lib"
LISTED_PINS   = 3
CONE_LIMIT    = 20000
GROUP_ORDER   = {"MEN": 0, "WEN": 1, "REN": 2, "ADDR": 3, "DIN": 4, "BM": 5, "DLY": 6}

PASS, FAIL, UNJUDGED = 0, 1, 2


class Unjudged(Exception):
    pass


# ===============================================================
# Liberty reader
# ===============================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        text = self.attributes.get(name)
        if text is None:
            return default
        return text.strip().strip('"').strip()

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def read_liberty(path):
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unjudged(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)

    # The SRAM views end some simple attributes at the line end without a semicolon.
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1 ;", text, flags=re.M)
    tokens = LIBERTY_TOKEN.findall(text)

    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def fault(message):
        raise Unjudged(f"{path}: {message} near token {index} ({' '.join(tokens[index:index + 6])})")

    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fault("unbalanced brace")
            stack.pop()
            index += 1
            continue
        if token in "(){;:,":
            fault("unexpected punctuation")
        name = token
        index += 1
        if index >= count:
            fault("unexpected end of file")

        if tokens[index] == ":":
            index += 1
            start = index
            while index < count and tokens[index] != ";":
                if tokens[index] in "{}":
                    fault(f"attribute {name} without a semicolon")
                index += 1
            if index >= count:
                fault("unexpected end of file")
            stack[-1].attributes[name] = " ".join(tokens[start:index])
            index += 1
            continue

        if tokens[index] != "(":
            fault(f"statement {name} not understood")
        index += 1
        args = []
        while index < count and tokens[index] != ")":
            if tokens[index] != ",":
                args.append(tokens[index].strip('"'))
            index += 1
        index += 1
        if index < count and tokens[index] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, " ".join(args))
            if index < count and tokens[index] == ";":
                index += 1

    if len(stack) != 1:
        raise Unjudged(f"{path}: unexpected end of file inside {stack[-1].kind}")
    libraries = root.children("library")
    if not libraries:
        raise Unjudged(f"{path}: no library group")
    return libraries


# ===============================================================
# Liberty functions
# ===============================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    text = text.strip().strip('"')
    tokens = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Unjudged(f"function not understood: {text}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = differ()
        while True:
            following = peek()
            if following in ("*", "&"):
                take()
            elif following is None or following in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, differ())

    def differ():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token is None:
            raise Unjudged(f"function ends early: {text}")
        if token == "(":
            node = either()
            if take() != ")":
                raise Unjudged(f"unbalanced parenthesis: {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token[0].isalpha() or token[0] == "_":
            return ("var", token)
        raise Unjudged(f"function not understood: {text}")

    node = either()
    if index != len(tokens):
        raise Unjudged(f"function not understood: {text}")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    found = set()
    for operand in node[1:]:
        found |= variables(operand)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ===============================================================
# Cell models
# ===============================================================

Sequential = namedtuple("Sequential", "kind states clear preset")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.groups = []
        self.pins = {}
        self.power = set()
        self.outputs = {}
        self.sequentials = []
        self.has_statetable = False
        self.is_memory = False

    def bits(self, pin):
        return self.pins.get(pin)


def bus_bits(bus, types, cell_name):
    type_name = bus.value("bus_type")
    bus_type = types.get(type_name)
    if bus_type is None:
        raise Unjudged(f"cell {cell_name}: bus {bus.args[0]} has unknown type {type_name}")
    start = int(bus_type.value("bit_from"))
    end = int(bus_type.value("bit_to"))
    step = 1 if end >= start else -1
    return [f"{bus.args[0]}[{bit}]" for bit in range(start, end + step, step)]


def output_kind(cell, function_text, tristate):
    """Kind of an output pin: constant, buffer, inverter, flop, latch, gate or other."""
    if tristate:
        return ("tristate", None)
    if function_text is None:
        if cell.is_memory:
            return ("macro", None)
        if cell.has_statetable:
            return ("sequential", None)
        return ("other", None)

    node = parse_function(function_text)
    used = variables(node)
    if not used:
        return ("constant", evaluate(node, {}))

    for sequential in cell.sequentials:
        if used <= set(sequential.states):
            return (sequential.kind, None)

    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    if cell.sequentials or cell.has_statetable or len(inputs) != 1 or used != {inputs[0]}:
        return ("gate", None)
    pin = inputs[0]
    table = (evaluate(node, {pin: 0}), evaluate(node, {pin: 1}))
    if table == (0, 1):
        return ("buffer", pin)
    if table == (1, 0):
        return ("inverter", pin)
    return ("constant", table[0])


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path):
            types = {group.args[0]: group for group in library.children("type") if group.args}
            for group in library.children("cell"):
                if not group.args:
                    raise Unjudged(f"{path}: cell without a name")
                cell = read_cell(group, types)
                cells.setdefault(cell.name, cell)
    return cells


def read_cell(group, library_types):
    cell = Cell(group.args[0])
    types = dict(library_types)
    types.update({item.args[0]: item for item in group.children("type") if item.args})
    cell.power = {item.args[0] for item in group.children("pg_pin") if item.args}
    cell.is_memory = bool(group.children("memory"))
    cell.has_statetable = bool(group.children("statetable"))

    for sequential in group.children("ff", "latch", "ff_bank", "latch_bank"):
        clear = sequential.value("clear")
        preset = sequential.value("preset")
        cell.sequentials.append(Sequential(
            "flop" if sequential.kind.startswith("ff") else "latch",
            tuple(sequential.args),
            parse_function(clear) if clear else None,
            parse_function(preset) if preset else None))

    functions = {}
    for item in group.children("pin", "bus", "bundle"):
        if not item.args:
            raise Unjudged(f"cell {cell.name}: pin without a name")
        if item.kind == "bundle":
            raise Unjudged(f"cell {cell.name}: bundle {item.args[0]} is not supported")
        direction = item.value("direction")
        if item.kind == "bus":
            bit_names = bus_bits(item, types, cell.name)
            for member in item.children("pin"):
                if member.value("direction") not in (None, direction):
                    raise Unjudged(f"cell {cell.name}: bus {item.args[0]} mixes directions")
        else:
            bit_names = [item.args[0]]
        if direction is None:
            raise Unjudged(f"cell {cell.name}: pin {item.args[0]} has no direction")
        if direction == "internal":
            continue
        cell.groups.append((item.args[0], bit_names))
        cell.pins[item.args[0]] = bit_names
        for bit in bit_names:
            cell.directions[bit] = direction
            if item.value("clock") == "true":
                cell.clocks.add(bit)
            if direction in ("output", "inout"):
                functions[bit] = (item.value("function"), item.value("three_state"))

    for bit, (function_text, tristate) in functions.items():
        cell.outputs[bit] = output_kind(cell, function_text, tristate)
    return cell


# ===============================================================
# Netlist reader
# ===============================================================

VERILOG_TOKEN = re.compile(r"""
    //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
  | \d+
  | [()\[\]{}.,;:=\#]
  | \S
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

Instance = namedtuple("Instance", "cell name connections token")


def net_name(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


def display(key):
    name, bit = key
    return name if bit is None else f"{name}[{bit}]"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.supplies = {}
        self.instances = []
        self.assigns = []
        self.module = None
        try:
            self.text = pathlib.Path(path).read_text(errors="replace")
        except OSError as error:
            raise Unjudged(f"{path}: {error.strerror}")
        self.tokens = [token for token in VERILOG_TOKEN.findall(self.text)
                       if not token.startswith(("//", "/*", "(*"))]
        self.index = 0
        self.parse()

    # -----------------------------------------------------------
    # Token access
    # -----------------------------------------------------------

    def line_of(self, token_index):
        seen = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.group().startswith(("//", "/*", "(*")):
                continue
            if seen == token_index:
                return self.text.count("\n", 0, match.start()) + 1
            seen += 1
        return self.text.count("\n") + 1

    def fault(self, message, token_index=None):
        where = self.index if token_index is None else token_index
        raise Unjudged(f"{self.path}:{self.line_of(where)}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fault("unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fault(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not (SIMPLE_NAME.match(token) or token.startswith("\\")):
            self.fault(f"expected a name, found '{token}'", self.index - 1)
        return net_name(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fault(f"expected a number, found '{token}'", self.index - 1)
        return int(token)

    # -----------------------------------------------------------
    # Statements
    # -----------------------------------------------------------

    def parse(self):
        if not self.tokens:
            raise Unjudged(f"{self.path}: empty netlist")
        while self.index < len(self.tokens):
            start = self.index
            token = self.take()
            if token != "module":
                self.fault(f"unparsed statement starting '{token}'", start)
            if self.module is not None:
                self.fault("more than one module; a flat netlist is expected", start)
            self.module = self.name()
            self.header()
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")

    def header(self):
        if self.peek() == "#":
            self.fault("module parameters are not supported")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in DECLARATIONS:
                    self.fault("ANSI port declarations are not supported")
                self.name()
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")

    def statement(self):
        start = self.index
        token = self.peek()
        if token in DECLARATIONS:
            self.declaration()
        elif token == "assign":
            self.assignment()
        elif SIMPLE_NAME.match(token) or token.startswith("\\"):
            self.instance()
        else:
            self.fault(f"unparsed statement starting '{token}'", start)

    def declaration(self):
        kind = self.take()
        if kind in ("input", "output", "inout") and self.peek() == "wire":
            self.take()
        if self.peek() in ("reg", "signed"):
            self.fault(f"'{self.peek()}' in a declaration is not supported")
        bounds = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.name()
            known = self.ranges.get(name, bounds)
            if known != bounds:
                self.fault(f"{name} declared with two different ranges")
            self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if kind in ("supply0", "supply1"):
                self.supplies[name] = kind[-1]
            if self.peek() == "=":
                self.fault("net declaration assignments are not supported")
            if self.take() == ";":
                return
            if self.tokens[self.index - 1] != ",":
                self.fault("expected ',' or ';' in a declaration", self.index - 1)

    def assignment(self):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                self.fault(f"assign of {len(source)} bits to {len(target)} bits")
            for left, right in zip(target, source):
                if left[0] != "net":
                    self.fault("assign to a constant")
                self.assigns.append((left[1], right))
            if self.take() == ";":
                return
            if self.tokens[self.index - 1] != ",":
                self.fault("expected ',' or ';' after an assign", self.index - 1)

    def instance(self):
        start = self.index
        cell = net_name(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        if not (SIMPLE_NAME.match(name) or name.startswith("\\")):
            self.fault(f"unparsed statement starting '{cell}'", start)
        if self.peek() == "[":
            self.fault("instance arrays are not supported")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fault("positional connections are not supported")
            self.take(".")
            pin = net_name(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if pin in connections:
                self.fault(f"pin {pin} connected twice")
            connections[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append(Instance(cell, name, connections, start))

    # -----------------------------------------------------------
    # Expressions, as lists of bits with the most significant first
    # -----------------------------------------------------------

    def expression(self):
        token = self.peek()
        if token == "{":
            return self.concatenation()
        if "'" in token:
            self.take()
            return self.literal(token)
        if token.isdigit():
            self.take()
            return [("const", bit) for bit in format(int(token), "032b")]
        name = self.name()
        bounds = self.ranges.get(name)
        if self.peek() != "[":
            if bounds is None:
                return [("net", (name, None))]
            high, low = bounds
            step = -1 if high >= low else 1
            return [("net", (name, bit)) for bit in range(high, low + step, step)]

        self.take("[")
        first = self.number()
        last = first
        if self.peek() == ":":
            self.take()
            last = self.number()
        self.take("]")
        if bounds is None:
            self.fault(f"bit select on the scalar or undeclared net {name}")
        high, low = bounds
        for bit in (first, last):
            if not min(high, low) <= bit <= max(high, low):
                self.fault(f"{name}[{bit}] is outside [{high}:{low}]")
        step = -1 if first >= last else 1
        return [("net", (name, bit)) for bit in range(first, last + step, step)]

    def concatenation(self):
        self.take("{")
        if self.peek().isdigit() and self.tokens[self.index + 1] == "{":
            count = self.number()
            inner = self.concatenation()
            self.take("}")
            return inner * count
        bits = []
        while True:
            bits.extend(self.expression())
            token = self.take()
            if token == "}":
                return bits
            if token != ",":
                self.fault(f"expected ',' or '}}', found '{token}'", self.index - 1)

    def literal(self, token):
        match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
        if not match:
            self.fault(f"literal {token} not understood", self.index - 1)
        size = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower().replace("?", "z")
        if base == "d":
            if not digits.isdigit():
                self.fault(f"literal {token} not understood", self.index - 1)
            bits = format(int(digits), "b")
        else:
            width = {"b": 1, "o": 3, "h": 4}[base]
            bits = ""
            for digit in digits:
                if digit in "xz":
                    bits += digit * width
                else:
                    bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b")
        pad = "0" if bits[0] in "01" else bits[0]
        bits = bits.rjust(size, pad)[-size:]
        return [("const", bit) for bit in bits]


# ===============================================================
# Connectivity
# ===============================================================

Driver = namedtuple("Driver", "kind instance pin source")


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.pin_bits = []

        unknown = sorted({instance.cell for instance in netlist.instances if instance.cell not in cells})
        if unknown:
            listed = ", ".join(unknown[:5]) + (f" and {len(unknown) - 5} more" if len(unknown) > 5 else "")
            raise Unjudged(f"cells not in the Liberty views: {listed}")

        for name, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for key in self.whole(name):
                    self.add(key, Driver("port", None, name, None))
        for name, value in netlist.supplies.items():
            for key in self.whole(name):
                self.add(key, Driver("supply", None, value, None))
        for target, source in netlist.assigns:
            self.add(target, Driver("assign", None, None, source))

        for position, instance in enumerate(netlist.instances):
            cell = cells[instance.cell]
            bits = {}
            for pin, connected in instance.connections.items():
                if pin in cell.power:
                    continue
                names = cell.bits(pin)
                if names is None:
                    netlist.fault(f"pin {pin} is not on cell {cell.name}", instance.token)
                if connected and len(connected) != len(names):
                    netlist.fault(f"{instance.name} pin {pin} has {len(connected)} bits, "
                                  f"the cell has {len(names)}", instance.token)
                for bit_name, bit in zip(names, connected):
                    bits[bit_name] = bit
                    if cell.directions[bit_name] in ("output", "inout") and bit[0] == "net":
                        self.add(bit[1], Driver("cell", position, bit_name, None))
            self.pin_bits.append(bits)

    def whole(self, name):
        bounds = self.netlist.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]

    def add(self, key, driver):
        self.drivers.setdefault(key, []).append(driver)

    def describe(self, driver):
        if driver.kind == "cell":
            instance = self.netlist.instances[driver.instance]
            return f"{instance.cell} {instance.name}"
        if driver.kind == "port":
            return f"port {driver.pin}"
        if driver.kind == "supply":
            return f"supply{driver.pin}"
        return "assign"


# ===============================================================
# Driver trace
# ===============================================================

class Finding:
    def __init__(self, good, kind, text, driver=None, chain=(), value=None):
        self.good = good
        self.kind = kind
        self.text = text
        self.driver = driver
        self.chain = list(chain)
        self.value = value
        self.cleared = 0


def trace(design, bit, depth=0):
    """Follows one bit back through buffers and inverters to its source."""
    chain = []
    inverted = 0
    seen = set()
    while True:
        if bit[0] == "const":
            if bit[1] not in "01":
                return Finding(False, "unknown literal", f"literal {bit[1]}", chain=chain)
            value = int(bit[1]) ^ inverted
            return Finding(True, "constant", f"constant {value} (literal)", chain=chain, value=value)

        key = bit[1]
        if key in seen:
            return Finding(False, "loop", f"buffer loop at {display(key)}", chain=chain)
        seen.add(key)
        drivers = design.drivers.get(key, [])
        if not drivers:
            return Finding(False, "undriven", f"undriven net {display(key)}", chain=chain)
        if len(drivers) > 1:
            names = ", ".join(design.describe(driver) for driver in drivers[:3])
            return Finding(False, "several drivers", f"{len(drivers)} drivers on {display(key)}: {names}",
                           chain=chain)

        driver = drivers[0]
        if driver.kind == "port":
            return Finding(False, "port", f"port {driver.pin}", chain=chain)
        if driver.kind == "supply":
            value = int(driver.pin) ^ inverted
            return Finding(True, "constant", f"constant {value} (supply net)", chain=chain, value=value)
        if driver.kind == "assign":
            bit = driver.source
            continue

        instance = design.netlist.instances[driver.instance]
        cell = design.cells[instance.cell]
        kind, through = cell.outputs[driver.pin]
        label = f"{instance.cell} {instance.name}"

        if kind == "constant":
            value = through ^ inverted
            return Finding(True, "constant", f"constant {value} ({label})", label, chain, value)
        if kind in ("buffer", "inverter"):
            chain.append(label)
            inverted ^= kind == "inverter"
            bit = design.pin_bits[driver.instance].get(through)
            if bit is None:
                return Finding(False, "undriven", f"unconnected input {through} of {label}", chain=chain)
            continue
        if kind == "flop":
            return judge_flop(design, driver.instance, label, chain, depth)
        names = {"gate": "gate", "latch": "latch", "tristate": "tristate driver",
                 "sequential": "clock gate or state table", "macro": "macro output"}
        return Finding(False, names.get(kind, "other"), f"{names.get(kind, 'other')} {label}", label, chain)


def judge_flop(design, position, label, chain, depth):
    cell = design.cells[design.netlist.instances[position].cell]
    held = []
    for sequential in cell.sequentials:
        for role, expression in (("clear", sequential.clear), ("preset", sequential.preset)):
            if expression is None:
                continue
            values = {}
            for pin in sorted(variables(expression)):
                bit = design.pin_bits[position].get(pin)
                if bit is None:
                    return Finding(False, f"flop with a floating {role}",
                                   f"flop {label} with {pin} unconnected", label, chain)
                source = trace(design, bit, depth + 1) if depth < 8 else None
                if source is None or source.kind != "constant":
                    what = source.text if source else "a deep chain"
                    return Finding(False, f"flop with an asynchronous {role}",
                                   f"flop {label} with {pin} from {what}", label, chain)
                values[pin] = source.value
                through = f" through {' > '.join(source.chain)}" if source.chain else ""
                held.append(f"{pin} tied to {source.value} by {source.driver or 'a literal'}{through}")
            if evaluate(expression, values):
                return Finding(False, f"flop held in {role}", f"flop {label} held in {role}", label, chain)
    tied = f", {', '.join(held)}" if held else ""
    return Finding(True, "flop", f"flop {label}{tied}", label, chain)


def cleared_flops(design, bit):
    """Flops with a live asynchronous clear or preset in the logic cone of one bit."""
    found = set()
    pending = [bit]
    seen = set()
    while pending and len(seen) < CONE_LIMIT:
        bit = pending.pop()
        if bit[0] != "net" or bit[1] in seen:
            continue
        seen.add(bit[1])
        for driver in design.drivers.get(bit[1], []):
            if driver.kind == "assign":
                pending.append(driver.source)
                continue
            if driver.kind != "cell":
                continue
            instance = design.netlist.instances[driver.instance]
            kind = design.cells[instance.cell].outputs[driver.pin][0]
            if kind == "flop":
                label = f"{instance.cell} {instance.name}"
                if not judge_flop(design, driver.instance, label, [], 0).good:
                    found.add(driver.instance)
            elif kind in ("gate", "buffer", "inverter"):
                cell = design.cells[instance.cell]
                for pin, connected in design.pin_bits[driver.instance].items():
                    if cell.directions[pin] == "input":
                        pending.append(connected)
    return found


# ===============================================================
# Macro pins
# ===============================================================

def find_macro(design, master):
    matches = [position for position, instance in enumerate(design.netlist.instances)
               if instance.cell == master]
    if not matches:
        raise Unjudged(f"no instance of {master}")
    if len(matches) > 1:
        names = ", ".join(design.netlist.instances[position].name for position in matches[:4])
        raise Unjudged(f"{len(matches)} instances of {master} ({names}), exactly one expected")
    return matches[0]


def pin_groups(cell):
    groups = {}
    for name, bit_names in cell.groups:
        bits = [bit for bit in bit_names if cell.directions[bit] == "input" and bit not in cell.clocks]
        if not bits:
            continue
        if "_BIST_" in name:
            title = "BIST pins"
        elif len(bit_names) > 1:
            first = bit_names[0].rsplit("[", 1)[1].rstrip("]")
            last = bit_names[-1].rsplit("[", 1)[1].rstrip("]")
            title = f"{name}[{first}:{last}]"
        else:
            title = name
        groups.setdefault(title, []).extend(bits)

    def order(title):
        if title == "BIST pins":
            return (len(GROUP_ORDER) + 1, title)
        suffix = title.split("[")[0].split("_")[-1]
        return (GROUP_ORDER.get(suffix, len(GROUP_ORDER)), title)

    return [(title, groups[title]) for title in sorted(groups, key=order)]


def judge_macro(design, position):
    instance = design.netlist.instances[position]
    cell = design.cells[instance.cell]
    connected = design.pin_bits[position]
    results = []
    for title, bits in pin_groups(cell):
        findings = []
        for bit in bits:
            if bit not in connected:
                findings.append((bit, Finding(False, "unconnected", "unconnected macro input")))
                continue
            finding = trace(design, connected[bit])
            if not finding.good and finding.kind == "gate":
                finding.cleared = cleared_flops(design, connected[bit])
            findings.append((bit, finding))
        results.append((title, findings))
    return results


# ===============================================================
# Report
# ===============================================================

def group_line(title, findings):
    failing = [(bit, finding) for bit, finding in findings if not finding.good]
    count = f"{len(findings)} pin{'s' if len(findings) > 1 else ''}"
    if len(findings) == 1:
        finding = findings[0][1]
        cone = f"; {len(finding.cleared)} flops with an asynchronous clear in its cone" if finding.cleared else ""
        return f"{title:<16}{count:<10}{'PASS' if finding.good else 'FAIL'}  {finding.text}{cone}"

    kinds = {}
    for _, finding in failing or findings:
        word = f"constant {finding.value}" if finding.kind == "constant" else finding.kind
        kinds[word] = kinds.get(word, 0) + 1
    summary = ", ".join(f"{word} ({number})" for word, number in kinds.items())
    if not failing:
        return f"{title:<16}{count:<10}PASS  {summary}"

    listed = "; ".join(f"{bit} {finding.driver or finding.text}" for bit, finding in failing[:LISTED_PINS])
    if len(failing) > LISTED_PINS:
        listed += f"; +{len(failing) - LISTED_PINS} more"
    cleared = set()
    for _, finding in failing:
        cleared |= finding.cleared or set()
    cone = f"; {len(cleared)} flops with an asynchronous clear in their cones" if cleared else ""
    return f"{title:<16}{count:<10}FAIL  {summary}: {listed}{cone}"


def pin_lines(design, findings):
    lines = []
    for bit, finding in findings:
        verdict = "PASS" if finding.good else "FAIL"
        chain = f"  through {' > '.join(finding.chain)}" if finding.chain else ""
        lines.append(f"  {bit:<16}{verdict}  {finding.text}{chain}")
        if finding.cleared:
            names = sorted(design.netlist.instances[position].name for position in finding.cleared)
            shown = ", ".join(names[:6]) + (f", +{len(names) - 6} more" if len(names) > 6 else "")
            lines.append(f"  {'':<16}      cone: {shown}")
    return lines


def default_liberty(netlist_path, macro):
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    sram = pathlib.Path(os.environ.get("SRAM_DIR", "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram"))
    paths = [platform / "lib" / CELL_LIBERTY]
    text = pathlib.Path(netlist_path).read_text(errors="replace") if pathlib.Path(netlist_path).is_file() else ""
    masters = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)) | {macro}
    for master in sorted(masters):
        views = [folder / "lib" / f"{master}_{CORNER}.lib" for folder in (platform, sram)]
        paths.append(next((view for view in views if view.is_file()), views[0]))
    return [str(path) for path in paths]


def run(arguments, lines):
    liberty = arguments.liberty or default_liberty(arguments.netlist, arguments.macro)
    lines.append(f"netlist   {arguments.netlist}")
    for path in liberty:
        lines.append(f"liberty   {path}")

    cells = read_cells(liberty)
    if arguments.macro not in cells:
        raise Unjudged(f"{arguments.macro} is in no Liberty view")
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, cells)
    position = find_macro(design, arguments.macro)
    macro = netlist.instances[position]
    lines.append(f"macro     {macro.cell} {macro.name}")
    lines.append("")

    results = judge_macro(design, position)
    details = []
    for title, findings in results:
        lines.append(group_line(title, findings))
        details.append(f"{title}")
        details.extend(pin_lines(design, findings))

    pins = sum(len(findings) for _, findings in results)
    failing = sum(1 for _, findings in results for _, finding in findings if not finding.good)
    groups = sum(1 for _, findings in results if any(not finding.good for _, finding in findings))
    lines.append("")
    if failing:
        lines.append(f"MACRO INPUTS FAIL: {failing} of {pins} pins in {groups} of {len(results)} groups "
                     f"of {macro.name} can change off an edge of its clock")
        return FAIL, details
    lines.append(f"MACRO INPUTS PASS: all {pins} pins of {macro.name} come from constants "
                 f"or flops without an asynchronous clear or preset")
    return PASS, details


def main():
    parser = argparse.ArgumentParser(description="Checks that every input of a macro is driven "
                                                 "by a constant or by a flop without an asynchronous clear.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--macro", default=DEFAULT_MACRO)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    details = []
    try:
        status, details = run(arguments, lines)
    except Unjudged as error:
        status = UNJUDGED
        lines.append(f"MACRO INPUTS CANNOT JUDGE: {error}")
    except Exception as error:
        status = UNJUDGED
        lines.append(f"MACRO INPUTS CANNOT JUDGE: {type(error).__name__}: {error}")

    print("\n".join(lines))
    if arguments.report:
        try:
            report = pathlib.Path(arguments.report)
            report.parent.mkdir(parents=True, exist_ok=True)
            report.write_text("\n".join(lines + [""] + details) + "\n")
        except OSError as error:
            print(f"MACRO INPUTS CANNOT JUDGE: report {arguments.report}: {error.strerror}")
            status = UNJUDGED
    return status


if __name__ == "__main__":
    sys.exit(main())
