# Accuracy of the hand-off timing views

import argparse
import math
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import BUILD, ROOT, Check, liberty_files, module_ports, run

CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = {"setup": 0, "hold": 1}

parser = argparse.ArgumentParser(description="Compare the top timed with the tile's Liberty against flat timing, and "
                                             "the top's Liberty against the top's own timing at its ports.")
parser.add_argument("--tile", default="build/handoff/mce_tile",
                    help="the tile's hand-off views: mce_tile.spef and its Liberty of each mode and corner")
parser.add_argument("--top", default="build/handoff/mce_top",
                    help="the top's hand-off views: mce_top.v with the tile's module, mce_top.spef naming the tile's "
                         "parasitics for each instance, and its Liberty of each mode and corner")
parser.add_argument("--constraints", default="constraints/mce_top_{mode}.sdc", help="the top's SDC of each mode")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
parser.add_argument("--limit", type=float, default=10.0,
                    help="how far a view may be optimistic, in ps (the hold slack that a tile keeps for flat timing)")
parser.add_argument("--out", help="work folder (default build/checks/view_accuracy)")
parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
parser.add_argument("--jobs", type=int, default=1, help="timing sessions run at a time")
args = parser.parse_args()

check = Check("view-accuracy")
out = Path(args.out or BUILD / "view_accuracy").resolve()
out.mkdir(parents=True, exist_ok=True)
tile_folder = Path(args.tile).resolve()
top_folder = Path(args.top).resolve()


def view(folder, level, mode, corner):
    return folder / (f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib")


# Find every file first, so that a missing one stops the check before any timing
needed = [tile_folder / "mce_tile.spef", top_folder / "mce_top.v", top_folder / "mce_top.spef"]
for mode in args.modes:
    needed.append(Path(args.constraints.format(mode=mode)))
    for corner in CORNERS.values():
        needed += [view(tile_folder, "mce_tile", mode, corner), view(top_folder, "mce_top", mode, corner)]
for path in needed:
    if not path.is_file() or path.stat().st_size == 0:
        check.cannot_run(f"no {path}")

# The tile instances, and the parasitics that the top's SPEF names for each
netlist = (top_folder / "mce_top.v").read_text()
tiles = re.findall(r"^\s*mce_tile\s+\\?(\S+)\s*\(", netlist, re.M)
defines = {}
with open(top_folder / "mce_top.spef") as file:
    for line in file:
        if line.startswith("*DEFINE "):
            parts = line.split()
            defines[parts[1]] = parts[2].strip('"')
        elif line.startswith("*D_NET"):
            break
if not tiles:
    check.cannot_run(f"{top_folder / 'mce_top.v'} holds no mce_tile")
if sorted(defines) != sorted(tiles) or set(defines.values()) != {"mce_tile"}:
    check.cannot_run(f"the top's SPEF defines {defines}, and the netlist holds tiles {tiles}")
check.say(f"{len(tiles)} tiles, each taking {tile_folder / 'mce_tile.spef'}")

# The top's netlist without the tile's module, for the sessions that take the tile's Liberty
module = re.search(r"^\s*module\s+mce_tile\b.*?^\s*endmodule\b[^\n]*\n", netlist, re.M | re.S)
if module is None:
    check.cannot_run(f"{top_folder / 'mce_top.v'} does not define mce_tile")
top_only = out / "mce_top_only.v"
top_only.write_text(netlist[:module.start()] + netlist[module.end():])

# A wrapper that places the top's Liberty cell with every port wired out under its own name
ports = module_ports(check, top_only, "mce_top")
wrapper = out / "mce_top_wrapper.v"
declarations = "".join(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};\n"
                       for name, (direction, width) in ports.items())
connections = ",\n".join(f"    .{name}({name})" for name in ports)
wrapper.write_text(f"module mce_top_wrapper ({', '.join(ports)});\n{declarations}  mce_top u_top (\n{connections});\n"
                   "endmodule\n")

# Clock pins of the tile's view, whose slack is not a boundary path
clock_pins = set(re.findall(r'pin\("?(\w+)"?\)\s*\{\s*direction : input;\s*clock : true;',
                            view(tile_folder, "mce_tile", args.modes[0], "slow").read_text()))
if not clock_pins:
    check.cannot_run("the tile's view names no clock pin")

