# Clock insertion delay and skew

import argparse
import os
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import BUILD, ROOT, Check, liberty_files, run

BOUNDARY_PS = 20.0
CORNERS = {"SS": "slow", "FF": "fast"}

parser = argparse.ArgumentParser(description="Insertion delay and skew of each clock; at the top, the arrival at "
                                             "the tiles' port registers against the top's registers beside them.")
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("--database", help="tile: a database with its clock tree built")
parser.add_argument("--spef", help="tile: parasitics of the database (default: estimated from placement)")
parser.add_argument("--sdc", default="constraints/mce_{level}_func.sdc")
parser.add_argument("--tile-run", default="build/signoff/mce_tile-func",
                    help="top: the tile's sign-off output, holding layout/final.v and parasitics/CORNER.spef")
parser.add_argument("--top-run", default="build/signoff/mce_top-func", help="top: the top's sign-off output, alike")
parser.add_argument("--out", help="work folder (default build/checks/clock_LEVEL)")
parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
args = parser.parse_args()

check = Check(f"clock-tree-{args.level}")
out = Path(args.out or BUILD / f"clock_{args.level}").resolve()
out.mkdir(parents=True, exist_ok=True)
sdc = Path(args.sdc.format(level=args.level))
if not sdc.exists():
    check.cannot_run(f"no constraints {sdc}")

# Measure every register's clock arrival; port registers are those next to a boundary
MEASURE = r"""
proc register_of {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} { return "" }
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} { return "" }
  return [get_full_name $cell]
}
proc through {pins} {
  set starts {}
  set ends {}
  foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [register_of [get_property $end startpoint]]
    if {$start ne ""} { dict set starts $start 1 }
    set finish [register_of [get_property $end endpoint]]
    if {$finish ne ""} { dict set ends $finish 1 }
  }
  return [list $starts $ends]
}
# Registers inside a boundary (behind its inputs and ahead of its outputs) and those outside it
proc boundary {ins outs} {
  lassign [through $ins] in_starts in_ends
  lassign [through $outs] out_starts out_ends
  return [list [dict merge $in_ends $out_starts] [dict merge $in_starts $out_ends]]
}
proc report_cells {tag cells} {
  foreach cell [dict keys $cells] {
    foreach pin [get_pins -quiet $cell/CLK] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} continue
      puts "arrival\t[get_name [lindex $clocks 0]]\t$tag\t$cell\t[get_property $pin arrival_max_rise]"
    }
  }
}
proc report_all {} {
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      puts "arrival\t[get_name $clock]\tall\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
    }
  }
}
"""


def parse(log):
    arrivals = defaultdict(list)
    for clock, tag, cell, value in re.findall(r"^arrival\t(\S+)\t(\S+)\t(\S+)\t(\S+)$", log, re.M):
        try:
            arrivals[(clock, tag)].append(float(value))
        except ValueError:
            check.cannot_run(f"no arrival at {cell} ({value})")
    return arrivals


def spread(values):
    return f"{min(values):.1f} to {max(values):.1f} ps, mean {statistics.mean(values):.1f}"


