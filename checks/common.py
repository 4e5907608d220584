# Shared parts of the check scripts

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


class Check:
    """Progress lines, a table of figures against limits, and one verdict line."""

    def __init__(self, name):
        self.name = name
        self.rows = []
        self.notes = []

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def row(self, item, figure, limit, ok):
        # ok is True, False, or None for a figure that is reported and not judged
        self.rows.append((item, str(figure), str(limit), ok))
        verdict = {True: "pass", False: "FAIL", None: "report"}[ok]
        self.say(f"{item}: {figure} (limit {limit}) {verdict}")

    def unchecked(self, item, reason):
        self.rows.append((item, "not checked", reason, None))
        self.notes.append(f"{item} not checked: {reason}")
        self.say(f"{item}: not checked, {reason}")

    def table(self):
        if not self.rows:
            return
        widths = [max(len(row[column]) for row in self.rows) for column in range(3)]
        widths = [max(width, len(title)) for width, title in zip(widths, ("item", "figure", "limit"))]
        print()
        print(f"{'item':<{widths[0]}}  {'figure':<{widths[1]}}  {'limit':<{widths[2]}}  result")
        for item, figure, limit, ok in self.rows:
            verdict = {True: "pass", False: "FAIL", None: "-"}[ok]
            print(f"{item:<{widths[0]}}  {figure:<{widths[1]}}  {limit:<{widths[2]}}  {verdict}")
        print()

    def cannot_run(self, reason):
        self.say(f"cannot run: {reason}")
        self.table()
        print(f"CHECK {self.name} FAIL", flush=True)
        sys.exit(2)

    def finish(self):
        self.table()
        for note in self.notes:
            print(f"note: {note}")
        failed = [row[0] for row in self.rows if row[3] is False]
        if not self.rows:
            self.cannot_run("no figure was measured")
        if failed:
            print(f"failed: {', '.join(failed)}")
            print(f"CHECK {self.name} FAIL", flush=True)
            sys.exit(1)
        print(f"CHECK {self.name} PASS", flush=True)
        sys.exit(0)


def run(check, command, log, timeout, cwd=None):
    """Run a tool with its output in a log; a crash or a time-out stops the check."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    check.say(f"running {' '.join(str(part) for part in command[:3])} ... (log {log})")
    try:
        with open(log, "w") as file:
            result = subprocess.run([str(part) for part in command], stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        check.cannot_run(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        check.cannot_run(f"{command[0]} ran past {timeout} s")
    return result.returncode, log.read_text(errors="replace")


def make_variable(path, name):
    """A plain 'NAME := value' setting of one of the flow's makefiles."""
    text = (ROOT / path).read_text()
    match = re.search(rf"^(?:export\s+)?{name}\s*:?=\s*(.+)$", text, re.M)
    if match is None:
        raise KeyError(f"{name} not set in {path}")
    return match.group(1).strip()


def phase_groups():
    """TILE_PHASE_GROUP of the package, tile number to group."""
    text = (ROOT / "rtl" / "mce_pkg.sv").read_text()
    match = re.search(r"TILE_PHASE_GROUP\s*\[\w+\]\s*=\s*'\{(.*?)\};", text, re.S)
    if match is None:
        raise KeyError("TILE_PHASE_GROUP not found in rtl/mce_pkg.sv")
    body = re.sub(r"//[^\n]*", "", match.group(1))
    return {tile: int(value, 0) for tile, value in enumerate(re.findall(r"2'd(\d)", body))}


def cell_models(check):
    """Verilog models of the kit's cells for every Vt, written under build/checks/cells.

    The platform ships RVT models only. The LVT and SLVT cells have the same function,
    so their modules are copies with the Vt suffix changed.
    """
    source = PLATFORM / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not files:
        check.cannot_run(f"no cell models in {source}")
    target = BUILD / "cells"
    target.mkdir(parents=True, exist_ok=True)
    out = []
    for vt in ("R", "L", "SL"):
        path = target / f"asap7_cells_{vt}.v"
        if not path.exists() or path.stat().st_mtime < Path(__file__).stat().st_mtime:
            text = "\n".join(file.read_text() for file in files)
            # Give register outputs 10 ps, so that a zero-delay clock tree cannot race the data
            text = re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", text)
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
        out.append(path)
    physical = target / "asap7_physical.v"
    names = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10",
             "TAPCELL_WITH_FILLER"]
    physical.write_text("".join(f"module {name}_ASAP7_75t_{vt}; endmodule\n"
                                for name in names for vt in ("R", "L", "SL")))
    out.append(physical)
    return out


def module_ports(check, path, module):
    """Ports of a module in a plain Verilog file, name to (direction, width), in order."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+\\?{module}\s*\(.*?^\s*endmodule", text, re.S | re.M)
    if match is None:
        check.cannot_run(f"no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                match.group(0), re.M):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    if not ports:
        check.cannot_run(f"no ports found on {module} in {path}")
    return ports


def liberty_files(check, corner):
    """The kit's Liberty of one corner (SS, TT, FF), every Vt, as the flow reads it."""
    folder = PLATFORM / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                check.cannot_run(f"no Liberty for {group} {vt} {corner} in {folder}")
            files.append(found[-1])
    return files