# Worst slack of the paths through each tile pin and from or to each top port, from the timer's own path search.
# The slack that a timing node keeps read up to 52 ps away from the paths through it, so nodes are not used. A
# search takes about a quarter second in the flat session, about 25 minutes for all tile pins at 4 threads. One
# search through every pin at once, with each path credited to the pins that it crosses, read up to 3.9 ps more
# slack than these searches on 8 of 4,376 pins, so it is not used either.
DUMP = r"""
proc dump {kind name option object} {
  set worst {max INF min INF}
  foreach end [find_timing_paths $option $object -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set side [$end min_max]
    set value [get_property $end slack]
    if {[dict get $worst $side] eq "INF" || $value < [dict get $worst $side]} { dict set worst $side $value }
  }
  puts "$kind\t$name\t[dict get $worst max]\t[dict get $worst min]"
}
proc tile_pins {tiles skip} {
  set pins {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      if {[get_name $pin] ni $skip} { lappend pins $pin }
    }
  }
  return $pins
}
proc dump_tiles {tiles skip flat} {
  foreach pin [tile_pins $tiles $skip] {
    set option [expr {!$flat && [get_property $pin direction] eq "input" ? "-to" : "-through"}]
    dump pin [get_full_name $pin] $option $pin
  }
}
proc wired {port} {
  foreach net [get_nets -quiet [get_full_name $port]] {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {![$other is_hierarchical] && ![$other is_top_level_port]} {
        $iterator finish
        return 1
      }
    }
    $iterator finish
  }
  return 0
}
proc dump_ports {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clocks} continue
    if {![wired $port]} {
      puts "unwired\t[get_full_name $port]"
      continue
    }
    dump port [get_full_name $port] [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port
  }
}
"""


def script(name, corner, design, parasitics, dump):
    """The Tcl of one sta session of one mode and corner."""
    lines = [f"read_liberty {lib}" for lib in liberty_files(check, corner)] + design
    if parasitics:
        lines += ["puts \"view_accuracy: parasitics\"", *parasitics, "puts \"view_accuracy: parasitics read\""]
    lines += [DUMP, *dump, "puts \"view_accuracy: done\""]
    path = out / f"{name}.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path


def slacks_of(name, code, log, parasitics):
    """The slacks of a finished session, by kind and name."""
    if code != 0 or "view_accuracy: done" not in log:
        check.cannot_run(f"{name}: sta did not finish (see {out / (name + '.log')})")

    # A warning while the parasitics are read leaves nets unannotated, which would show as a view's error
    if parasitics:
        reading = re.search(r"view_accuracy: parasitics\n(.*?)view_accuracy: parasitics read", log, re.S)
        if reading is None:
            check.cannot_run(f"{name}: no record of reading the parasitics")
        warnings = re.findall(r"^(?:Warning|Error).*$", reading.group(1), re.M)
        for line in warnings[:5]:
            check.say(f"{name}: {line}")
        check.row(f"{name.replace('_', ' ')} warnings while reading parasitics", len(warnings), 0, not warnings)

    slacks = {"pin": {}, "port": {}}
    for kind, item, setup, hold in re.findall(r"^(pin|port)\t(\S+)\t(\S+)\t(\S+)$", log, re.M):
        try:
            slacks[kind][item] = tuple(math.inf if value == "INF" else float(value) for value in (setup, hold))
        except ValueError:
            check.cannot_run(f"{name}: unreadable slack line for {item}")
    if not slacks["pin"] and not slacks["port"]:
        check.cannot_run(f"{name}: no slack reported")
    unwired = re.findall(r"^unwired\t(\S+)$", log, re.M)
    if unwired:
        check.say(f"{name}: {len(unwired)} ports with no wire left out ({', '.join(unwired[:5])})")
    return slacks


