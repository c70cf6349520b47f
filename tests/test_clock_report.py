# ---------------------------------------------------------------
# test_clock_report.py : clock report on small made-up arrival tables
# ---------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock_report"


def run_report(folder, *options):
    command = [sys.executable, str(ROOT / "scripts" / "clock_report.py"), str(folder), *options]
    return subprocess.run(command, capture_output=True, text=True)


def case_with(tmp_path, mode, corner, table):
    """The good tables with one of them replaced, or removed when table is None."""
    folder = tmp_path / "clock"
    shutil.copytree(CASES / "good", folder)
    target = folder / mode / corner / "arrivals.tsv"
    if table is None:
        target.unlink()
    else:
        shutil.copyfile(CASES / table, target)
    return folder


def test_good_tables_pass():
    result = run_report(CASES / "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("CLOCKS PASS")
    assert "low_rate    fast   b       clk_lr       2   0.651        0.694   0.042" in result.stdout
    assert "scan_shift  slow   clk_scan       7   2.479   2.868   0.389  ogallala_pbm_slow.spef" in result.stdout


@pytest.mark.parametrize("mode, corner, table, messages", [
    ("scan_shift", "slow", "scan_shift_slow_late_carrier.tsv",
     ["MISS scan_shift slow clk_scan: insertion 3.095 ns", "MISS scan_shift slow clk_scan: skew 0.616 ns"]),
    ("high_rate", "slow", "high_rate_slow_clk_mem_skew.tsv", ["MISS high_rate slow clk_mem: skew 0.608 ns"]),
    ("high_rate", "slow", "high_rate_slow_bridge_apart.tsv",
     ["MISS high_rate slow: clk_cfg and clk_mem 0.357 ns apart at the bridge"]),
    ("high_rate", "fast", "high_rate_fast_unclocked.tsv",
     ["MISS high_rate fast: 1 clock pins reached by no clock, such as u_registers.irq_pending$_DFF_PN0_/CLK"]),
])
def test_limit_miss_fails(tmp_path, mode, corner, table, messages):
    result = run_report(case_with(tmp_path, mode, corner, table))
    assert result.returncode == 1, result.stdout + result.stderr
    for message in messages:
        assert message in result.stdout, result.stdout
    assert result.stdout.rstrip().endswith("CLOCKS FAIL")


@pytest.mark.parametrize("mode, corner, table, message", [
    ("low_rate", "fast", None, "low_rate/fast/arrivals.tsv: missing"),
    ("high_rate", "slow", "high_rate_slow_nominal_rc.tsv",
     "ogallala_pbm.spef has a capacitance unit of 1 pF, and sign-off's slow corner reads 1.12"),
    ("high_rate", "fast", "high_rate_fast_other_corner.tsv", "a row of corner slow in the fast table"),
    ("low_rate", "fast", "low_rate_fast_garbled.tsv", "arrivals.tsv:7: 4 fields, expected 6"),
    ("low_rate", "slow", "low_rate_slow_no_carrier_b.tsv", "low_rate slow: no sinks of carrier b on clk_lr"),
    ("scan_shift", "fast", "scan_shift_fast_placement.tsv", "timed on placement estimates, not on extracted parasitics"),
])
def test_unreadable_input_fails(tmp_path, mode, corner, table, message):
    result = run_report(case_with(tmp_path, mode, corner, table))
    assert result.returncode == 2, result.stdout + result.stderr
    assert message in result.stderr, result.stderr


def test_estimates_pass_only_when_asked(tmp_path):
    folder = case_with(tmp_path, "scan_shift", "fast", "scan_shift_fast_placement.tsv")
    result = run_report(folder, "--estimates")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("CLOCKS PASS (placement estimates)")
