# ---------------------------------------------------------------
# test_check_floorplan.py : floorplan check on good and bad DEFs
# ---------------------------------------------------------------

import math
import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLACED_DEF = ROOT / "build" / "place" / "ogallala_pbm.def"
SETTINGS = ROOT / "flow" / "settings.tcl"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT_SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
PAD_MASTER = "sg13g2_buf_16"
BANK_HEIGHT = 191340


def lef_arguments():
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    for master in SRAMS:
        lefs.append(next(path for path in (PLATFORM / "lef" / f"{master}.lef", KIT_SRAM / "lef" / f"{master}.lef")
                         if path.is_file()))
    return [argument for lef in lefs for argument in ("--lef", str(lef))]


def check_command(def_path, settings=SETTINGS):
    chains = "16" if (ROOT / "flow" / "scan_stitch.tcl").is_file() else "0"
    return ["--def", str(def_path), "--settings", str(settings), "--chains", chains] + lef_arguments()


def run_check(def_path, *extra, settings=SETTINGS):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py")] + check_command(def_path, settings)
    return subprocess.run(command + list(extra), capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed():
    assert PLACED_DEF.is_file(), f"{PLACED_DEF} is missing: run make place first"
    return PLACED_DEF.read_text()


def escaped(name):
    """A DEF instance name, brackets escaped as the DEF writes them, as a pattern."""
    return re.escape(name.replace("[", "\\[").replace("]", "\\]"))


def move_instance(text, name, dx=0, dy=0, x=None, y=None):
    match = re.search(rf"(- {escaped(name)} \S+ (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+ ;)",
                      text)
    assert match, f"{name} is not placed in the placed DEF"
    new_x = x if x is not None else int(match.group(2)) + dx
    new_y = y if y is not None else int(match.group(3)) + dy
    return text[:match.start()] + f"{match.group(1)}{new_x} {new_y}{match.group(4)}" + text[match.end():]


def move_pin(text, name, x=None, y=None):
    match = re.search(rf"(\n    - {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+ ;)",
                      text, re.S)
    assert match, f"no placed pin {name} in the placed DEF"
    new_x = x if x is not None else match.group(2)
    new_y = y if y is not None else match.group(3)
    return text[:match.start()] + f"{match.group(1)}{new_x} {new_y}{match.group(4)}" + text[match.end():]


def first_cell(text, prefix="u_ingest."):
    match = re.search(rf"- ({re.escape(prefix)}\S+) sg13g2_\S+ \+ PLACED \(", text)
    assert match, f"no placed cell under {prefix} in the placed DEF"
    return match.group(1)


def bank_zero(text):
    bank = re.search(r"- g_bank\\\[0\\\]\S* RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( (\d+) (\d+) \) FS ;", text)
    assert bank, "bank 0 is not placed MX in the placed DEF"
    return int(bank.group(1)), int(bank.group(2))


def crowd(text, x, y, prefix=r"u_ingest\."):
    crowded, moved = re.subn(rf"(- {prefix}\S+ \S+ \+ PLACED \( )\d+ \d+( \) \w+ ;)", rf"\g<1>{x} {y}\g<2>", text)
    assert moved > 1000, "too few ingest cells to crowd an area"
    return crowded


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


# ===============================================================
# Placed layout
# ===============================================================

def test_placed_layout_passes(placed):
    result = run_check(PLACED_DEF, "--pending", str(ROOT / "signoff" / "pending"))
    assert result.returncode == 0, result.stdout


# ===============================================================
# Bad layouts
# ===============================================================

def flipped_bank(text):
    match = re.search(r"(- \S+ RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( \d+ \d+ \) )N ;", text)
    assert match, "no bank in R0 found in the placed DEF"
    return text[:match.start()] + match.group(1) + "FS ;" + text[match.end():]


def bank_in_notch(text):
    return move_instance(text, "g_bank[7].u_bank.u_sram.u_macro", y=1000000)


def east_column_raised(text):
    text = move_instance(text, "g_bank[6].u_bank.u_sram.u_macro", dy=20000)
    return move_instance(text, "g_bank[7].u_bank.u_sram.u_macro", dy=20000)


def pair_lifted(text):
    text = move_instance(text, "g_bank[2].u_bank.u_sram.u_macro", dy=5000)
    return move_instance(text, "g_bank[3].u_bank.u_sram.u_macro", dy=5000)


def fifo_off_edge(text):
    return move_instance(text, "g_stream[3].u_rate_fifo.u_sram.u_macro", dx=-100000)


def descriptor_off_edge(text):
    return move_instance(text, "u_descriptors.u_sram.u_macro", dy=-100000)


def old_outline(text):
    return re.sub(r"DIEAREA [^;]*;", "DIEAREA ( 0 0 ) ( 0 2000000 ) ( 1500000 2000000 ) ( 1500000 1000000 ) "
                  "( 3000000 1000000 ) ( 3000000 0 ) ;", text, count=1)


def cell_in_notch(text):
    return move_instance(text, first_cell(text), x=2000000, y=1500000)


def cell_in_halo(text):
    x, y = bank_zero(text)
    return move_instance(text, first_cell(text), x=x + 790000, y=y + 100000)


def cell_unplaced(text):
    name = first_cell(text)
    return re.sub(rf"(- {escaped(name)} \S+ )\+ PLACED \( \d+ \d+ \) \w+ ;", r"\g<1>+ UNPLACED ;", text, count=1)


def pin_on_top_metal(text):
    changed, count = re.subn(r"(\n    - s_axis_tvalid \+ NET .*?\+ LAYER )Metal3", r"\g<1>TopMetal2", text,
                             count=1, flags=re.S)
    assert count == 1, "s_axis_tvalid is not on Metal3 in the placed DEF"
    return changed


def crowded_channel(text):
    x, y = bank_zero(text)
    return crowd(text, x + 100000, y + BANK_HEIGHT + 30000)


def crowded_lane_select(text):
    return crowd(text, 1800000, 400000)


def broken_chain(text):
    nets = text.index("\nNETS ")
    link = text.find(" SCD )", nets)
    assert link > 0, "no scan input is connected in the placed DEF"
    return text[:link] + " SCE )" + text[link + len(" SCD )"):]


def register_off_pin(text):
    match = re.search(r"(- g_bank\\\[0\\\]\.u_bank\.bank_rdata\\\[0\\\]\S* \S+ .*?\+ (?:PLACED|FIXED) \( )(\d+)"
                      r"( \d+ \) \w+ ;)", text)
    assert match, "no placed output register of bank 0 bit 0 in the placed DEF"
    return (text[:match.start()] + match.group(1) + str(int(match.group(2)) + 200000) + match.group(3)
            + text[match.end():])


@pytest.mark.parametrize("edit, message", [
    (old_outline,                                         "FAIL outline: die"),
    (cell_in_notch,                                       "FAIL notch: 1 instances inside it"),
    (pin_on_top_metal,                                    "FAIL layers: pins on ['TopMetal2']"),
    (lambda text: move_pin(text, "s_axil_awaddr[0]", x=0), "FAIL pins: s_axil_awaddr[0]"),
    (lambda text: move_pin(text, "clk_mem", y=1560000),   "FAIL pins: clk_mem at (0.36, 1560.0) is not on the west "
                                                          "edge within 20 um of y = 1500 um"),
    (lambda text: move_pin(text, "scan_en", y=1200000),   "FAIL pins: scan_en at (0.36, 1200.0) stands beside the "
                                                          "west bank column"),
    (lambda text: move_pin(text, "s_axis_tlast", y=900000), "FAIL pins: s_axis_tlast at (0.36, 900.0) is not on the "
                                                            "west edge above y = 935.0 um"),
    (lambda text: move_pin(text, "clk_hr", y=1500000),    "FAIL pins: clk_hr"),
    (flipped_bank,                                        "FAIL macros: bank"),
    (east_column_raised,                                  "FAIL macros: the east bank column rises to "
                                                          "y = 494.02 um, above 474.02 um"),
    (pair_lifted,                                         "FAIL macros: banks g_bank[1].u_bank.u_sram.u_macro and "
                                                          "g_bank[2].u_bank.u_sram.u_macro stand 15.00 um back to "
                                                          "back"),
    (fifo_off_edge,                                       "FAIL macros: rate FIFO g_stream[3]"),
    (descriptor_off_edge,                                 "FAIL macros: descriptor SRAM"),
    (cell_in_halo,                                        "FAIL keep-outs: 1 cells"),
    (cell_unplaced,                                       "FAIL placement: 1 cells are not placed"),
    (crowded_channel,                                     "FAIL channel g_bank[0]: density"),
    (crowded_lane_select,                                 "FAIL region lane select: density"),
    (broken_chain,                                        "FAIL scan: chain"),
    (register_off_pin,                                    "FAIL output registers: "
                                                          "g_bank[0].u_bank.bank_rdata[0]"),
])
def test_bad_layout_fails(placed, tmp_path, edit, message):
    bad = write(tmp_path, "bad.def", edit(placed))
    result = run_check(bad)
    assert result.returncode == 1
    assert message in result.stdout


def test_bank_in_notch_fails_the_notch(placed, tmp_path):
    result = run_check(write(tmp_path, "bank_in_notch.def", bank_in_notch(placed)))
    assert result.returncode == 1
    assert "FAIL macros: g_bank[7].u_bank.u_sram.u_macro" in result.stdout
    assert "reaches into the notch" in result.stdout
    assert "FAIL notch: 1 instances inside it, first g_bank[7]" in result.stdout


# ===============================================================
# Utilization
# ===============================================================

def cell_size(master):
    text = (PLATFORM / "lef" / "sg13g2_stdcell.lef").read_text()
    match = re.search(rf"MACRO {master}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    assert match, f"no SIZE of {master} in the cell LEF"
    return float(match.group(1)) * float(match.group(2))


@pytest.fixture(scope="module")
def utilization_figures(placed):
    result = run_check(PLACED_DEF)
    match = re.search(r"utilization: (\d+) um2 of cells over (\d+) um2", result.stdout)
    assert match, result.stdout
    return float(match.group(1)), float(match.group(2))


def padded(text, figures, utilization):
    """The placed DEF with cells added in the upper west until the utilization reaches the given figure."""
    cells, free = figures
    area = cell_size(PAD_MASTER)
    count = math.ceil((utilization * free - cells) / area)
    assert count > 0, f"the placement is already at {cells / free:.2%}"
    pads = "".join(f"    - utilization_pad_{index} {PAD_MASTER} + PLACED ( 980160 1201500 ) N ;\n"
                   for index in range(count))
    end = text.index("END COMPONENTS")
    return text[:end] + pads + text[end:]


@pytest.mark.parametrize("utilization, after_tree, fails", [
    (0.6145, True,  True),
    (0.6155, True,  False),
    (0.6245, True,  False),
    (0.6255, True,  True),
    (0.6145, False, False),
    (0.6255, False, True),
])
def test_utilization_band(placed, utilization_figures, tmp_path, utilization, after_tree, fails):
    bad = write(tmp_path, "padded.def", padded(placed, utilization_figures, utilization))
    result = run_check(bad, *(["--after-tree"] if after_tree else []))
    reported = re.search(r"\(core less macros\) = ([\d.]+)%", result.stdout)
    assert reported and abs(float(reported.group(1)) / 100 - utilization) < 0.0001, result.stdout
    assert ("FAIL utilization:" in result.stdout) == fails, result.stdout


def test_listed_utilization_miss_is_open(placed, utilization_figures, tmp_path):
    bad = write(tmp_path, "padded.def", padded(placed, utilization_figures, 0.60))
    pending = write(tmp_path, "pending", "utilization  below the target on purpose\n")
    result = run_check(bad, "--after-tree", "--pending", str(pending))
    assert "OPEN utilization:" in result.stdout
    assert "FAIL utilization:" not in result.stdout


def test_stale_utilization_row_fails(placed, utilization_figures, tmp_path):
    bad = write(tmp_path, "padded.def", padded(placed, utilization_figures, 0.62))
    pending = write(tmp_path, "pending", "utilization  nothing to hold open here\n")
    result = run_check(bad, "--after-tree", "--pending", str(pending))
    assert result.returncode == 1
    assert "nothing fails under the row utilization" in result.stdout


# ===============================================================
# Bad settings
# ===============================================================

def edited_settings(tmp_path, old, new):
    text = SETTINGS.read_text()
    assert re.search(old, text, re.M), f"{old} not found in the settings"
    return write(tmp_path, "settings.tcl", re.sub(old, new, text, count=1, flags=re.M))


@pytest.mark.parametrize("old, new, message", [
    (r"^set place_density .*$", "set place_density 0.80", "FAIL settings: place_density = 0.80 is above 72%"),
    (r"^set fifo_pin_channel .*$", "set fifo_pin_channel [expr {120.0 +}]", "FAIL settings: "),
    (r"^set fifo_pin_channel .*\n", "", "does not set fifo_pin_channel"),
    (r"^set bank_column_gap .*$", "set bank_column_gap 119.84", "FAIL macros: bank columns at x"),
    (r"^set lower_east_reach .*$", "set lower_east_reach 250.0", "FAIL regions: upper_west and lower_east share"),
    (r"\[list lane_select ", "[list lane_selection ", "FAIL regions: the settings have no region lane_select"),
    (r"^set outline_height .*$", "set outline_height 1420.0", "is not 3:2"),
    (r"^set core_margin .*$", "set core_margin 90.0", "rows leave the core of the settings"),
])
def test_bad_settings_fail(placed, tmp_path, old, new, message):
    result = run_check(PLACED_DEF, settings=edited_settings(tmp_path, old, new))
    assert result.returncode == 1
    assert message in result.stdout


# ===============================================================
# Pending rows
# ===============================================================

def test_listed_density_miss_is_open(placed, tmp_path):
    bad = write(tmp_path, "crowded_channel.def", crowded_channel(placed))
    pending = write(tmp_path, "pending", "region_density  channel crowded on purpose\n")
    result = run_check(bad, "--pending", str(pending))
    assert "OPEN channel g_bank[0]" in result.stdout
    assert "FAIL channel g_bank[0]" not in result.stdout


def test_stale_density_row_fails(placed, tmp_path):
    pending = write(tmp_path, "pending", "region_density  no region is over its limit here\n")
    script = ROOT / "scripts" / "check_floorplan.py"
    arguments = check_command(PLACED_DEF) + ["--pending", str(pending)]
    # A limit that no region reaches leaves the listed row with nothing under it.
    program = (f"import sys, runpy; sys.argv = ['check_floorplan.py'] + {arguments!r}; "
               f"namespace = runpy.run_path({str(script)!r}, run_name='check'); "
               f"namespace['main'].__globals__['REGION_LIMIT'] = 0.99; "
               f"namespace['main']()")
    result = subprocess.run([sys.executable, "-c", program], capture_output=True, text=True)
    assert result.returncode == 1
    assert "nothing fails under the row region_density" in result.stdout
