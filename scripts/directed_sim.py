#!/usr/bin/env python3
# ---------------------------------------------------------------
# directed_sim.py : directed benches, run and judged
# ---------------------------------------------------------------
"""Run the directed benches of tb/directed on an RTL file list or a netlist and judge them.

The simulator command is taken from the environment. DIRECTED_SIM is a
template with the fields {files}, {top}, {seed} and {plusargs}. Without it,
SWITCH_SIM is used, with its {timing} field filled from SWITCH_SIM_NO_SDF.

A test named with --known-failing is a known failing case: it passes only if
its bench runs to the end and reports failing steps, and it fails if the bench
passes or cannot run. With TEST=STEP,STEP the failing steps must be exactly
those.

With --netlist the idle offer bench runs on a flat gate-level netlist. Its top
is renamed, and a generated module of the block's name around it gives the
bench the handshake and full-block names that it reads, taken from register
instances of the netlist. The bench's checks at port 0 are unchanged.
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

ROOT       = pathlib.Path(__file__).resolve().parent.parent
BENCH_DIR  = ROOT / "tb" / "directed"
BENCH_PKG  = ROOT / "tb" / "ogallala_pbm_tb_pkg.sv"
CELL_FILES = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_FILES = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
              "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Test name, bench top and the prefix of its lines
TESTS = {
    "idle_offer":     ("idle_offer_tb", "IDLE"),
    "drain_window":   ("drain_window_tb", "DRAIN"),
    "service_order":  ("service_order_tb", "ORDER"),
    "writeback_drop": ("writeback_drop_tb", "DROP"),
}

# Netlist runs
NETLIST_TESTS = ["idle_offer"]
DESIGN_TOP    = "ogallala_pbm"
NETLIST_TOP   = "ogallala_pbm_netlist"
STREAMS       = 4
BUILD_WAIT    = 0
BUILD_MARKER  = 1


class RunError(Exception):
    pass


# ===============================================================
# Inputs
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
    if not files:
        raise RunError(f"file list is empty: {list_path}")
    return files


# ===============================================================
# Netlist
# ===============================================================

NETLIST_INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
NETLIST_PIN      = re.compile(r"\.([A-Za-z_]\w*)\s*\(")
NETLIST_PORT     = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)
FLOP_CELL        = re.compile(r"^sg13g2_s?dfr")


class Netlist:
    """Ports and flop instances of a flat netlist, flops keyed by register
    bit (the instance name ahead of its first '$')."""

    def __init__(self, path):
        self.path = pathlib.Path(path).resolve()
        if not self.path.is_file():
            raise RunError(f"netlist missing: {self.path}")
        self.text = self.path.read_text()
        modules = re.findall(r"^\s*module\s+(\w+)", self.text, re.M)
        if modules != [DESIGN_TOP]:
            raise RunError(f"{self.path}: expected the one flat module {DESIGN_TOP}, found {', '.join(modules) or 'none'}")
        header_end = self.text.find(";", self.text.find("module"))
        body_end = self.text.find("endmodule")
        body = self.text[header_end + 1:body_end]

        self.ports = []
        for match in NETLIST_PORT.finditer(body):
            direction, width, names = match.groups()
            for name in names.split(","):
                self.ports.append((direction, re.sub(r"\s+", "", width or ""), name.strip()))
        if not self.ports:
            raise RunError(f"{self.path}: no port declarations")

        self.flops = {}
        for match in NETLIST_INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if not FLOP_CELL.match(cell):
                continue
            name = name.lstrip("\\")
            bit = name.split("$", 1)[0]
            self.flops.setdefault(bit, []).append((name, cell, set(NETLIST_PIN.findall(pins))))

    def pin(self, register_bit, pin):
        found = self.flops.get(register_bit, [])
        if len(found) != 1:
            raise RunError(f"{self.path}: {len(found)} flop instances of register bit {register_bit}, expected 1")
        name, cell, pins = found[0]
        if pin not in pins:
            raise RunError(f"{self.path}: {name} ({cell}) has no pin {pin}")
        return f"u_netlist.\\{name} .{pin}"

    def vc_count(self, stream):
        prefix = f"g_stream[{stream}].u_vc_table.full_count["
        bits = sorted(int(bit[len(prefix):-1]) for bit in self.flops if bit.startswith(prefix))
        if not bits or bits != list(range(len(bits))) or len(bits) % 4:
            raise RunError(f"{self.path}: the full-block counts of stream {stream} are not whole 4-bit flop groups")
        return len(bits) // 4


def bus(references):
    return "{" + ", ".join(references) + "}"


# The builder's state register leaves BUILD_WAIT only when it takes a header,
# so its Q and D pins give the take in its own cycle, as the handshake does.
def wrapper_text(netlist):
    vc_count = netlist.vc_count(0)
    for stream in range(1, STREAMS):
        if netlist.vc_count(stream) != vc_count:
            raise RunError(f"{netlist.path}: streams hold different numbers of VCs")
    lines = [
        "// ---------------------------------------------------------------",
        f"// {DESIGN_TOP}.sv : netlist with the directed bench's unit names",
        "// ---------------------------------------------------------------",
        f"// Written by scripts/directed_sim.py from {netlist.path}. Do not edit.",
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {DESIGN_TOP} (",
    ]
    lines.append(",\n".join(f"    {direction:6} logic {width:7} {name}" for direction, width, name in netlist.ports))
    lines += [
        ");",
        "",
        f"    {NETLIST_TOP} u_netlist (.*);",
        "",
        f"    logic [{STREAMS - 1}:0] frame_valid;",
        f"    logic [{STREAMS - 1}:0] frame_ready;",
        f"    logic [{STREAMS - 1}:0] frame_idle;",
        f"    logic [{STREAMS - 1}:0][{vc_count - 1}:0][3:0] stream_full_count;",
        "",
        "    // A header is taken where the builder's state register holds",
        "    // BUILD_WAIT and its D pins BUILD_MARKER, so frame_valid here is",
        "    // the take and means nothing without frame_ready.",
    ]
    for stream in range(STREAMS):
        state = [f"g_stream[{stream}].u_builder.state[{bit}]" for bit in (2, 1, 0)]
        lines += [
            "",
            f"    // Stream {stream}",
            f"    assign frame_ready[{stream}] = {bus(netlist.pin(bit, 'Q') for bit in state)} == 3'd{BUILD_WAIT};",
            f"    assign frame_valid[{stream}] = {bus(netlist.pin(bit, 'D') for bit in state)} == 3'd{BUILD_MARKER};",
            f"    assign frame_idle[{stream}]  = {netlist.pin(f'g_stream[{stream}].u_reader.frame_idle', 'Q')};",
        ]
        for vc in range(vc_count):
            counts = [f"g_stream[{stream}].u_vc_table.full_count[{4 * vc + bit}]" for bit in (3, 2, 1, 0)]
            lines.append(f"    assign stream_full_count[{stream}][{vc}] = {bus(netlist.pin(bit, 'Q') for bit in counts)};")
    lines += [
        "",
        f"    for (genvar s = 0; s < {STREAMS}; s++) begin : g_stream",
        "        if (1) begin : u_vc_table",
        f"            wire [{vc_count - 1}:0][3:0] full_count = stream_full_count[s];",
        "        end",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def netlist_files(netlist_path, folder):
    netlist = Netlist(netlist_path)
    wrapper = wrapper_text(netlist)
    renamed_text, count = re.subn(r"^(\s*module\s+)" + DESIGN_TOP + r"\b", r"\g<1>" + NETLIST_TOP, netlist.text,
                                  count=1, flags=re.M)
    if count != 1:
        raise RunError(f"{netlist.path}: module {DESIGN_TOP} not renamed")
    folder.mkdir(parents=True, exist_ok=True)
    renamed = folder / f"{NETLIST_TOP}.v"
    renamed.write_text(renamed_text)
    wrapper_path = folder / f"{DESIGN_TOP}.sv"
    wrapper_path.write_text(wrapper)
    print(f"directed_sim: netlist {netlist.path}, {len(netlist.ports)} ports, {len(netlist.flops)} flop bits, "
          f"handshake names in {wrapper_path}")
    return [renamed, wrapper_path]


def simulator_command(files_path, top, seed, plusargs):
    plus_text = " ".join(shlex.quote(arg) for arg in plusargs)
    template = os.environ.get("DIRECTED_SIM")
    fields = {"files": shlex.quote(str(files_path)), "top": top, "seed": seed, "plusargs": plus_text}
    if not template:
        template = os.environ.get("SWITCH_SIM")
        if not template:
            raise RunError("neither DIRECTED_SIM nor SWITCH_SIM is set (the simulator command template)")
        fields["timing"] = os.environ.get("SWITCH_SIM_NO_SDF", "")
    try:
        return template.format(**fields)
    except (KeyError, IndexError) as error:
        raise RunError(f"simulator template has an unknown field {error}")


# ===============================================================
# Judgement
# ===============================================================

def judge(prefix, log_text, exit_code):
    """Outcome of one bench log: 'pass', 'fail' (it ran and reported failing
    steps) or 'broken', with the steps, failing steps and problems."""
    steps = []
    failing = []
    problems = []
    summary = None
    step_pattern = re.compile(rf"^{prefix} STEP (\S+) (PASS|FAIL): (.*)$")
    summary_pattern = re.compile(rf"^{prefix} SUMMARY (PASS|FAIL): (.*)$")
    own_error = re.compile(rf"^ERROR: .*: {prefix} failed$")
    lines = log_text.splitlines()
    for number, line in enumerate(lines):
        text = line.strip()
        match = step_pattern.match(text)
        if match:
            steps.append(match.group(1))
            if match.group(2) == "FAIL":
                failing.append(match.group(1))
            continue
        match = summary_pattern.match(text)
        if match:
            if summary is not None:
                problems.append("two summary lines")
            summary = match.group(1)
            continue
        if text.startswith(f"{prefix} ERROR"):
            problems.append(f"bench error: {text}")
            continue
        if text.startswith(prefix + " "):
            continue
        if own_error.match(text):
            continue
        if re.search(r"\b(error|fatal)\b", text, re.I) or re.search(r"assert", text, re.I):
            problems.append(f"simulator: {text}")

    if summary is None:
        problems.append("no summary line")
    if not steps:
        problems.append("no step was reported")
    if summary == "PASS" and failing:
        problems.append("summary PASS with failing steps")
    if summary == "FAIL" and not failing and not problems:
        problems.append("summary FAIL without a failing step")
    if exit_code is None:
        problems.append("simulator did not finish")
    elif summary == "PASS" and exit_code != 0:
        problems.append(f"summary PASS but simulator exit code {exit_code}")
    elif summary == "FAIL" and exit_code == 0:
        problems.append("summary FAIL but simulator exit code 0")

    if problems:
        return "broken", steps, failing, problems
    return ("fail" if failing else "pass"), steps, failing, problems


# ===============================================================
# Runs
# ===============================================================

class Run:
    def __init__(self, name, folder, known_failing, expected_steps):
        self.name          = name
        self.expected_steps = expected_steps
        self.top, self.prefix = TESTS[name]
        self.folder        = folder
        self.known_failing = known_failing
        self.command       = None
        self.process       = None
        self.started       = None
        self.seconds       = 0.0
        self.exit          = None
        self.outcome       = "broken"
        self.steps         = []
        self.failing       = []
        self.problems      = []
        self.lines         = []

    @property
    def log_path(self):
        return self.folder / "sim.log"

    @property
    def steps_as_expected(self):
        return self.expected_steps is None or sorted(self.failing) == sorted(self.expected_steps)

    @property
    def passed(self):
        if self.known_failing:
            return self.outcome == "fail" and self.steps_as_expected
        return self.outcome == "pass"


def prepare(args, run, design_files):
    bench = BENCH_DIR / f"{run.top}.sv"
    for path in (bench, BENCH_PKG):
        if not path.is_file():
            raise RunError(f"bench file missing: {path}")
    defines_path = run.folder / "defines.vh"
    defines_path.write_text("`define FUNCTIONAL\n")
    entries = [str(defines_path)] + [str(path) for path in kit_files() + design_files]
    entries += [f"+incdir+{BENCH_DIR}", str(BENCH_PKG), str(bench)]
    files_path = run.folder / "files.f"
    files_path.write_text("".join(f"{entry}\n" for entry in entries))
    # The benches read nothing from the working folder, but the folder is
    # the run's own so that the simulator's files stay in it.
    plusargs = [f"+watchdog_us={args.watchdog_us}"]
    run.command = simulator_command(files_path, run.top, args.seed, plusargs)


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


def evaluate(run):
    if not run.log_path.is_file():
        run.problems.append(f"no log at {run.log_path}")
        return
    log_text = run.log_path.read_text(errors="replace")
    run.outcome, run.steps, run.failing, problems = judge(run.prefix, log_text, run.exit)
    run.problems += problems
    if run.problems:
        run.outcome = "broken"
    for line in log_text.splitlines():
        text = line.strip()
        if re.match(rf"^{run.prefix} (STEP|SUMMARY|CHECK FAILED|ERROR)", text):
            run.lines.append(text)


def run_all(args, runs, design_files):
    waiting = list(runs)
    active = []
    try:
        while waiting or active:
            while waiting and len(active) < args.jobs:
                run = waiting.pop(0)
                try:
                    prepare(args, run, design_files)
                except RunError as error:
                    run.problems.append(str(error))
                    report(run)
                    continue
                print(f"directed_sim: {run.name}: started")
                sys.stdout.flush()
                start(run)
                active.append(run)
            time.sleep(1)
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
                active.remove(run)
                evaluate(run)
                report(run)
    finally:
        for run in active:
            stop(run)


# ===============================================================
# Reports
# ===============================================================

def verdict(run):
    failing = ", ".join(run.failing)
    if run.outcome == "broken":
        return "FAIL: the bench did not run to a verdict"
    if run.known_failing:
        if run.outcome == "fail" and not run.steps_as_expected:
            return (f"FAIL: known failing case failed in steps {failing}, "
                    f"expected exactly {', '.join(run.expected_steps)}")
        if run.outcome == "fail":
            return f"KNOWN FAILING CASE, failed as expected in {len(run.failing)} of {len(run.steps)} steps ({failing})"
        return "FAIL: known failing case passed unexpectedly; take it off the known failing list"
    if run.outcome == "fail":
        return f"FAIL in {len(run.failing)} of {len(run.steps)} steps ({failing})"
    return f"PASS, {len(run.steps)} steps"


def report(run):
    for line in run.lines:
        print(f"directed_sim: {run.name}: {line}")
    for problem in run.problems:
        print(f"directed_sim: {run.name}: problem: {problem}")
    if run.log_path.is_file():
        print(f"directed_sim: {run.name}: log {run.log_path}, {run.seconds:.0f} s")
    text = verdict(run)
    if run.passed and run.known_failing:
        banner = "!" * 72
        print(f"directed_sim: {banner}")
        print(f"directed_sim: {run.name}: {text}")
        print(f"directed_sim: {banner}")
    else:
        print(f"directed_sim: {run.name}: {text}")
    sys.stdout.flush()


def summary_table(runs):
    header = ("Test", "Expected", "Outcome", "Steps", "Failing steps", "Result", "Time (s)")
    rows = [header]
    for run in runs:
        expected = "pass"
        if run.known_failing:
            expected = "fail" + (f" in {','.join(run.expected_steps)}" if run.expected_steps else "")
        rows.append((run.name, expected, run.outcome, str(len(run.steps)),
                     " ".join(run.failing) or "-", "PASS" if run.passed else "FAIL", f"{run.seconds:.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "files.f"), help="RTL file list (default rtl/files.f)")
    parser.add_argument("--netlist", help="flat gate-level netlist to run in place of the RTL (idle_offer only)")
    parser.add_argument("--test", action="append", choices=sorted(TESTS), help="test to run; repeatable (default all)")
    parser.add_argument("--known-failing", action="append", default=[], metavar="TEST[=STEP,...]",
                        help="known failing case: passes only if the test fails, in exactly the steps given if "
                             "any; repeatable")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed")
    parser.add_argument("--jobs", type=int, default=1, choices=(1, 2), help="simulations at a time")
    parser.add_argument("--out", help="folder of the runs (default build/directed/rtl, or build/directed/netlist)")
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit of each run in seconds")
    parser.add_argument("--watchdog-us", type=float, default=3000.0, help="simulated time limit of each bench in us")
    args = parser.parse_args()

    names = args.test or (NETLIST_TESTS if args.netlist else list(TESTS))
    if args.netlist and set(names) - set(NETLIST_TESTS):
        parser.error(f"a netlist runs only {', '.join(NETLIST_TESTS)}")
    known = {}
    for entry in args.known_failing:
        name, _, steps = entry.partition("=")
        if name not in TESTS:
            parser.error(f"unknown known failing test {name}")
        known[name] = [step for step in steps.split(",") if step] or None
    default_out = ROOT / "build" / "directed" / ("netlist" if args.netlist else "rtl")
    base = pathlib.Path(args.out).resolve() if args.out else default_out

    try:
        if args.netlist:
            design_files = netlist_files(args.netlist, base / "netlist")
        else:
            design_files = rtl_files(args.rtl)
    except RunError as error:
        print(f"directed_sim: FAIL: {error}")
        return 1

    runs = []
    for name in names:
        folder = base / name
        folder.mkdir(parents=True, exist_ok=True)
        runs.append(Run(name, folder, name in known, known.get(name)))
    if not args.netlist:
        print(f"directed_sim: RTL from {pathlib.Path(args.rtl).resolve()}")
    if known:
        print(f"directed_sim: known failing cases: {', '.join(args.known_failing)}")
    run_all(args, runs, design_files)

    table = summary_table(runs)
    (base / "summary.txt").write_text(table + "\n")
    print(table)
    failed = [run for run in runs if not run.passed]
    if failed:
        print(f"directed_sim: FAIL: {len(failed)} of {len(runs)} tests did not give their expected outcome")
        return 1
    known = [run for run in runs if run.known_failing]
    if known:
        print(f"directed_sim: PASS, {len(runs)} tests, of which {len(known)} known failing case(s) failed as expected: "
              f"{', '.join(run.name for run in known)}")
    else:
        print(f"directed_sim: PASS, {len(runs)} tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
