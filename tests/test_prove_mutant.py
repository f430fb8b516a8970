import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "mutant_proof"


def run_proof(case, folder):
    return subprocess.run([str(ROOT / "scripts" / "prove_mutant.sh"), str(CASES / case), str(folder)],
                          capture_output=True, text=True, cwd=ROOT)


def test_visible_mutant_is_not_proved(tmp_path):
    result = run_proof("error_inverted.json", tmp_path / "proof")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "NOT EQUIVALENT, counterexample" in result.stdout
    assert "PROVED" not in result.stdout


def test_edit_that_matches_nothing_fails(tmp_path):
    result = run_proof("no_match.json", tmp_path / "proof")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "could not be planted" in result.stdout
    assert "edit 2 matches 0 times" in result.stderr

