import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_frozen"


def run_check(config, *extra):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_frozen.py"), "--changes",
                           str(CASES / "changes.tsv"), "--config", str(config), *extra],
                          capture_output=True, text=True, cwd=ROOT)


def test_matching_exceptions_pass():
    result = run_check(CASES / "good.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, 3 exceptions match" in result.stdout


def test_missing_removed_cell_fails():
    result = run_check(CASES / "missing.toml")
    assert result.returncode == 1, result.stdout
    assert "missing _064798_" in result.stdout


def test_exception_for_an_unchanged_cell_fails():
    result = run_check(CASES / "extra.toml")
    assert result.returncode == 1, result.stdout
    assert "extra _000001_" in result.stdout


def test_configuration_without_markers_fails():
    result = run_check(CASES / "no_markers.toml")
    assert result.returncode != 0
    assert "no exception markers" in result.stdout + result.stderr


def test_write_gives_the_matching_list(tmp_path):
    config = tmp_path / "config.toml"
    shutil.copy(CASES / "missing.toml", config)
    assert run_check(config, "--write").returncode == 0
    assert config.read_text() == (CASES / "good.toml").read_text()
