#!/usr/bin/env python3
# ---------------------------------------------------------------
# switch_sim.py : live rate switch simulation, run and judged
# ---------------------------------------------------------------
"""Run the live rate switch bench on the RTL or a netlist and judge the result.

The simulator command is taken from the environment. SWITCH_SIM is a template
with the fields {files}, {top}, {seed}, {timing} and {plusargs}, and {timing}
is filled from SWITCH_SIM_NO_SDF, or from SWITCH_SIM_SDF with its own fields
{triple}, {scope}, {sdf} and {checks}. {checks} is the timing-check report,
read by the columns that SWITCH_SIM_CHECK_COLUMNS names (time, instance,
check, limit, short) in units of SWITCH_SIM_CHECK_UNIT_NS.
"""

import argparse
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT         = pathlib.Path(__file__).resolve().parent.parent
BENCH_DIR    = ROOT / "tests" / "switch"
CASES_DIR    = ROOT / "tests" / "cases"
TOP          = "switch_tb"
DUT_SCOPE    = "switch_tb.dut"
PULSE_MIN    = 4.0
DELAY_MIN    = 0.1
EVENTS_SHOWN = 20

# SDF triple taken at each corner
CORNER_TRIPLES = {"slow": "max", "fast": "min"}

BENCH_FILES = ["switch_pkg.sv", "memory_model.sv", "modulator_model.sv", "pulse_monitor.sv"]
CELL_FILES  = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_FILES  = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

SUMMARY_KEYS = ["a_to_high", "a_to_low", "b_to_high", "b_to_low", "cadus", "data_cadus", "covered",
                "rate_changes", "narrowest_high_ns", "narrowest_low_ns", "longest_low_ns", "source_delay_ns",
                "errors"]
CHECK_FIELDS = ["time", "instance", "check", "limit", "short"]

# The synchronizer keeps its first stage under the name stage1.
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?(\$|$)")


class RunError(Exception):
    pass


# ===============================================================
# Design files
# ===============================================================

def kit_files():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise RunError("PDK_ROOT is not set")
    libs = pathlib.Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    files = [libs / name for name in CELL_FILES]
    files += [libs / "sg13g2_sram" / "verilog" / name for name in SRAM_FILES]
    for path in files:
        if not path.is_file():
            raise RunError(f"kit model missing: {path}")
    return files


def rtl_files(file_list):
    list_path = pathlib.Path(file_list).resolve()
    if not list_path.is_file():
        raise RunError(f"file list missing: {list_path}")
    files = []
    for line in list_path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("#", "//")):
            continue
        path = pathlib.Path(line)
        if not path.is_absolute():
            path = ROOT / path
        if not path.is_file():
            raise RunError(f"RTL file missing: {path}")
        files.append(path)
    return files


def escaped(name):
    """A netlist name as a Verilog identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


# ===============================================================
# Carrier clock nets
# ===============================================================

def netlist_instance(text, instance):
    """The cell and pin text of a flat instance whose name is INSTANCE with '.' or '/' between levels."""
    name = re.escape(instance).replace(r"\.", r"[./]")
    pattern = re.compile(r"^\s*(\w+)\s+\\?(" + name + r")\s*\((.*?)\);", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        raise RunError(f"{len(found)} netlist instances named {instance}")
    return found[0]


def pin_net(pins, pin):
    match = re.search(r"\.\s*" + pin + r"\s*\(\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*\)", pins)
    if not match:
        raise RunError(f"pin {pin} not found in {pins.strip()[:80]}")
    return match.group(1).lstrip("\\").replace(" ", "")


def carrier_nets(design, text):
    """Hierarchical names of the carrier clock nets at the output of each mux OR cell."""
    nets = {}
    for carrier in ("a", "b"):
        instance = f"u_clock_mux_{carrier}.u_or"
        if design == "rtl" or re.search(r"^\s*module\s+glitch_free_mux\b", text, re.M):
            nets[carrier] = (f"{DUT_SCOPE}.{instance}.X", f"{instance}.X")
        else:
            cell, real_name, pins = netlist_instance(text, instance)
            net = pin_net(pins, "X")
            nets[carrier] = (f"{DUT_SCOPE}.{escaped(net)}", f"net {net} at {real_name}.X ({cell})")
    return nets


def write_carrier_nets(path, nets, extra_lines=()):
    lines = [
        "// ---------------------------------------------------------------",
        "// carrier_nets.sv : written by scripts/switch_sim.py, do not edit",
        "// ---------------------------------------------------------------",
        "`timescale 1ns / 1ps",
        "",
        "module carrier_nets;",
    ]
    for carrier, (reference, _) in nets.items():
        lines.append(f"    wire carrier_{carrier} = {reference};")
    lines += list(extra_lines)
    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


# ===============================================================
# Bad inputs
# ===============================================================

def cut_rtl_interlock(files, out_dir):
    """Copy glitch_free_mux.sv with each enable freed from the other side's state."""
    mux_files = [path for path in files if path.name == "glitch_free_mux.sv"]
    if len(mux_files) != 1:
        raise RunError("glitch_free_mux.sv is not in the file list once")
    text = mux_files[0].read_text()
    new_text, count = re.subn(r"(select_in_(hr|lr))\s*&\s*~\s*\w+_on_in_\w+", r"\1", text)
    if count != 2:
        raise RunError(f"interlock terms found {count} times in {mux_files[0]}, expected 2")
    copy = out_dir / mux_files[0].name
    copy.write_text(new_text)
    return [copy if path == mux_files[0] else path for path in files]


