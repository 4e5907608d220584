# Flat timing of the top with its tiles

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import BUILD, ROOT, Check, liberty_files, run

CORNERS = {"SS": "slow", "FF": "fast"}

parser = argparse.ArgumentParser(description="Time the top flat with every tile's netlist and parasitics.")
parser.add_argument("--tile-run", default="build/signoff/mce_tile-func",
                    help="the tile's sign-off output, holding layout/final.v and parasitics/CORNER.spef")
parser.add_argument("--top-run", default="build/signoff/mce_top-func", help="the top's sign-off output, alike")
parser.add_argument("--constraints", default="constraints/mce_top_{mode}.sdc", help="the top's SDC of each mode")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
parser.add_argument("--out", help="work folder (default build/checks/flat_timing)")
args = parser.parse_args()

check = Check("flat-timing")
out = Path(args.out or BUILD / "flat_timing").resolve()
out.mkdir(parents=True, exist_ok=True)

# Find every file first, so that a missing one stops the check before any timing
runs = {"tile": Path(args.tile_run), "top": Path(args.top_run)}
netlists = {level: folder / "layout" / "final.v" for level, folder in runs.items()}
for level, netlist in netlists.items():
    if not netlist.exists():
        check.cannot_run(f"no final netlist of the {level} ({netlist})")
spefs = {(level, corner): folder / "parasitics" / f"{corner}.spef" for level, folder in runs.items() for corner in CORNERS}
for (level, corner), spef in spefs.items():
    if not spef.exists():
        check.cannot_run(f"no {corner} parasitics of the {level} ({spef})")
sdcs = {mode: Path(args.constraints.format(mode=mode)) for mode in args.modes}
for mode, sdc in sdcs.items():
    if not sdc.exists():
        check.cannot_run(f"no constraints of mode {mode} ({sdc})")
tiles = re.findall(r"^\s*mce_tile\s+\\?(\S+)\s*\(", netlists["top"].read_text(), re.M)
if not tiles:
    check.cannot_run(f"the top's netlist {netlists['top']} holds no mce_tile")
check.say(f"{len(tiles)} tiles in the top: {', '.join(tiles)}")

for mode in args.modes:
    for corner, role in CORNERS.items():
        name = f"{mode}_{corner}"
        script = out / f"{name}.tcl"
        lines = [f"read_liberty {lib}" for lib in liberty_files(check, corner)]
        lines += [f"read_verilog {netlists['tile'].resolve()}", f"read_verilog {netlists['top'].resolve()}",
                  "link_design mce_top",
                  f"read_spef {spefs[('top', corner)].resolve()}"]
        lines += [f"read_spef -path {tile} {spefs[('tile', corner)].resolve()}" for tile in tiles]
        # Read the mode's constraints as sign-off does once the tree is built
        lines += ["set ::clock_tree_built 1", f"set ::env(SIGNOFF_MODE) {mode}", f"set ::env(SIGNOFF_CORNER) {corner}",
                  f"set ::env(SIGNOFF_ROLE) {role}", f"read_sdc {sdcs[mode].resolve()}",
                  "set_propagated_clock [all_clocks]",
                  "report_parasitic_annotation",
                  "puts \"flat_timing: setup\"", "report_worst_slack -max -digits 1",
                  "puts \"flat_timing: hold\"", "report_worst_slack -min -digits 1",
                  f"report_checks -path_delay max -group_path_count 5 -format end -digits 1 > {out / (name + '_setup.rpt')}",
                  f"report_checks -path_delay min -group_path_count 5 -format end -digits 1 > {out / (name + '_hold.rpt')}",
                  "puts \"flat_timing: done\""]
        script.write_text("\n".join(lines) + "\n")
        code, log = run(check, ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                        out / f"{name}.log", 3600, cwd=ROOT)
        found = re.findall(r"flat_timing: (setup|hold)\s*\n\s*worst slack(?: max| min)?\s+(-?[\d.]+|INF)", log)
        if code != 0 or "flat_timing: done" not in log or len(found) != 2:
            check.cannot_run(f"{name}: sta gave no slack (see {out / (name + '.log')})")
        unannotated = re.search(r"Found (\d+) unannotated drivers", log)
        partial = re.search(r"Found (\d+) partially unannotated drivers", log)
        if unannotated is None:
            check.cannot_run(f"{name}: no parasitic annotation report")
        check.row(f"{mode} {corner} drivers without parasitics",
                  f"{unannotated.group(1)}, partly {partial.group(1) if partial else 0}", 0, unannotated.group(1) == "0")
        for kind, value in found:
            if value == "INF":
                check.row(f"{mode} {corner} worst {kind} slack", "no path", ">= 0 ps", False)
            else:
                check.row(f"{mode} {corner} worst {kind} slack", f"{float(value):.1f} ps", ">= 0 ps", float(value) >= 0)

check.finish()
