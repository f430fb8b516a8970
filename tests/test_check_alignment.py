import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "alignment"
# The routed netlist of the flow.
NETLIST = ROOT / "build" / "flow" / "final.v"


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


def run_check(netlist, tmp_path):
    """The check as make runs it, with the simulator that the tool settings name."""
    return subprocess.run(
        ["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "signoff/checks.mk", "check-alignment",
         f"FINAL_NETLIST={netlist}", f"CHECKS_DIR={tmp_path / 'checks'}"],
        capture_output=True, text=True, cwd=ROOT)


def test_netlist_that_ignores_the_pulse_fails(tmp_path):
    assert NETLIST.is_file(), f"{NETLIST} is needed: run the flow to the final layout"
    result = run_check(edited_copy(CASES / "pulse_ignored.txt", tmp_path / "netlist.v"), tmp_path)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "FAIL: 3 of 3 runs" in result.stdout, result.stdout
    assert re.search(r"ALIGN FAIL edge \d+: clk_div\d (rises|does not rise), last pulse sampled at edge",
                     result.stdout), result.stdout
