# Top floorplan faults for the floorplan check

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Turn tile E0's pin edge away from the spine
tile = block.findInst("u_tile_4")
x, y = tile.getLocation()
tile.setPlacementStatus("PLACED")
tile.setOrient("MY" if tile.getOrient() == "R0" else "R0")
tile.setLocation(x, y)
tile.setPlacementStatus("FIRM")

# Open the channel above tile W0 to 17 um
for index in (1, 2, 3):
    tile = block.findInst(f"u_tile_{index}")
    x, y = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setLocation(x, y + 15 * dbu)
    tile.setPlacementStatus("FIRM")
print("plant_top_faults: u_tile_4 turned away from the spine, tiles W1 to W3 moved 15 um north")

odb.write_db(db, target)