def cut_netlist_interlock(text):
    """Tie the cross-enable synchronizer outputs of both muxes low in a netlist copy."""
    ties = []
    for carrier in ("a", "b"):
        for crossing in ("u_lr_enable_to_hr", "u_hr_enable_to_lr"):
            prefix = re.escape(f"u_clock_mux_{carrier}") + r"[./]" + re.escape(crossing) + r"[./]stage_later"
            pattern = re.compile(r"^(\s*\w+\s+\\?" + prefix + r"\S*\s*\()(.*?)(\);)", re.M | re.S)
            matches = list(pattern.finditer(text))
            if len(matches) != 1:
                raise RunError(f"{len(matches)} netlist flops for u_clock_mux_{carrier}.{crossing}, expected 1")
            match = matches[0]
            net = pin_net(match.group(2), "Q")
            pins = re.sub(r"\.\s*Q\s*\([^)]*\)", ".Q()", match.group(2), count=1)
            text = text[:match.start()] + match.group(1) + pins + match.group(3) + text[match.end():]
            ties.append(net)
    end = text.rfind("endmodule")
    if end < 0:
        raise RunError("netlist has no endmodule")
    assigns = "".join(f"  assign {escaped(net)} = 1'b0;\n" for net in ties)
    return text[:end] + assigns + text[end:], ties


# ===============================================================
# Simulator command
# ===============================================================

def simulator_command(files_path, seed, corner, sdf, checks_path, plusargs):
    template = os.environ.get("SWITCH_SIM")
    if not template:
        raise RunError("SWITCH_SIM is not set (the simulator command template)")
    if sdf:
        timing_template = os.environ.get("SWITCH_SIM_SDF")
        if not timing_template:
            raise RunError("SWITCH_SIM_SDF is not set, and an SDF was given")
        for field in ("{triple}", "{checks}"):
            if field not in timing_template:
                raise RunError(f"SWITCH_SIM_SDF has no {field} field")
        timing = timing_template.format(triple=CORNER_TRIPLES[corner], scope=DUT_SCOPE,
                                        sdf=shlex.quote(str(pathlib.Path(sdf).resolve())),
                                        checks=shlex.quote(str(checks_path)))
    else:
        timing = os.environ.get("SWITCH_SIM_NO_SDF", "")
    try:
        command = template.format(files=shlex.quote(str(files_path)), top=TOP, seed=seed, timing=timing,
                                  plusargs=" ".join(shlex.quote(arg) for arg in plusargs))
    except (KeyError, IndexError) as error:
        raise RunError(f"SWITCH_SIM has an unknown field {error}")
    return command


# ===============================================================
# Timing checks
# ===============================================================

def check_columns():
    setting = os.environ.get("SWITCH_SIM_CHECK_COLUMNS", "")
    columns = dict(item.split("=", 1) for item in setting.split() if "=" in item)
    missing = [field for field in CHECK_FIELDS if field not in columns]
    if missing:
        raise RunError(f"SWITCH_SIM_CHECK_COLUMNS lacks {', '.join(missing)}")
    try:
        unit = float(os.environ.get("SWITCH_SIM_CHECK_UNIT_NS", ""))
    except ValueError:
        raise RunError("SWITCH_SIM_CHECK_UNIT_NS is not set to a number")
    return columns, unit


def read_timing_checks(path, released_ns):
    """Timing-check events of the report, sorted into those before the reset release, at
    synchronizer first stages, and the others."""
    columns, unit = check_columns()
    if not path.is_file():
        raise RunError(f"timing-check report missing: {path}")
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        raise RunError(f"timing-check report is empty: {path}")
    header = lines[0].split("\t")
    try:
        index = {field: header.index(columns[field]) for field in CHECK_FIELDS}
    except ValueError:
        raise RunError(f"timing-check report header not understood: {lines[0]}")

    events = {"before_release": [], "first_stage": [], "other": []}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        cells = line.split("\t")
        try:
            event = {
                "time":     float(cells[index["time"]]) * unit,
                "instance": cells[index["instance"]].removeprefix(DUT_SCOPE + "."),
                "check":    cells[index["check"]],
                "limit":    float(cells[index["limit"]]) * unit,
                "short":    float(cells[index["short"]]) * unit,
            }
        except (IndexError, ValueError):
            raise RunError(f"timing-check report line {number} not parsed: {line}")
        if event["time"] < released_ns:
            events["before_release"].append(event)
        elif FIRST_STAGE.search(event["instance"]):
            events["first_stage"].append(event)
        else:
            events["other"].append(event)
    return events


# ===============================================================
# Netlist tracing
# ===============================================================

# Cells that pass a net on unchanged or inverted, through pin A
PASS_CELL = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*$")
INVERTING = re.compile(r"sg13g2_(clk)?inv\w*$")


def cell_outputs(model_files):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in model_files:
        text = pathlib.Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                          match.group(2), re.M):
                pins.update(name.strip() for name in declaration.split(","))
            outputs[match.group(1)] = pins
    return outputs


