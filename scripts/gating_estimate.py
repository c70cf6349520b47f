#!/usr/bin/env python3
# ---------------------------------------------------------------
# gating_estimate.py : clock gating groups and power estimate
# ---------------------------------------------------------------

import argparse
import hashlib
import re
import statistics
import sys
from collections import Counter, defaultdict

SIMULATION_BITS = 1024
MASK = (1 << SIMULATION_BITS) - 1
MINIMUM_HOLD_HITS = 16
CONE_DEPTH = 4
CONE_CELLS = 160
SIGNATURE_DEPTH = 6
CLOCK_TOGGLES_MEM = 2.5e8
SYNCHRONIZER_STAGE = re.compile(r"\.(stage1|stage2|stage_later)(\[|\$|$)")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?dfr|dll)")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER_CELL = re.compile(r"sg13g2_inv")
MACRO_CELL = re.compile(r"RM_")
GATE_CELL = "sg13g2_slgcp_1"
MUX_CELL = "sg13g2_a22oi_1"
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}
CLOCK_THROUGH = {"A", "A0", "A1", "B", "CLK"}
REPAIR_PREFIXES = ["input", "output", "hold", "eco_hold", "rebuffer", "load_slew", "fanout",
                   "max_cap", "split", "wire", "rdata_repeater", "scan_enable_buffer",
                   "reset_mem_buffer"]


# ===============================================================
# Readers
# ===============================================================

