#!/usr/bin/env python3
# ---------------------------------------------------------------
# lockstep_sim.py : gated RTL against an earlier release, in lock-step
# ---------------------------------------------------------------
"""Run the RTL of an earlier release beside the current RTL under the locked bench.

Two command templates are taken from the environment. LOCKSTEP_SIM runs the
simulator with the fields {files}, {top}, {seed} and {plusargs}.
LOCKSTEP_REGISTERS writes the elaborated design as word-level cells in JSON,
with the fields {top}, {netlist}, {json} and {files}.

Exit code 0 is a pass, 1 a difference or a failed bench run, 2 a run that
could not be made or judged.
"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

from switch_sim import RunError, kit_files

REPOSITORY = Path(__file__).resolve().parent.parent
TOP = "ogallala_pbm"
REFERENCE_COMMIT = "3e82300"
FILE_LIST = "rtl/files.f"
REPORTED = 20

SCOPES = {"reference": "u_reference", "current": "u_current"}
FLOP = re.compile(r"^\$(.*dff.*|.*dlatch.*|sr)$")
TEMPORARY = re.compile(r"^_\d+_$")
HIERARCHICAL = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
RESETS = ["rst_mem_n", "rst_cfg_n", "rst_mod_n"]
CLOCKS = ["clk_mem", "clk_cfg", "clk_hr", "clk_lr", "clk_scan"]
RELEASE = "mem_reset_n"
SUMMARY = ("LOCKSTEP SUMMARY events=%0d releases=%0d ports=%0d registers=%0d port_differences=%0d "
           "register_differences=%0d start_ns=%0.3f")


# ===============================================================
# Sources
# ===============================================================

def git(repository, *words):
    result = subprocess.run(["git", "-C", str(repository), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RunError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def list_lines(text):
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith(("#", "//"))]


def reference_sources(repository, commit, folder):
    try:
        git(repository, "cat-file", "-e", f"{commit}^{{commit}}")
    except RunError:
        raise RunError(f"commit {commit} is not in the history of {repository}; run from a full clone")
    paths = list_lines(git(repository, "show", f"{commit}:{FILE_LIST}"))
    files = []
    for path in paths:
        target = folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(git(repository, "show", f"{commit}:{path}"))
        files.append(target)
    return files


# A functional change made since the reference is applied to it too, so that
# the comparison shows the rest alone. Where files are named, only their
# parts of the patch are taken.
def patch_reference(repository, patch_path, names, folder):
    path = Path(patch_path) if Path(patch_path).is_absolute() else repository / patch_path
    if not path.is_file():
        raise RunError(f"patch missing: {path}")
    parts = [part for part in re.split(r"(?m)^(?=--- )", path.read_text()) if part.startswith("--- ")]
    if names:
        taken = [part for part in parts if Path(part.splitlines()[0].split()[1]).name in names]
        if len(taken) != len(names):
            raise RunError(f"{path} does not hold a part for each of {', '.join(names)}")
    else:
        taken = parts
    if not taken:
        raise RunError(f"{path} holds no file part")
    text = "".join(taken)
    (folder / f"{path.stem}.patch").write_text(text)
    result = subprocess.run(["patch", "-p1", "--forward", "-s", "-d", str(folder)], input=text,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RunError(f"the reference does not take {path}: {result.stdout.strip()} {result.stderr.strip()}")
    files = ", ".join(Path(part.splitlines()[0].split()[1]).name for part in taken)
    print(f"lockstep: reference patched with {patch_path} ({files})")


def current_sources(repository, file_list, folder):
    list_path = Path(file_list)
    if not list_path.is_absolute():
        list_path = repository / list_path
    if not list_path.is_file():
        raise RunError(f"file list missing: {list_path}")
    files = []
    for path in list_lines(list_path.read_text()):
        source = Path(path) if Path(path).is_absolute() else repository / path
        if not source.is_file():
            raise RunError(f"RTL file missing: {source}")
        target = folder / "rtl" / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(source.read_text())
        files.append(target)
    return files


# ===============================================================
# Bad copy
# ===============================================================

# FILE:SIGNAL names one enable, such as config_bridge.sv:response_load.
def take_out_reset(files, choice):
    file_name, _, signal_name = choice.partition(":")
    matches = [path for path in files if path.name == file_name]
    if len(matches) != 1 or not signal_name:
        raise RunError(f"--bad-enable {choice}: give FILE:SIGNAL of one RTL file")
    path = matches[0]
    pattern = re.compile(r"^(\s*assign\s+" + re.escape(signal_name) + r"(\[[^\]]*\])?\s*=\s*)~rst_\w+\s*\|\s*")
    lines = path.read_text().splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        raise RunError(f"--bad-enable {choice}: {len(found)} enables with a reset term, expected 1")
    number = found[0]
    before = lines[number].strip()
    lines[number] = pattern.sub(lambda match: match.group(1), lines[number])
    path.write_text("".join(lines))
    return f"{file_name}:{number + 1}: '{before}' becomes '{lines[number].strip()}'"


# ===============================================================
# Module names and ports
# ===============================================================

def rename_modules(files, suffix, folder):
    texts = {path: path.read_text() for path in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if TOP not in names:
        raise RunError(f"no module {TOP} in {files[0].parent}")

    def declaration(match):
        return match.group(1) + match.group(2) + suffix

    def instance(match):
        if match.group(2) not in names:
            return match.group(0)
        return match.group(1) + match.group(2) + suffix

    renamed = []
    folder.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        text = re.sub(r"^(\s*module\s+)(\w+)", declaration, text, flags=re.M)
        text = re.sub(r"^(\s*endmodule\s*:\s*)(\w+)", declaration, text, flags=re.M)
        text = re.sub(r"^(\s*)(\w+)(?=\s*(#|[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)?\())", instance, text, flags=re.M)
        target = folder / path.name
        target.write_text(text)
        renamed.append(target)
    return renamed


def top_header(files):
    for path in files:
        text = path.read_text()
        match = re.search(r"^\s*module\s+" + TOP + r"\s*(#\s*\((.*?)\))?\s*\((.*?)\);", text, re.M | re.S)
        if match:
            break
    else:
        raise RunError(f"no module {TOP} found")
    parameters = re.findall(r"parameter\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,\n]+)", match.group(2) or "")
    ports = []
    for line in match.group(3).splitlines():
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        if not line:
            continue
        port = re.fullmatch(r"(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", line)
        if not port:
            raise RunError(f"{path}: port line not read: {line}")
        ports.append((port.group(1), port.group(2) or "", port.group(3)))
    return [(name, value.strip()) for name, value in parameters], ports


# ===============================================================
# Registers
# ===============================================================

def elaborate(files, folder):
    template = os.environ.get("LOCKSTEP_REGISTERS")
    if not template:
        raise RunError("LOCKSTEP_REGISTERS is not set: it is the elaboration command template (see tools/)")
    folder.mkdir(parents=True, exist_ok=True)
    json_path = folder / "design.json"
    try:
        command = template.format(top=TOP, netlist=shlex.quote(str(folder / "design.v")),
                                  json=shlex.quote(str(json_path)),
                                  files=" ".join(shlex.quote(str(path)) for path in files))
    except (KeyError, IndexError) as error:
        raise RunError(f"LOCKSTEP_REGISTERS has an unknown field {error}")
    with open(folder / "elaborate.log", "w") as log:
        result = subprocess.run(command, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not json_path.is_file():
        raise RunError(f"elaboration failed with exit code {result.returncode} (log {folder / 'elaborate.log'})")
    modules = json.loads(json_path.read_text())["modules"]
    if TOP not in modules:
        raise RunError(f"{json_path}: no module {TOP}")
    return modules[TOP]


# A register is named by the signal that its own module assigns with <=.
# Other names of the same bits (ports, wires of a parent) are aliases.
def module_map(files):
    texts = {}
    for path in files:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", path.read_text(), re.M | re.S):
            texts[name] = body
    alternatives = "|".join(sorted(texts, key=len, reverse=True))
    instance = re.compile(r"^\s*(" + alternatives + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(",
                          re.M | re.S)
    children = {name: dict((child, module) for module, child in instance.findall(body)) for name, body in texts.items()}
    return texts, children


def owner(name, texts, children):
    module = TOP
    parts = name.split(".")
    for part in parts[:-1]:
        child = children.get(module, {}).get(re.sub(r"\[\d+\]$", "", part))
        if child:
            module = child
    leaf = re.sub(r"(\[\d+\])+$", "", parts[-1])
    assigned = re.search(r"^\s*" + re.escape(leaf) + r"\s*(\[[^\]]*\]\s*)*<=", texts.get(module, ""), re.M)
    return bool(assigned)


def registers(design, files):
    flop_bits = set()
    others = []
    for cell_name, cell in design["cells"].items():
        if FLOP.match(cell["type"]):
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif cell["type"].startswith("$mem"):
            others.append(cell_name)
    if others:
        raise RunError(f"memories in the elaborated design are not compared: {', '.join(others[:5])}")

    candidates = {}
    for name, net in design["netnames"].items():
        bits = tuple(net["bits"])
        if TEMPORARY.match(name) or not bits or not all(bit in flop_bits for bit in bits):
            continue
        candidates[name] = bits

    texts, children = module_map(files)
    ranked = sorted(candidates, key=lambda name: (not owner(name, texts, children), -name.count("."), name))
    chosen = {}
    covered = set()
    for name in ranked:
        if HIERARCHICAL.match(name) and not set(candidates[name]) <= covered:
            chosen[name] = candidates[name]
            covered.update(candidates[name])
    return chosen, candidates, flop_bits - covered


def match_registers(reference, current):
    current_chosen, current_all, current_open = current
    reference_chosen, reference_all, reference_open = reference
    compared = {}
    left_out = []
    for name, bits in current_chosen.items():
        if name not in reference_all:
            left_out.append((name, len(bits), "current", "no register of this name in the reference"))
        elif len(reference_all[name]) != len(bits):
            left_out.append((name, len(bits), "current", f"{len(reference_all[name])} bits in the reference"))
        else:
            compared[name] = len(bits)
    reference_covered = set()
    for name in compared:
        reference_covered.update(reference_all[name])
    for name, bits in reference_chosen.items():
        if not set(bits) <= reference_covered:
            left_out.append((name, len(bits), "reference", "no register of this name in the current RTL"))
    for side, open_bits in (("current", current_open), ("reference", reference_open)):
        if open_bits:
            left_out.append((f"{len(open_bits)} flop bits", len(open_bits), side, "no hierarchical name"))
    return compared, left_out


# ===============================================================
# Wrapper
# ===============================================================

def wrapper_text(parameters, ports, compared):
    lines = [
        "// ---------------------------------------------------------------",
        f"// {TOP}.sv : written by scripts/lockstep_sim.py, do not edit",
        "// ---------------------------------------------------------------",
        "`timescale 1ns/1ps",
        "",
    ]
    if parameters:
        lines.append(f"module {TOP} #(")
        lines.append(",\n".join(f"    parameter int {name} = {value}" for name, value in parameters))
        lines.append(") (")
    else:
        lines.append(f"module {TOP} (")
    lines.append(",\n".join("    " + " ".join(filter(None, [direction, "logic", width, name]))
                            for direction, width, name in ports))
    lines += [");", ""]

    overrides = ", ".join(f".{name}({name})" for name, _ in parameters)
    overrides = f" #({overrides})" if overrides else ""
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    for width, name in outputs:
        lines.append("    " + " ".join(filter(None, ["logic", width, f"reference_{name};"])))
    lines += ["", f"    {TOP}_current{overrides} {SCOPES['current']} ("]
    lines.append(",\n".join(f"        .{name}({name})" for _, _, name in ports))
    lines += ["    );", "", f"    {TOP}_reference{overrides} {SCOPES['reference']} ("]
    lines.append(",\n".join(f"        .{name}({'reference_' if direction == 'output' else ''}{name})"
                            for direction, _, name in ports))
    lines += ["    );", ""]

    lines += [
        "    // ============================================================",
        "    // Comparison",
        "    // ============================================================",
        "",
        f"    localparam int REPORTED = {REPORTED};",
        "",
        "    longint unsigned events = 0;",
        "    longint unsigned releases = 0;",
        "    longint unsigned port_differences = 0;",
        "    longint unsigned register_differences = 0;",
        "    logic comparing = 1'b0;",
        "    realtime start_time = 0;",
        "",
        "    int unsigned printed = 0;",
        "    bit seen [string];",
        "    bit seen_known [string];",
        "",
        "    function automatic bit unknown_digit(input string value);",
        "        foreach (value[index])",
        "            if (value[index] inside {\"x\", \"X\", \"z\", \"Z\"}) return 1'b1;",
        "        return 1'b0;",
        "    endfunction",
        "",
        "    // Each name is shown at its first difference, and again at its",
        "    // first difference between two known values.",
        "    function automatic void differ(input string kind, input string name, input string current_value,",
        "                                   input string reference_value);",
        "        bit known;",
        "        if (kind == \"port\") port_differences++;",
        "        else register_differences++;",
        "        known = !unknown_digit(current_value) && !unknown_digit(reference_value);",
        "        if (seen.exists(name) && (!known || seen_known.exists(name))) return;",
        "        seen[name] = 1'b1;",
        "        if (known) seen_known[name] = 1'b1;",
        "        if (printed++ < REPORTED)",
        "            $display(\"LOCKSTEP DIFFERENCE at %0.3f ns: %s %s current %s reference %s\", $realtime, kind, name,",
        "                     current_value, reference_value);",
        "    endfunction",
        "",
        "    // Compare from the first release of every reset port. Until then",
        "    // the registers of both designs may still hold X.",
        "    initial begin",
        "        wait (" + " && ".join(f"{name} === 1'b0" for name in RESETS) + ");",
        "        wait (" + " && ".join(f"{name} === 1'b1" for name in RESETS) + ");",
        "        start_time = $realtime;",
        "        comparing = 1'b1;",
        "    end",
        "",
        "    // Sampled values are those ahead of the edge, so an update of",
        "    // either design in the same time step cannot race the comparison.",
        "    always @(" + " or ".join(CLOCKS) + ") begin",
        "        if (comparing) begin",
        "            events++;",
        "            compare();",
        "        end",
        "    end",
        "",
        "    // Releases of the synchronized clk_mem reset. Every clock gate sits",
        "    // on clk_mem, and the edge of each release is compared like any other.",
        f"    always @(posedge {SCOPES['current']}.{RELEASE}) begin",
        "        if (comparing) releases++;",
        "    end",
        "",
        "    task automatic compare();",
    ]
    for width, name in outputs:
        current = f"$sampled({name})"
        reference = f"$sampled(reference_{name})"
        lines.append(f"        if ({current} !== {reference}) differ(\"port\", \"{name}\", "
                     f"$sformatf(\"%h\", {current}), $sformatf(\"%h\", {reference}));")
    for name in sorted(compared):
        current = f"$sampled({SCOPES['current']}.{name})"
        reference = f"$sampled({SCOPES['reference']}.{name})"
        lines.append(f"        if ({current} !== {reference}) differ(\"register\", \"{name}\", "
                     f"$sformatf(\"%h\", {current}), $sformatf(\"%h\", {reference}));")
    lines += [
        "    endtask",
        "",
        "    final begin",
        f"        $display(\"{SUMMARY}\",",
        f"                 events, releases, {len(outputs)}, {len(compared)}, port_differences, register_differences,",
        "                 start_time);",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ===============================================================
# Runs
# ===============================================================

class Run:
    def __init__(self, test, seed, folder):
        self.test = test
        self.seed = seed
        self.label = f"{test} seed {seed}"
        self.folder = folder
        self.log_path = folder / "sim.log"
        self.process = None
        self.started = 0.0
        self.seconds = 0.0
        self.exit = None
        self.problems = []
        self.differences = []
        self.summary = {}
        self.bench = "none"

    def count(self, key):
        return int(self.summary.get(key, 0))


def simulator_command(setup, run):
    template = os.environ.get("LOCKSTEP_SIM")
    if not template:
        raise RunError("LOCKSTEP_SIM is not set: it is the simulator command template (see tools/)")
    try:
        return template.format(files=shlex.quote(str(setup.files)), top=setup.top, seed=run.seed,
                               plusargs=shlex.quote(f"+test={run.test}"))
    except (KeyError, IndexError) as error:
        raise RunError(f"LOCKSTEP_SIM has an unknown field {error}")


def start(setup, run):
    run.folder.mkdir(parents=True, exist_ok=True)
    # The bench reads its vectors from tests/cases, relative to where it runs.
    cases = run.folder / "tests" / "cases"
    if not cases.is_symlink():
        cases.parent.mkdir(exist_ok=True)
        cases.symlink_to(setup.cases)
    command = simulator_command(setup, run)
    (run.folder / "command.txt").write_text(command + "\n")
    run.started = time.monotonic()
    with open(run.log_path, "w") as log:
        run.process = subprocess.Popen(command, shell=True, cwd=run.folder, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)


def judge(setup, run):
    text = run.log_path.read_text(errors="replace") if run.log_path.is_file() else ""
    run.differences = re.findall(r"^LOCKSTEP DIFFERENCE .*$", text, re.M)
    summary = re.search(r"^LOCKSTEP SUMMARY (.*)$", text, re.M)
    if run.exit != 0:
        run.problems.append(f"simulator exit code {run.exit}")
    if not summary:
        run.problems.append("no LOCKSTEP SUMMARY line")
    else:
        run.summary = dict(field.split("=", 1) for field in summary.group(1).split())
        if run.count("registers") != setup.registers or run.count("ports") != setup.ports:
            run.problems.append("the summary counts other registers or ports than the wrapper holds")
        if run.count("events") == 0:
            run.problems.append("no clock edge was compared")
    if re.search(r"^BENCH PASS$", text, re.M):
        run.bench = "pass"
    elif re.search(r"^BENCH FAIL", text, re.M):
        run.bench = "fail"
    else:
        run.problems.append("no bench verdict")


def run_all(setup, runs, jobs, timeout):
    waiting = list(runs)
    active = []
    try:
        while waiting or active:
            while waiting and len(active) < jobs:
                run = waiting.pop(0)
                start(setup, run)
                active.append(run)
            time.sleep(0.5)
            for run in list(active):
                run.seconds = time.monotonic() - run.started
                if run.process.poll() is None:
                    if run.seconds <= timeout:
                        continue
                    os.killpg(run.process.pid, signal.SIGTERM)
                    run.process.wait()
                    run.problems.append(f"stopped after {timeout} s")
                run.exit = run.process.returncode
                active.remove(run)
                yield run
    finally:
        for run in active:
            if run.process.poll() is None:
                os.killpg(run.process.pid, signal.SIGTERM)
                run.process.wait()


# ===============================================================
# Main
# ===============================================================

class Setup:
    pass


def prepare(arguments, work):
    setup = Setup()
    repository = Path(arguments.repository).resolve()
    design = json.loads((repository / "design.json").read_text())
    bench = design["bench"]
    setup.top = bench["top"]
    setup.cases = repository / "tests" / "cases"
    tests = [word.split("=", 1)[1] for word in bench["plusargs"] if word.startswith("+test=")]
    if len(tests) != len(bench["plusargs"]) or not tests:
        raise RunError("design.json: every bench run must be one +test= plusarg")
    if arguments.test:
        unknown = set(arguments.test) - set(tests)
        if unknown:
            raise RunError(f"no bench run named {', '.join(sorted(unknown))}")
        tests = [test for test in tests if test in arguments.test]
    setup.tests = tests

    # Sources
    sources = {
        "reference": reference_sources(repository, arguments.reference, work / "reference"),
        "current": current_sources(repository, arguments.current, work / "current"),
    }
    head = git(repository, "rev-parse", "--short", "HEAD").strip()
    changed = len(list_lines(git(repository, "status", "--porcelain", "--", "rtl")))
    print(f"lockstep: reference is {FILE_LIST} at {arguments.reference}, {len(sources['reference'])} files")
    for entry in arguments.reference_patch:
        patch_path, _, listed = entry.partition("=")
        names = [name for name in listed.split(",") if name] or arguments.reference_patch_file
        patch_reference(repository, patch_path, names, work / "reference")
    print(f"lockstep: current is {arguments.current} in the work tree at {head}, {len(sources['current'])} files, "
          f"{changed} of rtl/ changed since {head}")
    if arguments.bad_enable:
        print(f"lockstep: bad copy, {take_out_reset(sources['current'], arguments.bad_enable)}")

    headers = {side: top_header(files) for side, files in sources.items()}
    if headers["reference"] != headers["current"]:
        raise RunError(f"the parameters or ports of {TOP} differ between the two RTL versions")
    parameters, ports = headers["current"]

    # Registers
    found = {side: registers(elaborate(files, work / "registers" / side), files) for side, files in sources.items()}
    compared, left_out = match_registers(found["reference"], found["current"])
    if not compared:
        raise RunError("no register has the same name in both designs")
    setup.registers = len(compared)
    setup.ports = sum(1 for direction, _, _ in ports if direction == "output")
    lines = [f"{'register':56} {'bits':>5}"]
    lines += [f"{name:56} {width:>5}" for name, width in sorted(compared.items())]
    lines += ["", f"{'left out':56} {'bits':>5}  {'design':9}  reason"]
    lines += [f"{name:56} {width:>5}  {side:9}  {reason}" for name, width, side, reason in left_out]
    (work / "registers.txt").write_text("\n".join(lines) + "\n")
    print(f"lockstep: {len(compared)} registers of {sum(compared.values())} bits and {setup.ports} output ports "
          f"compared, {len(left_out)} names left out (list in {work / 'registers.txt'})")
    for name, width, side, reason in left_out:
        print(f"lockstep: left out {name} ({width} bits, {side}): {reason}")

    # Wrapper and file list
    renamed = []
    for side, files in sources.items():
        renamed += rename_modules(files, f"_{side}", work / "renamed" / side)
    wrapper = work / f"{TOP}.sv"
    wrapper.write_text(wrapper_text(parameters, ports, compared))
    files = ["+define+FUNCTIONAL"] + [str(path) for path in kit_files()] + [str(path) for path in renamed]
    files += [str(wrapper)] + [str(repository / path) for path in bench["files"]]
    setup.files = work / "files.f"
    setup.files.write_text("\n".join(files) + "\n")
    return setup


def main():
    parser = argparse.ArgumentParser(description="Lock-step simulation of the current RTL against an earlier release.")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--repository", default=str(REPOSITORY), help="full clone that holds the reference commit")
    parser.add_argument("--reference", default=REFERENCE_COMMIT, help="commit of the reference RTL")
    parser.add_argument("--current", default=FILE_LIST, help="file list of the current RTL")
    parser.add_argument("--seed", type=int, action="append", help="bench seed, repeatable (1 when absent)")
    parser.add_argument("--test", action="append", help="bench run, repeatable (all of design.json when absent)")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one simulation")
    parser.add_argument("--reference-patch", action="append", default=[], metavar="PATCH[=NAME,...]",
                        help="patch to apply to the reference, repeatable, in order; with =NAME,... only the parts "
                             "for those files")
    parser.add_argument("--reference-patch-file", action="append", metavar="NAME",
                        help="file whose part is taken from each --reference-patch that names none, repeatable")
    parser.add_argument("--bad-enable", metavar="FILE:SIGNAL",
                        help="take the reset term out of this clock gate enable in a copy of the current RTL")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    try:
        setup = prepare(arguments, work)
        runs = [Run(test, seed, work / "runs" / f"{test}_s{seed}")
                for seed in (arguments.seed or [1]) for test in setup.tests]
        print(f"lockstep: {len(runs)} runs, {arguments.jobs} at a time")
        print(f"{'run':22} {'seconds':>7} {'edges':>7} {'releases':>8} {'ports':>5} {'registers':>9}  bench")
        sys.stdout.flush()
        for run in run_all(setup, runs, arguments.jobs, arguments.timeout):
            judge(setup, run)
            print(f"{run.label:22} {run.seconds:7.1f} {run.summary.get('events', '-'):>7} "
                  f"{run.summary.get('releases', '-'):>8} {run.summary.get('port_differences', '-'):>5} "
                  f"{run.summary.get('register_differences', '-'):>9}  {run.bench}")
            for line in run.differences[:5]:
                print(f"    {line}")
            for problem in run.problems:
                print(f"    error: {problem} (log {run.log_path})")
            sys.stdout.flush()
    except RunError as error:
        print(f"lockstep: error: {error}")
        print("lockstep: FAIL, not run")
        return 2

    unjudged = [run for run in runs if run.problems]
    differing = [run for run in runs
                 if run.count("port_differences") + run.count("register_differences") > 0 or run.bench == "fail"]
    print(f"lockstep: {len(runs)} runs in {time.monotonic() - began:.0f} s, {len(differing)} with a difference "
          f"or a failed bench, {len(unjudged)} not judged")
    if unjudged:
        print("lockstep: FAIL, not every run could be judged")
        return 2
    if differing:
        print("lockstep: FAIL")
        return 1
    print("lockstep: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