def plain_net(text):
    return text.strip().lstrip("\\").replace(" ", "")


class Netlist:
    def __init__(self, text, outputs):
        self.cells   = {}
        self.driver  = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
        for cell, name, pin_text in instance.findall(text):
            if cell not in outputs:
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in connection.findall(pin_text):
                if net.startswith("{"):
                    bits = [plain_net(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = plain_net(net)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    self.driver[net] = (name, pin)
        if not self.cells:
            raise RunError("no cell instance found in the netlist")

    def cell(self, name):
        if name not in self.cells:
            raise RunError(f"no netlist instance named {name}")
        return self.cells[name]

    def source(self, net):
        """The first cell behind NET that is not a buffer or inverter, with the cells passed."""
        passed = []
        while net in self.driver:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if not PASS_CELL.match(cell) or "A" not in pins:
                return name, pin, passed
            passed.append(name)
            net = pins["A"]
        return None, net, passed

    def inversions(self, passed):
        return sum(1 for name in passed if INVERTING.match(self.cells[name][0]))

    def clock_root(self, net):
        """The port or carrier mux behind a clock net, taking the functional input of each test clock mux."""
        steps = []
        for _ in range(100):
            name, pin, passed = self.source(net)
            steps += passed
            if name is None:
                return net, steps
            cell, pins = self.cells[name]
            if re.match(r"sg13g2_mux2", cell) and self.source(pins.get("S", ""))[1] == "test_mode":
                steps.append(f"{name}.A0")
                net = pins["A0"]
            elif re.match(r"sg13g2_slgcp", cell):
                steps.append(name)
                net = pins["CLK"]
            else:
                return f"{name}.{pin}", steps
        raise RunError(f"clock trace from {net} did not end")


def sdf_setup_limits(sdf_path, instance, corner):
    """Setup limits of INSTANCE in the SDF, by data edge."""
    text = pathlib.Path(sdf_path).read_text(errors="replace")
    key = "(INSTANCE " + re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance) + ")"
    start = text.find(key)
    if start < 0:
        raise RunError(f"SDF has no cell {instance}")
    end = text.find("(CELL", start)
    block = text[start:end if end > 0 else len(text)]
    limits = {}
    for edge, pin, values in re.findall(r"\(SETUP \((\w+) (\w+)\) \(posedge CLK\) \(([^)]*)\)\)", block):
        triple = [float(value) for value in values.split(":") if value]
        limits[f"{edge} {pin}"] = triple[0] if CORNER_TRIPLES[corner] == "min" else triple[-1]
    return limits


# ===============================================================
# Probes
# ===============================================================

PROBE_LINE  = re.compile(r"^PROBE (\d+) ([\d.]+) (.*)$", re.M)
FLOP_PINS   = ["CLK", "D", "SCD", "SCE", "Q"]
LATCH_PINS  = ["D", "GATE_N", "Q"]
PORT_PROBES = ["clk_mem", "clk_hr", "clk_lr", "scan_en"]


def probe_spec(text):
    instance, _, moment = text.rpartition("@")
    try:
        if instance:
            return instance, float(moment)
    except ValueError:
        pass
    raise argparse.ArgumentTypeError(f"probe {text} is not INSTANCE@TIME (ns)")


def probe_window(text):
    try:
        before, after = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"window {text} is not BEFORE,AFTER (ns)")
    return before, after


class Probe:
    def __init__(self, number, instance, moment, flip=None):
        self.number     = number
        self.instance   = instance
        self.moment     = moment
        self.flip       = flip
        self.signals    = {}
        self.notes      = {}
        self.limits     = {}
        self.clock_port = None


def plan_probe(probe, netlist, design_scope):
    """Signals to print for a scan flop: its pins, the scan data path back through a lockup latch to
    the register that drives it, and the clock and scan enable ports."""
    cell, pins = netlist.cell(probe.instance)
    missing = [pin for pin in FLOP_PINS if pin not in pins]
    if missing:
        raise RunError(f"{probe.instance} ({cell}) has no pin {', '.join(missing)}; only scan flops are probed")
    flop = f"{design_scope}.{escaped(probe.instance)}"
    for pin in FLOP_PINS:
        probe.signals[f"flop_{pin.lower()}"] = f"{flop}.{pin}"
    probe.signals["flop_mux"] = f"{flop}.int_fwire_d"
    probe.notes["cell"] = cell
    root, steps = netlist.clock_root(pins["CLK"])
    probe.notes["clock"] = f"{root} ({len(steps)} cells)"
    probe.clock_port = root if root in PORT_PROBES else None

    data_source, data_pin, passed = netlist.source(pins["D"])
    probe.notes["d_source"] = f"{data_source}.{data_pin}" if data_source else f"port {data_pin}"

    # Scan data path
    source, source_pin, passed = netlist.source(pins["SCD"])
    probe.notes["scd_path"] = f"{len(passed)} buffers, {netlist.inversions(passed)} inverting"
    if source is None:
        probe.notes["scd_source"] = f"port {source_pin}"
        return
    source_cell, source_pins = netlist.cells[source]
    if "GATE_N" in source_pins or "GATE" in source_pins:
        gate = "GATE_N" if "GATE_N" in source_pins else "GATE"
        probe.notes["latch"] = f"{source} ({source_cell}, open while {gate} is {'low' if gate == 'GATE_N' else 'high'})"
        latch = f"{design_scope}.{escaped(source)}"
        for pin in LATCH_PINS:
            pin = gate if pin == "GATE_N" else pin
            probe.signals[f"latch_{pin.lower()}"] = f"{latch}.{pin}"
        root, steps = netlist.clock_root(source_pins[gate])
        probe.notes["latch_clock"] = root
        source, source_pin, passed = netlist.source(source_pins["D"])
        if source is None:
            probe.notes["driver"] = f"port {source_pin}"
            return
        source_cell, source_pins = netlist.cells[source]
    probe.notes["driver"] = f"{source}.{source_pin} ({source_cell})"
    if "CLK" in source_pins:
        driver = f"{design_scope}.{escaped(source)}"
        probe.signals["driver_clk"] = f"{driver}.CLK"
        probe.signals["driver_q"] = f"{driver}.{source_pin}"
        probe.notes["driver_clock"] = netlist.clock_root(source_pins["CLK"])[0]


