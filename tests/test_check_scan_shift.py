import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan_shift"
# The routed netlist of the flow.
NETLIST = ROOT / "build" / "recovery" / "flow" / "final.v"


def edited_copy(recipe, target):
    """A copy of the netlist with the connections that the recipe names replaced."""
    text = NETLIST.read_text()
    for line in recipe.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        instance, pin, connection = line.split()
        start = text.index(f"\\{instance} ")
        end = text.index(";", start)
        statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({connection})", text[start:end], count=1)
        assert count == 1, f"{instance} has no pin {pin}"
        text = text[:start] + statement + text[end:]
    target.write_text(text)
    return target


def run_check(recipe, tmp_path):
    """The check as make runs it, with the simulator that the tool settings name."""
    assert NETLIST.is_file(), f"{NETLIST} is needed: run the flow to the final layout"
    netlist = edited_copy(CASES / recipe, tmp_path / "netlist.v")
    return subprocess.run(
        ["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "signoff/checks.mk", "check-scan-shift",
         f"FINAL_NETLIST={netlist}", f"CHECKS_DIR={tmp_path / 'checks'}"],
        capture_output=True, text=True, cwd=ROOT)


def test_cut_link_fails(tmp_path):
    result = run_check("cut_link.txt", tmp_path)
    assert result.returncode != 0, result.stdout + result.stderr
    assert re.search(r"FAIL: chain \d breaks after \d+ flops", result.stdout), result.stdout


def test_flop_without_scan_enable_fails_in_simulation(tmp_path):
    result = run_check("stuck_enable.txt", tmp_path)
    assert result.returncode != 0, result.stdout + result.stderr
    assert re.search(r"FAIL: chain \d delivers \d+ of 256 bits wrong", result.stdout), result.stdout
