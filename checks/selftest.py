# Each check against its bad input

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import BUILD, ROOT, Check

CASES = ROOT / "tests" / "cases" / "checks"
OPENROAD_PYTHON = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1"]

parser = argparse.ArgumentParser(description="Run every check on its bad input and expect the planted faults to fail.")
parser.add_argument("--tile-database", default="build/mce_tile/3_place.odb",
                    help="the tile's placed database, before its clock tree (floorplan and clock cases)")
parser.add_argument("--top-database", default="build/mce_top/3_1_gpl.odb",
                    help="the top's globally placed database (top floorplan case)")
parser.add_argument("--only", nargs="+", help="run these cases alone")
parser.add_argument("--out", help="work folder (default build/checks/selftest)")
args = parser.parse_args()

work = Path(args.out).resolve() if args.out else BUILD / "selftest"
work.mkdir(parents=True, exist_ok=True)
planted = work / "floorplan_bad.odb"
planted_top = work / "top_bad.odb"
flat = CASES / "flat_bad"
unannotated = CASES / "flat_unannotated"
views = {fault: work / f"views_{fault}" for fault in ("tile", "top")}
view_constraints = f"{CASES}/view_accuracy/mce_top_{{mode}}.sdc"

# Each case: name, commands (the last one is the check), rows that must fail, rows that must pass
cases = [
    ("floorplan", [[*OPENROAD_PYTHON, CASES / "plant_floorplan_faults.py", args.tile_database, planted],
                   [*OPENROAD_PYTHON, "checks/floorplan.py", "tile", planted, "--stage", "placed"]],
     [r"outline height / width", r"pins off their layers", r"ingress pins \(\d+\) not in the southern half",
      r"crossbar cells placed outside their strip", r"chain 2"],
     [r"pins off the spine \(west\) edge"]),
    ("floorplan_top", [[*OPENROAD_PYTHON, CASES / "plant_top_faults.py", args.top_database, planted_top],
                       [*OPENROAD_PYTHON, "checks/floorplan.py", "top", planted_top, "--stage", "gpl"]],
     [r"u_tile_4 E0 \S+ pins away from the spine", r"channel in column W at y [\d.]+: 17"],
     [r"u_tile_0 W0 \S+ pins away from the spine"]),
    ("counter_proof", [["python3", "checks/counter_proof.py", "--rtl", CASES / "counter_saturating.sv",
                        "--out", work / "counter_proof"]],
     [r"step width 1: wrap and clear hold \(k-induction\)", r"step width 4: wrap and clear hold \(k-induction\)"],
     [r"step width 1: wrap and bits 15 to 31 reached"]),
    ("vt_share", [[*OPENROAD_PYTHON, "checks/vt_share.py", "--tile", CASES / "vt_share_bad.v"]],
     [r"tile SLVT share", r"tile hold buffers"], []),
    ("reset_sim", [["python3", "checks/reset_sim.py", "tile", "--rtl", CASES / "reset_bad_tile.v", "--out", work / "reset"]],
     [r"rtl: unknown control outputs after reset"], []),
    ("scan_shift", [["python3", "checks/scan_shift.py", "tile", CASES / "scan_bad_tile.v", "--out", work / "scan"]],
     [r"chain 2: 3 flops"], [r"chain 0: 3 flops", r"chain 1: 3 flops", r"chain 3: 3 flops"]),
    ("scan_capture", [["python3", "checks/scan_capture.py", "top", CASES / "capture_bad_top.v", "--tile",
                       CASES / "capture_bad_tile.v", "--out", work / "capture"]],
     [r"chain 2: 8 flops", r"last head flops ahead of group 2 and 3 tiles"],
     [r"chain 0: 8 flops", r"chain 1: 9 flops", r"chain 3: 8 flops"]),
    ("scan_capture_order", [["python3", "checks/scan_capture.py", "top", CASES / "capture_bad_top.v", "--tile",
                             CASES / "capture_bad_tile.v", "--scan-en-fall", "2.0", "--out", work / "capture_order"]],
     [r"changeover order", r"group 2 tiles: flops holding", r"group 3 tiles: flops holding"],
     [r"top and group 0 tile: flops holding", r"group 1 tiles: flops holding"]),
    ("clock_tree", [["python3", "checks/clock_tree.py", "tile", "--database", args.tile_database, "--out", work / "clock"]],
     [r"clock buffers and inverters on clock nets"], []),
    ("clock_tree_top", [["python3", "checks/clock_tree.py", "top", "--tile-run", flat / "tile", "--top-run", flat / "top",
                         "--sdc", flat / "mce_top_func.sdc", "--out", work / "clock_top"]],
     [r"SS u_tile_0 arrival", r"FF u_tile_0 arrival"], []),
    ("flat_timing", [["python3", "checks/flat_timing.py", "--tile-run", flat / "tile", "--top-run", flat / "top",
                      "--constraints", f"{flat}/mce_top_{{mode}}.sdc", "--modes", "func", "--out", work / "flat"]],
     [r"func SS worst setup slack", r"func FF worst setup slack"], [r"func SS drivers without parasitics"]),
    ("flat_timing_parasitics", [["python3", "checks/flat_timing.py", "--tile-run", unannotated / "tile",
                                 "--top-run", unannotated / "top", "--constraints", f"{unannotated}/mce_top_{{mode}}.sdc",
                                 "--modes", "func", "--out", work / "flat_unannotated"]],
     [r"func SS warnings while reading parasitics", r"func SS drivers without parasitics on a net with a load",
      r"func SS partly annotated drivers"], [r"func SS worst setup slack"]),
    ("view_accuracy_tile", [["python3", CASES / "plant_view_faults.py", "tile", views["tile"]],
                            ["python3", "checks/view_accuracy.py", "--tile", views["tile"] / "tile", "--top",
                             views["tile"] / "top", "--constraints", view_constraints, "--modes", "func",
                             "--out", work / "view_accuracy_tile"]],
     [r"func SS tile view setup error", r"func FF tile view setup error",
      r"func SS tile view setup tile pins untimed by the view", r"func FF tile view hold tile pins untimed by the view"],
     [r"func SS top view setup error", r"func FF top view hold error",
      r"func SS top view setup top ports untimed by the view"]),
    ("view_accuracy_top", [["python3", CASES / "plant_view_faults.py", "top", views["top"]],
                           ["python3", "checks/view_accuracy.py", "--tile", views["top"] / "tile", "--top",
                            views["top"] / "top", "--constraints", view_constraints, "--modes", "func",
                            "--out", work / "view_accuracy_top"]],
     [r"func SS top view setup error", r"func FF top view setup error",
      r"func SS top view hold top ports untimed by the view"],
     [r"func SS tile view hold error", r"func FF tile view hold error",
      r"func SS tile view setup tile pins untimed by the view"]),
]