def probe_lines(probes, window, design_scope):
    """Verilog that prints every probed signal on each change inside the window, and forces the
    flops under --flip."""
    before, after = window
    lines = []
    for probe in probes:
        prefix = f"probe{probe.number}_"
        names = list(probe.signals) + [f"port_{port}" for port in PORT_PROBES]
        lines.append("")
        lines.append(f"    // probe {probe.number}: {probe.instance} at {probe.moment:.3f} ns")
        for name, reference in probe.signals.items():
            lines.append(f"    wire {prefix}{name} = {reference};")
        for port in PORT_PROBES:
            lines.append(f"    wire {prefix}port_{port} = {design_scope}.{port};")
        values = ", ".join(prefix + name for name in names)
        text = " ".join(f"{name}=%b" for name in names)
        start, stop = probe.moment - before, probe.moment + after
        lines.append(f"    always @({' or '.join(prefix + name for name in names)})")
        lines.append(f"        if ($realtime >= {start:.3f} && $realtime <= {stop:.3f})")
        lines.append(f"            $strobe(\"PROBE {probe.number} %0.3f {text}\", $realtime, {values});")
        lines.append(f"    initial #({start:.3f}) $strobe(\"PROBE {probe.number} %0.3f {text}\", $realtime, {values});")
        if probe.flip is not None:
            # The flop takes the inverse of its D input at every edge in the span, as it
            # would if a wrong scan value were captured.
            mux = probe.signals["flop_mux"]
            lines.append(f"    initial begin")
            lines.append(f"        #({probe.moment - 1.0:.3f});")
            lines.append(f"        $display(\"PROBE FLIP {probe.number} from %0.3f ns\", $realtime);")
            lines.append(f"        force {mux} = ~{probe.signals['flop_d']};")
            lines.append(f"        #({probe.flip + 2.0:.3f});")
            lines.append(f"        release {mux};")
            lines.append(f"        $display(\"PROBE FLIP {probe.number} released at %0.3f ns\", $realtime);")
            lines.append(f"    end")
    return lines


def value_at(series, name, moment):
    """The settled value of NAME at MOMENT (ns), from the sorted probe samples."""
    value = None
    for time_ns, values in series:
        if time_ns > moment + 1e-6:
            break
        value = values.get(name, value)
    return value


def changes(series, name, start, stop):
    found = []
    previous = value_at(series, name, start)
    for time_ns, values in series:
        if time_ns <= start or time_ns > stop:
            continue
        if values.get(name) != previous:
            found.append((time_ns, previous, values.get(name)))
            previous = values.get(name)
    return found


def read_probe(probe, log_text, window):
    start, stop = probe.moment - window[0], probe.moment + window[1]
    series = []
    for number, time_text, rest in PROBE_LINE.findall(log_text):
        if int(number) != probe.number:
            continue
        try:
            values = dict(item.split("=", 1) for item in rest.split())
        except ValueError:
            raise RunError(f"probe {probe.number} line not parsed: {rest}")
        series.append((float(time_text), values))
    if not series:
        raise RunError(f"probe {probe.number} printed nothing")
    series.sort(key=lambda sample: sample[0])
    if abs(series[0][0] - start) > 0.0005 or series[-1][0] > stop + 0.0005:
        raise RunError(f"probe {probe.number} printed {series[0][0]:.3f} to {series[-1][0]:.3f} ns, "
                       f"not its window of {start:.3f} to {stop:.3f} ns")
    missing = [name for name in probe.signals if name not in series[0][1]]
    if missing:
        raise RunError(f"probe {probe.number} lines lack {', '.join(missing)}")
    return series


