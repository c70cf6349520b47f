#!/usr/bin/env python3
# ---------------------------------------------------------------
# drill_edits.py : edit list of the spare-cell drill
# ---------------------------------------------------------------
"""Writes the metal-only edit list that fixes the idle offer on the drill base.

For each stream the loads of the reader's ready_q flops move onto the flops'
D nets, a spare NAND2 forms ~(frame_idle & any_ready), and two spare AND2s
gate the reader's frame_valid register towards the builder and the builder's
frame_ready towards the reader (an inverter and a NAND2 where the reader
reads ~frame_ready). Nets are found by structure and by the Liberty
functions of the cells, spare cells by their names.
"""

import argparse
import re
import sys
from pathlib import Path

STREAMS = 4
SPARE = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_\d\d_(lo|hi)_\d+$")


def fail(message):
    sys.exit(f"drill_edits.py: {message}")


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# ===============================================================
# Liberty
# ===============================================================

class Function:
    """A Liberty function, evaluated on truth tables held as integers."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[()!'*&+|^01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("|", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("&", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("!", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("!", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token}")
        return ("pin", token)

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def evaluate(self, values, full, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "!":
            return full ^ self.evaluate(values, full, node[1])
        left = self.evaluate(values, full, node[1])
        right = self.evaluate(values, full, node[2])
        return left & right if kind == "&" else left | right if kind == "|" else left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.scan_inputs = set()

    def combinational(self):
        return not self.sequential and len(self.outputs) == 1 and all(self.outputs.values())

    def buffer(self):
        if not self.combinational() or len(self.inputs) != 1:
            return False
        function = next(iter(self.outputs.values()))
        return function.tree == ("pin", self.inputs[0])


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = pin = None
        for match in re.finditer(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]+)\s*:\s*(\"[^\"]*\"|[^;]*);", text):
            group, argument, key, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif group == "pin" and cell is not None:
                    pin = argument
                elif group in ("ff", "latch", "statetable") and cell is not None and "test_cell" not in stack:
                    cell.sequential = True
            elif match.group(0) == "}":
                closed = stack.pop() if stack else None
                if closed == "pin":
                    pin = None
                elif closed == "cell" and len(stack) == 1:
                    cell = None
            elif cell is not None and pin is not None:
                value = value.strip().strip('"')
                in_test = "test_cell" in stack
                if key == "signal_type" and in_test and value == "test_scan_in":
                    cell.scan_inputs.add(pin)
                elif in_test:
                    continue
                elif key == "direction" and value == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif key == "direction" and value == "output":
                    cell.outputs.setdefault(pin, None)
                elif key == "function":
                    cell.outputs[pin] = Function(value)
                elif key == "state_function":
                    cell.sequential = True
    if not cells:
        fail("no cell in the Liberty files")
    return cells


# ===============================================================
# Netlist
# ===============================================================

class Netlist:
    """Cells, placements and pin connections of a DEF, in DEF names."""

    def __init__(self, path, cells):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        self.units = int(units.group(1)) if units else 1000
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        if not section or not nets:
            fail(f"{path} has no COMPONENTS or NETS section")
        self.master = {}
        self.place = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            self.master[match.group(1)] = match.group(2)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
            if placed:
                self.place[match.group(1)] = (int(placed.group(1)), int(placed.group(2)))
        self.cells = cells
        self.pins = {}
        self.net_of = {}
        for entry in re.split(r"(?m)^(?=\s*- )", nets.group(1)):
            if not entry.strip():
                continue
            name = entry.split()[1]
            header = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
            self.pins[name] = pins
            for pin in pins:
                self.net_of[pin] = name
        missing = sorted({master for master in self.master.values() if master not in cells and
                          not master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_IHPSG13"))})
        if missing:
            fail(f"no Liberty view of {' '.join(missing[:5])}")

    def cell(self, instance):
        return self.cells.get(self.master.get(instance))

    def driver(self, net):
        for instance, pin in self.pins.get(net, []):
            cell = self.cell(instance)
            if instance != "PIN" and cell and pin in cell.outputs:
                return instance, pin
        return None

    def loads(self, net):
        found = []
        for instance, pin in self.pins.get(net, []):
            cell = self.cell(instance)
            if instance == "PIN" or (cell and pin in cell.inputs):
                found.append((instance, pin))
        return found

    def output_net(self, instance):
        cell = self.cell(instance)
        pin = next(iter(cell.outputs))
        return self.net_of.get((instance, pin))

    def location(self, instance):
        if instance not in self.place:
            fail(f"{plain(instance)} is not placed")
        return self.place[instance]

    def distance(self, first, second):
        (x0, y0), (x1, y1) = self.location(first), self.location(second)
        return (abs(x0 - x1) + abs(y0 - y1)) / self.units


def flop(netlist, pattern):
    found = sorted(name for name in netlist.master if re.match(pattern, plain(name)))
    if len(found) != 1:
        fail(f"{len(found)} cells match {pattern}")
    return found[0]


def flop_net(netlist, instance, pin):
    net = netlist.net_of.get((instance, pin))
    if net is None:
        fail(f"{plain(instance)} {pin} is on no net")
    return net


def is_scan_input(netlist, instance, pin):
    cell = netlist.cell(instance)
    return cell is not None and pin in cell.scan_inputs


def repeater(cell):
    """A buffer (False) or an inverter (True); None for any other cell."""
    if not cell or not cell.combinational() or len(cell.inputs) != 1:
        return None
    return not cell.buffer()


def split_loads(netlist, net, wanted, inverted=False):
    """Pins to move so that every wanted load leaves net, and no other does.

    A buffer or inverter whose loads are all wanted moves as one pin. One that
    also serves other loads stays, and its wanted loads move one by one. Each
    move carries whether its pin sees the net inverted.
    """
    moves, every = [], True
    for instance, pin in netlist.loads(net):
        kind = None if instance == "PIN" else repeater(netlist.cell(instance))
        if kind is not None:
            output = netlist.output_net(instance)
            below, all_wanted = split_loads(netlist, output, wanted, inverted ^ kind) if output else ([], False)
            if all_wanted and below:
                moves.append((instance, pin, net, inverted))
            else:
                moves.extend(below)
                every = every and all_wanted and bool(below)
        elif wanted(instance, pin):
            moves.append((instance, pin, net, inverted))
        else:
            every = False
    return moves, every


def upright(moves, what):
    """The moves as (instance, pin, net), none of them behind an inverter."""
    for instance, pin, net, inverted in moves:
        if inverted:
            fail(f"{what}: {plain(instance)} {pin} sees {plain(net)} inverted and cannot move alone")
    return [(instance, pin, net) for instance, pin, net, _ in moves]


def copies(netlist, net, moved, inverted=False):
    """The net and every copy of it, through buffers and inverter pairs, that stays on it."""
    found = [] if inverted else [net]
    for instance, pin in netlist.loads(net):
        kind = None if instance == "PIN" else repeater(netlist.cell(instance))
        if kind is not None and (instance, pin) not in moved:
            output = netlist.output_net(instance)
            if output:
                found.extend(copies(netlist, output, moved, inverted ^ kind))
    return found


def cone(netlist, net, depth=12):
    """Nets of the combinational cone of net, and the nets where it ends."""
    inside, leaves, frontier = set(), set(), [net]
    for _ in range(depth):
        following = []
        for name in frontier:
            if name in inside or name in leaves:
                continue
            driver = netlist.driver(name)
            cell = netlist.cell(driver[0]) if driver else None
            if not cell or not cell.combinational() or not cell.inputs:
                leaves.add(name)
                continue
            inside.add(name)
            following.extend(netlist.net_of.get((driver[0], pin)) for pin in cell.inputs)
        frontier = [name for name in following if name]
    leaves.update(frontier)
    return inside, leaves


# ===============================================================
# any_ready
# ===============================================================

def or_nets(netlist, variables):
    """Nets whose function over the variable nets alone is their OR, and their NOR."""
    count = len(variables)
    full = (1 << (1 << count)) - 1
    known = {}
    for index, net in enumerate(variables):
        # Truth table of variable index over all 2**count points
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, 1 << count, 1 << (index + 1)):
            pattern |= block << start
        known[net] = pattern
    for net in netlist.pins:
        driver = netlist.driver(net)
        if driver and netlist.cell(driver[0]).combinational() and not netlist.cell(driver[0]).inputs:
            function = next(iter(netlist.cell(driver[0]).outputs.values()))
            known[net] = function.evaluate({}, full)
    target = full ^ 1
    pending = list(variables)
    while pending:
        net = pending.pop()
        for instance, _ in netlist.loads(net):
            cell = netlist.cell(instance)
            if instance == "PIN" or not cell or not cell.combinational():
                continue
            output_pin, function = next(iter(cell.outputs.items()))
            output = netlist.net_of.get((instance, output_pin))
            if output is None or output in known:
                continue
            inputs = {pin: netlist.net_of.get((instance, pin)) for pin in function.pins()}
            if not all(name in known for name in inputs.values()):
                continue
            known[output] = function.evaluate({pin: known[name] for pin, name in inputs.items()}, full)
            pending.append(output)
    return (sorted(net for net, table in known.items() if table == target),
            sorted(net for net, table in known.items() if table == 1))


# ===============================================================
# Spare cells
# ===============================================================

def truth_table(cell):
    """Truth table of a small combinational cell, its first input the fastest."""
    if not cell.combinational() or len(cell.inputs) > 4:
        return None
    count = len(cell.inputs)
    points = range(1 << count)
    values = {pin: sum(1 << point for point in points if point >> index & 1) for index, pin in enumerate(cell.inputs)}
    return next(iter(cell.outputs.values())).evaluate(values, (1 << (1 << count)) - 1)


SPARE_FUNCTIONS = {"nand2": 0b0111, "and2": 0b1000, "inv": 0b01}


def free_spares(netlist, kind):
    found = []
    for instance in netlist.master:
        match = SPARE.match(instance)
        if not match or match.group(2) != kind:
            continue
        cell = netlist.cell(instance)
        if truth_table(cell) != SPARE_FUNCTIONS[kind]:
            fail(f"{instance} ({netlist.master[instance]}) is not a {kind}")
        inputs_tied = all(netlist.net_of.get((instance, pin)) is None
                          or TIE_NET.match(netlist.net_of[(instance, pin)]) for pin in cell.inputs)
        output_open = all(netlist.net_of.get((instance, pin)) is None for pin in cell.outputs)
        if inputs_tied and output_open:
            found.append(instance)
    return found


def nearest_spare(netlist, candidates, used, joined):
    """The free spare nearest to the centre of the pins that it joins."""
    xs = [netlist.location(instance)[0] for instance in joined]
    ys = [netlist.location(instance)[1] for instance in joined]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))

    def cost(instance):
        x, y = netlist.location(instance)
        return (abs(x - centre[0]) + abs(y - centre[1]), instance)

    free = [instance for instance in candidates if instance not in used]
    if not free:
        fail("no free spare left")
    choice = min(free, key=cost)
    used.add(choice)
    return choice


def nearest_net(netlist, nets, instance):
    """Of several nets of one signal, the one with a pin nearest to instance."""
    def cost(net):
        pins = [pin for pin in netlist.pins[net] if pin[0] != "PIN"]
        return (min(netlist.distance(pin[0], instance) for pin in pins), net)
    return min(nets, key=cost)


def tie_of(netlist, instance, pin):
    net = netlist.net_of.get((instance, pin))
    return "-" if net is None else net


def rarely_true(netlist, net):
    """True where net is high on fewer than half the points of its cone.

    frame_ready is one state of the builder and no flush, so it is high on a
    small share of the points, and its complement on most.
    """
    inside, leaves = cone(netlist, net)
    leaves = sorted(leaves)
    if len(leaves) > 16:
        fail(f"the cone of {plain(net)} has {len(leaves)} inputs")
    count = len(leaves)
    points = range(1 << count)
    full = (1 << (1 << count)) - 1
    known = {leaf: sum(1 << point for point in points if point >> index & 1) for index, leaf in enumerate(leaves)}

    def value(name):
        if name not in known:
            instance, _ = netlist.driver(name)
            function = next(iter(netlist.cell(instance).outputs.values()))
            inputs = {pin: netlist.net_of.get((instance, pin)) for pin in function.pins()}
            if None in inputs.values():
                fail(f"{plain(instance)} has an input on no net")
            known[name] = function.evaluate({pin: value(input_net) for pin, input_net in inputs.items()}, full)
        return known[name]

    return bin(value(net)).count("1") < (1 << count) // 2


# ===============================================================
# Edits of one stream
# ===============================================================

def stream_edits(netlist, stream, spares, used):
    reader = f"g_stream[{stream}].u_reader."
    builder = f"g_stream[{stream}].u_builder."
    lines = [f"# Stream {stream}", ""]
    in_reader = lambda instance: plain(instance).startswith(reader)
    in_builder = lambda instance: plain(instance).startswith(builder)

    # ready_q loads onto vc_ready
    flops = sorted((name for name in netlist.master
                    if re.match(re.escape(reader) + r"ready_q\[\d+\]\$", plain(name))),
                   key=lambda name: int(re.search(r"ready_q\[(\d+)\]", plain(name)).group(1)))
    if not flops:
        fail(f"stream {stream} has no ready_q flop")
    ready_nets = []
    lines.append("# ready_q loads onto the flops' D nets (vc_ready), scan data stays")
    for instance in flops:
        q = flop_net(netlist, instance, "Q")
        d = flop_net(netlist, instance, "D")
        if q in cone(netlist, d)[1] | cone(netlist, d)[0]:
            fail(f"the D net of {plain(instance)} depends on its Q")
        ready_nets.append(q)
        moves = split_loads(netlist, q, lambda i, p: not is_scan_input(netlist, i, p) and i != "PIN")[0]
        for load, pin, old in upright(moves, plain(instance)):
            lines.append(f"{plain(load)}  {pin}  {plain(old)}  {plain(d)}")
    lines.append("")

    # any_ready, or its complement where synthesis kept only that
    candidates, complements = or_nets(netlist, ready_nets)
    if not candidates and not complements:
        fail(f"stream {stream}: no net is the OR or the NOR of the {len(ready_nets)} ready_q bits")

    # Registers and handshake nets
    idle_flop = flop(netlist, re.escape(reader) + r"frame_idle\$")
    valid_flop = flop(netlist, re.escape(reader) + r"frame_valid\$")
    idle_net = flop_net(netlist, idle_flop, "Q")
    valid_net = flop_net(netlist, valid_flop, "Q")

    def other_load(instance, pin):
        return not (in_reader(instance) or in_builder(instance) or is_scan_input(netlist, instance, pin))

    offer_moves = upright(split_loads(netlist, valid_net,
                                      lambda i, p: in_builder(i) and not is_scan_input(netlist, i, p))[0],
                          f"stream {stream} frame_valid")
    outside = split_loads(netlist, valid_net, other_load)[0]
    if outside:
        fail(f"stream {stream}: frame_valid has loads outside the reader and builder: "
             + " ".join(f"{plain(i)}/{p}" for i, p, _, _ in outside))
    if not offer_moves:
        fail(f"stream {stream}: frame_valid has no builder load")

    # frame_ready: the one net into the reader that the builder's state
    # register decodes. Synthesis may have moved its gate out of the builder.
    states = {net for net in netlist.pins
              if netlist.driver(net) and plain(netlist.driver(net)[0]).startswith(builder + "state[")}
    if not states:
        fail(f"stream {stream}: no state register in the builder")
    ready_roots = []
    for net in netlist.pins:
        driver = netlist.driver(net)
        if not driver or in_reader(driver[0]):
            continue
        cell = netlist.cell(driver[0])
        if not cell.combinational() or not cell.inputs or repeater(cell) is not None:
            continue
        reader_loads = split_loads(netlist, net, lambda i, p: in_reader(i) and not is_scan_input(netlist, i, p))[0]
        if reader_loads and cone(netlist, net)[1] & states:
            ready_roots.append((net, reader_loads))
    if len(ready_roots) != 1:
        fail(f"stream {stream}: {len(ready_roots)} nets into the reader decode the builder's state, "
             f"expected frame_ready alone: {' '.join(plain(net) for net, _ in ready_roots)}")
    ready_net, ready_moves = ready_roots[0]

    # Synthesis may hand the reader frame_ready, its complement (a net true
    # in most states), or both. A load that reads frame_ready takes
    # frame_ready & idle_ready from a spare AND2, one that reads the
    # complement takes ~(frame_ready & idle_ready) from a spare NAND2. Where
    # no net carries frame_ready itself, a spare inverter makes it.
    root_upright = rarely_true(netlist, ready_net)
    positive = [(i, p, old) for i, p, old, inverted in ready_moves if inverted != root_upright]
    negative = [(i, p, old) for i, p, old, inverted in ready_moves if inverted == root_upright]
    moved = {(i, p) for i, p, _ in offer_moves} | {(i, p) for i, p, _, _ in ready_moves}
    ready_copies = copies(netlist, ready_net, moved, not root_upright)
    complement_copies = copies(netlist, ready_net, moved, root_upright)

    # Spare choice
    inverter = None
    if candidates:
        nand = nearest_spare(netlist, spares["nand2"], used, [idle_flop, netlist.driver(candidates[0])[0]])
    else:
        inverter = nearest_spare(netlist, spares["inv"], used, [netlist.driver(complements[0])[0]])
        nand = nearest_spare(netlist, spares["nand2"], used, [idle_flop, inverter])
    offer = nearest_spare(netlist, spares["and2"], used, [valid_flop] + [i for i, _, _ in offer_moves])
    ready_driver = netlist.driver(ready_net)[0]
    ready_inverter = ready_and = ready_nand = None
    if not ready_copies:
        ready_inverter = nearest_spare(netlist, spares["inv"], used,
                                       [ready_driver] + [i for i, _, _, _ in ready_moves])
    if positive:
        ready_and = nearest_spare(netlist, spares["and2"], used,
                                  [ready_inverter or ready_driver] + [i for i, _, _ in positive])
    if negative:
        ready_nand = nearest_spare(netlist, spares["nand2"], used,
                                   [ready_inverter or ready_driver] + [i for i, _, _ in negative])

    if candidates:
        any_ready = nearest_net(netlist, candidates, nand)
    else:
        not_ready = nearest_net(netlist, complements, inverter)
        any_ready = f"eco_s{stream}_any_ready"
    idle_copy = nearest_net(netlist, copies(netlist, idle_net, set()), nand)
    valid_copy = nearest_net(netlist, copies(netlist, valid_net, moved), offer)

    idle_ready = f"eco_s{stream}_idle_ready"
    offer_valid = f"eco_s{stream}_offer_valid"
    frame_ready = f"eco_s{stream}_frame_ready"
    frame_ready_n = f"eco_s{stream}_frame_ready_n"
    builder_ready = f"eco_s{stream}_builder_ready"

    def ready_source(instance):
        return builder_ready if ready_inverter else nearest_net(netlist, ready_copies, instance)

    def gate(instance, output, *inputs):
        cell = netlist.cell(instance)
        output_pin = next(iter(cell.outputs))
        lines = [f"{instance}  {output_pin}  -  {output}"]
        for pin, net in zip(cell.inputs, inputs):
            lines.append(f"{instance}  {pin}  {tie_of(netlist, instance, pin)}  {plain(net)}")
        return lines

    if inverter:
        lines.append(f"# any_ready: the inverse of {plain(not_ready)}, the NOR of the ready bits")
        lines.extend(gate(inverter, any_ready, not_ready))
        lines.append("")
        lines.append("# Idle and ready: ~(frame_idle & any_ready)")
    else:
        lines.append(f"# Idle and ready: ~(frame_idle & any_ready), any_ready found as {plain(any_ready)}")
    lines.extend(gate(nand, idle_ready, idle_copy, any_ready))
    lines.append("")
    lines.append("# Offer to the builder: frame_valid & idle_ready")
    lines.extend(gate(offer, offer_valid, valid_copy, idle_ready))
    lines.extend(f"{plain(i)}  {p}  {plain(old)}  {offer_valid}" for i, p, old in offer_moves)
    lines.append("")
    if ready_inverter:
        lines.append(f"# frame_ready: the inverse of {plain(nearest_net(netlist, complement_copies, ready_inverter))}")
        lines.extend(gate(ready_inverter, builder_ready, nearest_net(netlist, complement_copies, ready_inverter)))
        lines.append("")
    if ready_and:
        lines.append("# Frame ready to the reader: frame_ready & idle_ready")
        lines.extend(gate(ready_and, frame_ready, ready_source(ready_and), idle_ready))
        lines.extend(f"{plain(i)}  {p}  {plain(old)}  {frame_ready}" for i, p, old in positive)
        lines.append("")
    if ready_nand:
        lines.append("# Loads of ~frame_ready in the reader: ~(frame_ready & idle_ready)")
        lines.extend(gate(ready_nand, frame_ready_n, ready_source(ready_nand), idle_ready))
        lines.extend(f"{plain(i)}  {p}  {plain(old)}  {frame_ready_n}" for i, p, old in negative)
        lines.append("")

    found = f"{len(candidates)} nets found" if candidates else f"inverse of {plain(not_ready)}"
    spares_used = filter(None, (inverter, nand, offer, ready_inverter, ready_and, ready_nand))
    summary = (f"stream {stream}: {len(flops)} ready_q flops, any_ready {plain(any_ready)} "
               f"({found}), spares {' '.join(spares_used)}, {len(offer_moves)} offer loads, "
               f"{len(positive)} frame_ready and {len(negative)} ~frame_ready loads")
    return lines, summary


def scan_loads(netlist, net):
    """Loads of net that are not scan data, through buffers and inverters such as hold buffers."""
    others = []
    for instance, pin in netlist.loads(net):
        if instance != "PIN" and repeater(netlist.cell(instance)) is not None and netlist.output_net(instance):
            others.extend(scan_loads(netlist, netlist.output_net(instance)))
        elif not is_scan_input(netlist, instance, pin):
            others.append((instance, pin))
    return others


def scan_only(netlist):
    """Fails unless every ready_q flop left in the layout drives scan data alone."""
    failures = 0
    flops = [name for name in netlist.master if re.match(r"g_stream\[\d+\]\.u_reader\.ready_q\[\d+\]\$", plain(name))]
    for instance in sorted(flops, key=plain):
        q = flop_net(netlist, instance, "Q")
        others = scan_loads(netlist, q)
        if others:
            print(f"FAIL drill_edits.py: {plain(instance)} drives {' '.join(f'{plain(i)}/{p}' for i, p in others)}")
            failures += 1
    print(f"drill_edits.py: {len(flops)} ready_q flops, {len(flops) - failures} of them on scan data alone")
    if failures or not flops:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="the drill base's final DEF, or the ECO's with --scan-only")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output")
    parser.add_argument("--streams", type=int, default=STREAMS)
    parser.add_argument("--scan-only", action="store_true", help="check that ready_q drives scan data alone")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.def_file, read_liberty(arguments.liberty))
    if arguments.scan_only:
        scan_only(netlist)
        return
    if not arguments.output:
        fail("--output is needed")
    spares = {kind: free_spares(netlist, kind) for kind in SPARE_FUNCTIONS}
    for kind in ("nand2", "and2"):
        if not spares[kind]:
            fail(f"no free {kind} spare in {arguments.def_file}")

    used = set()
    lines = ["# ---------------------------------------------------------------",
             "# drill_edits.txt : spare-cell drill of the idle offer (E1)",
             "# ---------------------------------------------------------------",
             "",
             "# instance  pin  old net  new net ('-': a pin on no net, which starts the new net)",
             ""]
    for stream in range(arguments.streams):
        stream_lines, summary = stream_edits(netlist, stream, spares, used)
        lines.extend(stream_lines)
        print(f"drill_edits.py: {summary}")
    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")
    count = sum(1 for line in lines if line and not line.startswith("#"))
    print(f"drill_edits.py: {count} edits written to {arguments.output}")


if __name__ == "__main__":
    main()
