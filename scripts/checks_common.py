"""Shared steps of the project's own checks: tools, time-outs, RTL sources and database export."""

import hashlib
import json
import os
import shutil
import subprocess
import threading
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent


class CheckError(Exception):
    pass


class Reporter:
    def __init__(self, tag):
        self.tag = tag
        self.start = time.monotonic()

    def __call__(self, message):
        print(f"{self.tag}: {message}", flush=True)

    def elapsed(self):
        return time.monotonic() - self.start


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not on PATH")
    return path


def require_file(path, what="file"):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} does not exist")
    return path


def run(command, log, timeout, cwd=None, env=None, log_file=None, echo=None):
    """Run a tool with a time-out, keeping its output in log_file and showing lines that start with echo."""
    log(f"running {' '.join(str(part) for part in command[:3])}{' ...' if len(command) > 3 else ''}")
    started = time.monotonic()
    process = subprocess.Popen([str(part) for part in command], cwd=cwd, env=env, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, errors="replace")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    output = []
    try:
        for line in process.stdout:
            output.append(line)
            if echo and line.startswith(echo):
                print(line.rstrip(), flush=True)
        process.wait()
    finally:
        timer.cancel()
    text = "".join(output)
    if log_file:
        Path(log_file).write_text(text)
    elapsed = time.monotonic() - started
    if elapsed >= timeout:
        raise CheckError(f"{Path(str(command[0])).name} did not finish in {timeout} s")
    log(f"{Path(str(command[0])).name} finished in {elapsed:.0f} s with exit code {process.returncode}")
    return subprocess.CompletedProcess(command, process.returncode, text)


def show_tail(log, text, lines=20):
    """Show a tool's errors, or else the end of its output."""
    errors = [line for line in text.splitlines() if "error" in line.lower() and "sorry" not in line.lower()]
    for line in (errors or text.splitlines())[-lines:]:
        log(f"  | {line}")


def rtl_sources(replace, log):
    """The RTL of design.json with its macro and kit-cell models, with files of the same name taken from replace."""
    design = json.loads(require_file(ROOT / "design.json", "design description").read_text())
    files = [ROOT / name for name in design["files"]]
    files += [ROOT / macro["model"] for macro in design["macros"]]
    files += sorted((ROOT / "tb" / "cells").glob("*.v"))
    if replace:
        folder = Path(replace)
        if not folder.is_dir():
            raise CheckError(f"{folder} is not a folder")
        swaps = {path.name: path for path in folder.iterdir() if path.suffix in (".sv", ".v")}
        if not swaps:
            raise CheckError(f"{folder} holds no Verilog file")
        names = {path.name for path in files}
        for name in swaps:
            if name not in names:
                raise CheckError(f"{folder / name} replaces no design file")
            log(f"replacing {name} with {swaps[name]}")
        files = [swaps.get(path.name, path) for path in files]
    for path in files:
        require_file(path, "source")
    return files


def file_digest(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def export_database(database, work, log, timeout=900):
    """Write the database's flat netlist and placement table once per database content."""
    database = require_file(database, "database")
    require_tool("openroad")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    stem = work / f"{database.stem}_{file_digest(database)}"
    netlist = stem.with_suffix(".v")
    placement = stem.with_suffix(".place")
    if netlist.is_file() and placement.is_file():
        log(f"using the netlist of {database} exported before ({netlist.name})")
        return netlist, placement
    log(f"exporting the netlist and placement of {database}")
    env = dict(os.environ, CHECKS_DB=str(database.resolve()), CHECKS_OUT=str(stem.resolve()))
    result = run(["openroad", "-exit", "-no_init", "-no_splash", SCRIPTS / "db_export.tcl"], log,
                 timeout, cwd=work, env=env, log_file=f"{stem}.export.log")
    if result.returncode != 0 or not netlist.is_file() or not placement.is_file():
        show_tail(log, result.stdout)
        for path in (netlist, placement):
            if path.exists():
                path.unlink()
        raise CheckError(f"openroad could not export {database}")
    return netlist, placement


class Placement:
    """The placement table that scripts/db_export.tcl writes."""

    def __init__(self, path):
        self.path = Path(path)
        self.core = None
        self.die = None
        self.regions = {}
        self.cells = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                kind = words[0]
                try:
                    if kind in ("core", "die") and len(words) == 5:
                        setattr(self, kind, tuple(float(word) for word in words[1:]))
                    elif kind == "region" and len(words) == 6:
                        self.regions.setdefault(words[1], []).append(tuple(float(word) for word in words[2:]))
                    elif kind == "cell" and len(words) == 9:
                        name, master, master_type, area, x, y, status, region = words[1:]
                        # The database escapes bus brackets in names; the netlist does not
                        name = name.replace("\\", "")
                        self.cells[name] = {
                            "master": master, "type": master_type, "area": float(area),
                            "x": None if x == "-" else float(x), "y": None if y == "-" else float(y),
                            "status": status, "region": None if region == "-" else region}
                    else:
                        raise ValueError
                except ValueError:
                    raise CheckError(f"{path} line {number} cannot be read: {line.strip()}") from None
        if self.core is None:
            raise CheckError(f"{path} gives no core area")

    def inside(self, name, region):
        cell = self.cells.get(name)
        if cell is None or cell["x"] is None:
            return None
        for x0, y0, x1, y1 in self.regions.get(region, []):
            if x0 < cell["x"] < x1 and y0 < cell["y"] < y1:
                return True
        return False



def switched_domain(design, placement, domain, region, is_clamp, log):
    """Cells of the switched domain: the domain instance by name, and any other cell that is a member
    of its region or placed inside it. Clamps are judged by their own placement rule instead."""
    prefix = domain + "/"
    cells = set()
    by_name = by_region = 0
    for name in design.instances:
        if name.startswith(prefix):
            cells.add(name)
            by_name += 1
        elif placement is not None and not is_clamp(name):
            cell = placement.cells.get(name)
            if cell is None:
                continue
            if cell["region"] == region or placement.inside(name, region):
                cells.add(name)
                by_region += 1
    log(f"{len(cells)} cells in the switched domain: {by_name} under {prefix}, "
        f"{by_region} more by region membership or place")
    if not cells:
        raise CheckError(f"no cell of {domain} found")
    return cells