def judge_probe(probe, series):
    """The probed event as one row: edge, data pin, scan enable, driver and captured value."""
    row = {"instance": probe.instance, "time": probe.moment, "clock": probe.notes["clock"]}

    # The report's time is that of the data change, so the checked edge is the next rising one.
    rises = [time_ns for time_ns, old, new in changes(series, "flop_clk", probe.moment - 0.001,
                                                      probe.moment + 8.0) if old == "0" and new == "1"]
    if not rises:
        raise RunError(f"probe {probe.number}: no rising CLK within 8 ns after {probe.moment:.3f} ns")
    edge = rises[0]
    row["edge"] = edge
    row["port_edge"] = None
    if probe.clock_port:
        port_rises = [time_ns for time_ns, old, new in changes(series, f"port_{probe.clock_port}", series[0][0], edge)
                      if old == "0" and new == "1"]
        row["port_edge"] = port_rises[-1] if port_rises else None

    pins = []
    for pin in ("d", "scd", "sce"):
        for time_ns, old, new in changes(series, f"flop_{pin}", probe.moment - 0.0015, probe.moment + 0.0015):
            pins.append(f"{pin.upper()} {'rises' if new == '1' else 'falls'}")
            edge_name = f"{'posedge' if new == '1' else 'negedge'} {pin.upper()}"
            if edge_name in probe.limits:
                pins[-1] += f" (setup {probe.limits[edge_name]:.3f} ns)"
    row["pin"] = ", ".join(pins) or "none"
    row["margin"] = edge - probe.moment
    sample = edge - 0.0005
    for pin in ("d", "scd", "sce", "mux"):
        row[pin] = value_at(series, f"flop_{pin}", sample)
    row["scan_en"] = value_at(series, "port_scan_en", sample)

    # Q is read just before the following rising edge, or at the window's end.
    following = [time_ns for time_ns, old, new in changes(series, "flop_clk", edge + 0.001, series[-1][0])
                 if old == "0" and new == "1"]
    after = (following[0] - 0.0005) if following else series[-1][0]
    row["q_before"] = value_at(series, "flop_q", sample)
    row["q_after"] = value_at(series, "flop_q", after)

    if "driver_q" in probe.signals:
        driver_changes = changes(series, "driver_q", series[0][0], probe.moment)
        row["driver_change"] = driver_changes[-1][0] if driver_changes else None
        row["driver_before"] = driver_changes[-1][1] if driver_changes else value_at(series, "driver_q", probe.moment)
        row["driver_after"] = value_at(series, "driver_q", probe.moment)
        later = [time_ns for time_ns, old, new in changes(series, "driver_clk", probe.moment, series[-1][0])
                 if old == "0" and new == "1"]
        row["driver_following"] = "".join(value_at(series, "driver_q", time_ns + 2.0) or "-" for time_ns in later[:4])
    if "latch_q" in probe.signals:
        latch_changes = changes(series, "latch_q", series[0][0], probe.moment)
        row["latch_change"] = latch_changes[-1][0] if latch_changes else None

    scan_path = "latch" in probe.notes and "driver_q" in probe.signals
    mechanism = row["pin"].startswith("SCD") and row["sce"] == "0" and scan_path
    captured = row["q_after"] == row["d"]
    if mechanism and captured:
        verdict = "scan data input with SCE low, D taken"
    elif mechanism:
        verdict = "scan data input with SCE low, Q is not D"
    else:
        verdict = "not the scan chain crossing"
    if row["scd"] == row["d"]:
        verdict += " (SCD equal to D at the edge)"
    row["verdict"] = verdict
    row["expected"] = mechanism and captured
    return row


def probe_text(probe, row):
    lines = [f"probe {probe.number}: {probe.instance} ({probe.notes['cell']}) at {probe.moment:.3f} ns"]
    for key in ("clock", "d_source", "scd_path", "latch", "latch_clock", "driver", "driver_clock"):
        if key in probe.notes:
            lines.append(f"probe {probe.number}:   {key.replace('_', ' ')}: {probe.notes[key]}")
    if probe.limits:
        limits = ", ".join(f"{name} {value:.3f}" for name, value in sorted(probe.limits.items()))
        lines.append(f"probe {probe.number}:   SDF setup limits (ns): {limits}")
    port = ""
    if row["port_edge"] is not None:
        port = f", {row['edge'] - row['port_edge']:.3f} ns behind {probe.clock_port} at {row['port_edge']:.3f} ns"
    lines.append(f"probe {probe.number}:   rising CLK at {row['edge']:.3f} ns{port}, {row['margin']:.3f} ns after "
                 f"{row['pin']}")
    lines.append(f"probe {probe.number}:   at the edge D={row['d']} SCD={row['scd']} SCE={row['sce']} "
                 f"mux={row['mux']} scan_en={row['scan_en']}, Q {row['q_before']} -> {row['q_after']}")
    if "driver_after" in row:
        change = f"at {row['driver_change']:.3f} ns" if row["driver_change"] is not None else "not in the window"
        latch = ""
        if row.get("latch_change") is not None:
            latch = f", latch Q follows at {row['latch_change']:.3f} ns"
        lines.append(f"probe {probe.number}:   driver Q {row['driver_before']} -> {row['driver_after']} {change}"
                     f"{latch}, then {row['driver_following'] or '-'} at its next rising edges")
    lines.append(f"probe {probe.number}:   verdict: {row['verdict']}")
    return lines


# ===============================================================
# Judging
# ===============================================================

