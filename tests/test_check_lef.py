import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "lef"


def run_check(lef, def_file="block.def"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_lef.py"), "--lef", str(CASES / lef),
         "--def", str(CASES / def_file), "--cell", "blk"],
        capture_output=True, text=True, cwd=ROOT)


def test_good_abstract_passes():
    result = run_check("good.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "supply VDD on M8 M9, VSS on M8 M9, obstructions on M1 M2 M3 M4 M5 M6 M7: 0 faults" in result.stdout


def test_bad_abstract_fails_on_each_fault():
    result = run_check("bad.lef")
    assert result.returncode == 1, result.stdout + result.stderr
    for fault in ("pin a[0] is [('M7'",
                  "supply pin VSS lacks 1 of the 1 M8 straps",
                  "M4 is not obstructed over the whole die",
                  "M9 is obstructed, though only M1 to M7 may be"):
        assert fault in result.stdout, fault
    assert "4 faults" in result.stdout


def test_missing_layout_cannot_pass():
    result = run_check("good.lef", "missing.def")
    assert result.returncode == 2
    assert "cannot check the abstract" in result.stdout