def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
        if match:
            cell = {"area": 0.0, "outputs": {}, "inputs": set()}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None and pin is None and re.match(r"area\s*:", text):
            cell["area"] = float(text.split(":")[1].strip(" ;"))
        match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
        if cell is not None and match:
            pin = {"name": match.group(1), "direction": None, "function": None}
            pin_depth = depth
        elif pin is not None and re.match(r"direction\s*:", text):
            pin["direction"] = text.split(":")[1].strip(" ;\"")
        elif pin is not None and re.match(r"function\s*:", text):
            pin["function"] = text.split(":", 1)[1].strip(" ;\"")
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            else:
                cell["inputs"].add(pin["name"])
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def clean_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\{.*?\}|.*?)\s*\)\s*(?:,|$)", re.S)
    instances = {}
    for match in instance_pattern.finditer(body):
        pins = {}
        for connection in pin_pattern.finditer(match.group(3)):
            value = connection.group(2).strip()
            if value.startswith("{"):
                parts = [clean_name(part) for part in value[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[f"{connection.group(1)}[{len(parts) - 1 - index}]"] = part
            else:
                pins[connection.group(1)] = clean_name(value)
        instances[clean_name(match.group(2))] = (match.group(1), pins)
    return instances


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    return power


def read_activity(path):
    activity = {}
    for line in open(path):
        if not line.startswith('set "::so::activity('):
            continue
        start = line.index("(") + 1
        end = line.index(')"')
        values = line[end + 2:].strip().strip("{}").split()
        activity[line[start:end].replace("\\", "")] = (float(values[0]), float(values[1]))
    return activity


# ===============================================================
# Netlist graph
# ===============================================================

class Design:
    def __init__(self, instances, liberty):
        self.instances = instances
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.functions = {}

    def is_output(self, cell, pin):
        if cell in self.liberty:
            return pin in self.liberty[cell]["outputs"]
        return "DOUT" in pin

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def driver_cell(self, net):
        if net not in self.driver:
            return None
        return self.cell(self.driver[net][0])

    def root(self, net):
        """Follows buffers and inverters back; returns (net, inverted, cells passed)."""
        inverted = 0
        passed = []
        while net in self.driver:
            name, _ = self.driver[net]
            cell = self.cell(name)
            if INVERTER_CELL.match(cell):
                inverted ^= 1
            elif not BUFFER_CELL.match(cell):
                break
            passed.append(name)
            net = self.pins(name)["A"]
        return net, inverted, passed

    def evaluator(self, cell):
        if cell not in self.functions:
            pin, function = next(iter(self.liberty[cell]["outputs"].items()))
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"v['\1']", expression)
            self.functions[cell] = (pin, eval(f"lambda v: ({expression}) & MASK"))
        return self.functions[cell]

    def is_combinational(self, cell):
        return (cell in self.liberty and len(self.liberty[cell]["outputs"]) == 1
                and next(iter(self.liberty[cell]["outputs"].values())) not in (None, "IQ", "IQN")
                and not SEQUENTIAL_CELL.match(cell) and cell != GATE_CELL
                and not cell.startswith("sg13g2_tie"))


def leaf_value(net):
    digest = hashlib.shake_256(net.encode()).digest(SIMULATION_BITS // 8)
    return int.from_bytes(digest, "little")


def constant_value(design, net):
    cell = design.driver_cell(net)
    if cell == "sg13g2_tiehi":
        return MASK
    if cell == "sg13g2_tielo":
        return 0
    return None


def cone(design, net, limit_depth):
    """Cells of the fan-in cone of net, deepest first, with its leaf nets."""
    order = []
    seen = set()
    leaves = set()

    def visit(current, depth):
        if current in seen or current in leaves:
            return
        driver = design.driver.get(current)
        cell = design.cell(driver[0]) if driver else None
        if driver is None or not design.is_combinational(cell) or depth > limit_depth or len(order) > CONE_CELLS:
            leaves.add(current)
            return
        seen.add(current)
        step = 0 if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell) else 1
        for pin, source in design.pins(driver[0]).items():
            if not design.is_output(cell, pin):
                visit(source, depth + step)
        order.append(driver[0])

    visit(net, 0)
    return order, leaves


def simulate(design, order, leaves, forced):
    values = {}
    for leaf in leaves:
        constant = constant_value(design, leaf)
        values[leaf] = forced.get(leaf, constant if constant is not None else leaf_value(leaf))
    for name in order:
        cell, pins = design.instances[name]
        output, function = design.evaluator(cell)
        inputs = {pin: values[net] for pin, net in pins.items() if pin != output}
        values[pins[output]] = function(inputs)
    return values


# ===============================================================
# Clock network
# ===============================================================

def clock_network(design, local_prefix):
    """Per sink: domain root, local tree cells; per cell: sinks below it."""
    sinks = {}
    network = set()
    below = Counter()
    for name, (cell, pins) in design.instances.items():
        for pin in pins:
            if pin in CLOCK_PINS and (SEQUENTIAL_CELL.match(cell) or MACRO_CELL.match(cell)):
                sinks[(name, pin)] = pins[pin]
    chains = {}
    for sink, net in sinks.items():
        chain = []
        while net in design.driver:
            cell_name, _ = design.driver[net]
            cell = design.cell(cell_name)
            through = [pin for pin in design.pins(cell_name) if pin in CLOCK_THROUGH]
            if cell == GATE_CELL:
                through = ["CLK"]
            elif re.match(r"sg13g2_mux2", cell):
                through = ["A0", "A1"]
            elif not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell) or re.match(r"sg13g2_or2", cell)):
                break
            chain.append(cell_name)
            net = design.pins(cell_name)[through[0]]
        chains[sink] = chain
        for cell_name in chain:
            below[cell_name] += 1
    for chain in chains.values():
        network.update(chain)

    # Clock cells feeding other inputs of the muxes and gates
    pending = [name for name in network]
    while pending:
        name = pending.pop()
        cell = design.cell(name)
        sources = []
        if re.match(r"sg13g2_mux2", cell):
            sources = ["A0", "A1"]
        elif re.match(r"sg13g2_or2", cell):
            sources = ["A", "B"]
        elif cell == GATE_CELL:
            sources = ["CLK"]
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            sources = ["A"]
        for pin in sources:
            net = design.pins(name).get(pin)
            driver = design.driver.get(net)
            if driver and driver[0] not in network:
                driver_cell = design.cell(driver[0])
                if (BUFFER_CELL.match(driver_cell) or INVERTER_CELL.match(driver_cell) or driver_cell == GATE_CELL
                        or re.match(r"sg13g2_(mux2|or2)", driver_cell)):
                    network.add(driver[0])
                    pending.append(driver[0])

    domain = {}
    local = {}
    for sink, chain in chains.items():
        roots = [name for name in chain if re.match(r"sg13g2_mux2", design.cell(name))]
        domain[sink] = roots[0] if roots else "(none)"
        tree = []
        for cell_name in chain:
            if not cell_name.startswith(local_prefix):
                break
            tree.append(cell_name)
        local[sink] = tree
    return domain, local, below, network


# ===============================================================
# Hold muxes
# ===============================================================

