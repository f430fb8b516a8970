import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "cells_by_unit"


def run_count(netlist):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "cells_by_unit.py"), str(CASES / netlist)],
        capture_output=True, text=True, cwd=ROOT)


def row(output, unit):
    for line in output.splitlines():
        if line.startswith(unit + " "):
            return line.split()
    raise AssertionError(f"no row for {unit}")


def test_logic_goes_to_the_unit_it_feeds():
    result = run_count("good.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result.stdout, "erx_link_rx")[2:4] == ["2", "1"]
    assert row(result.stdout, "erx_host_port")[2:4] == ["3", "1"]
    assert row(result.stdout, "total")[1:3] == ["5", "2"]


def test_logic_reaching_no_named_cell_fails():
    result = run_count("bad_unassigned.v")
    assert result.returncode == 1
    assert "FAIL: 1 cells connect to no named cell" in result.stdout


def test_unreadable_netlists_fail():
    for netlist, fault in (("bad_master.v", "master NOSUCHCELL_ASAP7_75t_R has no LEF view"),
                           ("bad_unit.v", "unit u_place/u_stray is missing from the table"),
                           ("bad_connection.v", "connection not understood")):
        result = run_count(netlist)
        assert result.returncode != 0, netlist
        assert fault in result.stderr, netlist
