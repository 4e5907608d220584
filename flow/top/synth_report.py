# Synthesis summary

import collections
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
tech.readLef(os.environ["TOP_TECH_LEF"])
for lef in os.environ["TOP_CELL_LEFS"].split():
    tech.readLef(lef)
tech.readLef(os.environ["TOP_TILE_LEF"])
design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link("mce_top")
block = design.getBlock()
print("synth_report: netlist linked")

# Count the top's own cells by Vt and kind
cells = collections.Counter()
area = collections.Counter()
flops = collections.Counter()
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    name = master.getName()
    vt = re.search(r"_ASAP7_75t_(\w+)$", name).group(1)
    cells[vt] += 1
    area[vt] += master.getWidth() * master.getHeight() / 1e6
    if name.startswith(("DFF", "SDF")):
        flops[name] += 1

total = sum(cells.values())
total_area = sum(area.values())
lines = [f"cells {total}", f"cell_area_um2 {total_area:.1f}", f"tiles {macros}", f"flops {sum(flops.values())}"]
for master, count in sorted(flops.items()):
    lines.append(f"flops_{master} {count}")
for vt in ("L", "R", "SL"):
    lines.append(f"vt_{vt}_cells {cells[vt]} ({100 * cells[vt] / max(total, 1):.1f}%, "
                 f"area {100 * area[vt] / max(total_area, 1e-9):.1f}%)")
summary = "\n".join(lines) + "\n"
with open(f"{build}/reports/1_synth_summary.txt", "w") as file:
    file.write(summary)
print(summary)

# Fail on SLVT above the specification's share
share = 100 * cells["SL"] / max(total, 1)
if share > 32.0:
    raise SystemExit(f"synth_report: SLVT is {share:.1f}% of the top's cells, above 32%")
