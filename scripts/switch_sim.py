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


def write_carrier_nets(path, nets):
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

    @property
    def log_path(self):
        return self.folder / "sim.log"

    @property
    def checks_path(self):
        return self.folder / "timing_checks.tsv"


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
    nets_path = out_dir / "carrier_nets.sv"
    write_carrier_nets(nets_path, nets)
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
    args = parser.parse_args()

    if args.sdf and not args.netlist:
        parser.error("--sdf needs --netlist")
    if len({corner for corner, _ in args.sdf}) != len(args.sdf):
        parser.error("a corner is named twice")
    seeds = args.seed or [1]

    name = "rtl" if args.rtl else pathlib.Path(args.netlist).parent.name
    if args.cut_interlock:
        name += "_cut"
    if args.changeover_ns is not None:
        name += "_late"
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
