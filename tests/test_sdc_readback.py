# ---------------------------------------------------------------
# test_sdc_readback.py : hand-off SDC judge on small made-up sessions
# ---------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "sdc_readback"
HANDOFF = ["/opt/kit/lib/cells_slow.lib", "build/final/ogallala_pbm.v", "build/final/ogallala_pbm.spef"]


def run_judge(folder):
    command = [sys.executable, str(ROOT / "scripts" / "sdc_readback.py"), str(folder), "--modes", "high_rate"]
    for path in HANDOFF:
        command += ["--handoff", path]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def case_with(tmp_path, form, name, old, new):
    """The good sessions with one text replaced in one file."""
    folder = tmp_path / "sdc"
    shutil.copytree(CASES, folder)
    if form is not None:
        path = folder / "high_rate" / form / name
        text = path.read_text()
        assert old in text
        path.write_text(text.replace(old, new))
    return folder


def test_clean_sessions_pass(tmp_path):
    result = run_judge(case_with(tmp_path, None, None, None, None))
    assert result.returncode == 0, result.stdout
    assert "sdc_readback: pass, 1 modes, 0 failures" in result.stdout


@pytest.mark.parametrize("form, name, old, new, message", [
    ("delivered", "files.txt", '"/root/.openroad", O_RDONLY) = -1 ENOENT', '"/opt/signoff/sdc.tcl", O_RDONLY) = 4',
     "read /opt/signoff/sdc.tcl, which is not in the hand-off"),
    ("delivered", "sdc_readback.log", "[WARNING TST-0001] made-up warning on clk_cfg", "[WARNING TST-0002] made-up warning",
     "gave a message that the source does not: [WARNING TST-0002]"),
    ("delivered", "sdc_readback.log", "sdc_readback: read ", "sdc_readback: stopped ",
     "the session did not finish reading the SDC"),
    ("delivered", "readback.txt", "unconstrained unloaded_input s_axil_awaddr[0]", "unconstrained endpoint mod0_data[0]",
     "1 unconstrained endpoints, first mod0_data[0]"),
    ("delivered", "readback.txt", "setup_slack_ns 0.7705", "setup_slack_ns 0.7625",
     "setup_slack_ns 0.7625 against the source's 0.7705 (-8.0 ps)"),
    ("source", "readback.txt", "hold_slack_ns 0.3219", "hold_slack_ns 0.3319",
     "hold_slack_ns 0.3219 against the source's 0.3319 (-10.0 ps)"),
    ("delivered", "readback.txt", "clock clk_mem 8.0000 propagated", "clock clk_mem 8.0000 ideal",
     "clocks [('clk_mem', 8.0, 'ideal')] differ"),
    ("delivered", "readback.txt", "setup_tns_ns 0.0000", "setup_tns 0.0000",
     "unparsed line: setup_tns 0.0000"),
])
def test_bad_session_fails(tmp_path, form, name, old, new, message):
    result = run_judge(case_with(tmp_path, form, name, old, new))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout


def test_sourced_file_fails(tmp_path):
    folder = case_with(tmp_path, None, None, None, None)
    sdc = tmp_path / "sourcing.sdc"
    sdc.write_text((CASES / "handoff.sdc").read_text() + "source /opt/signoff/sdc.tcl\n")
    report = folder / "high_rate" / "delivered" / "readback.txt"
    report.write_text(report.read_text().replace("tests/cases/sdc_readback/handoff.sdc", str(sdc)))
    result = run_judge(folder)
    assert result.returncode == 1, result.stdout
    assert "a file or path is named in" in result.stdout and "source /opt/signoff/sdc.tcl" in result.stdout
