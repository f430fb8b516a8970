"""Run a testbench on a flat gate netlist of erx with the kit's cell models and our macro models."""

import os
import pathlib
import re
import shlex
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.v"))
CELL_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PHYSICAL = re.compile(r"^[ \t]*(?:TAPCELL|FILLER|FILL|DECAP)\w*[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", re.M)
FLAVOUR = re.compile(r"(_ASAP7_75t_)(?:SL|L)\b")
SIMULATOR_HELP = ("the simulator command, which takes a file list (-f), a top (--top) and plusargs; "
                  "{seed} in it is replaced by the seed of the run's random start (default: $NETLIST_SIM)")


class CannotRun(Exception):
    pass


def cell_models():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotRun("FLOW_HOME is not set")
    directory = pathlib.Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = []
    for family in CELL_FAMILIES:
        found = sorted(directory.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if not found:
            raise CannotRun(f"no {family} cell models in {directory}")
        models += found
    return models


def prepare_netlist(source, target):
    """Copy the netlist into the build folder in the form that the cell models take."""
    source = pathlib.Path(source)
    if not source.is_file():
        raise CannotRun(f"netlist {source} not found")
    text = source.read_text()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if modules != ["erx"]:
        raise CannotRun(f"{source}: expected the one flat module erx, found {modules or 'none'}")
    # Physical cells have no function and no model.
    text = PHYSICAL.sub("", text)
    # The kit ships Verilog models for RVT only. LVT and SLVT cells have the same
    # functions, so the copy names them as RVT.
    text = FLAVOUR.sub(r"\1R", text)
    target = pathlib.Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def write_file_list(sources, directory, include_dirs=()):
    path = pathlib.Path(directory) / "files.f"
    lines = [f"+incdir+{pathlib.Path(folder).resolve()}" for folder in include_dirs]
    lines += [str(pathlib.Path(source).resolve()) for source in sources]
    lines += [str(model) for model in MACRO_MODELS]
    lines += [f"-v {model}" for model in cell_models()]
    path.write_text("\n".join(lines) + "\n")
    return path


def simulator(command, variable="NETLIST_SIM"):
    if not command:
        raise CannotRun(f"no simulator command: give it as an option or set {variable} (tools/tools.mk)")
    words = shlex.split(command)
    if shutil.which(words[0]) is None:
        raise CannotRun(f"{words[0]} is not on PATH")
    return command


def run(command, seed, file_list, top, plusargs, log, timeout):
    """Run one simulation and return its exit status and output."""
    words = shlex.split(command.replace("{seed}", str(seed))) + ["-f", str(file_list), "--top", top]
    try:
        result = subprocess.run(words + list(plusargs), capture_output=True, text=True, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation took more than {timeout} s")
    text = result.stdout + result.stderr
    pathlib.Path(log).write_text(text)
    return result.returncode, text
