import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "utilization"


def run_check(def_file):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_utilization.py"), "--def", str(CASES / def_file),
         "--core-report", str(CASES / "core.rpt")],
        capture_output=True, text=True, cwd=ROOT)


def test_good_layout_passes():
    result = run_check("good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "utilization 14.2%" in result.stdout


def test_bad_layout_fails_on_each_fault():
    result = run_check("bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    for fault in ("u_core/stray is not placed",
                  "no LEF size for NOSUCHCELL_ASAP7_75t_R",
                  "the core is 5.400 x 2.970 um, but the floorplan sized it 5.400 x 2.700 um"):
        assert fault in result.stdout, fault


def test_missing_layout_cannot_pass():
    result = run_check("missing.def")
    assert result.returncode == 2
    assert "cannot measure the utilization" in result.stdout