if args.level == "tile":
    if not args.database or not os.path.exists(args.database):
        check.cannot_run(f"no tile database with a clock tree ({args.database})")
    parasitics = f"read_spef {Path(args.spef).resolve()}" if args.spef else \
        f"source {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/setRC.tcl\nestimate_parasitics -placement"
    if args.spef and not os.path.exists(args.spef):
        check.cannot_run(f"no parasitics {args.spef}")
    script = out / "tile.tcl"
    script.write_text("\n".join([*(f"read_liberty {lib}" for lib in liberty_files(check, "SS")),
                                 f"read_db {Path(args.database).resolve()}", parasitics,
                                 "set ::clock_tree_built 1", f"read_sdc {sdc.resolve()}",
                                 "set_propagated_clock [all_clocks]",
                                 # Count the buffers and inverters that the clock nets drive
                                 "set tree 0",
                                 "foreach inst [[ord::get_db_block] getInsts] {",
                                 "  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue",
                                 "  foreach iterm [$inst getITerms] {",
                                 "    if {[$iterm isInputSignal] && [$iterm getNet] ne \"NULL\" && [[$iterm getNet] getSigType] eq \"CLOCK\"} { incr tree }",
                                 "  }",
                                 "}",
                                 "puts \"tree_cells\\t$tree\"",
                                 MEASURE,
                                 "report_all",
                                 "report_cells port [lindex [boundary [get_ports {in_* out_grant}] "
                                 "[get_ports {out_* in_credit stat_malformed}]] 0]",
                                 "report_clock_latency", "report_clock_skew", "puts done"]) + "\n")
    code, log = run(check, ["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads, script], out / "tile.log",
                    1800, cwd=ROOT)
    tree = re.search(r"^tree_cells\t(\d+)$", log, re.M)
    if code != 0 or tree is None or not re.search(r"^done$", log, re.M):
        check.cannot_run(f"openroad stopped (see {out / 'tile.log'})")
    check.say(f"parasitics: {'from ' + args.spef if args.spef else 'estimated from placement'}")
    check.row("clock buffers and inverters on clock nets", tree.group(1), "a built tree", int(tree.group(1)) > 0)
    arrivals = parse(log)
    if not arrivals:
        check.cannot_run("no register clock arrival was reported")
    for clock in sorted({clock for clock, tag in arrivals if tag == "all"}):
        every = arrivals[(clock, "all")]
        check.row(f"{clock} insertion delay ({len(every)} registers)", spread(every), "report", None)
        check.row(f"{clock} skew", f"{max(every) - min(every):.1f} ps", "report", None)
        ports = arrivals[(clock, "port")]
        if ports:
            check.row(f"{clock} port registers ({len(ports)})", spread(ports), "report; judged flat at the top", None)
    check.finish()

# Top: flat, with each tile's netlist and parasitics, at both corners
runs = {"tile": Path(args.tile_run), "top": Path(args.top_run)}
for level, folder in runs.items():
    if not (folder / "layout" / "final.v").exists():
        check.cannot_run(f"no final netlist of the {level} ({folder / 'layout' / 'final.v'})")
    for corner in CORNERS:
        if not (folder / "parasitics" / f"{corner}.spef").exists():
            check.cannot_run(f"no {corner} parasitics of the {level} ({folder / 'parasitics' / (corner + '.spef')})")
tiles = re.findall(r"^\s*mce_tile\s+\\?(\S+)\s*\(", (runs["top"] / "layout" / "final.v").read_text(), re.M)
if not tiles:
    check.cannot_run("the top's netlist holds no mce_tile")
for corner, role in CORNERS.items():
    script = out / f"top_{corner}.tcl"
    lines = [f"read_liberty {lib}" for lib in liberty_files(check, corner)]
    lines += [f"read_verilog {(runs['tile'] / 'layout' / 'final.v').resolve()}",
              f"read_verilog {(runs['top'] / 'layout' / 'final.v').resolve()}", "link_design mce_top",
              f"read_spef {(runs['top'] / 'parasitics' / (corner + '.spef')).resolve()}"]
    lines += [f"read_spef -path {tile} {(runs['tile'] / 'parasitics' / (corner + '.spef')).resolve()}" for tile in tiles]
    lines += ["set ::clock_tree_built 1", f"set ::env(SIGNOFF_CORNER) {corner}", f"set ::env(SIGNOFF_ROLE) {role}",
              f"read_sdc {sdc.resolve()}", "set_propagated_clock [all_clocks]", MEASURE]
    lines.append("report_all")
    for tile in tiles:
        # Tile side: registers behind the tile's pins; top side: registers that drive or capture them
        ins = f"[get_pins {{{tile}/in_* {tile}/out_grant}}]"
        outs = f"[get_pins {{{tile}/out_* {tile}/in_credit {tile}/stat_malformed}}]"
        lines += [f"lassign [boundary {ins} {outs}] inside outside",
                  f"report_cells {tile}_tile $inside", f"report_cells {tile}_top $outside"]
    lines += ["report_clock_latency", "report_clock_skew", "puts done"]
    script.write_text("\n".join(lines) + "\n")
    code, log = run(check, ["sta", "-no_init", "-no_splash", "-threads", args.threads, "-exit", script], out / f"top_{corner}.log",
                    3600, cwd=ROOT)
    if code != 0 or not re.search(r"^done$", log, re.M):
        check.cannot_run(f"sta stopped at {corner} (see {out / ('top_' + corner + '.log')})")
    arrivals = parse(log)
    for tile in tiles:
        inside = [value for (clock, tag), values in arrivals.items() if tag == f"{tile}_tile" for value in values]
        beside = [value for (clock, tag), values in arrivals.items() if tag == f"{tile}_top" for value in values]
        if not inside or not beside:
            check.row(f"{corner} {tile} boundary registers", f"tile {len(inside)}, top {len(beside)}", "both found", False)
            continue
        every = inside + beside
        check.row(f"{corner} {tile} arrival at its {len(inside)} port registers and {len(beside)} top registers",
                  f"{spread(every)}; tile mean {statistics.mean(inside) - statistics.mean(beside):+.1f} ps from top",
                  f"spread <= {BOUNDARY_PS:.0f} ps", max(every) - min(every) <= BOUNDARY_PS)
    for clock in sorted({clock for clock, tag in arrivals if tag == "all"}):
        every = arrivals[(clock, "all")]
        check.row(f"{corner} {clock} insertion delay and skew", f"{spread(every)}, skew {max(every) - min(every):.1f} ps",
                  "report", None)
check.finish()
