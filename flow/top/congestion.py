# Congestion map and overflow table of the top's global route

import os
import re
import struct
import sys
import zlib

from openroad import Design, Tech

database, picture, log, table, violations = sys.argv[1:6]
gcell_um = 2.16
pixels_per_gcell = 4
pitches = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
horizontal = {"M2", "M4", "M6"}

# Copy the router's final congestion report, the overflow of each layer
lines = open(log).read().splitlines()
starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
if not starts:
    sys.exit(f"congestion: no final congestion report in {log}")
report = []
for line in lines[starts[-1] + 1:]:
    if not line.strip():
        break
    report.append(line)
if not any(line.startswith("Total") for line in report):
    sys.exit(f"congestion: the congestion report in {log} has no total line")
with open(table, "w") as file:
    file.write(f"# Global-route congestion of {os.path.basename(database)}, copied by flow/top/congestion.py from "
               f"{os.path.basename(log)}\n")
    file.write("\n".join(report) + "\n")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.dx() / dbu / gcell_um) + 1
rows = int(die.dy() / dbu / gcell_um) + 1

# Count the guides that run along their layer through each gcell; shorter ones are pin and via patches
demand = {layer: [[0] * columns for _ in range(rows)] for layer in pitches}
guides = 0
for net in block.getNets():
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in demand:
            continue
        box = guide.getBox()
        if (box.dx() if layer in horizontal else box.dy()) < 1.5 * gcell_um * dbu:
            continue
        guides += 1
        for row in range(int(box.yMin() / dbu / gcell_um), min(rows, int((box.yMax() - 1) / dbu / gcell_um) + 1)):
            cells = demand[layer][row]
            for column in range(int(box.xMin() / dbu / gcell_um), min(columns, int((box.xMax() - 1) / dbu / gcell_um) + 1)):
                cells[column] += 1
if guides == 0:
    sys.exit(f"congestion: {database} holds no route guides")

# Use of a gcell: its busiest layer's guides over that layer's tracks
use = [[max(demand[layer][row][column] * pitches[layer] / gcell_um for layer in pitches)
        for column in range(columns)] for row in range(rows)]
for layer in pitches:
    values = [demand[layer][row][column] * pitches[layer] / gcell_um for row in range(rows) for column in range(columns)]
    print(f"congestion: {layer} mean {sum(values) / len(values):.0%} of tracks, peak {max(values):.0%}, "
          f"gcells over 90%: {sum(value > 0.9 for value in values)}")


# Sum the router's overflow by area, and mark every gcell that holds some of it
tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
south_top = min(box.yMin() for box in tiles) / dbu
north_bottom = max(box.yMax() for box in tiles) / dbu
spine_left = max(box.xMax() for box in tiles if box.xMin() < die.dx() / 2) / dbu
spine_right = min(box.xMin() for box in tiles if box.xMin() > die.dx() / 2) / dbu
areas = {"south band": 0, "north band": 0, "spine": 0, "tiles and channels": 0}
blocked = 0
overflow = set()
pattern = re.compile(r"violation type: (\w+) congestion\s+srcs:.*?\s+comment: capacity:(\d+) usage:(\d+) "
                     r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
entries = pattern.findall(open(violations).read())
if open(violations).read().count("violation type:") != len(entries):
    sys.exit(f"congestion: unparsed entries in {violations}")
for kind, capacity, usage, excess, x0, y0, x1, y1 in entries:
    x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
    if y < south_top:
        area = "south band"
    elif y > north_bottom:
        area = "north band"
    elif spine_left < x < spine_right:
        area = "spine"
    else:
        area = "tiles and channels"
    areas[area] += int(excess)
    blocked += int(excess) if capacity == "0" else 0
    overflow.add((int(y / gcell_um), int(x / gcell_um)))
print("congestion: router overflow by area, " + ", ".join(f"{area} {value}" for area, value in areas.items())
      + f", {blocked} of it in gcells without capacity")


# White at no use, through yellow at half to red at full use and beyond; router overflow in blue; tiles in grey
def colour(value):
    value = min(value, 1.0)
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    return (255, int(255 * (2 - 2 * value)), 0)


image = [[(0, 0, 200) if (row, column) in overflow else colour(use[row][column]) for column in range(columns)]
         for row in range(rows)]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        left, right = int(box.xMin() / dbu / gcell_um), min(columns - 1, int(box.xMax() / dbu / gcell_um))
        bottom, top = int(box.yMin() / dbu / gcell_um), min(rows - 1, int(box.yMax() / dbu / gcell_um))
        for row in (bottom, top):
            for column in range(left, right + 1):
                image[row][column] = (110, 110, 110)
        for row in range(bottom, top + 1):
            image[row][left] = image[row][right] = (110, 110, 110)
raw = b""
for row in reversed(range(rows)):
    line = b"".join(bytes(pixel) * pixels_per_gcell for pixel in image[row])
    raw += (b"\x00" + line) * pixels_per_gcell


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


text = f"Comment\x00mce_top congestion, generated by flow/top/congestion.py from {os.path.basename(database)}"
with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * pixels_per_gcell, rows * pixels_per_gcell, 8, 2, 0, 0, 0)))
    file.write(chunk(b"tEXt", text.encode()))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"congestion: {picture}, {columns} x {rows} gcells of {gcell_um} um")