def judge(log_text, switches, with_sdf):
    """Problems found in the log; an empty list is a pass."""
    problems = []
    for line in ("SWITCH self-test of the CADU checks done", "SWITCH configured at", "SWITCH resets released at"):
        if line not in log_text:
            problems.append(f"log has no line '{line}'")

    summaries = re.findall(r"^.*SWITCH SUMMARY (.*)$", log_text, re.M)
    if len(summaries) != 1:
        problems.append(f"{len(summaries)} summary lines in the log, expected 1")
        return problems, {}
    figures = dict(re.findall(r"(\w+)=(\S+)", summaries[0]))
    missing = [key for key in SUMMARY_KEYS if key not in figures]
    if missing:
        problems.append(f"summary lacks {', '.join(missing)}")
        return problems, figures
    try:
        values = {key: float(figures[key]) for key in SUMMARY_KEYS}
    except ValueError:
        problems.append(f"summary not parsed: {summaries[0]}")
        return problems, figures

    if values["errors"] != 0:
        table = re.search(r"^.*SWITCH ERRORS (.*)$", log_text, re.M)
        counts = " ".join(item for item in table.group(1).split() if not item.endswith("=0")) if table else ""
        problems.append(f"{int(values['errors'])} errors reported by the bench ({counts or 'no table'})")
    for key in ("a_to_high", "a_to_low", "b_to_high", "b_to_low"):
        if values[key] != switches:
            problems.append(f"{key} is {int(values[key])}, expected {switches}")
    if values["rate_changes"] != 8 * switches:
        problems.append(f"{int(values['rate_changes'])} rate changes seen at the ports, expected {8 * switches}")
    if values["covered"] != values["rate_changes"]:
        problems.append(f"{int(values['covered'])} of {int(values['rate_changes'])} port switches "
                        "inside a checked CADU")
    if values["cadus"] <= 0 or values["data_cadus"] <= 0:
        problems.append("no data CADU checked")
    for key in ("narrowest_high_ns", "narrowest_low_ns"):
        if not values[key] >= PULSE_MIN:
            problems.append(f"{key} is {values[key]}, below {PULSE_MIN} ns")

    # A scope or name mismatch can leave the netlist without delays and
    # still pass, so an annotated run must show its clock insertion.
    if with_sdf and not values["source_delay_ns"] >= DELAY_MIN:
        problems.append(f"carrier clocks lag the ports by {values['source_delay_ns']} ns, so the SDF is not in force")
    if not re.search(r"^.*SWITCH PASS\s*$", log_text, re.M):
        problems.append("the bench did not print SWITCH PASS")
    return problems, figures


# ===============================================================
# Runs
# ===============================================================

class Run:
    def __init__(self, label, corner, sdf, seed, folder):
        self.label    = label
        self.corner   = corner
        self.sdf      = sdf
        self.seed     = seed
        self.folder   = folder
        self.command  = None
        self.process  = None
        self.started  = None
        self.seconds  = 0.0
        self.exit     = None
        self.problems = []
        self.figures  = {}
        self.events   = None
        self.lines    = []
        self.probes   = []
        self.rows     = []

    @property
    def log_path(self):
        return self.folder / "sim.log"

    @property
    def checks_path(self):
        return self.folder / "timing_checks.tsv"


def plan_probes(args, run, netlist_text):
    if not run.sdf:
        raise RunError("a probe needs the SDF of the netlist")
    netlist = Netlist(netlist_text, cell_outputs(kit_files()))
    run.probes = [Probe(number, instance, moment, args.flip)
                  for number, (instance, moment) in enumerate(args.probe, start=1)]
    for probe in run.probes:
        plan_probe(probe, netlist, DUT_SCOPE)
        probe.limits = sdf_setup_limits(run.sdf, probe.instance, run.corner)


def prepare(args, run):
    out_dir = run.folder
    if args.rtl:
        design = "rtl"
        design_files = rtl_files(args.rtl)
        text = ""
        if args.cut_interlock:
            design_files = cut_rtl_interlock(design_files, out_dir)
    else:
        design = "netlist"
        netlist = pathlib.Path(args.netlist).resolve()
        if not netlist.is_file():
            raise RunError(f"netlist missing: {netlist}")
        text = netlist.read_text()
        if args.cut_interlock:
            text, ties = cut_netlist_interlock(text)
            netlist = out_dir / "netlist_cut.v"
            netlist.write_text(text)
            run.lines.append(f"interlock cut, tied low: {', '.join(ties)}")
        design_files = [netlist]
    if run.sdf and not pathlib.Path(run.sdf).is_file():
        raise RunError(f"SDF missing: {run.sdf}")

    nets = carrier_nets(design, text)
    probe_code = []
    if args.probe:
        if design != "netlist":
            raise RunError("a probe needs a netlist")
        plan_probes(args, run, text)
        probe_code = probe_lines(run.probes, args.probe_window, DUT_SCOPE)
    nets_path = out_dir / "carrier_nets.sv"
    write_carrier_nets(nets_path, nets, probe_code)
    for carrier, (_, description) in nets.items():
        run.lines.append(f"carrier {carrier} clock probed at {description}")

    # The SRAM models take SDF timing only in their non-functional form.
    defines_path = out_dir / "defines.vh"
    defines_path.write_text("" if run.sdf else "`define FUNCTIONAL\n")

    files = [defines_path] + kit_files() + design_files
    files += [BENCH_DIR / name for name in BENCH_FILES] + [nets_path, BENCH_DIR / "switch_tb.sv"]
    for path in files:
        if not pathlib.Path(path).is_file():
            raise RunError(f"input missing: {path}")
    files_path = out_dir / "files.f"
    files_path.write_text("".join(f"{path}\n" for path in files))

    plusargs = [f"+seed={run.seed}", f"+switches={args.switches}", f"+cases={CASES_DIR}"]
    if args.changeover_ns is not None:
        plusargs.append(f"+changeover_ns={args.changeover_ns}")
    run.checks_path.unlink(missing_ok=True)
    run.command = simulator_command(files_path, run.seed, run.corner, run.sdf, run.checks_path, plusargs)


