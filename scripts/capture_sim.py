#!/usr/bin/env python3
# ---------------------------------------------------------------
# capture_sim.py : capture test of the clock gate enables
# ---------------------------------------------------------------

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift_sim import BUFFER, INVERTER, Netlist, cell_models, port_lines, read_chains, shift_cycles

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tests" / "capture" / "capture_tb.sv"
BENCH_TOP = "capture_tb"
LISTED = REPOSITORY / "tests" / "capture" / "listed_faults.txt"
CHAIN_COUNT = 16

# Names added to the faulted copy of the netlist
FAULT_GATE = "capture_fault_gate"
FAULT_VALUE = "capture_fault_value"
ENABLE = "capture_enable"

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
TEST_MUX = re.compile(r"^sg13g2_mux2_")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate|or2)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SPARE_GATE = re.compile(r"spare_\d{2}_icg_\d+")
SPARE_FLOP = re.compile(r"spare_\d{2}_dff_\d+")
REASONS = ("test-clock-mux", "constant-enable", "held-by-logic")


# ===============================================================
# Liberty
# ===============================================================

# Cell functions and clock gate pins. A cell with an ff, latch or
# statetable group, or a clock gate, is sequential, and its outputs are
# sources of the enable model.
class Library:
    def __init__(self, path):
        self.functions = {}
        self.outputs = {}
        self.sequential = set()
        self.gates = {}
        stack = []
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            header = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{\s*$", line)
            if header:
                kind, name = header.group(1), header.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell, pin = name, None
                    self.functions[cell] = {}
                elif kind == "pin" and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and cell:
                    self.sequential.add(cell)
                continue
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
            if cell is None:
                continue
            if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                self.gates.setdefault(cell, {})
                self.sequential.add(cell)
            for role in ("enable", "test", "clock", "out"):
                if pin and re.match(rf"\s*clock_gate_{role}_pin\s*:\s*\"?true", line):
                    self.gates.setdefault(cell, {})[role] = pin
            if pin and len(stack) == 3 and re.match(r"\s*direction\s*:\s*\"?output", line):
                self.outputs.setdefault(cell, set()).add(pin)
            function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if function and pin and len(stack) == 3:
                self.functions[cell][pin] = function.group(1)
        self.gates = {name: roles for name, roles in self.gates.items()
                      if {"enable", "test", "clock", "out"} <= set(roles)}
        if not self.gates:
            raise SystemExit(f"{path}: no clock gate with enable, test, clock and output pins")

    def combinational(self, cell):
        return cell in self.functions and cell not in self.sequential and bool(self.functions[cell])


# A Liberty function as a tree of ("pin", name), ("constant", bit),
# ("not", term) and ("and" | "or" | "xor", terms)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|]", text)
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
            return ("not", primary())
        if token == "(":
            inner = either()
            if take() != ")":
                raise SystemExit(f"unbalanced Liberty function {text}")
            return inner
        if token in ("0", "1"):
            return ("constant", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise SystemExit(f"unparsed Liberty function {text}")
        return ("pin", token)

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def differ():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def either():
        terms = [differ()]
        while peek() in ("+", "|"):
            take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = either()
    if position != len(tokens):
        raise SystemExit(f"unparsed Liberty function {text}")
    return tree


# A function as a closure over known-one and known-zero masks, so that
# many patterns and X are evaluated at once
def compile_function(text):
    def build(tree):
        kind, argument = tree
        if kind == "pin":
            return lambda values, full: values[argument]
        if kind == "constant":
            return lambda values, full: (full, 0) if argument else (0, full)
        if kind == "not":
            inner = build(argument)
            return lambda values, full: tuple(reversed(inner(values, full)))
        terms = [build(term) for term in argument]

        def combined(values, full):
            ones, zeros = terms[0](values, full)
            for term in terms[1:]:
                term_ones, term_zeros = term(values, full)
                if kind == "and":
                    ones, zeros = ones & term_ones, zeros | term_zeros
                elif kind == "or":
                    ones, zeros = ones | term_ones, zeros & term_zeros
                else:
                    ones, zeros = (ones & term_zeros) | (zeros & term_ones), (ones & term_ones) | (zeros & term_zeros)
            return ones, zeros
        return combined
    return build(parse_function(text))


# A function as an SMT-LIB term over the terms of its pins
def smt_term(tree, pins):
    kind, argument = tree
    if kind == "pin":
        return pins[argument]
    if kind == "constant":
        return "true" if argument else "false"
    if kind == "not":
        return f"(not {smt_term(argument, pins)})"
    return f"({kind} {' '.join(smt_term(term, pins) for term in argument)})"


# ===============================================================
# Clock gates of the netlist
# ===============================================================

# Output ports of the memory models, by module
def macro_outputs():
    outputs = {}
    for path in cell_models():
        if "sg13g2_sram" not in str(path):
            continue
        module = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
            found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
            if found and module:
                outputs[module].add(found.group(1))
    return outputs


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.macros = macro_outputs()
        found = [name for name, (cell, _) in netlist.instances.items() if cell in library.gates]

        # A spare clock gate drives no net and is not faulted. One that an
        # ECO has taken into use drives a net and is tested as any other.
        self.spare_gates = [name for name in found if SPARE_GATE.fullmatch(name)
                            and not netlist.instances[name][1].get(library.gates[netlist.instances[name][0]]["out"])]
        self.gates = [name for name in found if name not in set(self.spare_gates)]
        self.roles = {name: library.gates[netlist.instances[name][0]] for name in self.gates}
        self.spare_flops = [name for name in netlist.instances if SPARE_FLOP.fullmatch(name)]
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell in self.library.functions:
                outputs = self.library.outputs.get(cell, set())
            else:
                outputs = self.macros.get(cell)
            if outputs is None:
                raise SystemExit(f"{netlist.path}: cell {cell} of {name} is in neither the Liberty "
                                 f"nor the memory models")
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # Spare gates whose enable, test and clock pins all come from tie cells
    def tied_spares(self):
        tied = []
        for name in self.spare_gates:
            cell, pins = self.netlist.instances[name]
            roles = self.library.gates[cell]
            if all(pins.get(roles[role]) and TIE.match(self.source(pins[roles[role]])[1])
                   for role in ("enable", "test", "clock")):
                tied.append(name)
        return tied

    def enable_net(self, name):
        return self.netlist.instances[name][1][self.roles[name]["enable"]]

    # A net traced back through buffers and inverters, to its source
    def source(self, net):
        while net in self.driver:
            instance = self.driver[net][0]
            cell, pins = self.netlist.instances[instance]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return instance, cell
            net = pins.get("A")
        return net, "port"

    # Every cell pin that the gated clock reaches through the tree's
    # buffers, inverters, delay cells and joining OR gates, spare flops left
    # out
    def clock_sinks(self, name):
        start = self.netlist.instances[name][1][self.roles[name]["out"]]
        sinks = []
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                cell, pins = self.netlist.instances[load]
                if CLOCK_PASS.match(cell):
                    pending.append(pins.get("X") or pins.get("Y"))
                elif not SPARE_FLOP.fullmatch(load):
                    sinks.append((load, cell, pin))
        return sinks


# ===============================================================
# Capture model
# ===============================================================

# The values ahead of the capture edge, from the loaded flops, with
# test_mode high, scan_en low, the resets released and the other inputs
# low as the bench holds them. Memory outputs, latches and unscanned flops
# of no constant input are unknown.
class CaptureModel:
    def __init__(self, design, variables):
        self.design = design
        self.variables = variables
        self.compiled = {}
        self.held = {"test_mode": 1, "scan_en": 0}
        for direction, name, width in design.netlist.ports:
            if direction != "input" or name in self.held or name == "scan_in":
                continue
            value = 1 if re.fullmatch(r"rst_\w+_n", name) else 0
            for index in range(width):
                self.held[f"{name}[{index}]" if width > 1 else name] = value
        self.cones = {}

        # Unscanned flops fed from a constant, such as the reset
        # synchronizers, hold it once the resets are released and the test
        # clock has run.
        self.settled = {}
        flops = [name for name, (cell, pins) in design.netlist.instances.items()
                 if cell in design.library.sequential and cell not in design.library.gates
                 and "D" in pins and name not in variables]
        changed = True
        while changed:
            changed = False
            for flop in flops:
                if flop in self.settled:
                    continue
                net = design.netlist.instances[flop][1]["D"]
                ones, zeros = self.evaluate([net], {}, 1)[net]
                if ones or zeros:
                    self.settled[flop] = 1 if ones else 0
                    changed = True

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.design.library.functions[cell][pin])
        return self.compiled[key]

    # Nets in the order of evaluation, and the flop variables they read
    def cone(self, net):
        if net in self.cones:
            return self.cones[net]
        order = []
        sources = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            driver = self.design.driver.get(current)
            if driver is None:
                continue
            instance, pin = driver
            cell, pins = self.design.netlist.instances[instance]
            if instance in self.variables:
                sources.add(self.variables[instance])
                continue
            if not self.design.library.combinational(cell):
                continue
            stack.append((current, True))
            for input_pin, input_net in pins.items():
                if input_net and input_pin not in self.design.library.outputs[cell]:
                    stack.append((input_net, False))
        self.cones[net] = (order, sources)
        return self.cones[net]

    # Known-one and known-zero masks of each net, for patterns given as
    # integers with one bit a pattern
    def evaluate(self, nets, values, width):
        full = (1 << width) - 1
        known = {}

        def value(net):
            if net in known:
                return known[net]
            if net in self.held:
                return (full, 0) if self.held[net] else (0, full)
            if net in ("1'b1", "1'h1"):
                return (full, 0)
            if net in ("1'b0", "1'h0"):
                return (0, full)
            driver = self.design.driver.get(net)
            if driver is not None and driver[0] in self.settled:
                return (full, 0) if self.settled[driver[0]] else (0, full)
            if driver is not None and values.get(self.variables.get(driver[0])) is not None:
                bits = values[self.variables[driver[0]]]
                return (bits, full & ~bits)
            return (0, 0)

        results = {}
        for net in nets:
            order, _ = self.cone(net)
            for current in order:
                if current in known:
                    continue
                instance, pin = self.design.driver[current]
                cell, pins = self.design.netlist.instances[instance]
                inputs = {name: value(connected) for name, connected in pins.items()
                          if connected and name not in self.design.library.outputs[cell]}
                for name in re.findall(r"[A-Za-z_]\w*", self.design.library.functions[cell][pin]):
                    inputs.setdefault(name, (0, 0))
                known[current] = self.function(cell, pin)(inputs, full)
            results[net] = value(net)
        return results

    # The cones of the nets as SMT-LIB definitions, with the terms of the
    # nets and of the load variables asked for. Unknown sources are free,
    # so a property proved holds whatever they carry.
    def smt(self, nets, variables=()):
        lines = []
        terms = {}
        free = {}

        def load_term(variable):
            free[("load", variable)] = f"load_{variable[0]}_{variable[1]}"
            return free[("load", variable)]

        def term(net):
            if net in terms:
                return terms[net]
            if net in self.held:
                return "true" if self.held[net] else "false"
            if net in ("1'b1", "1'h1", "1'b0", "1'h0"):
                return "true" if net.endswith("1") else "false"
            driver = self.design.driver.get(net)
            if driver is not None and driver[0] in self.settled:
                return "true" if self.settled[driver[0]] else "false"
            if driver is not None and driver[0] in self.variables:
                return load_term(self.variables[driver[0]])
            if net not in free:
                free[net] = f"unknown_{len(free)}"
            return free[net]

        for net in nets:
            for current in self.cone(net)[0]:
                if current in terms:
                    continue
                instance, pin = self.design.driver[current]
                cell, pins = self.design.netlist.instances[instance]
                function = self.design.library.functions[cell][pin]
                inputs = {name: term(pins[name]) if pins.get(name) else term(f"{instance}/{name}")
                          for name in re.findall(r"[A-Za-z_]\w*", function)}
                terms[current] = f"net_{len(terms)}"
                lines.append(f"(define-fun {terms[current]} () Bool {smt_term(parse_function(function), inputs)})")
        asked = {net: term(net) for net in nets}
        loads = {variable: load_term(variable) for variable in variables}
        declarations = [f"(declare-const {name} Bool)" for name in sorted(set(free.values()))]
        return declarations + lines, asked, loads


# ===============================================================
# Patterns
# ===============================================================

# A bit set on scan_in in load cycle t is in flop i at the capture edge
# when t = cycles - 1 - k, with k the flop's distance in cycles from
# scan_in. Flops of one distance (a falling-edge flop behind a rising-edge
# one) hold the same bit.
def load_variables(chains, cycles):
    variables = {}
    for index, chain in chains.items():
        for position, flop in enumerate(chain["flops"]):
            distance = shift_cycles(chain["edges"][:position + 1])
            variables[flop] = (index, cycles - 1 - distance)
    return variables


# Every assignment of a few variables, as integers with one bit an
# assignment
def enumeration(variables):
    total = 1 << len(variables)
    values = {}
    for index, variable in enumerate(variables):
        run = 1 << index
        bits = ((1 << run) - 1) << run
        length = 2 * run
        while length < total:
            bits |= bits << length
            length *= 2
        values[variable] = bits & ((1 << total) - 1)
    return values, total


# Each gate's enable net, and the D net and load variable of each of its
# flops whose capture reaches scan_out
def gate_targets(design, variables, observable):
    targets = []
    for name in design.gates:
        flops = []
        for load, cell, pin in design.clock_sinks(name):
            if pin == "CLK" and load in observable:
                flops.append((design.netlist.instances[load][1]["D"], variables[load]))
        targets.append((design.enable_net(name), flops))
    return targets


# Patterns, as masks, that the model says detect each fault: the enable is
# against the stuck value and a flop of the gate has D unlike its load.
def detections(model, targets, values, width, only=None):
    full = (1 << width) - 1
    indices = range(len(targets)) if only is None else [only]
    nets = [net for index in indices for net in [targets[index][0]] + [d for d, _ in targets[index][1]]]
    result = model.evaluate(nets, values, width)
    masks = {}
    for index in indices:
        enable, flops = targets[index]
        differs = 0
        for d_net, variable in flops:
            ones, zeros = result[d_net]
            load = values.get(variable)
            if load is not None:
                differs |= (ones & (full & ~load)) | (zeros & load)
        ones, zeros = result[enable]
        masks[(index, 0)] = ones & differs
        masks[(index, 1)] = zeros & differs
    return masks


# Every fault is wanted detected by a number of patterns. Wants are met
# from random candidates, or, where none meets one, from every assignment
# of the gate's cone, or else of the enable's cone with the rest drawn at
# random, if that reads at most ENUMERATED flops, or else from a load that
# the SMT solver finds. A pattern is built from the rarest wants first:
# each takes the values of its gate's cone from a candidate that agrees
# with what the pattern already holds, and the rest of the load is random.
ENUMERATED = 22
DRAWS = 8


# A load of the cone's variables that sets the enable against the stuck
# value and gives a flop of the gate a D unlike its load. The solver leaves
# unknown sources free, so its load is kept only where the model, with
# those sources unknown, also sees the detection.
def solved_pool(model, targets, want, cone):
    index, value = want
    enable, flops = targets[index]
    if not flops:
        return None
    lines, terms, loads = model.smt([enable] + [d_net for d_net, _ in flops], cone)
    changes = " ".join(f"(xor {terms[d_net]} {loads[own]})" for d_net, own in flops)
    against = terms[enable] if value == 0 else f"(not {terms[enable]})"
    script = "\n".join(lines + [f"(assert {against})", f"(assert (or false {changes}))", "(check-sat)",
                                f"(get-value ({' '.join(loads[variable] for variable in cone)}))"])
    try:
        answer = subprocess.run(["z3", "-in", "-T:300"], input=script, capture_output=True, text=True).stdout
    except FileNotFoundError:
        raise SystemExit("capture: the SMT solver z3 is not installed")
    verdict = answer.split()[:1]
    if verdict not in (["sat"], ["unsat"]):
        raise SystemExit(f"capture: the SMT solver gave no answer ({answer[:40].strip()})")
    if verdict == ["unsat"]:
        return None
    found = dict(re.findall(r"\((load_\d+_\d+) (true|false)\)", answer))
    pool = {variable: 1 if found.get(loads[variable]) == "true" else 0 for variable in cone}
    mask = detections(model, targets, pool, 1, only=index)[want]
    return (pool, mask, 1) if mask else None


def choose_patterns(model, targets, cycles, seed, activations, candidates, most):
    generator = random.Random(seed)
    cones = []
    for enable, flops in targets:
        cone = set(model.cone(enable)[1])
        for d_net, variable in flops:
            cone |= model.cone(d_net)[1]
            cone.add(variable)
        cones.append(sorted(cone))
    variables = sorted({variable for cone in cones for variable in cone})
    shared = {variable: generator.getrandbits(candidates) for variable in variables}
    pools = {want: (shared, mask, candidates)
             for want, mask in detections(model, targets, shared, candidates).items()}
    unreached = []
    for want in sorted(pools):
        if pools[want][1]:
            continue
        index = want[0]
        enumerated = cones[index]
        if len(enumerated) > ENUMERATED:
            enumerated = sorted(model.cone(targets[index][0])[1])
        if len(enumerated) <= ENUMERATED:
            every, total = enumeration(enumerated)
            for _ in range(DRAWS):
                pool = dict(every)
                for variable in cones[index]:
                    if variable not in pool:
                        pool[variable] = (1 << total) - 1 if generator.getrandbits(1) else 0
                mask = detections(model, targets, pool, total, only=index)[want]
                if mask:
                    pools[want] = (pool, mask, total)
                    break
        if not pools[want][1]:
            pools[want] = solved_pool(model, targets, want, cones[index]) or pools[want]
        if not pools[want][1]:
            unreached.append(want)
    covered = {want: 0 for want in pools}

    patterns = []
    found = []
    while len(patterns) < most:
        open_wants = sorted((bin(mask).count("1") / width, want) for want, (_, mask, width) in pools.items()
                            if mask and covered[want] < activations)
        if not open_wants:
            break
        fixed = {}
        for _, want in open_wants:
            pool, agreeing, _ = pools[want]
            cone = cones[want[0]]
            for variable in cone:
                if variable in fixed:
                    agreeing &= pool[variable] if fixed[variable] else ~pool[variable]
                if not agreeing:
                    break
            if not agreeing:
                continue
            pick = (agreeing & -agreeing).bit_length() - 1
            for variable in cone:
                fixed[variable] = (pool[variable] >> pick) & 1
        load = {(chain, cycle): generator.getrandbits(1) for chain in range(CHAIN_COUNT) for cycle in range(cycles)}
        load.update(fixed)
        seen = {want for want, mask in detections(model, targets, load, 1).items() if mask}
        if not any(covered[want] < activations for want in seen):
            break
        for want in seen:
            covered[want] += 1
        patterns.append(load)
        found.append(seen)
    return patterns, found, unreached


# The patterns as integers with one bit a pattern
def pattern_values(patterns):
    values = {}
    for number, load in enumerate(patterns):
        for variable, bit in load.items():
            values[variable] = values.get(variable, 0) | (bit << number)
    return values


def write_loads(path, patterns, cycles):
    lines = []
    for load in patterns:
        for cycle in range(cycles):
            lines.append("".join(str(load[(chain, cycle)]) for chain in reversed(range(CHAIN_COUNT))))
    Path(path).write_text("\n".join(lines) + "\n")


# ===============================================================
# Faulted copy
# ===============================================================

# Every enable pin is fed from a mux that holds it at the chosen value when
# its gate number (from 1) is selected, and passes its own net otherwise.
# The memories' outputs are held at X: the shifts write them with whatever
# the chains hold, so their read data would make each capture depend on
# the patterns before it.
def write_faulted_copy(design, target):
    netlist = design.netlist
    text = netlist.path.read_text()
    count = len(design.gates)
    width = max(count.bit_length(), 1)
    module = re.search(r"\bmodule\s+" + re.escape(netlist.top) + r"\b", text)
    header_end = text.find(";", module.end()) + 1
    declarations = (f"\n reg [{width - 1}:0] {FAULT_GATE};\n reg {FAULT_VALUE};\n"
                    f" wire [{count - 1}:0] {ENABLE};\n")
    numbers = {name: index for index, name in enumerate(design.gates)}
    rewritten = [name for name in netlist.instances if name in numbers or netlist.instances[name][0] in design.macros]
    pieces = [text[:header_end], declarations]
    position = header_end
    added = []
    for name in rewritten:
        statement = netlist.statements[name]
        start = text.find(statement, position)
        if start < 0 or text.find(statement, start + 1) >= 0:
            raise SystemExit(f"the statement of {name} is not found once in the netlist text")
        cell = netlist.instances[name][0]
        if name in numbers:
            index = numbers[name]
            pin = design.roles[name]["enable"]
            new_statement, replaced = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s*|[^()]*?)\)",
                                              f".{pin}({ENABLE}[{index}])", statement, count=1)
            if replaced != 1:
                raise SystemExit(f"could not rewrite the {pin} pin of {name}")
            added.append(f" assign {ENABLE}[{index}] = {FAULT_GATE} == {width}'d{index + 1} ? "
                         f"{FAULT_VALUE} : {netlist.written(design.enable_net(name))};")
        else:
            new_statement = statement
            for pin in sorted(design.macros[cell]):
                found = re.search(r"\." + pin + r"\s*\(\s*(\{[^()]*\}|\\\S+\s*|[^()]*?)\s*\)", new_statement)
                if not found or not found.group(1).strip():
                    continue
                for element in re.findall(r"\\\S+\s|[^\s{},]+", found.group(1)):
                    added.append(f" assign {element.strip()} {' ' if element.startswith(chr(92)) else ''}= 1'bx;")
                new_statement = new_statement[:found.start()] + f".{pin}()" + new_statement[found.end():]
        pieces += [text[position:start], new_statement]
        position = start + len(statement)
    rest = text[position:]
    end = text.find("endmodule", module.end()) - position
    if end < 0:
        raise SystemExit("the top module ends before its last clock gate")
    pieces += [rest[:end], "\n".join(added) + "\n", rest[end:]]
    Path(target).write_text("".join(pieces))


