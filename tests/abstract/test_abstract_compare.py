# ---------------------------------------------------------------
# test_abstract_compare.py : abstract compare on the small L block
# ---------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
GOOD = ROOT / "tests" / "cases" / "lef_readback" / "good.lef"
LISTING = ROOT / "tests" / "abstract" / "release_1_3_pins.txt"


def run(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "abstract_compare.py"), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def bad_copy(tmp_path, pin, *moves):
    out = tmp_path / "moved.lef"
    command = [sys.executable, str(ROOT / "tests" / "abstract" / "bad_copy.py"), "--lef", str(GOOD),
               "--pin", pin, "--out", str(out), *moves]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


@pytest.fixture
def listing(tmp_path):
    path = tmp_path / "good_pins.txt"
    result = run("listing", GOOD, "--release", "0.0", "--out", path)
    assert result.returncode == 0, result.stdout + result.stderr
    return path


def test_abstract_matches_its_own_listing(listing):
    result = run("compare", "--reference", listing, "--abstract", GOOD)
    assert result.returncode == 0, result.stdout
    assert "PASS abstract_compare: outline of 2 shapes and 16 pins with 16 shapes identical" in result.stdout


def test_listing_reads_back_unchanged(listing, tmp_path):
    again = tmp_path / "again.txt"
    assert run("listing", GOOD, "--release", "0.0", "--out", again).returncode == 0
    body = [line for line in listing.read_text().splitlines() if not line.startswith("#")]
    assert body == [line for line in again.read_text().splitlines() if not line.startswith("#")]
    assert run("compare", "--reference", listing, "--abstract", again).returncode == 0


def test_pin_moved_by_one_pitch_fails(listing, tmp_path):
    moved = bad_copy(tmp_path, "cfg_irq", "--dy", "2.0")
    result = run("compare", "--reference", listing, "--abstract", moved)
    assert result.returncode == 1, result.stdout
    assert "difference: pin cfg_irq: reference only: PORT 1 LAYER Metal3 RECT" in result.stdout
    assert "FAIL abstract_compare: differences in 1 pin (cfg_irq), 2 records" in result.stdout


def test_moved_pin_fails_against_the_abstract_itself(tmp_path):
    moved = bad_copy(tmp_path, "clk_mem", "--dx", "0.48", "--dy", "0")
    result = run("compare", "--reference", GOOD, "--abstract", moved)
    assert result.returncode == 1, result.stdout
    assert "(clk_mem)" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("  SIZE 300 BY 200 ;", "  SIZE 300 BY 201 ;", "difference: macro ogallala_pbm: abstract only: SIZE 300 BY 201"),
    ("      RECT 0.000 100.000 150.000 200.000 ;\n    LAYER Metal1 ;",
     "      RECT 0.000 100.000 150.000 199.000 ;\n    LAYER Metal1 ;",
     "abstract only: OUTLINE RECT 0 100 150 199"),
    ("    DIRECTION OUTPUT ;", "    DIRECTION INOUT ;", "abstract only: DIRECTION INOUT"),
    ("    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;\n        RECT  0.00 100.00",
     "    USE CLOCK ;\n    PORT\n      LAYER Metal3 ;\n        RECT  0.00 100.00",
     "difference: pin clk_mem: abstract only: USE CLOCK"),
    ("      LAYER Metal3 ;\n        RECT  0.00 150.00", "      LAYER Metal2 ;\n        RECT  0.00 150.00",
     "abstract only: PORT 1 LAYER Metal2 RECT 0 150"),
])
def test_changed_statement_fails(tmp_path, old, new, message):
    text = GOOD.read_text()
    assert old in text
    changed = tmp_path / "changed.lef"
    changed.write_text(text.replace(old, new, 1))
    result = run("compare", "--reference", GOOD, "--abstract", changed)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout


def test_routing_obstruction_is_not_compared(tmp_path):
    text = GOOD.read_text()
    old = "    LAYER Metal1 ;\n      RECT 0.000 0.000 300.000 100.000 ;"
    assert old in text
    changed = tmp_path / "obstruction.lef"
    changed.write_text(text.replace(old, "    LAYER Metal1 ;\n      RECT 1.000 0.000 300.000 100.000 ;"))
    assert run("compare", "--reference", GOOD, "--abstract", changed).returncode == 0


def test_same_polygon_from_another_vertex_passes(tmp_path):
    text = GOOD.read_text()
    old = "        RECT  0.00 100.00 0.72 100.20 ;"
    assert old in text
    first, second = tmp_path / "first.lef", tmp_path / "second.lef"
    first.write_text(text.replace(old, "        POLYGON 0 100 0.72 100 0.72 100.2 0 100.2 ;"))
    second.write_text(text.replace(old, "        POLYGON 0.72 100.2 0.72 100 0 100 0 100.2 ;"))
    assert run("compare", "--reference", first, "--abstract", second).returncode == 0
    assert run("compare", "--reference", GOOD, "--abstract", second).returncode == 1


@pytest.mark.parametrize("old, new, message", [
    ("    USE SIGNAL ;", "    USE SIGNAL ;\n    SOMETHING 1 ;", "unparsed statement SOMETHING in PIN"),
    ("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  UNKNOWN 2 ;", "unparsed statement UNKNOWN in MACRO ogallala_pbm"),
    ("        RECT  0.00 100.00 0.72 100.20 ;", "        PATH 0 100 0.72 100 ;", "unparsed statement PATH in a PORT"),
    ("END ogallala_pbm", "END", "where END ogallala_pbm was expected"),
])
def test_unparsed_abstract_cannot_be_judged(tmp_path, old, new, message):
    broken = tmp_path / "broken.lef"
    broken.write_text(GOOD.read_text().replace(old, new, 1))
    result = run("compare", "--reference", GOOD, "--abstract", broken)
    assert result.returncode == 2, result.stdout
    assert "FAIL abstract_compare: cannot judge:" in result.stdout
    assert message in result.stdout, result.stdout


def test_missing_abstract_cannot_be_judged(tmp_path):
    result = run("compare", "--reference", LISTING, "--abstract", tmp_path / "views" / "ogallala_pbm.lef")
    assert result.returncode == 2, result.stdout
    assert "no such file" in result.stdout


def test_edited_listing_line_cannot_be_judged(tmp_path):
    lines = LISTING.read_text().splitlines()
    edited = tmp_path / "edited.txt"
    index = next(number for number, line in enumerate(lines) if " RECT " in line)
    lines[index] = lines[index].replace(" RECT ", " RECT  ")
    edited.write_text("\n".join(lines) + "\n")
    result = run("compare", "--reference", edited, "--abstract", LISTING)
    assert result.returncode == 2, result.stdout
    assert "unparsed line" in result.stdout


def test_committed_listing_of_release_1_3():
    header = LISTING.read_text().splitlines()[3]
    assert header.startswith("# Generated from the abstract of release 1.3 by "
                             "python3 scripts/abstract_compare.py listing")
    result = run("compare", "--reference", LISTING, "--abstract", LISTING)
    assert result.returncode == 0, result.stdout
    assert "PASS abstract_compare: outline of 2 shapes and 354 pins with 408 shapes identical" in result.stdout
    assert "ogallala_pbm SIZE 2805 BY 1870" in LISTING.read_text()