def start(run):
    run.lines.append(run.command)
    run.started = time.monotonic()
    with open(run.log_path, "w") as log:
        run.process = subprocess.Popen(run.command, shell=True, cwd=run.folder, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)


def stop(run):
    if run.process and run.process.poll() is None:
        os.killpg(run.process.pid, signal.SIGTERM)
        run.process.wait()


def evaluate(args, run):
    if not run.log_path.is_file():
        run.problems.append(f"no log at {run.log_path}")
        return
    log_text = run.log_path.read_text(errors="replace")
    problems, run.figures = judge(log_text, args.switches, bool(run.sdf))
    if run.exit is not None and run.exit != 0:
        problems.insert(0, f"simulator exit code {run.exit}")
    run.problems += problems

    for line in log_text.splitlines():
        if line.lstrip().startswith("SWITCH"):
            run.lines.append(line.strip())
    errors = [line for line in log_text.splitlines() if re.search(r"\berror\b", line, re.I)]
    run.lines += errors[:10]

    for probe in run.probes:
        try:
            row = judge_probe(probe, read_probe(probe, log_text, args.probe_window))
        except RunError as error:
            run.problems.append(str(error))
            continue
        run.rows.append(row)
        run.lines += probe_text(probe, row)
    flips = re.findall(r"^PROBE FLIP .*$", log_text, re.M)
    run.lines += flips
    if run.probes and args.flip is not None and len(flips) != 2 * len(run.probes):
        run.problems.append(f"{len(flips)} flip lines in the log, expected {2 * len(run.probes)}")
    if run.probes:
        (run.folder / "probes.txt").write_text("".join(f"{line}\n" for line in run.lines if line.startswith("probe")))

    if run.sdf:
        released = re.search(r"SWITCH resets released at ([\d.]+) ns", log_text)
        try:
            run.events = read_timing_checks(run.checks_path, float(released.group(1)) if released else float("inf"))
        except RunError as error:
            run.problems.append(str(error))


def run_all(args, runs):
    """Run at most args.jobs simulations at a time."""
    waiting = list(runs)
    active = []
    try:
        while waiting or active:
            while waiting and len(active) < args.jobs:
                run = waiting.pop(0)
                try:
                    prepare(args, run)
                except RunError as error:
                    run.problems.append(str(error))
                    report(run)
                    continue
                print(f"switch_sim: {run.label}: started")
                sys.stdout.flush()
                start(run)
                active.append(run)
            time.sleep(2)
            for run in list(active):
                elapsed = time.monotonic() - run.started
                if run.process.poll() is None and elapsed < args.timeout:
                    continue
                if run.process.poll() is None:
                    stop(run)
                    run.problems.append(f"run did not finish within {args.timeout} s")
                else:
                    run.exit = run.process.returncode
                run.seconds = time.monotonic() - run.started
                (run.folder / "seconds").write_text(f"{run.seconds:.0f}\n")
                active.remove(run)
                evaluate(args, run)
                report(run)
    finally:
        for run in active:
            stop(run)


# ===============================================================
# Reports
# ===============================================================

def event_text(event):
    return (f"{event['time']:.3f} ns {event['instance']} {event['check']}, limit {event['limit']:.3f} ns, "
            f"{event['short']:.3f} ns short")


def report(run):
    for line in run.lines:
        print(f"switch_sim: {run.label}: {line}")
    if run.events is not None:
        counts = {kind: len(found) for kind, found in run.events.items()}
        instances = {event["instance"] for found in run.events.values() for event in found}
        print(f"switch_sim: {run.label}: timing checks {sum(counts.values())} on {len(instances)} instances: "
              f"{counts['before_release']} before the reset release, {counts['first_stage']} at synchronizer "
              f"first stages, {counts['other']} elsewhere")
        for event in run.events["other"][:EVENTS_SHOWN]:
            print(f"switch_sim: {run.label}: timing check elsewhere: {event_text(event)}")
        if counts["other"] > EVENTS_SHOWN:
            print(f"switch_sim: {run.label}: {counts['other'] - EVENTS_SHOWN} more timing checks elsewhere, "
                  f"in {run.checks_path}")
    if run.log_path.is_file():
        print(f"switch_sim: {run.label}: log {run.log_path}, {run.seconds:.0f} s")
    for problem in run.problems:
        print(f"switch_sim: {run.label}: FAIL: {problem}")
    if not run.problems:
        print(f"switch_sim: {run.label}: PASS")
    sys.stdout.flush()


def figure(run, key, digits):
    try:
        return f"{float(run.figures[key]):.{digits}f}"
    except (KeyError, ValueError):
        return "-"