def a22oi_hold(design, flop):
    """Hold through an a22oi: Q paired with the hold select in one AND term."""
    pins = design.pins(flop)
    d_root, d_inverted, d_path = design.root(pins["D"])
    driver = design.driver.get(d_root)
    if driver is None or design.cell(driver[0]) != MUX_CELL:
        return None
    mux = driver[0]
    mux_pins = design.pins(mux)
    roots = {pin: design.root(mux_pins[pin]) for pin in ("A1", "A2", "B1", "B2")}
    feedback = [pin for pin in roots if roots[pin][0] == pins["Q"] and roots[pin][1] == (1 ^ d_inverted)]
    if not feedback:
        return None
    partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}[feedback[0]]
    select_net, select_inverted, select_path = roots[partner]
    others = [pin for pin in ("A1", "A2", "B1", "B2") if pin not in (feedback[0], partner)]
    load_paths = [roots[pin][2] for pin in others if roots[pin][0] == select_net]

    # A mux merged with the data logic is not counted as removed
    removable = []
    if load_paths:
        removable = [mux] + [name for name in d_path if len(design.loads[design.pins(name)[
            next(iter(design.liberty[design.cell(name)]["outputs"]))]]) == 1]
    # load = not hold select = root xor (select_inverted xor 1)
    return {
        "enable": select_net,
        "load_when_high": select_inverted,
        "mux_cells": removable,
        "select_cells": select_path + [name for path in load_paths for name in path],
        "form": "a22oi" if load_paths else "a22oi merged",
    }


def simulated_hold(design, activity, flop):
    """Finds the net whose value holds Q at D, by random simulation of the D cone."""
    pins = design.pins(flop)
    q = pins["Q"]
    order, leaves = cone(design, pins["D"], CONE_DEPTH)
    if q not in leaves:
        return None
    first = simulate(design, order, leaves, {q: leaf_value(q)})
    second = simulate(design, order, leaves, {q: leaf_value(q) ^ MASK})
    differs_first = first[pins["D"]] ^ first[q]
    differs_second = second[pins["D"]] ^ second[q]
    best = None
    for net in sorted(first):
        if net == q or first[net] != second[net] or constant_value(design, net) is not None:
            continue
        for level in (0, 1):
            hits = first[net] if level else first[net] ^ MASK
            count = bin(hits).count("1")
            if count < MINIMUM_HOLD_HITS or hits & (differs_first | differs_second):
                continue
            root_net, inverted, _ = design.root(net)
            hold_probability = net_probability(design, activity, root_net)
            if hold_probability is None:
                continue
            if level ^ inverted == 0:
                hold_probability = 1.0 - hold_probability
            key = (hold_probability, count, root_net)
            if best is None or key > best[0]:
                best = (key, root_net, level ^ inverted)
    if best is None:
        return None
    # hold when root == hold_level, so the load is at the other level
    return {
        "enable": best[1],
        "load_when_high": 1 - best[2],
        "mux_cells": [],
        "select_cells": [],
        "form": "merged",
    }


def verify_hold(design, flop, found):
    """Checks by simulation of the D cone that D equals Q whenever the load condition is low."""
    pins = design.pins(flop)
    for depth in (CONE_DEPTH, CONE_DEPTH + 2, CONE_DEPTH + 4):
        order, leaves = cone(design, pins["D"], depth)
        values = simulate(design, order, leaves, {})
        if found["enable"] in values and pins["Q"] in values:
            enable = values[found["enable"]]
            hold = enable ^ MASK if found["load_when_high"] else enable
            return (hold & (values[pins["D"]] ^ values[pins["Q"]])) == 0
    return None


def net_probability(design, activity, net):
    driver = design.driver.get(net)
    if driver is None:
        value = activity.get(net)
    else:
        value = activity.get(f"{driver[0]}.{driver[1]}")
    if value is None:
        loads = design.loads.get(net, [])
        for name, pin in loads:
            value = activity.get(f"{name}.{pin}")
            if value is not None:
                break
    return None if value is None else value[1]


# ===============================================================
# Names
# ===============================================================

def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "(top level)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def register_of(name):
    unit = unit_of(name)
    local = name[len(unit) + 1:] if unit != "(top level)" else name
    return local.split("$")[0]


