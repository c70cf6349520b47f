# ---------------------------------------------------------------
# test_route_check.py : route check on small made-up reports
# ---------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "route_check"

CLEAN = {
    "drc":          "route_drc_clean.rpt",
    "antenna":      "antenna_clean.rpt",
    "slack":        "clock_slack_met.txt",
    "connectivity": "connectivity_clean.txt",
    "pending":      "pending_without_route.txt",
}


def run_check(**changes):
    files = dict(CLEAN, **changes)
    command = [sys.executable, str(ROOT / "scripts" / "route_check.py")]
    for option, name in files.items():
        command += [f"--{option}", str(CASES / name)]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_reports_pass():
    result = run_check()
    assert result.returncode == 0, result.stdout
    assert "route_check: 4 passed, 0 failed" in result.stdout


def test_listed_setup_miss_passes():
    result = run_check(slack="clock_slack_setup_miss.txt", pending="pending_setup_listed.txt")
    assert result.returncode == 0, result.stdout
    assert "listed under route_check_setup_clk_mem" in result.stdout


@pytest.mark.parametrize("changes, message", [
    ({"drc": "route_drc_shorts.rpt"},                   "3 router violations: 2 Short on Metal3, 1 EOL on Metal2"),
    ({"drc": "route_drc_garbled.rpt"},                  "unparsed line: report cut short here"),
    ({"drc": "no_such_report.rpt"},                     "no_such_report.rpt: missing"),
    ({"antenna": "antenna_violation.rpt"},              "the antenna report is not empty"),
    ({"antenna": "no_such_report.rpt"},                 "no_such_report.rpt: missing"),
    ({"connectivity": "connectivity_unrouted.txt"},     "2 unrouted nets, such as u_bridge._0193_"),
    ({"connectivity": "connectivity_partly_routed.txt"}, "1 open or partly routed nets"),
    ({"connectivity": "connectivity_open_unchecked.txt"}, "partly routed nets were not checked"),
    ({"connectivity": "connectivity_stray_supply.txt"}, "2 supply pins on no net of their kind"),
    ({"connectivity": "connectivity_grid_split.txt"},   "supply net VSS is not in one piece"),
    ({"connectivity": "no_such_report.txt"},            "no_such_report.txt: missing"),
    ({"slack": "clock_slack_setup_miss.txt"},           "setup slack -0.200 ns on clk_mem, not listed"),
    ({"slack": "clock_slack_hold_miss.txt"},            "hold slack -0.012 ns on clk_cfg, not listed"),
    ({"slack": "clock_slack_garbled.txt"},              "unparsed line: clk_mem"),
    ({"slack": "no_such_report.txt"},                   "no_such_report.txt: missing"),
    ({"slack": "clock_slack_setup_miss.txt", "pending": "pending_setup_listed_tighter.txt"},
     "worse than the -0.150 ns listed under route_check_setup_clk_mem"),
    ({"pending": "pending_without_figure.txt"},         "row with its slack in ns was expected"),
    ({"pending": "no_such_pending"},                    "no_such_pending: missing"),
])
def test_bad_report_fails(changes, message):
    result = run_check(**changes)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout
