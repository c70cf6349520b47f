#!/usr/bin/env python3
# ---------------------------------------------------------------
# bench_run.py : runs of the top-level testbench, judged
# ---------------------------------------------------------------
"""Run named runs of the top-level testbench on an RTL file list and judge them.

A run passes when its last line is BENCH PASS and no line reports a failure.
A failing run prints its failure lines, so that a planted fault can be matched
by its message. The simulator command template is that of the directed
benches (DIRECTED_SIM, else SWITCH_SIM).
"""

import argparse
import pathlib
import subprocess
import sys
import time

from directed_sim import ROOT, RunError, kit_files, rtl_files, simulator_command

BENCH_TOP   = "ogallala_pbm_tb"
BENCH_FILES = [ROOT / "tb" / "ogallala_pbm_tb_pkg.sv", ROOT / "tb" / "ogallala_pbm_tb.sv"]
FAILURE     = ("BENCH FAIL", "ERROR", "Error", "%Error", "FATAL", "Assertion failed")


def judge(lines, exit_code):
    failures = [line for line in lines if any(word in line for word in FAILURE)]
    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if failures:
        return "FAIL", failures
    if exit_code != 0:
        return "FAIL", [f"simulator exit code {exit_code}"]
    if not last.endswith("BENCH PASS"):
        return "FAIL", [f"no BENCH PASS at the end (last line: {last or 'none'})"]
    return "PASS", []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "files.f"), help="RTL file list (default rtl/files.f)")
    parser.add_argument("--run", action="append", required=True, help="run name (the bench's +test); repeatable")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed")
    parser.add_argument("--out", default=str(ROOT / "build" / "bench_run"), help="folder of the runs")
    parser.add_argument("--timeout", type=int, default=600, help="wall-clock limit of each run in seconds")
    args = parser.parse_args()

    base = pathlib.Path(args.out).resolve()
    try:
        design_files = rtl_files(args.rtl)
        for path in BENCH_FILES:
            if not path.is_file():
                raise RunError(f"bench file missing: {path}")
        entries = [str(path) for path in kit_files() + design_files + BENCH_FILES]
    except RunError as error:
        print(f"bench_run: FAIL: {error}")
        return 2

    failed = 0
    for name in args.run:
        folder = base / name
        folder.mkdir(parents=True, exist_ok=True)
        defines_path = folder / "defines.vh"
        defines_path.write_text("`define FUNCTIONAL\n")
        files_path = folder / "files.f"
        files_path.write_text("".join(f"{entry}\n" for entry in [str(defines_path)] + entries))

        # The bench reads its vectors from tests/cases below the folder it runs in
        cases = folder / "tests"
        if cases.is_symlink() or cases.exists():
            cases.unlink()
        cases.symlink_to(ROOT / "tests")

        try:
            command = simulator_command(files_path, BENCH_TOP, args.seed, [f"+test={name}"])
        except RunError as error:
            print(f"bench_run: FAIL: {error}")
            return 2
        log_path = folder / "sim.log"
        started = time.time()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
            exit_code = result.returncode
        except subprocess.TimeoutExpired:
            exit_code = None
        lines = log_path.read_text(errors="replace").splitlines()
        if exit_code is None:
            verdict, reasons = "FAIL", [f"time-out after {args.timeout} s"]
        else:
            verdict, reasons = judge(lines, exit_code)
        seconds = time.time() - started
        print(f"bench_run: {name}: {verdict} ({seconds:.0f} s, log {log_path})")
        for reason in reasons[:20]:
            print(f"bench_run: {name}:   {reason.strip()}")
        failed += verdict != "PASS"

    print(f"bench_run: {len(args.run) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