def summary_table(runs):
    header = ("Run", "Result", "CADUs", "Data", "Narrowest (ns)", "Longest low (ns)", "Delay (ns)",
              "Checks (sync/other)", "Time (s)")
    rows = [header]
    for run in runs:
        narrowest = "-"
        if "narrowest_high_ns" in run.figures and "narrowest_low_ns" in run.figures:
            narrowest = f"{min(float(run.figures['narrowest_high_ns']), float(run.figures['narrowest_low_ns'])):.3f}"
        checks = "-"
        if run.events is not None:
            checks = (f"{sum(len(found) for found in run.events.values())} "
                      f"({len(run.events['first_stage'])}/{len(run.events['other'])})")
        rows.append((run.label, "FAIL" if run.problems else "PASS", figure(run, "cadus", 0),
                     figure(run, "data_cadus", 0), narrowest, figure(run, "longest_low_ns", 1),
                     figure(run, "source_delay_ns", 3), checks, f"{run.seconds:.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


# ===============================================================
# Main
# ===============================================================

def sdf_corner(text):
    corner, _, path = text.rpartition("=")
    corner = corner or "slow"
    if corner not in CORNER_TRIPLES:
        raise argparse.ArgumentTypeError(f"corner {corner} is not one of {', '.join(CORNER_TRIPLES)}")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", help="RTL file list")
    design.add_argument("--netlist", help="gate-level netlist of ogallala_pbm")
    parser.add_argument("--sdf", type=sdf_corner, action="append", default=[], metavar="[CORNER=]SDF",
                        help="SDF of the netlist at a corner (slow or fast, slow if not named); repeatable")
    parser.add_argument("--seed", type=int, action="append", help="bench seed; repeatable (default 1)")
    parser.add_argument("--switches", type=int, default=20, help="switches each way on each carrier")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at a time")
    parser.add_argument("--out", help="folder of the runs (default build/switch/NAME)")
    parser.add_argument("--timeout", type=int, default=1200, help="wall-clock limit of each run in seconds")
    parser.add_argument("--rejudge", action="store_true", help="judge the logs already in the run folders again")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="bad input: pass only if every run fails with a problem that contains TEXT")
    parser.add_argument("--cut-interlock", action="store_true",
                        help="bad input: run on a copy in which each mux enable ignores the other side")
    parser.add_argument("--changeover-ns", type=float,
                        help="bad input: the modulator model changes its sampling clock this long after the rate")
    parser.add_argument("--probe", type=probe_spec, action="append", default=[], metavar="INSTANCE@TIME",
                        help="print a scan flop, its scan data path and its clock around TIME (ns); repeatable")
    parser.add_argument("--probe-window", type=probe_window, default=(60.0, 200.0), metavar="BEFORE,AFTER",
                        help="probe window around each TIME in ns (default 60,200)")
    parser.add_argument("--flip", type=float, metavar="NS",
                        help="bad input: each probed flop takes the inverse of D at every edge for NS ns from "
                             "its TIME (0 for the one edge)")
    args = parser.parse_args()

    if args.sdf and not args.netlist:
        parser.error("--sdf needs --netlist")
    if args.flip is not None and not args.probe:
        parser.error("--flip needs --probe")
    if len({corner for corner, _ in args.sdf}) != len(args.sdf):
        parser.error("a corner is named twice")
    seeds = args.seed or [1]

    name = "rtl" if args.rtl else pathlib.Path(args.netlist).parent.name
    if args.cut_interlock:
        name += "_cut"
    if args.changeover_ns is not None:
        name += "_late"
    if args.flip is not None:
        name += "_flip"
    base = pathlib.Path(args.out).resolve() if args.out else ROOT / "build" / "switch" / name

    runs = []
    for corner, sdf in args.sdf or [(None, None)]:
        for seed in seeds:
            label = f"{corner}_seed{seed}" if corner else f"seed{seed}"
            folder = base / label
            folder.mkdir(parents=True, exist_ok=True)
            runs.append(Run(label, corner, sdf, seed, folder))

    if args.rejudge:
        for run in runs:
            seconds = run.folder / "seconds"
            run.seconds = float(seconds.read_text()) if seconds.is_file() else 0.0
            if args.probe:
                try:
                    plan_probes(args, run, pathlib.Path(args.netlist).read_text())
                except RunError as error:
                    run.problems.append(str(error))
            evaluate(args, run)
            report(run)
    else:
        run_all(args, runs)

    table = summary_table(runs)
    if not args.rejudge:
        (base / "summary.txt").write_text(table + "\n")
    print(table)

    failed = [run for run in runs if run.problems]
    if args.expect_fail is not None:
        caught = [run for run in failed if any(args.expect_fail in problem for problem in run.problems)]
        if len(caught) == len(runs):
            print(f"switch_sim: bad input refused by every run ('{args.expect_fail}'), as expected")
            return 0
        print(f"switch_sim: FAIL: bad input refused with '{args.expect_fail}' by {len(caught)} of {len(runs)} runs")
        return 1
    if failed:
        print(f"switch_sim: FAIL: {len(failed)} of {len(runs)} runs failed")
        return 1
    print(f"switch_sim: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
