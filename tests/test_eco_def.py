# ---------------------------------------------------------------
# test_eco_def.py : ECO pin moves and their checks on small cases
# ---------------------------------------------------------------

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "eco"
ROUTE_CASES = ROOT / "tests" / "cases" / "route_check"


def eco_def(*words):
    command = [sys.executable, str(ROOT / "scripts" / "eco_def.py"), *map(str, words)]
    return subprocess.run(command, capture_output=True, text=True)


def patched(tmp_path):
    result = eco_def("patch", CASES / "base.def", "--edits", CASES / "edits.txt", "--lef", CASES / "cells.lef",
                     "--output", tmp_path / "patched.def", "--scratch", tmp_path / "scratch.def",
                     "--routed-list", tmp_path / "routed.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    return result


# ===============================================================
# patch
# ===============================================================

def test_patch_moves_the_pin_and_trims_the_branch(tmp_path):
    result = patched(tmp_path)
    assert "n1: removed Metal1 ( 10550 11200 ) Via1_YY on u3 A" in result.stdout
    assert "n1: removed Metal2 ( 10550 5000 ) ( * 11200 ), which led to u3 A alone" in result.stdout
    text = (tmp_path / "patched.def").read_text()
    assert "- n1 ( u1 X ) ( u2 A ) + USE SIGNAL" in text
    assert "- n2 ( u2 X ) ( u1 A ) ( u3 A ) + USE SIGNAL" in text
    assert "NEW Metal2 ( 10550 5000 ) ( * 1200 )" in text


def test_scratch_holds_the_rest_of_the_net(tmp_path):
    patched(tmp_path)
    text = (tmp_path / "scratch.def").read_text()
    assert "- n2 ( u3 A ) ( u2 X ) + USE SIGNAL ;" in text
    assert re.search(r"- n2_eco_held \( u1 A \) \+ USE SIGNAL\n\s+\+ ROUTED Metal2", text)
    assert "NETS 4 ;" in text
    assert (tmp_path / "routed.txt").read_text().split()[:3] == ["n2", "u2", "X"]


def test_patch_refuses_a_pin_of_another_net(tmp_path):
    edits = tmp_path / "edits.txt"
    edits.write_text("u3 A n2 n1\n")
    result = eco_def("patch", CASES / "base.def", "--edits", edits, "--lef", CASES / "cells.lef",
                     "--output", tmp_path / "p.def", "--scratch", tmp_path / "s.def", "--routed-list", tmp_path / "r.txt")
    assert result.returncode != 0
    assert "u3 A is not on n2" in result.stdout + result.stderr


# ===============================================================
# compare
# ===============================================================

def test_compare_passes_the_edits(tmp_path):
    patched(tmp_path)
    result = eco_def("compare", CASES / "base.def", tmp_path / "patched.def", "--lef", CASES / "cells.lef",
                     "--edits", CASES / "edits.txt")
    assert result.returncode == 0, result.stdout
    assert "compare: 2 nets touched: n1 n2" in result.stdout
    assert "compare: COMPONENTS   same" in result.stdout


def test_compare_fails_a_moved_cell(tmp_path):
    patched(tmp_path)
    moved = tmp_path / "moved.def"
    moved.write_text((tmp_path / "patched.def").read_text().replace("PLACED ( 10000 10000 )", "PLACED ( 10480 10000 )"))
    result = eco_def("compare", CASES / "base.def", moved, "--lef", CASES / "cells.lef", "--edits", CASES / "edits.txt")
    assert result.returncode == 1
    assert "compare: COMPONENTS   DIFFERS" in result.stdout


def test_compare_fails_a_net_outside_the_edits(tmp_path):
    patched(tmp_path)
    rerouted = tmp_path / "rerouted.def"
    rerouted.write_text((tmp_path / "patched.def").read_text().replace("NEW Metal2 ( 550 14000 ) ( 11950 * )",
                                                                       "NEW Metal2 ( 550 14420 ) ( 11950 * )"))
    result = eco_def("compare", CASES / "base.def", rerouted, "--lef", CASES / "cells.lef", "--edits", CASES / "edits.txt")
    assert result.returncode == 1
    assert "FAIL compare: touched nets n1 n2 n3, expected n1 n2" in result.stdout


# ===============================================================
# scratch-drc
# ===============================================================

def test_scratch_markers_of_held_wires_pass():
    result = eco_def("scratch-drc", CASES / "scratch_joins.rpt")
    assert result.returncode == 0, result.stdout
    assert "2 router markers, 0 outside the held wires and their joins" in result.stdout


def test_scratch_marker_between_two_nets_fails():
    result = eco_def("scratch-drc", CASES / "scratch_short.rpt")
    assert result.returncode == 1
    assert "FAIL eco_def.py: Short of net:n2 net:n3" in result.stdout


# ===============================================================
# Route check of a join
# ===============================================================

def route_check(*extra):
    command = [sys.executable, str(ROOT / "scripts" / "route_check.py"),
               "--drc", str(ROUTE_CASES / "route_drc_clean.rpt"), "--antenna", str(ROUTE_CASES / "antenna_clean.rpt"),
               "--slack", str(ROUTE_CASES / "clock_slack_met.txt"),
               "--connectivity", str(CASES / "connectivity_tie.txt"),
               "--pending", str(ROUTE_CASES / "pending_without_route.txt"), *map(str, extra)]
    return subprocess.run(command, capture_output=True, text=True)


def test_listed_join_passes_the_route_check():
    result = route_check("--joins", CASES / "joins.txt")
    assert result.returncode == 0, result.stdout
    assert "is the ECO's join of _07876_/A _07876_/B" in result.stdout


def test_unlisted_tie_fails_the_route_check():
    result = route_check()
    assert result.returncode == 1
    assert "wiring fault Tie on scan_enable_15 Metal1 at (1418.8, 901.13)" in result.stdout
