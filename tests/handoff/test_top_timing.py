import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
VIEWS = ROOT / os.environ.get("HANDOFF_DIR", "build/handoff")
LINKED = ["erx.lef", "erx.v", "erx_FF.lib", "erx_SS.spef", "erx_FF.spef"]
# Clock-to-output of one host-write port made later than the block is.
SHIFTED_PORT = "hw_valid"
SHIFT_PS = 10.0


def shifted_model(source, target):
    """A copy of the SS model with every delay table of the port's clock-to-output arcs raised."""
    text = source.read_text()
    start = text.index(f'    pin("{SHIFTED_PORT}") {{')
    end = text.index('\n    pin("', start + 1)

    def raise_values(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + SHIFT_PS:g}", match.group(2))
        return match.group(1) + values

    pin, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", raise_values, text[start:end])
    assert count, f"{SHIFTED_PORT} has no delay tables"
    target.write_text(text[:start] + pin + text[end:])


def test_model_with_a_shifted_arc_fails(tmp_path):
    for name in LINKED + ["erx_SS.lib"]:
        assert (VIEWS / name).is_file(), f"{VIEWS / name} is needed: run make handoff"
    views = tmp_path / "views"
    views.mkdir()
    for name in LINKED:
        (views / name).symlink_to(VIEWS.resolve() / name)
    shifted_model(VIEWS / "erx_SS.lib", views / "erx_SS.lib")

    # The views stand as they are; make must not build them again.
    kept = [option for name in LINKED + ["erx_SS.lib"] for option in ("-o", str(views / name))]
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", "tools/tools.mk", "top-timing", f"HANDOFF_DIR={views}",
         f"TOP_TIMING_DIR={tmp_path / 'top'}", *kept],
        capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0, result.stdout + result.stderr
    assert re.search(rf"FAULT {SHIFTED_PORT} setup: model [-\d.]+ ps, flat [-\d.]+ ps, -1\d\.\d\d ps apart",
                     result.stdout), result.stdout + result.stderr
    assert ": 1 faults" in result.stdout, result.stdout