def compare(label, viewed, reference, noun):
    """Rows for one view in one mode and corner; returns the largest difference with its direction."""
    largest = None
    for kind, index in CHECKS.items():
        differences = []
        unviewed = []
        viewed_only = 0
        for item in sorted(set(viewed) | set(reference)):
            seen = viewed.get(item, (math.inf, math.inf))[index]
            true = reference.get(item, (math.inf, math.inf))[index]
            if math.isinf(true) and math.isinf(seen):
                continue
            if math.isinf(seen):
                unviewed.append(item)
            elif math.isinf(true):
                viewed_only += 1
            else:
                differences.append((seen - true, item))
        if not differences:
            check.row(f"{label} {kind} error", f"no {noun} timed in both", "some", False)
            continue
        high = max(differences)
        low = min(differences)
        optimistic = max(high[0], 0.0)
        pessimistic = max(-low[0], 0.0)
        ways = [f"optimistic by up to {optimistic:.1f} ps ({high[1]})" if high[0] > 0 else "never optimistic",
                f"pessimistic by up to {pessimistic:.1f} ps ({low[1]})" if low[0] < 0 else "never pessimistic"]
        figure = f"{', '.join(ways)}, {len(differences)} {noun}"
        check.row(f"{label} {kind} error", figure, f"optimistic by at most {args.limit:g} ps", optimistic <= args.limit)
        for item in unviewed[:5]:
            check.say(f"{label} {kind}: {item} is timed without the view and not with it")
        check.row(f"{label} {kind} {noun} untimed by the view", f"{len(unviewed)} ({viewed_only} timed by the view "
                  "alone)", 0, not unviewed)
        for difference, item in (high, low):
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, item, kind)
    return largest


# Port budgets count from the ideal clock edge in every session (::clock_tree_built is not set when the SDC is
# read), so that the three sessions read the same budgets whatever registers they see. The slacks are therefore
# for comparison only, and not sign-off's.
top_spef = top_folder / "mce_top.spef"
tile_spef = tile_folder / "mce_tile.spef"
tile_list = f"{{{' '.join(tiles)}}} {{{' '.join(sorted(clock_pins))}}}"
sessions = {}
for mode in args.modes:
    constraints = [f"read_sdc {Path(args.constraints.format(mode=mode)).resolve()}", "set_propagated_clock [all_clocks]"]
    for corner, role in CORNERS.items():
        # The top flat with every tile's netlist and parasitics
        parasitics = [f"read_spef {top_spef}", *[f"read_spef -path {tile} {tile_spef}" for tile in tiles]]
        sessions[f"{mode}_{corner}_flat"] = (parasitics, script(
            f"{mode}_{corner}_flat", corner, [f"read_verilog {top_folder / 'mce_top.v'}", "link_design mce_top",
                                              *constraints], parasitics, [f"dump_tiles {tile_list} 1"]))

        # The top with the tiles by their Liberty
        parasitics = [f"read_spef {top_spef}"]
        sessions[f"{mode}_{corner}_block"] = (parasitics, script(
            f"{mode}_{corner}_block", corner, [f"read_liberty {view(tile_folder, 'mce_tile', mode, role)}",
                                               f"read_verilog {top_only}", "link_design mce_top", *constraints],
            parasitics, [f"dump_tiles {tile_list} 0", "dump_ports"]))

        # The top by its own Liberty
        sessions[f"{mode}_{corner}_model"] = ([], script(
            f"{mode}_{corner}_model", corner, [f"read_liberty {view(top_folder, 'mce_top', mode, role)}",
                                               f"read_verilog {wrapper}", "link_design mce_top_wrapper", *constraints],
            [], ["dump_ports"]))

# Run the sessions, several at a time with --jobs
def timing(name, path):
    code, log = run(check, ["sta", "-no_init", "-no_splash", "-threads", args.threads, "-exit", path],
                    out / f"{name}.log", 4 * 3600, ROOT)
    check.say(f"{name}: finished")
    return code, log


check.say(f"{len(sessions)} timing sessions, {args.jobs} at a time")
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    runs = {name: pool.submit(timing, name, path) for name, (parasitics, path) in sessions.items()}
results = {name: slacks_of(name, *runs[name].result(), sessions[name][0]) for name in sessions}

for mode in args.modes:
    largest = {}
    for corner in CORNERS:
        flat, block, model = (results[f"{mode}_{corner}_{kind}"] for kind in ("flat", "block", "model"))
        found = compare(f"{mode} {corner} tile view", block["pin"], flat["pin"], "tile pins")
        if found:
            largest.setdefault("tile", []).append((*found, corner))
        found = compare(f"{mode} {corner} top view", model["port"], block["port"], "top ports")
        if found:
            largest.setdefault("top", []).append((*found, corner))

    # The largest difference of each view in this mode, either way
    for level, found in largest.items():
        difference, item, kind, corner = max(found, key=lambda entry: abs(entry[0]))
        way = "optimistic" if difference > 0 else "pessimistic"
        check.row(f"{mode} {level} view largest difference", f"{abs(difference):.1f} ps {way} ({kind} at {corner}, {item})",
                  "report", None)

check.finish()
