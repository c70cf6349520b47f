# ---------------------------------------------------------------
# test_lef_readback.py : abstract read-back on a small L block
# ---------------------------------------------------------------

import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = pathlib.Path("tests") / "cases" / "lef_readback"


def read_back(tmp_path, lef, settings="settings.tcl"):
    """The make target, which reads the abstract in a layout session and judges it."""
    command = ["make", "--no-print-directory", "lef-readback", f"READBACK_DIR={tmp_path}",
               f"READBACK_LEF={CASES / lef}", f"READBACK_DEF={CASES / 'block.def'}",
               f"READBACK_SETTINGS={CASES / settings}", "READBACK_CLOCK_Y=100", "THREADS=1"]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_good_abstract_passes(tmp_path):
    result = read_back(tmp_path, "good.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lef_readback: 5 passed, 0 failed" in result.stdout
    assert "14 signal pins on their edges" in result.stdout


def test_opening_at_a_pin_passes(tmp_path):
    result = read_back(tmp_path, "good_pin_opening.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "open only at signal pins (Metal3 2 um2)" in result.stdout


@pytest.mark.parametrize("lef, message", [
    ("bad_notch_obstruction.lef", "FAIL notch: obstruction on Metal4 reaches 1000.000 um2 into the notch"),
    ("bad_topmetal2.lef",         "FAIL topmetal2: obstruction on TopMetal2 at (0.0, 0.0, 300.0, 100.0)"),
    ("bad_box_outline.lef",       "FAIL outline: 1 OVERLAP rectangles leave the L"),
    ("bad_pin_edge.lef",          "FAIL pins: pin clk_hr (mod_clock) at (0.36, 60.10) on the west edge is not east"),
    ("bad_open_obstruction.lef",  "FAIL obstructions: Metal3 is obstructed over 44900 um2 of the L's 45000 um2"),
])
def test_bad_abstract_fails(tmp_path, lef, message):
    result = read_back(tmp_path, lef)
    assert result.returncode != 0, result.stdout
    assert message in result.stdout, result.stdout


def test_other_outline_in_settings_fails(tmp_path):
    result = read_back(tmp_path, "good.lef", settings="settings_other_outline.tcl")
    assert result.returncode != 0, result.stdout
    assert "differs from the settings' outline" in result.stdout, result.stdout


def test_unreadable_abstract_fails(tmp_path):
    broken = tmp_path / "broken.lef"
    broken.write_text((ROOT / CASES / "good.lef").read_text().replace("END ogallala_pbm", "END"))
    command = ["make", "--no-print-directory", "lef-readback", f"READBACK_DIR={tmp_path}/out",
               f"READBACK_LEF={broken}", f"READBACK_DEF={CASES / 'block.def'}", "READBACK_SETTINGS=", "READBACK_CLOCK_Y=100", "THREADS=1"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0, result.stdout
    assert "lef_readback: 5 passed" not in result.stdout
