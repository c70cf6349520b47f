# ---------------------------------------------------------------
# test_model_check.py : model judge on small made-up arc tables
# ---------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "model_check"


def run_judge(folder, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "model_check.py"), str(folder)] + list(extra)
    return subprocess.run(command, capture_output=True, text=True)


def case_with(tmp_path, form, old, new):
    """The good tables with one text replaced in one of them."""
    folder = tmp_path / "model"
    shutil.copytree(CASES, folder)
    if form is not None:
        path = folder / "high_rate" / "slow" / form / "arcs.txt"
        text = path.read_text()
        assert old in text
        path.write_text(text.replace(old, new))
    return folder


def test_matching_tables_pass(tmp_path):
    result = run_judge(case_with(tmp_path, None, None, None))
    assert result.returncode == 0, result.stdout
    assert "model_check: pass, 6 figures, 0 failed, 0 open and listed (tolerance 10 ps)" in result.stdout


@pytest.mark.parametrize("form, old, new, message", [
    ("model", "hold s_axis_tdata[0] clk_mem 1.2375", "hold s_axis_tdata[0] clk_mem 1.2575",
     "hold of s_axis_tdata[0] is 1.2575 ns in the model against 1.2375 ns routed (+20 ps)"),
    ("model", "clock_to_output_max mod0_data[0] clk_hr 2.3263", "clock_to_output_max mod0_data[0] clk_hr 2.4425",
     "clock_to_output_max of mod0_data[0] is 2.4425 ns in the model against 2.3262 ns routed (+116 ps)"),
    ("routed", "insertion_min_underated clk_hr 1.6489", "insertion_min_underated clk_hr 1.4474",
     "insertion_min of clk_hr is 1.6489 ns in the model against 1.4474 ns routed (+202 ps)"),
    ("model", "setup s_axis_tdata[0] clk_mem -0.8198\n", "",
     "the model table has no setup"),
    ("routed", "clock_to_output_min_underated mod0_data[0] clk_hr 2.3136\n", "",
     "the routed table has no clock_to_output_min or clock_to_output_min_underated of mod0_data[0]"),
    ("model", "corner slow", "corner fast",
     "the routed table is high_rate/slow, the model's high_rate/fast"),
    ("model", "insertion_max clk_hr 1.7846 u_block/clk_hr", "insertion_max clk_hr",
     "unparsed line: insertion_max clk_hr"),
])
def test_bad_table_fails(tmp_path, form, old, new, message):
    result = run_judge(case_with(tmp_path, form, old, new))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout


def test_missing_model_table_fails(tmp_path):
    folder = case_with(tmp_path, None, None, None)
    (folder / "high_rate" / "slow" / "model" / "arcs.txt").unlink()
    result = run_judge(folder)
    assert result.returncode == 1, result.stdout
    assert "No such file" in result.stdout, result.stdout


def test_empty_folder_fails(tmp_path):
    result = run_judge(tmp_path)
    assert result.returncode == 1, result.stdout
    assert "no MODE/CORNER/routed/arcs.txt" in result.stdout


def test_listed_min_insertion_is_open(tmp_path):
    folder = case_with(tmp_path, "routed", "insertion_min_underated clk_hr 1.6489", "insertion_min_underated clk_hr 1.4474")
    pending = tmp_path / "pending"
    pending.write_text("model_insertion     the model writer leaves the SRAM clock pins out\n")
    result = run_judge(folder, "--pending", str(pending))
    assert result.returncode == 0, result.stdout
    assert "OPEN " in result.stdout and "model_check: open" in result.stdout


def test_stale_pending_row_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("model_insertion     the model writer leaves the SRAM clock pins out\n")
    result = run_judge(case_with(tmp_path, None, None, None), "--pending", str(pending))
    assert result.returncode == 1
    assert "nothing under it fails" in result.stdout
