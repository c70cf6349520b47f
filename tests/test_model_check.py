# ---------------------------------------------------------------
# test_model_check.py : model judge on small made-up arc tables
# ---------------------------------------------------------------

import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "model_check"
MODEL_LIB = CASES / "high_rate" / "slow" / "model" / "model.lib"


def run_judge(folder, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "model_check.py"), str(folder)] + list(extra)
    return subprocess.run(command, capture_output=True, text=True)


def case_with(tmp_path, file, old, new):
    """The good case with one text replaced in one of its files."""
    folder = tmp_path / "model"
    shutil.copytree(CASES, folder)
    if file is not None:
        path = folder / "high_rate" / "slow" / file
        text = path.read_text()
        assert old in text
        path.write_text(text.replace(old, new))
    return folder


# ===============================================================
# Judge
# ===============================================================

def test_matching_tables_pass(tmp_path):
    result = run_judge(case_with(tmp_path, None, None, None))
    assert result.returncode == 0, result.stdout
    assert ("high_rate/slow: 18 arcs compared, largest difference +3.5 ps at insertion_max clk_lr rise, "
            "0 failed, 1 not carried by the model, 1 ports untimed in both forms") in result.stdout
    assert "model_check: pass, 18 arcs compared, 0 failed" in result.stdout


def test_uncarried_arc_is_named_and_not_passed(tmp_path):
    out = tmp_path / "table.txt"
    result = run_judge(case_with(tmp_path, None, None, None), "--out", str(out))
    assert "NOT CARRIED high_rate/slow: setup rst_mem_n clk_mem rise 2.7464 ns routed" in result.stdout
    row = [line for line in out.read_text().splitlines() if line.split()[1:3] == ["setup", "rst_mem_n"]]
    assert len(row) == 1 and "not carried" in row[0] and " ok " not in row[0]


def test_every_arc_is_in_the_table(tmp_path):
    out = tmp_path / "table.txt"
    run_judge(case_with(tmp_path, None, None, None), "--out", str(out))
    statuses = [line.split()[8] for line in out.read_text().splitlines() if line.startswith("high_rate/slow  ")]
    assert statuses.count("ok") == 18 and statuses.count("untimed") == 1 and statuses.count("read") == 1
    assert len(statuses) == 21


@pytest.mark.parametrize("file, old, new, message", [
    ("model/arcs.txt", "hold s_axis_tdata[17] clk_mem rise -0.15300", "hold s_axis_tdata[17] clk_mem rise -0.13300",
     "hold s_axis_tdata[17] clk_mem rise is -0.1330 ns in the model against -0.1532 ns routed (+20.2 ps)"),
    ("model/arcs.txt", "clock_to_output_max s_axis_tready clk_mem rise 3.12100",
     "clock_to_output_max s_axis_tready clk_mem rise 3.17100",
     "clock_to_output_max s_axis_tready clk_mem rise is 3.1710 ns in the model against 3.1204 ns routed (+50.6 ps)"),
    ("routed/arcs.txt", "insertion_min clk_hr rise 1.44898", "insertion_min clk_hr rise 1.40000",
     "insertion_min clk_hr rise is 1.4520 ns in the model against 1.4000 ns routed (+52.0 ps)"),
    ("model/arcs.txt", "setup s_axis_tdata[17] clk_mem fall 0.43100 setup u_block/s_axis_tdata[17]\n", "",
     "setup s_axis_tdata[17] clk_mem fall is timed in the routed block (0.4305 ns, setup at "
     "u_ingest.beat_data[17]$_DFF_PN0_/D) but the model has no arc for it"),
    ("routed/arcs.txt", "clock_to_output_min mod0_data[0] clk_hr fall 2.31250 g_stream[0].u_output.port_data[0]$_DFF_PN0_/Q\n",
     "", "clock_to_output_min mod0_data[0] clk_hr fall is in the model (2.3120 ns) but the routed block times no such path"),
    ("model/arcs.txt", "corner slow", "corner fast",
     "the routed table is high_rate/slow, the model's high_rate/fast"),
    ("model/arcs.txt", "port output mod0_data[0]\n", "",
     "port mod0_data[0] is only in the routed block"),
    ("model/arcs.txt", "insertion_max clk_hr rise 2.00600 u_block/clk_hr", "insertion_max clk_hr rise 2.00600",
     "unparsed line: insertion_max clk_hr rise 2.00600"),
    ("routed/arcs.txt", "end 19 arcs in 3.1 s\n", "",
     "no end line, the session stopped early"),
    ("model/arcs.txt", "liberty model.lib", "liberty missing.lib",
     "No such file"),
    ("model/model.lib", "Not carried: rst_mem_n is", "Not carried: the reset is",
     "setup rst_mem_n clk_mem rise is timed in the routed block (2.7464 ns, recovery at "
     "u_rsync_mem.stage1$_DFF_PN0_/RESET_B) but the model has no arc for it"),
    ("model/model.lib", "Not carried: rst_mem_n is bounded", "rst_mem_n: no timed path, yet it is bounded",
     "setup rst_mem_n clk_mem rise is timed in the routed block (2.7464 ns, recovery at "
     "u_rsync_mem.stage1$_DFF_PN0_/RESET_B) but the model has no arc for it"),
])
def test_bad_case_fails(tmp_path, file, old, new, message):
    result = run_judge(case_with(tmp_path, file, old, new))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout


