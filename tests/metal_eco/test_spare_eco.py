# ---------------------------------------------------------------
# test_spare_eco.py : spare-cell edits of the metal-only ECO
# ---------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "metal_eco"
LEF = CASES / "cells.lef"


def eco_def(*words):
    command = [sys.executable, str(ROOT / "scripts" / "eco_def.py"), *map(str, words)]
    return subprocess.run(command, capture_output=True, text=True)


def patch(tmp_path, edits=CASES / "spare.txt"):
    return eco_def("patch", CASES / "base.def", "--edits", edits, "--lef", LEF,
                   "--output", tmp_path / "patched.def", "--scratch", tmp_path / "scratch.def",
                   "--routed-list", tmp_path / "routed.txt")


def patched(tmp_path):
    result = patch(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    return result


def net_entry(text, name):
    start = text.index(f"    - {name} ")
    return text[start:text.index(";\n", start) + 2]


def edits_file(tmp_path, text):
    path = tmp_path / "edits.txt"
    path.write_text(text)
    return path


# ===============================================================
# Spare input off its tie net
# ===============================================================

def test_spare_input_leaves_its_tie_net(tmp_path):
    result = patched(tmp_path)
    assert "spare_00_lo_0: removed Metal1 ( 20550 1200 ) Via1_YY on spare_00_nand2_0 A" in result.stdout
    assert ("spare_00_lo_0: removed Metal2 ( 20550 7000 ) ( * 1200 ), which led to spare_00_nand2_0 A alone"
            in result.stdout)
    tie = net_entry((tmp_path / "patched.def").read_text(), "spare_00_lo_0")
    assert tie.startswith("    - spare_00_lo_0 ( spare_00_tielo_0 L_LO ) ( spare_00_nand2_1 A ) "
                          "( spare_00_nand2_1 B ) + USE SIGNAL")
    assert "20550" not in tie and "21150" not in tie


def test_tie_trunk_is_cut_back_to_the_last_input(tmp_path):
    result = patched(tmp_path)
    assert "spare_00_lo_0: kept Metal2 ( 30550 7000 ) ( 24550 * ), the part of the cut wire that stays" in result.stdout
    tie = net_entry((tmp_path / "patched.def").read_text(), "spare_00_lo_0")
    assert "Metal2 ( 30550 7000 ) ( 24550 * )" in tie
    assert "Metal2 ( 24550 7000 ) ( * 1200 )" in tie


def test_spare_input_without_a_via_is_refused(tmp_path):
    base = tmp_path / "no_via.def"
    base.write_text((CASES / "base.def").read_text().replace("      NEW Metal1 ( 20550 1200 ) Via1_YY\n", ""))
    result = eco_def("patch", base, "--edits", CASES / "spare.txt", "--lef", LEF, "--output", tmp_path / "p.def",
                     "--scratch", tmp_path / "s.def", "--routed-list", tmp_path / "r.txt")
    assert result.returncode != 0
    assert "no via of spare_00_lo_0 lands on spare_00_nand2_0 A" in result.stdout + result.stderr


# ===============================================================
# New net at a spare output
# ===============================================================

def test_new_net_starts_at_the_spare_output(tmp_path):
    result = patched(tmp_path)
    assert "eco_idle_ready started at spare_00_nand2_0 Y" in result.stdout
    text = (tmp_path / "patched.def").read_text()
    assert "NETS 4 ;" in text
    assert "    - eco_idle_ready ( spare_00_nand2_0 Y ) ( u2 A ) + USE SIGNAL ;" in text
    routed = (tmp_path / "routed.txt").read_text().splitlines()
    assert "eco_idle_ready spare_00_nand2_0 Y 11.4 all" in routed


def test_new_net_is_routed_whole_in_the_scratch(tmp_path):
    patched(tmp_path)
    text = (tmp_path / "scratch.def").read_text()
    assert "    - eco_idle_ready ( spare_00_nand2_0 Y ) ( u2 A ) + USE SIGNAL ;" in text
    assert "eco_idle_ready_eco_held" not in text


def test_spare_report_gives_the_farthest_pin(tmp_path):
    result = patched(tmp_path)
    assert ("eco_def.py: spare spare_00_nand2_0 nand2 at (20.00, 0.00): A n1, B n2, Y eco_idle_ready; "
            "farthest pin u1 A at 21.6 um (dx+dy)") in result.stdout
    assert "eco_def.py: 1 spare cells used" in result.stdout


def test_an_output_on_a_net_cannot_start_one(tmp_path):
    result = patch(tmp_path, edits_file(tmp_path, "u1 X - eco_other\n"))
    assert result.returncode != 0
    assert "u1 X is on a net, not open" in result.stdout + result.stderr


def test_a_move_onto_an_unstarted_net_is_refused(tmp_path):
    result = patch(tmp_path, edits_file(tmp_path, "u2 A n1 eco_idle_ready\n"))
    assert result.returncode != 0
    assert "no net eco_idle_ready" in result.stdout + result.stderr


def test_a_second_driver_is_refused(tmp_path):
    result = patch(tmp_path, edits_file(tmp_path, "spare_00_nand2_1 Y - n1\n"))
    assert result.returncode != 0
    assert "n1 has 2 drivers" in result.stdout + result.stderr


# ===============================================================
# compare
# ===============================================================

def compare(tmp_path, changed):
    return eco_def("compare", CASES / "base.def", changed, "--lef", LEF, "--edits", CASES / "spare.txt")


def test_compare_passes_the_spare_edits(tmp_path):
    patched(tmp_path)
    result = compare(tmp_path, tmp_path / "patched.def")
    assert result.returncode == 0, result.stdout
    assert "compare: 1 new nets: eco_idle_ready" in result.stdout
    assert "compare: 3 nets touched: n1 n2 spare_00_lo_0" in result.stdout


def test_compare_fails_an_unlisted_new_net(tmp_path):
    patched(tmp_path)
    stray = tmp_path / "stray.def"
    text = (tmp_path / "patched.def").read_text()
    stray.write_text(text.replace("NETS 4 ;\n", "NETS 5 ;\n    - eco_stray ( spare_00_nand2_1 Y ) + USE SIGNAL ;\n"))
    result = compare(tmp_path, stray)
    assert result.returncode == 1
    assert "compare: net eco_stray added, not started by the edits" in result.stdout


def test_compare_fails_a_listed_net_that_is_missing(tmp_path):
    result = compare(tmp_path, CASES / "base.def")
    assert result.returncode == 1
    assert "FAIL compare: eco_idle_ready of the edits is not in the layout" in result.stdout


def test_compare_fails_pins_outside_the_edits(tmp_path):
    patched(tmp_path)
    extra = tmp_path / "extra.def"
    text = (tmp_path / "patched.def").read_text()
    extra.write_text(text.replace("( spare_00_nand2_0 Y ) ( u2 A )", "( spare_00_nand2_0 Y ) ( u2 A ) ( u1 B )"))
    result = compare(tmp_path, extra)
    assert result.returncode == 1
    assert "FAIL compare: pins of eco_idle_ready differ from the edits (extra: u1 B, missing: none)" in result.stdout


# ===============================================================
# Edit list of the drill
# ===============================================================

def drill_edits(tmp_path, def_file=CASES / "drill.def"):
    command = [sys.executable, str(ROOT / "scripts" / "drill_edits.py"), str(def_file),
               "--liberty", str(CASES / "cells.lib"), "--streams", "1", "--output", str(tmp_path / "drill.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def drill_lines(tmp_path):
    return [" ".join(line.split()) for line in (tmp_path / "drill.txt").read_text().splitlines()
            if line and not line.startswith("#")]


def variant(tmp_path, old, new):
    path = tmp_path / "variant.def"
    text = (CASES / "drill.def").read_text()
    assert old in text
    path.write_text(text.replace(old, new))
    return path


def test_drill_edits_of_a_small_reader(tmp_path):
    result = drill_edits(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert drill_lines(tmp_path) == [
        "g_stream[0].u_reader._0001_ A g_stream[0].u_reader.ready_q[0] vc0",
        "g_stream[0].u_reader._0001_ B g_stream[0].u_reader.ready_q[1] vc1",
        "g_stream[0].u_reader._0003_ B g_stream[0].u_reader.ready_q[1] vc1",
        "spare_00_nand2_0 Y - eco_s0_idle_ready",
        "spare_00_nand2_0 A spare_00_lo_0 idle",
        "spare_00_nand2_0 B spare_00_lo_0 any_ready",
        "spare_00_and2_1 X - eco_s0_offer_valid",
        "spare_00_and2_1 A spare_00_lo_0 valid",
        "spare_00_and2_1 B spare_00_lo_0 eco_s0_idle_ready",
        "g_stream[0].u_builder._0001_ A valid eco_s0_offer_valid",
        "spare_00_and2_0 X - eco_s0_frame_ready",
        "spare_00_and2_0 A spare_00_lo_0 ready",
        "spare_00_and2_0 B spare_00_lo_0 eco_s0_idle_ready",
        "load_slew1 A ready eco_s0_frame_ready",
    ]


def test_drill_takes_the_inverse_where_only_the_nor_exists(tmp_path):
    text = (CASES / "drill.def").read_text()
    text = (text.replace("    - g_stream\\[0\\].u_reader._0002_ inv", "    - g_stream\\[0\\].u_reader._0002_ buf")
                .replace("( g_stream\\[0\\].u_reader._0002_ Y )", "( g_stream\\[0\\].u_reader._0002_ X )")
                .replace("COMPONENTS 22 ;", "COMPONENTS 23 ;\n    - spare_00_inv_0 inv + FIXED ( 58000 30000 ) N ;")
                .replace("( spare_00_and2_1 B )", "( spare_00_and2_1 B ) ( spare_00_inv_0 A )"))
    nor_only = tmp_path / "nor_only.def"
    nor_only.write_text(text)
    result = drill_edits(tmp_path, nor_only)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "any_ready eco_s0_any_ready (inverse of any_ready)" in result.stdout
    lines = drill_lines(tmp_path)
    assert "spare_00_inv_0 Y - eco_s0_any_ready" in lines
    assert "spare_00_inv_0 A spare_00_lo_0 any_ready" in lines
    assert "spare_00_nand2_0 B spare_00_lo_0 eco_s0_any_ready" in lines


def test_drill_inverts_a_frame_ready_that_the_reader_reads_inverted(tmp_path):
    text = (CASES / "drill.def").read_text()
    text = (text.replace("    - _0101_ and2", "    - _0101_ nand2").replace("( _0101_ X )", "( _0101_ Y )")
                .replace("COMPONENTS 22 ;", "COMPONENTS 24 ;\n    - spare_00_inv_0 inv + FIXED ( 58000 30000 ) N ;"
                         "\n    - spare_00_nand2_1 nand2 + FIXED ( 62000 30000 ) N ;")
                .replace("( spare_00_and2_1 B )",
                         "( spare_00_and2_1 B ) ( spare_00_inv_0 A ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B )"))
    inverted = tmp_path / "inverted.def"
    inverted.write_text(text)
    result = drill_edits(tmp_path, inverted)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 frame_ready and 1 ~frame_ready loads" in result.stdout
    lines = drill_lines(tmp_path)
    assert lines[-6:] == [
        "spare_00_inv_0 Y - eco_s0_builder_ready",
        "spare_00_inv_0 A spare_00_lo_0 ready",
        "spare_00_nand2_1 Y - eco_s0_frame_ready_n",
        "spare_00_nand2_1 A spare_00_lo_0 eco_s0_builder_ready",
        "spare_00_nand2_1 B spare_00_lo_0 eco_s0_idle_ready",
        "load_slew1 A ready eco_s0_frame_ready_n",
    ]
    assert not any("spare_00_and2_0" in line for line in lines)


def test_drill_fails_without_an_or_of_the_ready_bits(tmp_path):
    result = drill_edits(tmp_path, variant(tmp_path, "    - g_stream\\[0\\].u_reader._0001_ nor2",
                                           "    - g_stream\\[0\\].u_reader._0001_ nand2"))
    assert result.returncode != 0
    assert "no net is the OR or the NOR of the 2 ready_q bits" in result.stderr


def test_drill_fails_on_a_frame_valid_load_outside_the_stream(tmp_path):
    result = drill_edits(tmp_path, variant(tmp_path, "( g_stream\\[0\\].u_reader._0004_ B )",
                                           "( g_stream\\[0\\].u_reader._0004_ B ) ( _0101_ B )"))
    assert result.returncode != 0
    assert "frame_valid has loads outside the reader and builder: _0101_/B" in result.stderr


def scan_only(def_file):
    command = [sys.executable, str(ROOT / "scripts" / "drill_edits.py"), str(def_file),
               "--liberty", str(CASES / "cells.lib"), "--scan-only"]
    return subprocess.run(command, capture_output=True, text=True)


def test_ready_flops_of_the_base_drive_logic():
    result = scan_only(CASES / "drill.def")
    assert result.returncode == 1
    assert "FAIL drill_edits.py: g_stream[0].u_reader.ready_q[0]$_DFF_PN0_ drives g_stream[0].u_reader._0001_/A" \
        in result.stdout


def test_ready_flops_after_the_moves_drive_scan_data_alone(tmp_path):
    text = (CASES / "drill.def").read_text()
    for load in ("( g_stream\\[0\\].u_reader._0001_ A ) ", "( g_stream\\[0\\].u_reader._0001_ B ) ",
                 "( g_stream\\[0\\].u_reader._0003_ B ) "):
        text = text.replace(load, "", 1)
    moved = tmp_path / "moved.def"
    moved.write_text(text)
    result = scan_only(moved)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 ready_q flops, 2 of them on scan data alone" in result.stdout


def test_ready_flops_may_reach_scan_data_through_a_hold_buffer(tmp_path):
    text = (CASES / "drill.def").read_text()
    for load in ("( g_stream\\[0\\].u_reader._0001_ A ) ", "( g_stream\\[0\\].u_reader._0001_ B ) ",
                 "( g_stream\\[0\\].u_reader._0003_ B ) "):
        text = text.replace(load, "", 1)
    scan_data = "( g_stream\\[0\\].u_reader.ready_q\\[1\\]$_DFF_PN0_ SCD )"
    text = (text.replace(scan_data, "( hold1 A )")
                .replace("END COMPONENTS", "    - hold1 buf + PLACED ( 15000 10000 ) N ;\nEND COMPONENTS")
                .replace("END NETS", f"    - held_scan ( hold1 X ) {scan_data} + USE SIGNAL ;\nEND NETS"))
    held = tmp_path / "held.def"
    held.write_text(text)
    result = scan_only(held)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 ready_q flops, 2 of them on scan data alone" in result.stdout


# ===============================================================
# Via stack left by a cut
# ===============================================================

def test_via_stack_keeps_a_stub_of_its_cut_wire(tmp_path):
    edits = edits_file(tmp_path, "u3 A n1 n2\n")
    result = eco_def("patch", CASES / "stub.def", "--edits", edits, "--lef", LEF, "--output", tmp_path / "p.def",
                     "--scratch", tmp_path / "s.def", "--routed-list", tmp_path / "r.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "n1: removed Metal2 ( 1950 1200 ) ( * 11200 ), which led to u3 A alone" in result.stdout
    assert "n1: kept Metal2 ( 1950 1200 ) ( * 1920 ), the part of the cut wire that stays" in result.stdout
    entry = net_entry((tmp_path / "p.def").read_text(), "n1")
    assert "Metal2 ( 1950 1200 ) Via2_YX" in entry and "Metal1 ( 1950 1200 ) Via1_YY" in entry
