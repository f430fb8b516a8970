import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock_tree"


def run_check(netlist, tmp_path):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_clock_tree.py"), "--netlist", str(CASES / netlist),
         "--sdc", str(CASES / "case.sdc"), "--build-dir", str(tmp_path)],
        capture_output=True, text=True, cwd=ROOT)


def test_balanced_trees_pass(tmp_path):
    result = run_check("good.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "parasitics: none, netlist without placement" in result.stdout
    assert "PASS" in result.stdout


def test_detour_on_a_divided_register_fails(tmp_path):
    result = run_check("bad.v", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    for miss in ("FAIL: SS clk_div2: skew",
                 "FAIL: SS clk -> clk_div2: skew",
                 "FAIL: SS clk_div2 -> clk: skew"):
        assert miss in result.stdout, miss


def test_missing_netlist_cannot_pass(tmp_path):
    result = run_check("missing.v", tmp_path)
    assert result.returncode == 2
    assert "cannot measure the clock trees" in result.stdout
