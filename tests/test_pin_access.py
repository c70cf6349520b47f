# ---------------------------------------------------------------
# test_pin_access.py : chip-level pin access trial and its judge
# ---------------------------------------------------------------

import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = pathlib.Path("tests") / "cases" / "pin_access"
CLEARED = CASES / "cleared.lef"
COVERED = pathlib.Path("tests") / "cases" / "lef_readback" / "good.lef"


def route(tmp_path, lef):
    """The make target: the small abstract routed in a layout session and judged."""
    command = ["make", "--no-print-directory", "pin-access", f"PIN_ACCESS_DIR={tmp_path}",
               f"PIN_ACCESS_LEF={lef}", "THREADS=1"]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def judge(tmp_path, pins=None, drc=""):
    listing = tmp_path / "pins.txt"
    listing.write_text(pins if pins is not None else (ROOT / CASES / "pins.txt").read_text())
    report = tmp_path / "route_drc.rpt"
    if drc is not None:
        report.write_text(drc)
    command = ["python3", "scripts/pin_access.py", "judge", "--lef", str(CLEARED), "--pins", str(listing),
               "--drc", str(report)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


# ===============================================================
# Routed
# ===============================================================

def test_cleared_abstract_routes(tmp_path):
    result = route(tmp_path, CLEARED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pin_access: 14 of 14 signal pins reached without a violation, 0 router violations" in result.stdout


def test_covered_abstract_fails(tmp_path):
    result = route(tmp_path, COVERED)
    assert result.returncode != 0, result.stdout
    assert "FAIL pin_access: pin cfg_irq: obstruction on Metal3 0.000 um from the pin" in result.stdout


def test_closed_pin_fails(tmp_path):
    closed = tmp_path / "closed.lef"
    made = subprocess.run(["python3", "scripts/pin_access.py", "close", "--lef", str(CLEARED), "--pin", "clk_hr",
                           "--out", str(closed)], capture_output=True, text=True, cwd=ROOT)
    assert made.returncode == 0, made.stdout + made.stderr
    result = route(tmp_path / "route", closed)
    assert result.returncode != 0, result.stdout
    assert "FAIL pin_access: pin clk_hr: obstruction on Metal3 0.000 um from the pin" in result.stdout


# ===============================================================
# Judge
# ===============================================================

def test_listing_passes(tmp_path):
    result = judge(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "14 of 14 signal pins reached without a violation, 0 router violations, 0 open nets" in result.stdout


def listing_with(old, new):
    text = (ROOT / CASES / "pins.txt").read_text()
    assert old in text
    return text.replace(old, new)


@pytest.mark.parametrize("pins, drc, message", [
    (None, (ROOT / CASES / "route_drc_short.rpt").read_text(),
     "FAIL pin_access: pin clk_hr: routed with 1 router violations, first Short on Metal3"),
    (listing_with("net clk_hr shapes 10 reached 1", "net clk_hr shapes 10 reached 0"), "",
     "FAIL pin_access: pin clk_hr: net clk_hr has 10 shapes, none on the pin"),
    (listing_with("net clk_hr shapes 10 reached 1", "net clk_hr shapes 0 reached 0"), "",
     "FAIL pin_access: pin clk_hr: net clk_hr is not routed"),
    (listing_with("reached 1 clearance 0.600", "reached 1 clearance 0.210"), "",
     "under the layer's spacing of 0.600 um"),
    (listing_with("open_nets    0", "open_nets    2"), "", "FAIL pin_access: the wiring check finds 2 open nets"),
    (listing_with("open_nets    0", "open_nets    unchecked"), "", "the wiring check did not run"),
    (listing_with("router_error none", "router_error DRT-0073"), "", "FAIL pin_access: the router stopped: DRT-0073"),
    ("\n".join(line for line in (ROOT / CASES / "pins.txt").read_text().splitlines() if " clk_hr " not in line), "",
     "FAIL pin_access: pin clk_hr: not in the route's listing"),
    (None, "violation type: Short\nreport cut short here\n", "unparsed line: report cut short here"),
    (None, None, "route_drc.rpt: No such file or directory"),
])
def test_bad_route_fails(tmp_path, pins, drc, message):
    result = judge(tmp_path, pins, drc)
    assert result.returncode != 0, result.stdout
    assert message in result.stdout, result.stdout


def test_close_refuses_an_unknown_pin(tmp_path):
    result = subprocess.run(["python3", "scripts/pin_access.py", "close", "--lef", str(CLEARED), "--pin", "no_pin",
                             "--out", str(tmp_path / "closed.lef")], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0
    assert "no signal pin no_pin" in result.stdout
