import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "crossings"


def run_report(sdc, tmp_path, design="design.v", *options):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "crossing_report.py"), "--netlist", str(CASES / design),
         "--sdc", str(CASES / sdc), "--build-dir", str(tmp_path), "--out", str(tmp_path / "crossings.rst"), *options],
        capture_output=True, text=True, cwd=ROOT)


def test_fully_timed_crossings_pass(tmp_path):
    result = run_report("good.sdc", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    table = (tmp_path / "crossings.rst").read_text()
    assert table.startswith(".. Written by scripts/crossing_report.py")
    assert table.count("   * - clk") == 6
    assert "   * - clk_div2\n     - clk\n     - 1 / 1\n" in table
    assert "     - ``u_host/first`` to ``u_core/from_host``\n" in table
    assert "   * - clk_div2\n     - clk_div2\n" not in table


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
                  "bad.sdc:31 has no written reason"):
        assert fault in result.stdout, fault


def test_register_without_a_clock_fails(tmp_path):
    result = run_report("good.sdc", tmp_path, "unclocked.v")
    assert result.returncode == 1, result.stdout + result.stderr
    for corner in ("SS setup", "FF hold"):
        assert (f"{corner}: 1 endpoints reached from clk registers are not timed from it (capture clock none), "
                "such as u_core/stray/D") in result.stdout, result.stdout


def test_other_mode_derate_and_constant_fail(tmp_path):
    result = run_report("mode.sdc", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    for fault in ("a constant other than the mode ports can cut paths among the clocks: "
                  "set_case_analysis 0 [get_pins {u_host/first/D}]",
                  "not functional mode: scan_en is not held at 0",
                  "the early cell delay derate is 0.97, not 0.95 (5% OCV)",
                  "the late net delay derate is 1.03, not 1.05 (5% OCV)"):
        assert fault in result.stdout, fault


def test_unrouted_timing_fails_as_routed(tmp_path):
    result = run_report("good.sdc", tmp_path, "design.v", "--routed")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "SS: not the routed timing: clocks propagated, parasitics none, netlist without placement" in result.stdout


def test_clock_sense_stop_cannot_pass(tmp_path):
    # The timer crashes in its fanout trace on a stopped clock, which must end as a failure.
    result = run_report("sense.sdc", tmp_path)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot report the crossings" in result.stdout


def test_missing_constraints_cannot_pass(tmp_path):
    result = run_report("missing.sdc", tmp_path)
    assert result.returncode == 2
    assert "cannot report the crossings" in result.stdout
