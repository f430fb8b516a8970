import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"


def run_check(def_file):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(CASES / def_file),
         "--settings", str(CASES / "settings.mk"), "--limits", str(ROOT / "signoff" / "erx.limits.toml")],
        capture_output=True, text=True, cwd=ROOT)


def test_good_floorplan_passes():
    result = run_check("good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 faults" in result.stdout


def test_bad_floorplan_fails_on_each_fault():
    result = run_check("bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    for fault in ("is placed FS",
                  "u_unit/stray lies in the keep-out of a macro",
                  "south pin hw_valid breaks the order",
                  "axil_awvalid lies west of the middle",
                  "chain 1 breaks after 1 flops",
                  "cmd_valid is on M8, above M7"):
        assert fault in result.stdout, fault


def test_missing_input_cannot_pass():
    result = run_check("missing.def")
    assert result.returncode == 2
    assert "cannot check the floorplan" in result.stdout


def test_outline_other_than_the_settings_fails():
    result = run_check("outline.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the die is" in result.stdout
    assert "not the settings' core" in result.stdout
