import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "compare_hold"


def run_compare(flow, signoff=CASES / "signoff"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_hold.py"), "--flow", str(flow),
                           "--signoff", str(signoff)], capture_output=True, text=True, cwd=ROOT)


def test_differences_by_mode_and_class():
    result = run_compare(CASES / "flow.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert any(line.split()[:6] == ["func", "port", "1", "-4.00", "-4.00", "-4.00"] for line in lines), result.stdout
    assert any(line.split()[:6] == ["func", "internal", "2", "0.25", "1.00", "1.00"] for line in lines), result.stdout
    assert any(line.split()[:6] == ["shift", "port", "1", "4.00", "4.00", "4.00"] for line in lines), result.stdout
    assert any(line.split()[:6] == ["shift", "internal", "1", "2.00", "2.00", "2.00"] for line in lines), result.stdout


def test_missing_report_cannot_pass(tmp_path):
    result = run_compare(tmp_path / "none.rpt")
    assert result.returncode == 2
    assert "cannot compare" in result.stdout


def test_report_without_a_mode_cannot_pass(tmp_path):
    report = tmp_path / "func_only.rpt"
    report.write_text((CASES / "flow.rpt").read_text().split("scene shift_fast")[0])
    result = run_compare(report)
    assert result.returncode == 2
    assert "no shift endpoints" in result.stdout
