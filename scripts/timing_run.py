"""Run one of the project's timing scripts in openroad, one session for each corner."""

import os
import pathlib
import re
import shutil
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]


class CannotRun(Exception):
    pass


def from_root(path):
    """A path as seen from the project's root, where openroad runs, without resolving links."""
    return os.path.relpath(os.path.abspath(path), ROOT)


def read_settings(path):
    settings = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    for key in ("ASAP7_USE_VT", "MACRO_NAMES"):
        if not settings.get(key):
            raise CannotRun(f"{path} does not set {key}")
    return settings


def add_design_arguments(parser, default_def):
    parser.add_argument("--def", dest="def_file", default=default_def, help="placed or routed layout")
    parser.add_argument("--netlist", help="gate netlist without placement, in place of --def")
    parser.add_argument("--sdc", nargs="+", default=["constraints/erx_func.sdc"])
    parser.add_argument("--spef-dir", default="build/signoff/erx/parasitics",
                        help="the sign-off command's extracted parasitics, as CORNER.spef")
    parser.add_argument("--flow-spef", default="build/flow/final.spef",
                        help="the flow's own extraction, for a corner without the first; else placement gives an estimate")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--threads", type=int, default=2, help="threads for each corner, both corners run at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner")


def run_corners(script, corners, args, directory, corner_settings=None):
    """Run the script at each corner and return its result records by corner."""
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    settings = read_settings(args.settings)
    home = os.environ.get("FLOW_HOME")
    platform = os.environ.get("PLATFORM_DIR") or (home and f"{home}/platforms/asap7")
    if not platform or not pathlib.Path(platform).is_dir():
        raise CannotRun("neither PLATFORM_DIR nor FLOW_HOME gives the ASAP7 platform")
    design = args.netlist or args.def_file
    if not pathlib.Path(design).is_file():
        raise CannotRun(f"{design} not found")
    for sdc in args.sdc:
        if not pathlib.Path(sdc).is_file():
            raise CannotRun(f"{sdc} not found")

    # Parasitics extracted from this layout: the sign-off command's for the corner, or the
    # flow's, which ASAP7's single set of RC rules makes the same at both corners.
    parasitics = {}
    for corner in corners:
        if args.netlist:
            break
        for spef in (pathlib.Path(args.spef_dir) / f"{corner}.spef", pathlib.Path(args.flow_spef)):
            if not spef.is_file():
                continue
            if spef.stat().st_mtime < pathlib.Path(args.def_file).stat().st_mtime:
                raise CannotRun(f"{spef} is older than {args.def_file}: extract it again, or point the "
                                "options elsewhere to estimate from placement")
            parasitics[corner] = spef
            break

    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    sessions = {}
    for corner in corners:
        environment = dict(os.environ, PLATFORM_DIR=platform, ASAP7_USE_VT=settings["ASAP7_USE_VT"],
                           MACRO_NAMES=settings["MACRO_NAMES"], CHECK_CORNER=corner,
                           CHECK_SDC=" ".join(from_root(sdc) for sdc in args.sdc),
                           CHECK_THREADS=str(args.threads), CHECK_OUT=str((directory / f"{corner}.tsv").resolve()))
        environment.update((corner_settings or {}).get(corner, {}))
        if args.netlist:
            environment["CHECK_NETLIST"] = from_root(args.netlist)
        else:
            environment["CHECK_DEF"] = from_root(args.def_file)
            if corner in parasitics:
                environment["CHECK_SPEF"] = from_root(parasitics[corner])
        (directory / f"{corner}.tsv").unlink(missing_ok=True)
        log = open(directory / f"{corner}.log", "w")
        process = subprocess.Popen(["openroad", "-no_init", "-exit", str(ROOT / "scripts" / script)],
                                   stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
        sessions[corner] = (process, log)

    failures = []
    deadline = time.monotonic() + args.timeout
    for corner, (process, log) in sessions.items():
        try:
            status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failures.append(f"{corner}: no result after {args.timeout} s")
            continue
        finally:
            log.close()
        errors = [line for line in open(log.name) if line.startswith(("Error", "[ERROR"))]
        if status != 0 or errors:
            failures.append(f"{corner}: openroad ended with exit {status}, see {log.name}"
                            + (f": {errors[0].strip()}" if errors else ""))
    if failures:
        raise CannotRun("; ".join(failures))

    records = {}
    for corner in corners:
        path = directory / f"{corner}.tsv"
        if not path.is_file():
            raise CannotRun(f"{corner}: the script wrote no results")
        records[corner] = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    return records
