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
parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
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

# Sort the drivers that have no parasitics by whether anything loads them
ANNOTATION = r"""
proc driver_kind {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    set name [get_full_name $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    return "unfound"
  }
  if {$net eq "" || $net eq "NULL"} { return "unconnected" }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne $name} { return "loaded" }
  }
  foreach other [get_ports -quiet -of_objects $net] {
    if {[get_name $other] ne $name} { return "loaded" }
  }
  return "loadless"
}
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    puts "annotation\t$section\t$count"
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    puts "driver\t[driver_kind $name]\t$name"
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    puts "partial\t$name"
  }
}
"""
KINDS = {"unconnected": "outputs with no net", "loadless": "nets with no load",
         "loaded": "nets with a load", "unfound": "names not found"}

for mode in args.modes:
    for corner, role in CORNERS.items():
        name = f"{mode}_{corner}"
        script = out / f"{name}.tcl"
        lines = [f"read_liberty {lib}" for lib in liberty_files(check, corner)]
        lines += [f"read_verilog {netlists['tile'].resolve()}", f"read_verilog {netlists['top'].resolve()}",
                  "link_design mce_top",
                  "puts \"flat_timing: parasitics\"",
                  f"read_spef {spefs[('top', corner)].resolve()}"]
        lines += [f"read_spef -path {tile} {spefs[('tile', corner)].resolve()}" for tile in tiles]
        lines += ["puts \"flat_timing: parasitics read\""]
        # Read the mode's constraints as sign-off does once the tree is built
        lines += ["set ::clock_tree_built 1", f"set ::env(SIGNOFF_MODE) {mode}", f"set ::env(SIGNOFF_CORNER) {corner}",
                  f"set ::env(SIGNOFF_ROLE) {role}", f"read_sdc {sdcs[mode].resolve()}",
                  "set_propagated_clock [all_clocks]",
                  ANNOTATION,
                  "puts \"flat_timing: setup\"", "report_worst_slack -max -digits 1",
                  "puts \"flat_timing: hold\"", "report_worst_slack -min -digits 1",
                  f"report_checks -path_delay max -group_path_count 5 -format end -digits 1 > {out / (name + '_setup.rpt')}",
                  f"report_checks -path_delay min -group_path_count 5 -format end -digits 1 > {out / (name + '_hold.rpt')}",
                  "puts \"flat_timing: done\""]
        script.write_text("\n".join(lines) + "\n")
        code, log = run(check, ["sta", "-no_init", "-no_splash", "-threads", args.threads, "-exit", script],
                        out / f"{name}.log", 3600, cwd=ROOT)
        found = re.findall(r"flat_timing: (setup|hold)\s*\n\s*worst slack(?: max| min)?\s+(-?[\d.]+|INF)", log)
        if code != 0 or "flat_timing: done" not in log or len(found) != 2:
            check.cannot_run(f"{name}: sta gave no slack (see {out / (name + '.log')})")

        # Fail every driver without parasitics except those with no wire, which have nothing to annotate
        reading = re.search(r"flat_timing: parasitics\n(.*?)flat_timing: parasitics read", log, re.S)
        counts = dict(re.findall(r"^annotation\t(unannotated|partially unannotated)\t(\d+)$", log, re.M))
        if reading is None or len(counts) != 2:
            check.cannot_run(f"{name}: no parasitic annotation report")
        warnings = re.findall(r"^(?:Warning|Error).*$", reading.group(1), re.M)
        for line in warnings[:5]:
            check.say(f"{name}: {line}")
        check.row(f"{mode} {corner} warnings while reading parasitics", len(warnings), 0, not warnings)
        drivers = re.findall(r"^driver\t(\w+)\t(\S+)$", log, re.M)
        partial = re.findall(r"^partial\t(\S+)$", log, re.M)
        if len(drivers) != int(counts["unannotated"]):
            check.cannot_run(f"{name}: {counts['unannotated']} unannotated drivers counted, {len(drivers)} listed")
        kinds = {kind: [driver for found_kind, driver in drivers if found_kind == kind] for kind in KINDS}
        listing = out / f"{name}_unannotated.txt"
        listing.write_text("".join(f"{kind}\t{driver}\n" for kind, driver in drivers))
        missing = kinds["loaded"] + kinds["unfound"]
        for driver in missing[:10]:
            check.say(f"{name}: no parasitics on the net of {driver}")
        check.row(f"{mode} {corner} drivers without parasitics on a net with a load",
                  f"{len(missing)} of {len(drivers)} (list {listing.name})", 0, not missing)
        check.row(f"{mode} {corner} partly annotated drivers", counts["partially unannotated"], 0,
                  counts["partially unannotated"] == "0" and not partial)
        check.row(f"{mode} {corner} drivers with no wire",
                  f"{len(kinds['unconnected'])} {KINDS['unconnected']}, {len(kinds['loadless'])} {KINDS['loadless']}",
                  "report", None)
        for kind, value in found:
            if value == "INF":
                check.row(f"{mode} {corner} worst {kind} slack", "no path", ">= 0 ps", False)
            else:
                check.row(f"{mode} {corner} worst {kind} slack", f"{float(value):.1f} ps", ">= 0 ps", float(value) >= 0)

check.finish()
