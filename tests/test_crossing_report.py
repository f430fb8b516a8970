import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "crossings"


def run_report(sdc, tmp_path):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "crossing_report.py"), "--netlist", str(CASES / "design.v"),
         "--sdc", str(CASES / sdc), "--build-dir", str(tmp_path), "--out", str(tmp_path / "crossings.rst")],
        capture_output=True, text=True, cwd=ROOT)


def test_fully_timed_crossings_pass(tmp_path):
    result = run_report("good.sdc", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    table = (tmp_path / "crossings.rst").read_text()
    assert table.startswith(".. Written by scripts/crossing_report.py")
    assert "   * - clk_div2\n     - clk\n     - 1\n" in table


def test_multicycle_path_with_a_reason_passes(tmp_path):
    result = run_report("reasoned.sdc", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_cut_paths_and_unexplained_multicycle_fail(tmp_path):
    result = run_report("bad.sdc", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    for fault in ("SS setup: 1 endpoints reached from clk_div2 registers are not timed from it (capture clock clk)",
                  "SS setup: 1 endpoints reached from clk registers are not timed from it (capture clock clk_div4)",
                  "FF hold: 1 endpoints reached from clk_div4 registers are not timed from it (capture clock clk)",
                  "a clock group separates the functional clocks",
                  "a false path can cut or override paths among the clocks",
                  "bad.sdc:26 has no written reason"):
        assert fault in result.stdout, fault


def test_missing_constraints_cannot_pass(tmp_path):
    result = run_report("missing.sdc", tmp_path)
    assert result.returncode == 2
    assert "cannot report the crossings" in result.stdout
