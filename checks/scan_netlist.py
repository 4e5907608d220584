# Scan chains of a netlist

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import tile_of, trace
from common import PLATFORM

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("netlists", nargs="+", help="the level's netlist, and the tile's below the top")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--out", required=True, help="folder for chains.json")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
tech = Tech()
design = Design(tech)
top = {"tile": "mce_tile", "top": "mce_top"}[args.level]

# Read the netlists, flattened, with the kit's cells
tech.readLef(str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
for vt in ("L", "R", "SL"):
    tech.readLef(str(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for netlist in args.netlists:
    design.readVerilog(netlist)
design.link(top)
block = design.getBlock()
if block is None or block.getName() != top:
    raise SystemExit(f"scan_netlist: the input holds no {top}")

chains = []
for index in range(args.chains):
    chain = trace(block, index)
    chains.append({"index": index, "flops": chain.flops, "inversions": chain.inversions,
                   "latches": sum(1 for kind, _ in chain.elements if kind == "latch"),
                   "tiles": sorted({tile_of(name) for _, name in chain.elements if tile_of(name) is not None}),
                   "error": chain.error})
    print(f"scan_netlist: chain {index}: {chain.error or f'{chain.flops} flops, {chain.inversions} inversions'}")
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))

with open(os.path.join(args.out, "chains.json"), "w") as file:
    json.dump({"top": top, "netlists": args.netlists, "scan_flops": scan_flops, "chains": chains}, file, indent=1)
print(f"scan_netlist: wrote {os.path.join(args.out, 'chains.json')}")
