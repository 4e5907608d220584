# Floorplan faults for the floorplan check

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
from chains import trace

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
tech = db.getTech()

# Stretch the outline to 1:1.3
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int(1.3 * (die.xMax() - die.xMin()))))

# Move one ingress pin to the northern half
header = block.findBTerm("in_header[0]")
for bpin in header.getBPins():
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBPin_destroy(bpin)
    moved = odb.dbBPin_create(header)
    odb.dbBox_create(moved, layer, box.xMin(), die.yMax() - 2000, box.xMax(), die.yMax() - 2000 + box.getDY())
    moved.setPlacementStatus("FIRM")

# Put one egress pin on M3
copy = block.findBTerm("out_copy[0]")
for bpin in copy.getBPins():
    box = bpin.getBoxes()[0]
    odb.dbBPin_destroy(bpin)
    moved = odb.dbBPin_create(copy)
    odb.dbBox_create(moved, tech.findLayer("M3"), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    moved.setPlacementStatus("FIRM")

# Move one crossbar cell out of its strip
region = block.findRegion("crossbar")
crossbar = next(inst for group in region.getGroups() for inst in group.getInsts())
crossbar.setLocation(block.getCoreArea().xMin(), crossbar.getLocation()[1])

# Cut scan chain 2 at its tenth flop
chain = trace(block, 2)
flop = block.findInst([name for kind, name in chain.elements if kind == "flop"][9])
flop.findITerm("SI").disconnect()
print(f"plant_floorplan_faults: outline 1:1.3, in_header[0] north, out_copy[0] on M3, {crossbar.getName()} "
      f"moved west, SI of {flop.getName()} open")

odb.write_db(db, target)
