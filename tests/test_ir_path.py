import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ir_path"


def run_split(case):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "ir_path.py"), "--ir-dir", str(CASES / case),
         "--def", str(CASES / case / "grid.def"), "--macros"],
        capture_output=True, text=True, cwd=ROOT)


def test_split_of_a_known_grid():
    result = run_split("good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "M8          10.00" in result.stdout
    assert "V8           2.00" in result.stdout
    assert "12.00 mV against 12.00 mV reported" in result.stdout


def test_unreadable_current_file_fails():
    result = run_split("bad")
    assert result.returncode == 2
    assert "unexpected header" in result.stdout