# ===============================================================
# Listed faults
# ===============================================================

def read_listed(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            entries.append((number, None, None, None, "needs an instance, stuck values, a reason and its text"))
            continue
        instance, values, reason, text = fields
        stuck = values.split(",")
        if any(value not in ("0", "1") for value in stuck):
            entries.append((number, None, None, None, f"unknown stuck values {values}"))
            continue
        stuck = sorted({int(value) for value in stuck})
        entries.append((number, instance.replace("\\", ""), stuck, reason, text.strip()))
    return entries


# True if the solver finds no load that gives a flop a D unlike its load
# while its gate's enable is low
def held_by_logic(model, enable, flops):
    lines, terms, loads = model.smt([enable] + [d_net for d_net, _ in flops], [own for _, own in flops])
    changes = " ".join(f"(xor {terms[d_net]} {loads[own]})" for d_net, own in flops)
    script = "\n".join(lines + [f"(assert (not {terms[enable]}))", f"(assert (or false {changes}))", "(check-sat)"])
    try:
        answer = subprocess.run(["z3", "-in", "-T:300"], input=script, capture_output=True, text=True).stdout.split()
    except FileNotFoundError:
        raise SystemExit("capture: the SMT solver z3 is not installed")
    if not answer or answer[0] not in ("sat", "unsat"):
        raise SystemExit(f"capture: the SMT solver gave no answer ({' '.join(answer[:3])})")
    return answer[0] == "unsat"


# A reason holds if the netlist shows it for the stuck value: a gated
# clock that reaches only the functional input of test clock muxes
# selected by test_mode, an enable tied to a constant, or, for an enable
# held at 1, flops whose D logic keeps their value whenever the enable is
# low.
def reason_holds(design, model, name, reason, value):
    if reason == "test-clock-mux":
        sinks = design.clock_sinks(name)
        if not sinks:
            return False
        for load, cell, pin in sinks:
            if not TEST_MUX.match(cell) or pin != "A0":
                return False
            if design.source(design.netlist.instances[load][1].get("S")) != ("test_mode", "port"):
                return False
        return True
    if reason == "constant-enable":
        return bool(TIE.match(design.source(design.enable_net(name))[1]))
    if reason == "held-by-logic" and value == 1:
        flops = [load for load, cell, pin in design.clock_sinks(name) if pin == "CLK"]
        if not flops or any(flop not in model.variables for flop in flops):
            return False
        return held_by_logic(model, design.enable_net(name),
                             [(design.netlist.instances[flop][1]["D"], model.variables[flop]) for flop in flops])
    return False


def check_listed(entries, design, model, path):
    listed = {}
    failures = []
    for number, instance, stuck, reason, text in entries:
        where = f"{path}:{number}"
        if stuck is None:
            failures.append(f"{where}: {text}")
        elif instance in design.spare_gates:
            failures.append(f"{where}: {instance} is a spare clock gate, which is not faulted")
        elif instance not in design.roles:
            failures.append(f"{where}: {instance} is not a clock gate of the netlist")
        elif reason not in REASONS:
            failures.append(f"{where}: unknown reason {reason} (known: {', '.join(REASONS)})")
        else:
            for value in stuck:
                if not reason_holds(design, model, instance, reason, value):
                    failures.append(f"{where}: the netlist does not show {reason} for {instance} stuck at {value}")
                elif (instance, value) in listed:
                    failures.append(f"{where}: {instance} stuck at {value} is listed twice")
                else:
                    listed[(instance, value)] = reason
    return listed, failures


# ===============================================================
# Bench and simulation
# ===============================================================

def generate_bench(netlist, path):
    inputs = [(name, width) for direction, name, width in netlist.ports if direction == "input"]
    names = {name for _, name, _ in netlist.ports}
    resets = sorted(name for name, _ in inputs if re.fullmatch(r"rst_\w+_n", name))
    for needed in ("test_mode", "scan_en", "clk_scan", "scan_in", "scan_out"):
        if needed not in names:
            raise SystemExit(f"{netlist.path}: no port {needed}")
    if not resets:
        raise SystemExit(f"{netlist.path}: no reset port rst_*_n")

    lines = [
        "// ---------------------------------------------------------------",
        f"// {path.name} : capture test of the clock gate enables",
        "// ---------------------------------------------------------------",
        f"// Generated by scripts/capture_sim.py generate from the ports of {netlist.top}. Do not edit.",
        "",
        "`timescale 1ns/10ps",
        "",
        f"module {BENCH_TOP};",
        "",
        f"    localparam int CHAINS      = {CHAIN_COUNT};",
        "    localparam int PERIOD      = 50;",
        "    localparam int INPUT_TIME  = 10;",
        "    localparam int SAMPLE_TIME = 45;",
        "    localparam int SETUP_TIME  = 20;",
        "    localparam int MAX_ROWS    = 1 << 17;",
        "",
    ]
    lines += port_lines(netlist, {name: "'0" for name, _ in inputs})
    body = BENCH_BODY.replace("{assert_resets}", "\n".join(f"        {name} = 1'b0;" for name in resets))
    body = body.replace("{release_resets}", "\n".join(f"        {name} = 1'b1;" for name in resets))
    body = body.replace("{FAULT_GATE}", FAULT_GATE).replace("{FAULT_VALUE}", FAULT_VALUE)
    body = body.replace("{ENABLE}", ENABLE)
    lines += body.splitlines()
    lines += ["", "endmodule", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    print(f"wrote {path}")


BENCH_BODY = """\
    // ============================================================
    // Run settings
    // ============================================================

    int unsigned patterns;
    int unsigned shift;
    int unsigned rows;
    int unsigned fault_gate;
    int unsigned fault_value;
    int unsigned order [$];
    logic        stop_at_detection;
    string       length_file;
    string       load_file;
    string       order_file;
    string       reference_file;
    string       unload_file;
    string       enable_file;

    int unsigned       chain_shift [CHAINS];
    logic [CHAINS-1:0] load_bits [MAX_ROWS];
    logic [CHAINS-1:0] reference [MAX_ROWS];
    logic [CHAINS-1:0] unload    [MAX_ROWS];

    logic [CHAINS-1:0] sample;
    int                enable_descriptor = 0;
    int unsigned       differing;
    int unsigned       unknown;

    // The fault is held from time 0 to the end of the run.
    initial begin
        int          descriptor;
        int unsigned pattern;
        if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("shift=%d", shift)
                || !$value$plusargs("lengths=%s", length_file) || !$value$plusargs("load=%s", load_file)
                || !$value$plusargs("order=%s", order_file) || !$value$plusargs("fault_gate=%d", fault_gate)
                || !$value$plusargs("fault_value=%d", fault_value)) begin
            $fatal(1, "capture: +patterns, +shift, +lengths, +load, +order, +fault_gate and +fault_value are needed");
        end
        dut.{FAULT_GATE}  = fault_gate;
        dut.{FAULT_VALUE} = fault_value[0];
        rows = shift + 1;
        if (patterns == 0 || patterns * rows > MAX_ROWS) begin
            $fatal(1, "capture: %0d patterns of %0d rows do not fit", patterns, rows);
        end
        $readmemh(length_file, chain_shift);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_shift[chain] == 0 || chain_shift[chain] > shift) begin
                $fatal(1, "capture: chain %0d has no usable length in %s", chain, length_file);
            end
        end
        $readmemb(load_file, load_bits, 0, patterns * rows - 1);
        if ($value$plusargs("reference=%s", reference_file)) begin
            $readmemb(reference_file, reference, 0, patterns * rows - 1);
        end
        descriptor = $fopen(order_file, "r");
        if (descriptor == 0) begin
            $fatal(1, "capture: cannot read %s", order_file);
        end
        while ($fscanf(descriptor, "%d\\n", pattern) == 1) begin
            if (pattern >= patterns) begin
                $fatal(1, "capture: pattern %0d of %s is not loaded", pattern, order_file);
            end
            order.push_back(pattern);
        end
        $fclose(descriptor);
        if (order.size() == 0) begin
            $fatal(1, "capture: no pattern in %s", order_file);
        end
        stop_at_detection = $test$plusargs("stop_at_detection");
    end

    // ============================================================
    // Cycles
    // ============================================================

    // Shift cycle: scan_in changes after the rising edge, as in the
    // scan shift test, and scan_out is sampled after the falling edge.
    task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
        clk_scan = 1'b1;
        #(INPUT_TIME);
        scan_in = bits;
        #(PERIOD / 2 - INPUT_TIME);
        clk_scan = 1'b0;
        #(SAMPLE_TIME - PERIOD / 2);
        sampled = scan_out;
        #(PERIOD - SAMPLE_TIME);
    endtask

    // Capture cycle: scan_en falls while the clock is low, so every gate's
    // latch takes its enable before the one capture edge. It rises again
    // after the falling edge and well ahead of the first unload edge,
    // because in zero-delay simulation a test enable that reached the
    // latches with that edge would close them on the captured state.
    task automatic capture_cycle(input int unsigned pattern, output logic [CHAINS-1:0] sampled);
        scan_en = 1'b0;
        #(SETUP_TIME);
        if (enable_descriptor != 0) begin
            $fwrite(enable_descriptor, "%0d %b\\n", pattern, dut.{ENABLE});
        end
        clk_scan = 1'b1;
        #(PERIOD / 2);
        clk_scan = 1'b0;
        #(SAMPLE_TIME - PERIOD / 2);
        sampled = scan_out;
        scan_en = 1'b1;
        #(PERIOD - SAMPLE_TIME);
    endtask

    // ============================================================
    // Judgement
    // ============================================================

    // Unload row r of a pattern is scan_out after the capture edge (r = 0)
    // and after each of the next shift edges. Rows from the chain's own
    // shift length on hold the next load. A bit differs where both values
    // are known and unequal, and is unknown where one of them is X.
    task automatic judge(int unsigned pattern);
        int unsigned row;
        int unsigned first_chain;
        int unsigned first_row;
        logic        good;
        logic        seen;
        differing   = 0;
        unknown     = 0;
        first_chain = 0;
        first_row   = 0;
        for (int unsigned step = 0; step < shift; step++) begin
            row = pattern * rows + step;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (step >= chain_shift[chain]) begin
                    continue;
                end
                good = reference[row][chain];
                seen = unload[row][chain];
                if (good !== seen) begin
                    if ($isunknown(good) || $isunknown(seen)) begin
                        unknown++;
                    end else begin
                        if (differing == 0) begin
                            first_chain = chain;
                            first_row   = step;
                        end
                        differing++;
                    end
                end
            end
        end
        $display("capture: fault %0d %0d pattern %0d differing %0d unknown %0d first %0d %0d",
                 fault_gate, fault_value, pattern, differing, unknown, first_chain, first_row);
    endtask

    task automatic write_unload();
        int descriptor;
        descriptor = $fopen(unload_file, "w");
        if (descriptor == 0) begin
            $fatal(1, "capture: cannot write %s", unload_file);
        end
        for (int unsigned index = 0; index < patterns * rows; index++) begin
            $fwrite(descriptor, "%b\\n", unload[index]);
        end
        $fclose(descriptor);
        for (int unsigned pattern = 0; pattern < patterns; pattern++) begin
            unknown = 0;
            for (int unsigned step = 0; step < shift; step++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (step < chain_shift[chain] && $isunknown(unload[pattern * rows + step][chain])) begin
                        unknown++;
                    end
                end
            end
            $display("capture: reference pattern %0d unknown %0d", pattern, unknown);
        end
    endtask

    // ============================================================
    // Load, capture, unload
    // ============================================================

    // The patterns run in the order given. Each unload is shifted out
    // while the next pattern is loaded, and the last one while zeros are
    // loaded.
    initial begin
        logic [CHAINS-1:0] bits;
        int unsigned       judged;
        #1;
        for (int unsigned index = 0; index < patterns * rows; index++) begin
            unload[index] = 'x;
        end
        if ($value$plusargs("enables=%s", enable_file)) begin
            enable_descriptor = $fopen(enable_file, "w");
        end

        test_mode = 1'b1;
        scan_en   = 1'b1;
{assert_resets}
        repeat (4) shift_cycle('0, sample);
{release_resets}
        repeat (4) shift_cycle('0, sample);

        judged = 0;
        for (int unsigned slot = 0; slot <= order.size(); slot++) begin
            for (int unsigned step = 0; step < rows; step++) begin
                bits = slot < order.size() ? load_bits[order[slot] * rows + step] : '0;
                shift_cycle(bits, sample);
                if (slot > 0 && step + 1 < rows) begin
                    unload[order[slot - 1] * rows + step + 1] = sample;
                end
            end
            if (slot > 0 && reference_file != "") begin
                judge(order[slot - 1]);
                judged++;
                if (stop_at_detection && differing != 0) begin
                    break;
                end
            end
            if (slot == order.size()) begin
                break;
            end
            capture_cycle(order[slot], sample);
            unload[order[slot] * rows] = sample;
        end
        if ($value$plusargs("unload=%s", unload_file)) begin
            write_unload();
        end
        if (enable_descriptor != 0) begin
            $fclose(enable_descriptor);
        end
        $display("capture: DONE, fault %0d %0d, %0d patterns judged", fault_gate, fault_value, judged);
        $finish;
    end"""


# NETLIST_SIM is the simulator command as a template with the fields
# {files} (a file list) and {top}. Each run has its own folder, and its
# settings are plusargs in its file list.
def simulate(folder, netlist_path, bench, plusargs, timeout):
    template = os.environ.get("NETLIST_SIM")
    if not template:
        raise SystemExit("NETLIST_SIM is not set: it is the netlist simulator command template (see tools/)")
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "capture.f"
    sources = ["+define+FUNCTIONAL"]
    sources += [str(path) for path in cell_models()]
    sources += [str(Path(netlist_path).resolve()), str(Path(bench).resolve())]
    sources += [f"+{name}={value}" for name, value in plusargs.items()]
    file_list.write_text("\n".join(sources) + "\n")
    try:
        command = template.format(files=shlex.quote(str(file_list.resolve())), top=BENCH_TOP)
    except (KeyError, IndexError) as error:
        raise SystemExit(f"NETLIST_SIM has an unknown field {error}")
    log_path = folder / "capture.log"
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command), cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, log_path.read_text(), time.monotonic() - started


# ===============================================================
# Main
# ===============================================================

RESULT = re.compile(r"capture: fault (\d+) (\d+) pattern (\d+) differing (\d+) unknown (\d+) first (\d+) (\d+)")


def parse_results(log, fault):
    rows = []
    for gate, value, pattern, differing, unknown, chain, row in RESULT.findall(log):
        if (int(gate), int(value)) != fault:
            raise SystemExit(f"capture: the run of fault {fault} reported fault {gate} {value}")
        rows.append((int(pattern), int(differing), int(unknown), int(chain), int(row)))
    return rows


# Unload row of each flop's capture, for flops whose distance from scan_in
# no other flop of the chain shares: of two such flops (a falling-edge flop
# behind a rising-edge one) the first is overwritten in the unload.
def unload_positions(chains):
    positions = {}
    for index, chain in chains.items():
        distances = [shift_cycles(chain["edges"][:number + 1]) for number in range(len(chain["flops"]))]
        for flop, distance in zip(chain["flops"], distances):
            if distances.count(distance) == 1:
                positions[flop] = (index, distance, chain["shift"] - distance)
    return positions


# Flops of a gate whose enable was high must unload the model's D, and
# those of a closed gate what they were loaded with.
def capture_check(model, targets, positions, patterns, enable_rows, unload_rows, rows):
    nets = [d_net for _, flops in targets for d_net, _ in flops]
    result = model.evaluate(nets, pattern_values(patterns), len(patterns))
    flop_of = {}
    for flop, (chain, distance, row) in positions.items():
        flop_of[(chain, rows - 1 - distance)] = (chain, row)
    wrong = {"open": [], "closed": []}
    checked = {"open": 0, "closed": 0}
    for index, (_, flops) in enumerate(targets):
        for pattern, enables in enumerate(enable_rows):
            kind = {"0": "closed", "1": "open"}.get(enables[index])
            if kind is None:
                continue
            for d_net, variable in flops:
                chain, row = flop_of[variable]
                if kind == "closed":
                    expected = str(patterns[pattern][variable])
                else:
                    ones, zeros = result[d_net]
                    if not ((ones | zeros) >> pattern) & 1:
                        continue
                    expected = str((ones >> pattern) & 1)
                unloaded = unload_rows[pattern * rows + row][CHAIN_COUNT - 1 - chain]
                checked[kind] += 1
                if unloaded != expected:
                    wrong[kind].append((index, variable, pattern, expected, unloaded))
    return checked, wrong


def run(arguments):
    started = time.monotonic()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # Netlist, chains and listed faults
    library = Library(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top)
    chains = read_chains(arguments.chains)
    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if SCAN_FLOP.match(cell) and not SPARE_FLOP.fullmatch(name)}
    recorded = [flop for chain in chains.values() for flop in chain["flops"]]
    chained_spares = sorted(flop for flop in recorded if SPARE_FLOP.fullmatch(flop))
    if chained_spares:
        raise SystemExit(f"capture: the chain record holds {len(chained_spares)} spare flops, "
                         f"such as {chained_spares[0]}")
    if set(recorded) != scan_flops or len(recorded) != len(scan_flops):
        raise SystemExit(f"capture: the chain record and the netlist's {len(scan_flops)} scan flops do not agree")
    design = Design(netlist, library)
    if not design.gates:
        raise SystemExit(f"{netlist.path}: no clock gate of {', '.join(sorted(library.gates))}")
    shift = max(chain["shift"] for chain in chains.values())
    rows = shift + 1
    variables = load_variables(chains, rows)
    model = CaptureModel(design, variables)
    listed, listing_failures = check_listed(read_listed(arguments.listed), design, model, arguments.listed)
    failures += listing_failures

    # Patterns
    positions = unload_positions(chains)
    targets = gate_targets(design, variables, positions)
    patterns, found, unreached = choose_patterns(model, targets, rows, arguments.seed, arguments.activations,
                                                 arguments.candidates, arguments.most_patterns)
    loads = work / "capture_load.mem"
    write_loads(loads, patterns, rows)
    lengths = work / "capture_lengths.hex"
    lengths.write_text("".join(f"{chains[index]['shift']:x}\n" for index in range(CHAIN_COUNT)))
    print(f"capture: {netlist.path}: {len(design.gates)} clock gates, {2 * len(design.gates)} faults")
    print(f"capture: {len(design.spare_gates)} spare clock gates not faulted "
          f"({len(design.tied_spares())} with enable, test and clock tied), "
          f"{len(design.spare_flops)} spare flops in no chain")
    print(f"capture: {len(patterns)} patterns of {rows} shift cycles (seed {arguments.seed}), which in the model "
          f"detect every fault at least {arguments.activations} times but {len(unreached)} that none detects")
    for index, value in unreached:
        if (design.gates[index], value) not in listed:
            print(f"capture: the model finds no load that detects {design.gates[index]} stuck at {value}")

    faulted = work / "faulted_netlist.v"
    write_faulted_copy(design, faulted)
    settings = {"patterns": len(patterns), "shift": shift, "lengths": lengths, "load": loads}

    def order_file(folder, order):
        folder.mkdir(parents=True, exist_ok=True)
        path = folder / "order.txt"
        path.write_text("".join(f"{pattern}\n" for pattern in order))
        return path

    # Fault-free run
    reference = work / "reference.mem"
    enables = work / "reference_enables.txt"
    folder = work / "reference"
    status, log, seconds = simulate(folder, faulted, arguments.bench,
                                    dict(settings, fault_gate=0, fault_value=0, unload=reference, enables=enables,
                                         order=order_file(folder, range(len(patterns)))), arguments.timeout)
    unknown = [int(count) for count in re.findall(r"capture: reference pattern \d+ unknown (\d+)", log)]
    if status != 0 or "capture: DONE" not in log or len(unknown) != len(patterns):
        raise SystemExit(f"capture: the fault-free run ended with {status} (log {folder / 'capture.log'})")
    enable_rows = []
    for line in enables.read_text().splitlines():
        pattern, bits = line.split()
        if int(pattern) != len(enable_rows) or len(bits) != len(design.gates):
            raise SystemExit(f"capture: {enables} does not hold one row of {len(design.gates)} enables a pattern")
        enable_rows.append(bits[::-1])
    if len(enable_rows) != len(patterns):
        raise SystemExit(f"capture: {enables} holds {len(enable_rows)} of {len(patterns)} patterns")
    print(f"capture: fault-free run in {seconds:.0f} s, unknown unload bits a pattern "
          f"{min(unknown)} to {max(unknown)}")

    # The model must give the simulated enables, and every flop of a gate
    # its load or its D as the enable says.
    predicted = model.evaluate([enable for enable, _ in targets], pattern_values(patterns), len(patterns))
    wrong = []
    for index, (enable, _) in enumerate(targets):
        ones, zeros = predicted[enable]
        for pattern in range(len(patterns)):
            value = "1" if (ones >> pattern) & 1 else "0" if (zeros >> pattern) & 1 else None
            if value is not None and enable_rows[pattern][index] != value:
                wrong.append((pattern, index))
    unknown_enables = sum(row.count("x") + row.count("z") for row in enable_rows)
    print(f"capture: enables simulated against the model: {len(wrong)} of "
          f"{len(patterns) * len(design.gates)} differ, {unknown_enables} unknown")
    if wrong:
        pattern, index = wrong[0]
        failures.append(f"{len(wrong)} simulated enables differ from the model, such as "
                        f"{design.gates[index]} in pattern {pattern}")
    checked, changed = capture_check(model, targets, positions, patterns, enable_rows,
                                     reference.read_text().split(), rows)
    print(f"capture: flops of open gates: {len(changed['open'])} of {checked['open']} unloads differ from "
          f"the model's D; of closed gates: {len(changed['closed'])} of {checked['closed']} differ from the load")
    for kind in ("open", "closed"):
        if changed[kind] and not (arguments.expect_none and kind == "closed"):
            index, variable, pattern, expected, unloaded = changed[kind][0]
            failures.append(f"{len(changed[kind])} flops of {kind} gates unload other than expected, such as "
                            f"load bit {variable} of {design.gates[index]} in pattern {pattern} "
                            f"({expected} expected, {unloaded} unloaded)")

    # Faults, each in a simulation of its own, with the patterns that detect
    # it in the model and then those that set its enable against it, up to
    # a number of tries. A run ends at its first differing unload. A fault-free control runs every
    # pattern in reverse order and must repeat the unload, which shows that
    # an unload does not depend on the patterns before it.
    faults = [(index + 1, value) for index in range(len(design.gates)) for value in (0, 1)]
    if arguments.only:
        faults = [fault for fault in faults if design.gates[fault[0] - 1] in arguments.only]
        if not faults:
            raise SystemExit("capture: --only names no clock gate of the netlist")
    orders = {(0, 0): list(reversed(range(len(patterns))))}
    for gate, value in faults:
        active = [pattern for pattern, seen in enumerate(found) if (gate - 1, value) in seen]
        active += [pattern for pattern, row in enumerate(enable_rows)
                   if row[gate - 1] != str(value) and pattern not in active]
        orders[(gate, value)] = active[:arguments.tries] or [0]

    def fault_run(fault):
        gate, value = fault
        folder = work / "faults" / f"{gate:04d}_{value}"
        plusargs = dict(settings, fault_gate=gate, fault_value=value, reference=reference,
                        order=order_file(folder, orders[fault]))
        if fault != (0, 0):
            plusargs["stop_at_detection"] = 1
        return simulate(folder, faulted, arguments.bench, plusargs, arguments.timeout)

    results = {}
    run_seconds = []
    runs = [(0, 0)] + faults
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for fault, (status, log, seconds) in zip(runs, pool.map(fault_run, runs)):
            run_seconds.append(seconds)
            if status != 0 or "capture: DONE" not in log:
                failures.append(f"the run of fault {fault[0]} {fault[1]} ended with {status} "
                                f"(log {work / 'faults' / f'{fault[0]:04d}_{fault[1]}' / 'capture.log'})")
            results[fault] = parse_results(log, fault)
    print(f"capture: {len(runs)} simulations of one fault each, {min(run_seconds):.0f} to "
          f"{max(run_seconds):.0f} s, {sum(run_seconds):.0f} s in all with {arguments.jobs} at once")

    control = results.pop((0, 0))
    if sorted(row[0] for row in control) != list(range(len(patterns))) or any(row[1] or row[2] for row in control):
        failures.append("the fault-free control in reverse order does not repeat the fault-free unload")

    # Fault table
    table = [f"{'gate':>4} {'instance':<64} {'stuck':>5} {'enable 0/1/x':>12} {'patterns run':<12} "
             f"{'bits':>5} {'chain':>5} {'row':>4}  result"]
    counts = {value: {"faults": 0, "detected": 0, "listed": 0, "undetected": 0} for value in (0, 1)}
    undetected = []
    for gate, value in faults:
        name = design.gates[gate - 1]
        rows_run = results.get((gate, value), [])
        detecting = [row for row in rows_run if row[1]]
        expected = orders[(gate, value)]
        if detecting:
            expected = expected[:expected.index(detecting[0][0]) + 1]
        if [row[0] for row in rows_run] != expected:
            failures.append(f"{name} stuck at {value}: patterns {[row[0] for row in rows_run]} judged, "
                            f"{expected} expected")
        column = [row[gate - 1] for row in enable_rows]
        enable = f"{column.count('0')}/{column.count('1')}/{len(column) - column.count('0') - column.count('1')}"
        counts[value]["faults"] += 1
        if detecting:
            counts[value]["detected"] += 1
            bits, chain, row_number = detecting[0][1], detecting[0][3], detecting[0][4]
            result = f"detected by pattern {detecting[0][0]}"
            if (name, value) in listed:
                failures.append(f"{name} stuck at {value} is listed as {listed[name, value]} but detected")
        else:
            bits, chain, row_number = 0, "-", "-"
            if (name, value) in listed:
                counts[value]["listed"] += 1
                result = f"undetected, listed: {listed[name, value]}"
            else:
                counts[value]["undetected"] += 1
                result = "undetected"
                undetected.append((name, value, enable))
        run_list = ",".join(str(row[0]) for row in rows_run) or "-"
        table.append(f"{gate:4d} {name:<64} {value:5d} {enable:>12} {run_list:<12} "
                     f"{bits:5d} {chain:>5} {row_number:>4}  {result}")
    for name in design.spare_gates:
        table.append(f"{'-':>4} {name:<64} {'-':>5} {'-':>12} {'-':<12} {'-':>5} {'-':>5} {'-':>4}  "
                     f"spare, output open, not faulted")
    table_path = work / "capture_faults.txt"
    table_path.write_text("\n".join(table) + "\n")

    # Verdict
    print(f"{'stuck':>5} {'faults':>6} {'detected':>8} {'listed':>6} {'undetected':>10}")
    for value in (0, 1):
        figures = counts[value]
        print(f"{value:5d} {figures['faults']:6d} {figures['detected']:8d} {figures['listed']:6d} "
              f"{figures['undetected']:10d}")
    for name, value, enable in undetected[:arguments.reported]:
        print(f"capture: undetected and not listed: {name} stuck at {value} (enable 0/1/x {enable})")
    detected = sum(figures["detected"] for figures in counts.values())
    normal_bar = f"{len(undetected)} faults are neither detected nor listed" if undetected else None
    if arguments.expect_none:
        print(f"capture: bar of a netlist whose gates follow their enables in capture: "
              f"{'FAIL, ' + normal_bar if normal_bar else 'PASS'}")
        if detected:
            failures.append(f"{detected} faults detected where none may be")
    elif normal_bar:
        failures.append(normal_bar)
    if arguments.only:
        failures.append(f"only {len(faults)} of {2 * len(design.gates)} faults were simulated")
    for failure in failures:
        print(f"capture: error: {failure}")
    print(f"capture: table {table_path}")
    print(f"capture: run time {time.monotonic() - started:.0f} s")
    if arguments.expect_none:
        print("capture:", "FAIL" if failures else "PASS, no fault detected as expected")
    else:
        print("capture:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Capture test of the clock gate enables on the design's netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write the testbench from the netlist's ports")
    generate.add_argument("--netlist", required=True)
    generate.add_argument("--top", default="ogallala_pbm")
    generate.add_argument("--bench", type=Path, default=BENCH)
    simulation = commands.add_parser("run", help="simulate every enable fault and judge")
    simulation.add_argument("--netlist", required=True)
    simulation.add_argument("--chains", required=True, help="chain record written by the stitching")
    simulation.add_argument("--liberty", required=True, help="cell Liberty file, for the clock gate pins")
    simulation.add_argument("--work", required=True, help="folder for the run's files")
    simulation.add_argument("--top", default="ogallala_pbm")
    simulation.add_argument("--bench", type=Path, default=BENCH)
    simulation.add_argument("--listed", type=Path, default=LISTED, help="faults listed as untestable, with reasons")
    simulation.add_argument("--seed", type=int, default=1, help="seed of the random loads")
    simulation.add_argument("--activations", type=int, default=2,
                            help="patterns that detect each fault in the model, at least")
    simulation.add_argument("--candidates", type=int, default=4096, help="random loads the patterns are drawn from")
    simulation.add_argument("--most-patterns", type=int, default=96)
    simulation.add_argument("--tries", type=int, default=1, help="patterns run for a fault, at most")
    simulation.add_argument("--jobs", type=int, default=2, help="simulations at once")
    simulation.add_argument("--timeout", type=float, default=600, help="seconds a simulation")
    simulation.add_argument("--reported", type=int, default=10)
    simulation.add_argument("--only", nargs="+", help="the faults of these gates only")
    simulation.add_argument("--expect-none", action="store_true",
                            help="pass only if no fault is detected (a netlist whose gates are open in capture)")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate_bench(Netlist(arguments.netlist, arguments.top), arguments.bench)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
