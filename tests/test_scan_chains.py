import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan_chains"
NETLIST = CASES / "netlist.v"
LISTING = CASES / "listing.txt"


def run_script(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_chains.py"), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


def run_check(listing, netlist=NETLIST):
    return run_script("check", "--netlist", netlist, "--listing", listing)


def edited_listing(tmp_path, *replacements):
    """A copy of the good listing with whole lines replaced; None as the new line removes the line."""
    lines = LISTING.read_text().splitlines()
    edits = {lines.index(old): new for old, new in replacements}
    lines = [edits.get(index, line) for index, line in enumerate(lines)]
    path = tmp_path / "listing.txt"
    path.write_text("".join(f"{line}\n" for line in lines if line is not None))
    return path


# WRITE

def test_write_gives_the_expected_listing(tmp_path):
    listing = tmp_path / "listing.txt"
    result = run_script("write", "--netlist", NETLIST, "-o", listing)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 6: 4 flops, output inverted" in result.stdout
    assert "chain 7: 2 flops, output true" in result.stdout
    assert listing.read_text() == LISTING.read_text()


def test_written_listing_passes_check(tmp_path):
    listing = tmp_path / "listing.txt"
    assert run_script("write", "--netlist", NETLIST, "-o", listing).returncode == 0
    result = run_check(listing)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"PASS: listing {listing} matches {NETLIST}, 8 chains, 21 flops" in result.stdout


def test_cut_chain_fails_to_write(tmp_path):
    netlist = tmp_path / "netlist.v"
    text = NETLIST.read_text()
    assert text.count(".SI(net106)") == 1
    netlist.write_text(text.replace(".SI(net106)", ".SI(_000201_)"))
    listing = tmp_path / "listing.txt"
    result = run_script("write", "--netlist", netlist, "-o", listing)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: chain 2 breaks after 2 flops" in result.stdout
    assert not listing.exists()

    result = run_check(LISTING, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the netlist chain cannot be traced: chain 2 breaks after 2 flops" in result.stdout


# CHECK

def test_swapped_flops_fail(tmp_path):
    listing = edited_listing(tmp_path, ("6 1 u_rx/credit_q[1]$_DFF_P_", "6 1 u_rx/credit_q[2]$_DFF_P_"),
                             ("6 2 u_rx/credit_q[2]$_DFF_P_", "6 2 u_rx/credit_q[1]$_DFF_P_"))
    result = run_check(listing)
    assert result.returncode == 1, result.stdout
    assert "chain 6 position 1 (line 25): the listing has u_rx/credit_q[2]$_DFF_P_, " \
           "the netlist has u_rx/credit_q[1]$_DFF_P_" in result.stdout
    assert "chain 6 position 2 (line 26)" in result.stdout
    assert "FAIL: listing" in result.stdout


def test_lines_out_of_order_fail(tmp_path):
    listing = edited_listing(tmp_path, ("0 1 u_rx/data_q[1]$_DFF_P_", "0 2 u_rx/data_q[2]$_DFF_P_"),
                             ("0 2 u_rx/data_q[2]$_DFF_P_", "0 1 u_rx/data_q[1]$_DFF_P_"))
    result = run_check(listing)
    assert result.returncode == 1, result.stdout
    assert "line 5: chain 0 position 1 comes after position 2" in result.stdout


def test_missing_flop_fails(tmp_path):
    listing = edited_listing(tmp_path, ("1 1 u_cmd_event/count_q[1]$_DFF_P_", None))
    result = run_check(listing)
    assert result.returncode == 1, result.stdout
    assert "chain 1 position 1: u_cmd_event/count_q[1]$_DFF_P_ is missing from the listing" in result.stdout


def test_flop_listed_twice_fails(tmp_path):
    listing = edited_listing(tmp_path, ("5 1 u_host/data_q[32]$_DFF_P_", "5 1 u_host/data_q[31]$_DFF_P_"))
    result = run_check(listing)
    assert result.returncode == 1, result.stdout
    assert "line 22: u_host/data_q[31]$_DFF_P_ is listed twice (first on line 21)" in result.stdout


def test_wrong_chain_length_fails(tmp_path):
    listing = edited_listing(tmp_path, ("chain 4 scan_in[4] scan_out[4] 2 flops output inverted",
                                        "chain 4 scan_in[4] scan_out[4] 3 flops output inverted"))
    result = run_check(listing)
    assert result.returncode == 1, result.stdout
    assert "chain 4: the listing gives 3 flops, the netlist chain has 2" in result.stdout


def test_wrong_output_polarity_fails(tmp_path):
    listing = edited_listing(tmp_path, ("chain 7 scan_in[7] scan_out[7] 2 flops output true",
                                        "chain 7 scan_in[7] scan_out[7] 2 flops output inverted"))
    result = run_check(listing)
    assert result.returncode == 1, result.stdout
    assert "chain 7: the listing gives output inverted, the netlist chain output is true" in result.stdout


def test_empty_listing_cannot_pass(tmp_path):
    listing = tmp_path / "listing.txt"
    listing.write_text("")
    result = run_check(listing)
    assert result.returncode == 2, result.stdout
    assert "FAIL: cannot check the scan chains: listing" in result.stdout


def test_truncated_listing_cannot_pass(tmp_path):
    text = LISTING.read_text()
    listing = tmp_path / "listing.txt"
    listing.write_text(text[:text.index("chain 4")])
    result = run_check(listing)
    assert result.returncode == 2, result.stdout
    assert "has no header for chains 4 to 7" in result.stdout

    listing.write_text(text[:text.index("_DFF_P_", text.index("chain 6"))])
    result = run_check(listing)
    assert result.returncode == 2, result.stdout
    assert "so it is truncated" in result.stdout

    listing.write_text(text[:text.index("7 1 ")])
    result = run_check(listing)
    assert result.returncode == 2, result.stdout
    assert "it ends after 1 of the 2 flops of chain 7" in result.stdout


def test_unparsable_line_cannot_pass(tmp_path):
    listing = edited_listing(tmp_path, ("3 0 u_clock_reset/div2_rise_in2$_DFF_P_",
                                        "3 0 u_clock_reset/div2_rise_in2$_DFF_P_ extra"))
    result = run_check(listing)
    assert result.returncode == 2, result.stdout
    assert "FAIL: cannot check the scan chains: listing" in result.stdout
    assert "line 15 cannot be parsed" in result.stdout


def test_missing_netlist_cannot_pass(tmp_path):
    result = run_check(LISTING, tmp_path / "final.v")
    assert result.returncode == 2, result.stdout
    assert "FAIL: cannot check the scan chains: netlist" in result.stdout