def compress_registers(names):
    bits = defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[name].append(None)
    parts = []
    for base in sorted(bits):
        indices = sorted(index for index in bits[base] if index is not None)
        if not indices:
            parts.append(base)
            continue
        runs = []
        start = previous = indices[0]
        for index in indices[1:]:
            if index != previous + 1:
                runs.append((start, previous))
                start = index
            previous = index
        runs.append((start, previous))
        text = ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in runs)
        parts.append(f"{base}[{text}]")
    return " ".join(parts)


# ===============================================================
# Power classes
# ===============================================================

def power_class(name, cell, clock_cells):
    if MACRO_CELL.match(cell):
        return "macros"
    if name in clock_cells:
        return "clock tree cells"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
        return "other buffers and inverters"
    return "combinational"


def repair_kind(name):
    local = name.split(".")[-1]
    for prefix in sorted(REPAIR_PREFIXES, key=len, reverse=True):
        if local.startswith(prefix):
            return prefix
    return "netlist"


def table(rows, header, aligns):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[index]) if aligns[index] == "r" else text.ljust(widths[index]))
        lines.append("  ".join(cells).rstrip())
        if row is header:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description="Clock gating groups and their power estimate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--min-flops", type=int, default=8)
    parser.add_argument("--gated-root", default="u_tmux_mem.u_mux")
    parser.add_argument("--local-prefix", default="clkbuf_")
    parser.add_argument("--groups-tsv")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    design = Design(read_netlist(arguments.netlist), liberty)
    power = read_power(arguments.power)
    activity = read_activity(arguments.activity)
    total_power = sum(row[4] for row in power.values())
    print(f"instances {len(design.instances)}, power rows {len(power)}, activity entries {len(activity)}")
    print(f"total power {total_power * 1e3:.3f} mW")

    # Clock network
    domain, local_tree, below, clock_cells = clock_network(design, arguments.local_prefix)
    sink_share = {}
    for sink, tree in local_tree.items():
        sink_share[sink] = sum(power[name][4] / below[name] for name in tree if name in power)

    flops = sorted(name for name, (cell, _) in design.instances.items()
                   if SEQUENTIAL_CELL.match(cell) and "D" in design.pins(name) and "CLK" in design.pins(name))

    # Clock pin power of a flop at rest
    at_rest = defaultdict(list)
    for flop in flops:
        q = activity.get(f"{flop}.Q")
        d = activity.get(f"{flop}.D")
        clock = activity.get(f"{flop}.CLK")
        if q and d and clock and q[0] == 0 and d[0] == 0:
            at_rest[(design.cell(flop), round(clock[0] / 1e6))].append(power[flop][1])
    clock_pin_power = {key: statistics.median(values) for key, values in at_rest.items()}

    print()
    print("Clock pin internal power of flops at rest (median of flops whose D and Q never toggle)")
    rows = [(cell, f"{rate / 2:.1f}", len(at_rest[(cell, rate)]), f"{value * 1e6:.3f}")
            for (cell, rate), value in sorted(clock_pin_power.items())]
    print(table(rows, ("cell", "clock MHz", "flops", "uW"), "lrrr"))

    # Gate measure
    gates = sorted(name for name, (cell, _) in design.instances.items() if cell == GATE_CELL)
    gate_rows = []
    for gate in gates:
        clock = activity.get(f"{gate}.CLK", (0.0, 0.0))[0]
        enable = activity.get(f"{gate}.GATE", (0.0, 0.0))[1]
        gate_rows.append((enable, gate, clock))
    off_gate = min(gate_rows)
    on_gate = max(gate_rows)
    off_energy = power[off_gate[1]][1] / off_gate[2]
    on_energy = (power[on_gate[1]][1] + power[on_gate[1]][2]) / on_gate[2]
    gate_leakage = power[on_gate[1]][3]
    print()
    print(f"gate measure: {off_gate[1]} (enable {off_gate[0]:.4f}) clock pin {power[off_gate[1]][1] * 1e6:.3f} uW "
          f"at {off_gate[2] / 2e6:.1f} MHz, {off_energy * CLOCK_TOGGLES_MEM * 1e6:.3f} uW at 125 MHz")
    print(f"gate measure: {on_gate[1]} (enable {on_gate[0]:.4f}) internal and switching "
          f"{(power[on_gate[1]][1] + power[on_gate[1]][2]) * 1e6:.3f} uW at {on_gate[2] / 2e6:.1f} MHz, "
          f"{on_energy * CLOCK_TOGGLES_MEM * 1e6:.3f} uW at 125 MHz")

    def gate_power(load_fraction):
        return CLOCK_TOGGLES_MEM * (off_energy * (1 - load_fraction) + on_energy * load_fraction) + gate_leakage

    # Hold mux search
    found = {}
    forms = Counter()
    failed = []
    for flop in flops:
        if SYNCHRONIZER_STAGE.search(flop):
            forms["synchronizer, skipped"] += 1
            continue
        result = a22oi_hold(design, flop) or simulated_hold(design, activity, flop)
        if result is None:
            forms["no hold"] += 1
            continue
        confirmed = verify_hold(design, flop, result)
        if confirmed is False:
            failed.append(flop)
            forms["hold not confirmed"] += 1
            continue
        if confirmed is None:
            forms["enable outside the cone"] += 1
        forms[result["form"]] += 1
        found[flop] = result
    named_enable = sum(1 for flop in flops if re.search(r"\$_S?DFFE_", flop))
    named_found = sum(1 for flop in found if re.search(r"\$_S?DFFE_", flop))
    print()
    print(f"flops {len(flops)}: " + ", ".join(f"{key} {value}" for key, value in sorted(forms.items())))
    print(f"flops named as enable flops by synthesis {named_enable}, of which found {named_found}")
    print(f"found but not named as enable flops {len(found) - named_found}")

    # Groups, joining enable nets that compute the same load condition
    by_net = defaultdict(list)
    for flop, result in found.items():
        by_net[(result["enable"], result["load_when_high"])].append(flop)
    joined = {}
    copies = defaultdict(list)
    for enable, load_when_high in sorted(by_net):
        order, leaves = cone(design, enable, SIGNATURE_DEPTH)
        value = simulate(design, order, leaves, {})[enable]
        signature = value if load_when_high else value ^ MASK
        if signature in (0, MASK):
            signature = enable
        first_flop = by_net[(enable, load_when_high)][0]
        key = (signature, domain.get((first_flop, "CLK"), "(none)"))
        if key not in joined:
            joined[key] = (enable, load_when_high)
        copies[joined[key]].append(enable)
    groups = defaultdict(list)
    for (enable, load_when_high), flops_here in by_net.items():
        order, leaves = cone(design, enable, SIGNATURE_DEPTH)
        value = simulate(design, order, leaves, {})[enable]
        signature = value if load_when_high else value ^ MASK
        if signature in (0, MASK):
            signature = enable
        key = joined[(signature, domain.get((flops_here[0], "CLK"), "(none)"))]
        groups[key].extend(flops_here)
    joined_nets = sum(len(nets) - 1 for nets in copies.values())
    print(f"enable nets {len(by_net)}, joined as copies of one load condition {joined_nets}, groups {len(groups)}")

    records = []
    for (enable, load_when_high), members in groups.items():
        members.sort()
        probability = net_probability(design, activity, enable)
        load_fraction = probability if load_when_high else 1.0 - probability
        units = Counter(unit_of(flop) for flop in members)
        unit = units.most_common(1)[0][0] if len(units) == 1 else "+".join(sorted(units))
        domains = Counter(domain.get((flop, "CLK"), "(none)") for flop in members)
        register_power = sum(power[flop][4] for flop in members)
        clock_pin = sum(min(power[flop][1], clock_pin_power.get(
            (design.cell(flop), round(activity[f"{flop}.CLK"][0] / 1e6)), power[flop][1])) for flop in members)
        mux_cells = sorted({name for flop in members for name in found[flop]["mux_cells"]})
        member_set = set(members)
        select_cells = set()
        candidates = sorted({name for flop in members for name in found[flop]["select_cells"]})
        allowed = set(candidates) | set(mux_cells)
        for name in candidates:
            output = next(iter(liberty[design.cell(name)]["outputs"]))
            if all(load in allowed for load, _ in design.loads[design.pins(name)[output]]):
                select_cells.add(name)
        removed = sorted(set(mux_cells) | select_cells)
        mux_power = sum(power[name][4] for name in removed)
        mux_area = sum(liberty[design.cell(name)]["area"] for name in removed)
        tree_share = sum(sink_share.get((flop, "CLK"), 0.0) for flop in members)
        saving = (clock_pin + tree_share) * (1 - load_fraction) + mux_power - gate_power(load_fraction)
        records.append({
            "unit": unit,
            "registers": compress_registers(register_of(flop) for flop in members),
            "enable": enable if len(copies[(enable, load_when_high)]) == 1
            else f"{enable} (+{len(copies[(enable, load_when_high)]) - 1})",
            "polarity": "high" if load_when_high else "low",
            "flops": len(members),
            "domain": domains.most_common(1)[0][0] if len(domains) == 1 else "mixed",
            "register_power": register_power,
            "clock_pin": clock_pin,
            "mux_cells": len(removed),
            "removed": removed,
            "mux_power": mux_power,
            "mux_area": mux_area,
            "tree_share": tree_share,
            "load_fraction": load_fraction,
            "gate_power": gate_power(load_fraction),
            "saving": saving,
            "form": "+".join(sorted({found[flop]["form"] for flop in members})),
            "members": members,
            "synchronizer": any(SYNCHRONIZER_STAGE.search(flop) for flop in members),
        })
    records.sort(key=lambda record: (record["unit"], record["registers"], record["enable"]))

    for record in records:
        reasons = []
        if record["domain"] != arguments.gated_root:
            reasons.append("domain")
        if record["flops"] < arguments.min_flops:
            reasons.append("size")
        if record["saving"] <= 0:
            reasons.append("saving")
        record["gated"] = not reasons
        record["reason"] = ",".join(reasons) if reasons else "gate"

    domain_names = {
        "u_tmux_mem.u_mux": "clk_mem",
        "u_tmux_cfg.u_mux": "clk_cfg",
        "u_tmux_car_a.u_mux": "carrier a",
        "u_tmux_car_b.u_mux": "carrier b",
        "u_tmux_hr.u_mux": "clk_hr",
        "u_tmux_lr.u_mux": "clk_lr",
    }

    # Group table
    print()
    print("Groups (power in uW, area in um2; decision: gate, or why not: domain, size, saving)")
    print("load_frac is the static probability of the enable at its load level, taken as the share of cycles")
    rows = []
    for record in records:
        rows.append((
            record["unit"], record["registers"], record["enable"], record["polarity"],
            domain_names.get(record["domain"], record["domain"]), record["form"], record["flops"],
            f"{record['register_power'] * 1e6:.1f}", f"{record['clock_pin'] * 1e6:.1f}",
            f"{record['tree_share'] * 1e6:.1f}", record["mux_cells"], f"{record['mux_power'] * 1e6:.2f}",
            f"{record['mux_area']:.1f}", f"{record['load_fraction']:.4f}", f"{record['gate_power'] * 1e6:.2f}",
            f"{record['saving'] * 1e6:.1f}", record["reason"],
        ))
    print(table(rows, ("unit", "registers", "enable net", "load", "domain", "form", "flops", "reg_uW",
                       "clkpin_uW", "tree_uW", "mux_cells", "mux_uW", "mux_um2", "load_frac", "gate_uW",
                       "saving_uW", "decision"), "llllllrrrrrrrrrrl"))

    # Unit summary
    print()
    print("Units (groups with an enable; gated columns follow the decision rule)")
    by_unit = defaultdict(list)
    for record in records:
        by_unit[record["unit"]].append(record)
    rows = []
    for unit in sorted(by_unit):
        items = by_unit[unit]
        gated = [record for record in items if record["gated"]]
        flops_all = sum(record["flops"] for record in items)
        flops_gated = sum(record["flops"] for record in gated)
        weighted = sum(record["load_fraction"] * record["flops"] for record in gated) / flops_gated if gated else 0.0
        rows.append((
            unit, len(items), flops_all, f"{sum(r['register_power'] for r in items) * 1e3:.3f}",
            len(gated), flops_gated, f"{weighted:.4f}",
            f"{sum(r['register_power'] for r in gated) * 1e3:.3f}",
            f"{sum(r['saving'] for r in gated) * 1e3:.3f}",
            f"{sum(r['saving'] for r in items if r['saving'] > 0 and not r['gated']) * 1e3:.3f}",
        ))
    gated_all = [record for record in records if record["gated"]]
    flops_gated_all = sum(record["flops"] for record in gated_all)
    rows.append((
        "total", len(records), sum(r["flops"] for r in records),
        f"{sum(r['register_power'] for r in records) * 1e3:.3f}", len(gated_all), flops_gated_all,
        f"{sum(r['load_fraction'] * r['flops'] for r in gated_all) / max(flops_gated_all, 1):.4f}",
        f"{sum(r['register_power'] for r in gated_all) * 1e3:.3f}",
        f"{sum(r['saving'] for r in gated_all) * 1e3:.3f}",
        f"{sum(r['saving'] for r in records if r['saving'] > 0 and not r['gated']) * 1e3:.3f}",
    ))
    print(table(rows, ("unit", "groups", "flops", "reg_mW", "gates", "gated_flops", "load_frac",
                       "gated_reg_mW", "saving_mW", "left_mW"), "lrrrrrrrrr"))

    # Small groups joined by register
    families = defaultdict(list)
    for record in records:
        if record["gated"] or record["domain"] != arguments.gated_root or record["saving"] <= 0 or "+" in record["unit"]:
            continue
        family = " ".join(sorted({re.sub(r"\[.*$", "", part) for part in record["registers"].split()}))
        families[(record["unit"], family)].append(record)
    print()
    print("Ungated clk_mem groups with a positive saving, joined by register under one gate whose enable is the OR")
    print("of their load conditions (muxes kept; load fraction bounded by the sum)")
    rows = []
    family_saving = 0.0
    family_gates = 0
    for (unit, family), items in sorted(families.items()):
        flops_here = sum(record["flops"] for record in items)
        bound = min(1.0, sum(record["load_fraction"] for record in items))
        saving = sum(record["clock_pin"] + record["tree_share"] for record in items) * (1 - bound) - gate_power(bound)
        if len(items) < 2 or flops_here < arguments.min_flops or saving <= 0:
            continue
        family_saving += saving
        family_gates += 1
        rows.append((unit, family, len(items), flops_here, f"{bound:.4f}", f"{saving * 1e3:.3f}"))
    rows.append(("total", "", sum(row[2] for row in rows), sum(row[3] for row in rows), "",
                 f"{family_saving * 1e3:.3f}"))
    print(table(rows, ("unit", "registers", "groups", "flops", "load_frac", "saving_mW"), "llrrrr"))

    # Power by class and unit
    classes = Counter()
    leakage = 0.0
    units = Counter()
    repair = Counter()
    repair_count = Counter()
    for name, (cell, internal, switching, leak, total) in power.items():
        if name not in design.instances:
            leakage += leak
            classes["other (fill, antenna)"] += internal + switching
            units["(top level)"] += total
            continue
        classes[power_class(name, cell, clock_cells)] += internal + switching
        leakage += leak
        if name in clock_cells:
            units["(clock tree cells)"] += total
        else:
            units[unit_of(name)] += total
        if power_class(name, cell, clock_cells) == "other buffers and inverters":
            repair[repair_kind(name)] += total
            repair_count[repair_kind(name)] += 1
    classes["leakage, every cell"] = leakage

    # Estimated after gating, by class
    after = Counter(classes)
    for record in gated_all:
        after["sequential"] -= record["clock_pin"] * (1 - record["load_fraction"])
        after["clock tree cells"] -= record["tree_share"] * (1 - record["load_fraction"])
        after["clock tree cells"] += record["gate_power"] - gate_leakage
        after["leakage, every cell"] += gate_leakage
        for name in record["removed"]:
            cell, internal, switching, leak, _ = power[name]
            after[power_class(name, cell, clock_cells)] -= internal + switching
            after["leakage, every cell"] -= leak
    print()
    print("Power by class before gating, and estimated after (internal and switching; leakage apart)")
    rows = [(key, f"{value * 1e3:.3f}", f"{value / total_power * 100:.1f}", f"{after[key] * 1e3:.3f}")
            for key, value in sorted(classes.items(), key=lambda item: -item[1])]
    rows.append(("total", f"{sum(classes.values()) * 1e3:.3f}", "100.0", f"{sum(after.values()) * 1e3:.3f}"))
    print(table(rows, ("class", "before_mW", "%", "after_mW"), "lrrr"))

    print()
    print("Clock tree cells by kind")
    kinds = Counter()
    kind_count = Counter()
    for name in clock_cells:
        if name in power:
            kind = "local tree" if name.startswith(arguments.local_prefix) else "designed trunk, taps and roots"
            if design.cell(name) == GATE_CELL or re.match(r"sg13g2_(mux2|or2)", design.cell(name)):
                kind = "test clock muxes, glitch-free muxes"
            kinds[kind] += power[name][4]
            kind_count[kind] += 1
    rows = [(key, kind_count[key], f"{value * 1e3:.3f}") for key, value in sorted(kinds.items())]
    print(table(rows, ("kind", "cells", "mW"), "lrr"))
    gated_tree = sum(record["tree_share"] for record in gated_all)
    print(f"local tree share of the gated groups {gated_tree * 1e3:.3f} mW, "
          f"saved at their load fractions {sum(r['tree_share'] * (1 - r['load_fraction']) for r in gated_all) * 1e3:.3f} mW")

    print()
    print("Other buffers and inverters by name")
    rows = [(key, repair_count[key], f"{value * 1e3:.3f}") for key, value in
            sorted(repair.items(), key=lambda item: -item[1])]
    print(table(rows, ("kind", "cells", "mW"), "lrr"))

    print()
    print("Macros")
    rows = []
    for name in sorted(name for name in design.instances if MACRO_CELL.match(design.cell(name))):
        duties = []
        for port in ("A", "B"):
            enable = activity.get(f"{name}.{port}_MEN")
            if enable is not None:
                duties.append(f"{port}_MEN {enable[1]:.3f}")
        rows.append((name, design.cell(name), f"{power[name][4] * 1e3:.3f}", ", ".join(duties)))
    print(table(rows, ("macro", "cell", "mW", "enable duty"), "llrl"))

    print()
    print("Power by unit before gating")
    rows = [(key, f"{value * 1e3:.3f}") for key, value in sorted(units.items())]
    rows.append(("total", f"{sum(units.values()) * 1e3:.3f}"))
    print(table(rows, ("unit", "mW"), "lr"))

    # Estimate
    saving_total = sum(record["saving"] for record in gated_all)
    print()
    print("Estimate")
    print(f"groups with an enable            {len(records):8d}")
    print(f"flops in them                    {sum(r['flops'] for r in records):8d}")
    print(f"groups gated                     {len(gated_all):8d}")
    print(f"flops gated                      {flops_gated_all:8d}")
    print(f"clock pin power of gated flops   {sum(r['clock_pin'] for r in gated_all) * 1e3:8.3f} mW")
    print(f"saved at the flops' clock pins   {sum(r['clock_pin'] * (1 - r['load_fraction']) for r in gated_all) * 1e3:8.3f} mW")
    print(f"saved in the local trees         {sum(r['tree_share'] * (1 - r['load_fraction']) for r in gated_all) * 1e3:8.3f} mW")
    print(f"enable muxes removed             {sum(r['mux_power'] for r in gated_all) * 1e3:8.3f} mW, "
          f"{sum(r['mux_cells'] for r in gated_all)} cells, {sum(r['mux_area'] for r in gated_all):.1f} um2")
    print(f"gates added                      {sum(r['gate_power'] for r in gated_all) * 1e3:8.3f} mW, "
          f"{len(gated_all)} cells, {len(gated_all) * liberty[GATE_CELL]['area']:.1f} um2")
    print(f"saving                           {saving_total * 1e3:8.3f} mW")
    print(f"power before                     {total_power * 1e3:8.3f} mW")
    print(f"power after gating               {(total_power - saving_total) * 1e3:8.3f} mW")
    print(f"with the joined small groups too {(total_power - saving_total - family_saving) * 1e3:8.3f} mW "
          f"({family_gates} more gates)")
    if failed:
        print(f"hold not confirmed by simulation: {len(failed)} flops, first {failed[0]}")

    if arguments.groups_tsv:
        with open(arguments.groups_tsv, "w") as output:
            output.write("unit\tregisters\tenable\tload\tdomain\tform\tflops\tregister_w\tclock_pin_w\ttree_w"
                         "\tmux_cells\tmux_w\tmux_um2\tload_fraction\tgate_w\tsaving_w\tdecision\n")
            for record in records:
                output.write("\t".join(str(value) for value in (
                    record["unit"], record["registers"], record["enable"], record["polarity"],
                    domain_names.get(record["domain"], record["domain"]), record["form"], record["flops"],
                    f"{record['register_power']:.6e}", f"{record['clock_pin']:.6e}", f"{record['tree_share']:.6e}",
                    record["mux_cells"], f"{record['mux_power']:.6e}", f"{record['mux_area']:.2f}",
                    f"{record['load_fraction']:.6f}", f"{record['gate_power']:.6e}", f"{record['saving']:.6e}",
                    record["reason"])) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
