import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "pins"


def run_check(name):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_pins.py"), str(CASES / name)],
                          capture_output=True, text=True, cwd=ROOT)


def test_good_pin_file_passes():
    result = run_check("good.csv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 faults" in result.stdout


def test_link_receive_ahead_of_host_write_fails():
    result = run_check("south_order.csv")
    assert result.returncode == 1, result.stdout
    assert "south edge: hw_valid (host write) at x 18.000 lies east of rx_valid (link receive)" in result.stdout


def test_bus_out_of_bit_order_fails():
    result = run_check("bus_order.csv")
    assert result.returncode == 1, result.stdout
    assert "bus hw_addr is not in monotonic bit order along its edge: bits 0, 2, 1 follow each other" \
        in result.stdout


def test_north_edge_out_of_order_fails():
    result = run_check("north_order.csv")
    assert result.returncode == 1, result.stdout
    assert "north edge: scan_clk (scan) at x 6.000 lies east of axil_awvalid (AXI4-Lite)" in result.stdout
    assert "clk (clock, alignment and resets) is on the south edge, not the north edge" in result.stdout


def test_unreadable_pin_file_cannot_pass(tmp_path):
    empty = tmp_path / "empty.csv"
    empty.write_text("port,edge\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_pins.py"), str(empty)],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2
    assert "cannot check the pins" in result.stdout