def test_insertion_without_timer_comes_from_the_tables(tmp_path):
    folder = case_with(tmp_path, "model/model.lib", 'values("1.6607,1.6657,1.6757,1.7057")',
                       'values("1.6807,1.6857,1.6957,1.7257")')
    result = run_judge(folder)
    assert result.returncode == 1, result.stdout
    assert "insertion_max clk_lr rise is 1.6940 ns in the model against 1.6705 ns routed (+23.5 ps)" in result.stdout


def test_timer_against_tables_fails(tmp_path):
    folder = case_with(tmp_path, "model/arcs.txt", "insertion_min clk_mem rise 1.80150", "insertion_min clk_mem rise 1.80450")
    result = run_judge(folder)
    assert result.returncode == 1, result.stdout
    assert ("insertion_min clk_mem rise is 1.8045 ns by the timer but 1.8015 ns from the model's positive unate table"
            in result.stdout)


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


def test_missing_case_fails(tmp_path):
    result = run_judge(case_with(tmp_path, None, None, None), "--expect", "high_rate/slow", "low_rate/fast")
    assert result.returncode == 1, result.stdout
    assert "low_rate/fast: no table of either form" in result.stdout


def test_stopped_session_fails(tmp_path):
    result = run_judge(case_with(tmp_path, None, None, None), "--sessions-failed", "1")
    assert result.returncode == 1, result.stdout
    assert "1 timing sessions stopped with an error" in result.stdout


def test_listed_insertion_is_open(tmp_path):
    folder = case_with(tmp_path, "routed/arcs.txt", "insertion_min clk_hr rise 1.44898", "insertion_min clk_hr rise 1.40000")
    pending = tmp_path / "pending"
    pending.write_text("model_insertion     the models give clock insertion later than the routed block\n")
    result = run_judge(folder, "--pending", str(pending))
    assert result.returncode == 0, result.stdout
    assert "OPEN high_rate/slow: insertion_min clk_hr rise" in result.stdout
    assert "model_check: open" in result.stdout


def test_listed_key_leaves_other_failures(tmp_path):
    folder = case_with(tmp_path, "model/arcs.txt", "hold s_axis_tdata[17] clk_mem rise -0.15300",
                       "hold s_axis_tdata[17] clk_mem rise -0.10300")
    pending = tmp_path / "pending"
    pending.write_text("model_insertion     the models give clock insertion later than the routed block\n")
    result = run_judge(folder, "--pending", str(pending))
    assert result.returncode == 1, result.stdout
    assert "FAIL high_rate/slow: hold s_axis_tdata[17] clk_mem rise" in result.stdout


def test_stale_pending_row_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("model_insertion     the models give clock insertion later than the routed block\n")
    result = run_judge(case_with(tmp_path, None, None, None), "--pending", str(pending))
    assert result.returncode == 1
    assert "nothing under it fails" in result.stdout


# ===============================================================
# Shifted arc
# ===============================================================

def run_shift(copy, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / "shift_arc.py"), str(MODEL_LIB), str(copy)] + list(arguments)
    return subprocess.run(command, capture_output=True, text=True)


def figures(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+", text)]


def test_shift_moves_only_the_named_arc(tmp_path):
    copy = tmp_path / "shifted.lib"
    result = run_shift(copy, "--pin", "s_axis_tready", "--related-pin", "clk_mem",
                       "--timing-type", "rising_edge", "--shift", "0.050")
    assert result.returncode == 0, result.stdout
    assert "4 tables of the rising_edge arc of s_axis_tready" in result.stdout
    original, shifted = MODEL_LIB.read_text(), copy.read_text()
    start = original.index('pin("s_axis_tready")')
    end = original.index('bus("mod0_data")')
    assert original[:start] == shifted[:start]
    assert original[end:] == shifted[len(shifted) - len(original) + end:]
    before, after = figures(original[start:end]), figures(shifted[start:len(shifted) - len(original) + end])
    moved = [round(new - old, 6) for old, new in zip(before, after) if abs(new - old) > 1e-9]
    assert len(before) == len(after) and moved == [0.05] * 16


def test_shift_of_a_missing_arc_fails(tmp_path):
    result = run_shift(tmp_path / "shifted.lib", "--pin", "s_axis_tready", "--related-pin", "clk_hr",
                       "--timing-type", "rising_edge", "--shift", "0.050")
    assert result.returncode == 1
    assert "has no rising_edge arc of s_axis_tready from clk_hr" in result.stdout


def test_shifted_arc_is_named(tmp_path):
    folder = case_with(tmp_path, None, None, None)
    path = folder / "high_rate" / "slow" / "model" / "arcs.txt"
    text = path.read_text()
    for line in [line for line in text.splitlines() if line.startswith("clock_to_output_m") and " s_axis_tready " in line]:
        words = line.split()
        words[4] = f"{float(words[4]) + 0.050:.5f}"
        text = text.replace(line, " ".join(words))
    path.write_text(text)
    result = run_judge(folder)
    assert result.returncode == 1, result.stdout
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert len(failed) == 4 and all(" s_axis_tready clk_mem " in line for line in failed), result.stdout
    assert "largest difference +50.8 ps at clock_to_output_max s_axis_tready clk_mem fall" in result.stdout
