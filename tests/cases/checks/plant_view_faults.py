# Timing view faults for the view accuracy check

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent.parent / "checks"))
from common import Check, liberty_files

CASE = HERE / "view_accuracy"
FLAT = HERE / "flat_bad"
CORNERS = {"SS": "slow", "FF": "fast"}

parser = argparse.ArgumentParser(description="Write the hand-off views of the flat timing case, then make one level's "
                                             "Liberty wrong.")
parser.add_argument("fault", choices=["tile", "top"])
parser.add_argument("out", help="folder that gets tile/ and top/ as the hand-off has them")
args = parser.parse_args()

check = Check("plant-view-faults")
out = Path(args.out).resolve()
tile_folder = out / "tile"
top_folder = out / "top"
for folder in (tile_folder, top_folder):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

# Netlists and parasitics of the flat timing case, joined and named as the hand-off writes them
tile_netlist = FLAT / "tile" / "layout" / "final.v"
top_netlist = FLAT / "top" / "layout" / "final.v"
shutil.copyfile(FLAT / "tile" / "parasitics" / "SS.spef", tile_folder / "mce_tile.spef")
(top_folder / "mce_top.v").write_text(top_netlist.read_text() + "\n" + tile_netlist.read_text())
spef = (FLAT / "top" / "parasitics" / "SS.spef").read_text()
first_net = spef.index("*D_NET")
(top_folder / "mce_top.spef").write_text(spef[:first_net] + "*DEFINE u_tile_0 \"mce_tile\"\n\n" + spef[first_net:])

# Write the good views of each corner, the top's from constraints without driving cells and with the tile's views
top_constraints = out / "mce_top_func_abstract.sdc"
top_constraints.write_text("".join(line for line in (CASE / "mce_top_func.sdc").read_text().splitlines(True)
                                   if "set_driving_cell" not in line))
for corner, role in CORNERS.items():
    cells = [f"read_liberty {lib}" for lib in liberty_files(check, corner)]
    tile_view = tile_folder / f"mce_tile_{role}.lib"
    top_view = top_folder / f"mce_top_{role}.lib"
    sessions = {
        f"tile_{role}": [*cells, f"read_verilog {tile_netlist}", "link_design mce_tile",
                         f"read_sdc {CASE / 'mce_tile_func.sdc'}", "set_propagated_clock [all_clocks]",
                         f"read_spef {tile_folder / 'mce_tile.spef'}",
                         f"write_timing_model -library_name mce_tile_{role} -cell_name mce_tile {tile_view}"],
        f"top_{role}": [*cells, f"read_liberty {tile_view}", f"read_verilog {top_netlist}", "link_design mce_top",
                        f"read_sdc {top_constraints}", "set_propagated_clock [all_clocks]",
                        f"read_spef {top_folder / 'mce_top.spef'}",
                        f"write_timing_model -library_name mce_top_{role} -cell_name mce_top {top_view}"],
    }
    for (name, lines), written in zip(sessions.items(), (tile_view, top_view)):
        script = out / f"{name}.tcl"
        script.write_text("\n".join(lines) + "\n")
        check.say(f"writing the {name} view")
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
        if result.returncode != 0 or not written.is_file():
            print(result.stdout[-2000:], result.stderr[-2000:])
            check.cannot_run(f"sta could not write the {name} view")


# Find a group by its header, counting braces
def group(text, header, start=0):
    found = re.compile(header).search(text, start)
    if found is None:
        check.cannot_run(f"no group '{header}'")
    depth = 0
    for index in range(text.index("{", found.start()), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return found.start(), index + 1
    check.cannot_run(f"group '{header}' never closes")


# Make an output's clock-to-output 60 ps shorter than written
def hasten(text, pin):
    start, end = group(text, rf'pin\("{re.escape(pin)}"\)')
    body = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{[^}]*?values\(")([^"]*)',
                  lambda match: match.group(1) + ",".join(f"{float(value) - 60:.5f}"
                                                          for value in match.group(2).split(",")),
                  text[start:end])
    return text[:start] + body + text[end:]


# Drop an input's setup and hold arcs
def untime(text, pin):
    start, end = group(text, rf'pin\("{re.escape(pin)}"\)')
    body = text[start:end]
    while "timing()" in body:
        arc_start, arc_end = group(body, r"timing\(\)")
        body = body[:arc_start] + body[arc_end:]
    return text[:start] + body + text[end:]


# Plant the fault in both corners' views of one level
output, data_input = {"tile": ("out_valid", "in_valid"), "top": ("qm0_valid", "pl0_valid")}[args.fault]
for role in CORNERS.values():
    path = out / args.fault / f"mce_{args.fault}_{role}.lib"
    path.write_text(untime(hasten(path.read_text(), output), data_input))
    check.say(f"{path.name}: {output} 60 ps early, {data_input} without arcs")
check.say(f"views in {out}")
