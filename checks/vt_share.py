# SLVT share and hold-buffer area

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import PLATFORM, ROOT, Check

SLVT_LIMIT = 32.0
HOLD_LIMIT = 8.0
HOLD_PREFIX = "hold"
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+(\\\S+|\w+)\s*\(", re.M)

parser = argparse.ArgumentParser(description="SLVT share of cells and hold-buffer share of cell area, per level.")
parser.add_argument("--tile", help="the tile's netlist (.v) or database (.odb)")
parser.add_argument("--top", help="the top's netlist (.v) or database (.odb), its own cells")
args = parser.parse_args()

check = Check("vt-share")
inputs = [(level, path) for level, path in (("tile", args.tile), ("top", args.top)) if path]
if not inputs:
    check.cannot_run("give --tile or --top, or both")


def lef_sizes():
    sizes = {}
    for vt in ("L", "R", "SL"):
        path = PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        if not path.exists():
            check.cannot_run(f"no cell LEF {path}")
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def cells_of_netlist(path):
    text = open(path).read()
    return [(master, name.lstrip("\\")) for master, _, name in CELL.findall(text)]


def cells_of_database(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return [(inst.getMaster().getName(), inst.getName()) for inst in block.getInsts()
            if not inst.getMaster().isBlock()]


# Find the flow's hold repair, whose buffers the names identify
repairs = []
for script in sorted((ROOT / "flow").rglob("*.tcl")):
    for number, line in enumerate(script.read_text().splitlines(), 1):
        if re.match(r"\s*repair_timing\b.*-hold", line):
            repairs.append(f"{script.relative_to(ROOT)}:{number}")
check.say(f"hold repair in the flow: {', '.join(repairs) if repairs else 'none'}")

sizes = lef_sizes()
for level, path in inputs:
    if not os.path.exists(path):
        check.cannot_run(f"no {level} input {path}")
    check.say(f"reading {path} ({level})")
    cells = cells_of_database(path) if path.endswith(".odb") else cells_of_netlist(path)
    logic = [(master, name) for master, name in cells if not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    if not logic:
        check.cannot_run(f"no ASAP7 cells found in {path}")
    unknown = sorted({master for master, _ in logic if master not in sizes})
    if unknown:
        check.cannot_run(f"cells without a LEF size: {unknown[:5]}")

    # Count each Vt
    vts = Counter(re.search(r"_75t_(L|R|SL)$", master).group(1) for master, _ in logic)
    share = 100 * vts["SL"] / len(logic)
    check.row(f"{level} SLVT share of {len(logic)} cells", f"{share:.1f}% (LVT {vts['L']}, RVT {vts['R']}, "
              f"SLVT {vts['SL']})", f"<= {SLVT_LIMIT:.0f}%", share <= SLVT_LIMIT)

    # Measure the hold buffers' share of cell area
    area = sum(sizes[master] for master, _ in logic)
    hold = [(master, name) for master, name in logic if name.split("/")[-1].startswith(HOLD_PREFIX)]
    hold_area = sum(sizes[master] for master, _ in hold)
    check.row(f"{level} hold buffers ({len(hold)} cells named {HOLD_PREFIX}*) in {area:.1f} um2",
              f"{100 * hold_area / area:.2f}%", f"< {HOLD_LIMIT:.0f}%, all modes together", 100 * hold_area / area < HOLD_LIMIT)

if not repairs:
    check.notes.append("the flow has no hold repair yet; cells named hold* are counted wherever they come from")
check.notes.append("hold buffers of every mode are counted together, and under 8% together is under 8% in each mode")
check.finish()