check = Check("selftest")
if args.only:
    unknown = set(args.only) - {case[0] for case in cases}
    if unknown:
        check.cannot_run(f"no case {', '.join(sorted(unknown))}")
    cases = [case for case in cases if case[0] in args.only]
for name, commands, must_fail, must_pass in cases:
    check.say(f"{name}: running {len(commands)} command(s)")
    log = work / f"{name}.log"
    with open(log, "w") as file:
        for command in commands:
            try:
                result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=file,
                                        stderr=subprocess.STDOUT, timeout=1800)
            except subprocess.TimeoutExpired:
                result = None
                break
            if result.returncode != 0 and command is not commands[-1]:
                break
    text = log.read_text(errors="replace")
    verdict = re.search(r"^CHECK (\S+) (PASS|FAIL)$", text, re.M)
    if result is None or verdict is None:
        check.row(f"{name}: verdict", "no verdict (time-out or crash)", "CHECK ... FAIL", False)
        continue
    # A check that could not run exits with 2, which is not the failure this case plants
    check.row(f"{name}: verdict", f"{verdict.group(2)}, exit {result.returncode}", "FAIL, exit 1",
              verdict.group(2) == "FAIL" and result.returncode == 1)
    for row in must_fail:
        hit = re.search(rf"^\S+: {row}[^\n]*\) FAIL$", text, re.M)
        check.row(f"{name}: '{row}' fails", "yes" if hit else "no", "yes", hit is not None)
    for row in must_pass:
        hit = re.search(rf"^\S+: {row}[^\n]*\) pass$", text, re.M)
        check.row(f"{name}: '{row}' passes", "yes" if hit else "no", "yes", hit is not None)
# Lockup latches: a chain from the top into a group 1 tile and back, with and without its latches
sys.path.insert(0, str(ROOT / "checks"))
from chains import Chain, crossings

groups = {0: 1, 3: 0}
chain = Chain(5)
chain.elements = [("flop", "u_head"), ("tile", "u_tile_0"), ("flop", "u_tail"), ("tile", "u_tile_3")]
count, bare = crossings(chain, groups)
check.row("lockup latches: crossings without a latch found", f"{len(bare)} of {count}", "2 of 2",
          (count, len(bare)) == (2, 2))
chain.elements = [("flop", "u_head"), ("latch", "u_entry"), ("tile", "u_tile_0"), ("latch", "u_exit"),
                  ("flop", "u_tail"), ("tile", "u_tile_3")]
count, bare = crossings(chain, groups)
check.row("lockup latches: latched crossings pass", f"{len(bare)} of {count}", "0 of 2", (count, len(bare)) == (2, 0))

check.say(f"logs in {work}")
check.finish()
