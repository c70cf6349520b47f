# ---------------------------------------------------------------
# test_check_floorplan.py : floorplan check on good and bad DEFs
# ---------------------------------------------------------------

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLACED_DEF = ROOT / "build" / "place" / "ogallala_pbm.def"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT_SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def lef_arguments():
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    for master in SRAMS:
        lefs.append(next(path for path in (PLATFORM / "lef" / f"{master}.lef", KIT_SRAM / "lef" / f"{master}.lef")
                         if path.is_file()))
    return [argument for lef in lefs for argument in ("--lef", str(lef))]


def run_check(def_path, *extra):
    assert PLACED_DEF.is_file(), f"{PLACED_DEF} is missing: run make place first"
    chains = "16" if (ROOT / "flow" / "scan_stitch.tcl").is_file() else "0"
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_path),
               "--settings", str(ROOT / "flow" / "settings.tcl"), "--chains", chains] + lef_arguments()
    return subprocess.run(command + list(extra), capture_output=True, text=True)


def test_placed_layout_passes():
    result = run_check(PLACED_DEF, "--pending", str(ROOT / "signoff" / "pending"))
    assert result.returncode == 0, result.stdout


def test_flipped_bank_fails(tmp_path):
    text = PLACED_DEF.read_text()
    match = re.search(r"(- \S+ RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( \d+ \d+ \) )N ;", text)
    assert match, "no bank in R0 found in the placed DEF"
    bad = tmp_path / "flipped_bank.def"
    bad.write_text(text[:match.start()] + match.group(1) + "FS ;" + text[match.end():])
    result = run_check(bad)
    assert result.returncode == 1
    assert "FAIL macros: bank" in result.stdout


def test_pin_off_its_edge_fails(tmp_path):
    text = PLACED_DEF.read_text()
    match = re.search(r"(- s_axil_awaddr\[0\] .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+ ;)", text, re.S)
    assert match, "no placed pin s_axil_awaddr[0] in the placed DEF"
    bad = tmp_path / "moved_pin.def"
    bad.write_text(text[:match.start()] + match.group(1) + "0 " + match.group(3) + match.group(4) + text[match.end():])
    result = run_check(bad)
    assert result.returncode == 1
    assert "FAIL pins: s_axil_awaddr[0]" in result.stdout


def test_crowded_channel_fails(tmp_path):
    text = PLACED_DEF.read_text()
    bank = re.search(r"- g_bank\\\[0\\\]\S* RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( (\d+) (\d+) \) FS ;", text)
    assert bank, "bank 0 is not placed MX in the placed DEF"
    x = int(bank.group(1)) + 100000
    y = int(bank.group(2)) + 191340 + 30000
    crowded, moved = re.subn(r"(- u_ingest\.\S+ \S+ \+ PLACED \( )\d+ \d+( \) \w+ ;)", rf"\g<1>{x} {y}\g<2>", text)
    assert moved > 1000, "too few ingest cells to crowd a channel"
    bad = tmp_path / "crowded_channel.def"
    bad.write_text(crowded)
    result = run_check(bad)
    assert result.returncode == 1
    assert "FAIL channel g_bank[0]" in result.stdout


def test_broken_chain_fails(tmp_path):
    text = PLACED_DEF.read_text()
    nets = text.index("\nNETS ")
    link = text.find(" SCD )", nets)
    assert link > 0, "no scan input is connected in the placed DEF"
    bad = tmp_path / "broken_chain.def"
    bad.write_text(text[:link] + " SCE )" + text[link + len(" SCD )"):])
    result = run_check(bad)
    assert result.returncode == 1
    assert "FAIL scan: chain" in result.stdout


def test_output_register_off_its_pin_fails(tmp_path):
    text = PLACED_DEF.read_text()
    match = re.search(r"(- g_bank\\\[0\\\]\.u_bank\.bank_rdata\\\[0\\\]\S* \S+ .*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) \w+ ;)",
                      text)
    assert match, "no placed output register of bank 0 bit 0 in the placed DEF"
    bad = tmp_path / "moved_register.def"
    bad.write_text(text[:match.start()] + match.group(1) + str(int(match.group(2)) + 200000) + match.group(3)
                   + text[match.end():])
    result = run_check(bad)
    assert result.returncode == 1
    assert "FAIL output registers: g_bank[0].u_bank.bank_rdata[0]" in result.stdout


def test_listed_density_miss_is_open(tmp_path):
    text = PLACED_DEF.read_text()
    bank = re.search(r"- g_bank\\\[0\\\]\S* RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( (\d+) (\d+) \) FS ;", text)
    assert bank, "bank 0 is not placed MX in the placed DEF"
    x = int(bank.group(1)) + 100000
    y = int(bank.group(2)) + 191340 + 30000
    crowded, _ = re.subn(r"(- u_ingest\.\S+ \S+ \+ PLACED \( )\d+ \d+( \) \w+ ;)", rf"\g<1>{x} {y}\g<2>", text)
    bad = tmp_path / "crowded_channel.def"
    bad.write_text(crowded)
    pending = tmp_path / "pending"
    pending.write_text("region_density  channel crowded on purpose\n")
    result = run_check(bad, "--pending", str(pending))
    assert "OPEN channel g_bank[0]" in result.stdout
    assert "FAIL channel g_bank[0]" not in result.stdout


def test_stale_density_row_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("region_density  no region is over its limit here\n")
    script = ROOT / "scripts" / "check_floorplan.py"
    chains = "16" if (ROOT / "flow" / "scan_stitch.tcl").is_file() else "0"
    arguments = ["--def", str(PLACED_DEF), "--settings", str(ROOT / "flow" / "settings.tcl"), "--chains", chains,
                 "--pending", str(pending)] + lef_arguments()
    # A limit that no region reaches leaves the listed row with nothing under it.
    program = (f"import sys, runpy; sys.argv = ['check_floorplan.py'] + {arguments!r}; "
               f"namespace = runpy.run_path({str(script)!r}, run_name='check'); "
               f"namespace['REGION_LIMIT'] = 0.99; namespace['main'].__globals__['REGION_LIMIT'] = 0.99; "
               f"namespace['main']()")
    result = subprocess.run([sys.executable, "-c", program], capture_output=True, text=True)
    assert result.returncode == 1
    assert "nothing fails under the row region_density" in result.stdout
