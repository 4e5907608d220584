# Top scan flop swap

import os
import re
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(__file__))
import views

build = os.environ["TOP_BUILD"]
tech, design = views.load_database(f"{build}/2_2_pdn.odb")
block = design.getBlock()
db = block.getDb()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    raise SystemExit("scan_swap: scan_en drives nothing")

# Tie every scan input low until the chains are stitched; placement repair splits the tie's fanout
tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_L"), "scan_tie_low")
tie_net = odb.dbNet_create(block, "scan_tie_low_net")
tie.findITerm("L").connect(tie_net)

# Swap every plain flop for the scan flop of its Vt, keeping its name, region, group and D, CLK and QN nets
swapped = Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    if not re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        continue
    match = re.fullmatch(r"DFFHQNx1_ASAP7_75t_(L|R|SL)", master)
    if match is None:
        raise SystemExit(f"scan_swap: {inst.getName()} is a {master}, which has no scan twin here")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    name = inst.getName()
    region = inst.getRegion()
    group = inst.getGroup()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, db.findMaster(f"SDFHx1_ASAP7_75t_{match.group(1)}"), name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    scan.findITerm("SI").connect(tie_net)
    if region is not None:
        region.addInst(scan)
    if group is not None:
        group.addInst(scan)
    swapped[match.group(1)] += 1

design.evalTclString("global_connect")
print(f"scan_swap: {sum(swapped.values())} flops swapped to SDFHx1, "
      + ", ".join(f"{count} {vt}VT" for vt, count in sorted(swapped.items())))
for group in block.getGroups():
    print(f"scan_swap: group {group.getName()} holds {len(group.getInsts())} instances")

design.writeDb(f"{build}/2_3_scan.odb")
print(f"scan_swap: wrote {build}/2_3_scan.odb")
