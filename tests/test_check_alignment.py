import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "alignment"
# The routed layout of the flow, or another one named as make names it.
NETLIST = pathlib.Path(os.environ.get("FINAL_NETLIST", ROOT / "build" / "recovery" / "flow" / "final.v"))
LAYOUT = pathlib.Path(os.environ.get("FINAL_DEF", ROOT / "build" / "recovery" / "flow" / "final.def"))
SIGNOFF_SPEF = os.environ.get("SIGNOFF_SPEF", str(ROOT / "build" / "signoff" / "erx" / "parasitics"))
FLOW_SPEF = os.environ.get("FLOW_SPEF", str(ROOT / "build" / "recovery" / "flow" / "final.spef"))
MUXES = {"@clk": "u_clock_reset/u_core_mux/u_mux", "@clk_div2": "u_clock_reset/u_div2_mux/u_mux",
         "@clk_div4": "u_clock_reset/u_div4_mux/u_mux"}


def statement(text, instance):
    start = text.index(f"\\{instance} ")
    return start, text.index(";", start)


def net_on(text, instance, pin):
    start, end = statement(text, instance)
    return re.search(rf"\.{pin}\(([^()]*)\)", text[start:end]).group(1).strip()


def edited_copy(recipe, target):
    """A copy of the netlist with the connections that the recipe names replaced. A connection
    is a net or constant, @clock for the net at that clock's mux output, or =INSTANCE/PIN for
    the net on another pin."""
    text = NETLIST.read_text()
    for line in recipe.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        instance, pin, connection = line.split()
        if connection in MUXES:
            connection = net_on(text, MUXES[connection], "Y")
        elif connection.startswith("="):
            other, other_pin = connection[1:].rsplit("/", 1)
            connection = net_on(text, other, other_pin)
        start, end = statement(text, instance)
        edited, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({connection})", text[start:end], count=1)
        assert count == 1, f"{instance} has no pin {pin}"
        text = text[:start] + edited + text[end:]
    target.write_text(text)
    return target


def run_script(netlist, build_dir, *options, environment=None):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_alignment.py"), "--netlist", str(netlist),
         "--build-dir", str(build_dir), *options],
        capture_output=True, text=True, cwd=ROOT, env=environment)


def timed_options():
    return ["--def", str(LAYOUT), "--spef-dir", SIGNOFF_SPEF, "--flow-spef", FLOW_SPEF]


@pytest.fixture(scope="module")
def timed_dir(tmp_path_factory):
    """One build folder for the timed runs, which then write the layout's delays once."""
    return tmp_path_factory.mktemp("timed")


def test_routed_netlist_passes_at_zero_delay(tmp_path):
    assert NETLIST.is_file(), f"{NETLIST} is needed: run the flow to the final layout"
    result = run_script(NETLIST, tmp_path, "--seeds", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "timed: not run, no layout given" in result.stdout
    assert "PASS: 1 runs" in result.stdout


def test_netlist_that_ignores_the_pulse_fails(tmp_path, timed_dir):
    """The check as make runs it, with the simulators that the tool settings name."""
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "signoff/checks.mk", "check-alignment",
         f"FINAL_NETLIST={edited_copy(CASES / 'pulse_ignored.txt', tmp_path / 'netlist.v')}",
         f"FINAL_DEF={LAYOUT}", f"SIGNOFF_SPEF={SIGNOFF_SPEF}", f"FLOW_SPEF={FLOW_SPEF}", f"CHECKS_DIR={timed_dir}"],
        capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "FAIL: 5 of 5 runs" in result.stdout, result.stdout
    assert re.search(r"ALIGN FAIL edge \d+: clk_div\d (rises|does not rise), last pulse sampled at edge",
                     result.stdout), result.stdout


def test_watched_leaf_on_another_clock_fails(tmp_path):
    result = run_script(edited_copy(CASES / "wrong_leaf_clock.txt", tmp_path / "netlist.v"), tmp_path, "--seeds", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    leaf = r"clk_div2 at u_clock_reset/u_host_reset_sync/first_stage\$_DFF_PN0_/CLK"
    assert re.search(r"u_clock_reset/u_host_reset_sync/first_stage\$_DFF_PN0_/CLK \(\d+ cells on the clk tree\)",
                     result.stdout), result.stdout
    assert re.search(rf"ALIGN FAIL edge \d+: {leaf} changes 2 times in a clk cycle", result.stdout), result.stdout
    assert re.search(rf"ALIGN FAIL edge \d+: {leaf} changes 0.500 ns after the clk rise", result.stdout), result.stdout
    log = (tmp_path / "zero" / "seed1.log").read_text()
    assert re.search(rf"ALIGN FAIL edge \d+: {leaf} rises, last pulse sampled at edge", log), log


def test_short_divided_level_fails(tmp_path):
    result = run_script(edited_copy(CASES / "short_level.txt", tmp_path / "netlist.v"), tmp_path, "--seeds", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"ALIGN FAIL edge \d+: clk_div4 level of 1 cycles", result.stdout), result.stdout


def test_timed_run_fails_on_host_data_and_late_clock_pins(tmp_path, timed_dir):
    netlist = edited_copy(CASES / "stuck_host_data.txt", tmp_path / "netlist.v")
    result = run_script(netlist, timed_dir, "--seeds", "1", *timed_options(), "--limits", "0.35", "0.2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "seed 1: PASS" in result.stdout, result.stdout
    assert re.search(r"ALIGN FAIL edge \d+: host write of byte 0x[0-9a-f]+ gives 0x[0-9a-f]{2}, not", result.stdout), \
        result.stdout
    assert re.search(r"ALIGN FAIL edge \d+: clk_div\d at \S+ changes 0\.2\d+ ns after the clk rise", result.stdout), \
        result.stdout
    verdicts = re.findall(r"^timed at (SS|FF): .*?^seed 1: (PASS|FAIL)", result.stdout, re.M | re.S)
    assert verdicts == [("SS", "FAIL"), ("FF", "FAIL")], result.stdout


def test_timed_run_without_pulses_in_traffic_fails(tmp_path, timed_dir):
    result = run_script(NETLIST, timed_dir, "--seeds", "1", *timed_options(), "--random-pulses", "0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"ALIGN FAIL edge \d+: only 0 pulses at offset \d during traffic", result.stdout), result.stdout
    assert "ALIGN FAIL edge" in result.stdout and "too little traffic" in result.stdout, result.stdout


def test_timed_run_without_its_simulator_cannot_pass(tmp_path):
    environment = {name: value for name, value in os.environ.items() if name != "NETLIST_TIMED_SIM"}
    result = run_script(NETLIST, tmp_path, "--seeds", "1", *timed_options(), environment=environment)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run the alignment simulation: no simulator command" in result.stdout
