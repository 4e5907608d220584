# Static IR-drop map of one rail

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

parser = argparse.ArgumentParser(description="Draw one rail's static drop from a sign-off run's voltage file.")
parser.add_argument("level", help="mce_tile or mce_top, the name of the sign-off configuration")
parser.add_argument("variant", help="func or shift")
parser.add_argument("net", help="VDD or VSS")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--run", help="sign-off output folder (default build/signoff/LEVEL-VARIANT)")
parser.add_argument("--sources", help="TOML with [power] sources, in place of those of the sign-off configuration")
arguments = parser.parse_args()
level, variant, net = arguments.level, arguments.variant, arguments.net
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
run = arguments.run or os.path.join(root, f"build/signoff/{level}-{variant}")


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        return file.read()


# Check that the run is this level and variant, and take its drop item for the net
report = json.loads(read_text(f"{run}/report.json"))
if report.get("name") != f"{level}-{variant}":
    fail(f"{run} holds sign-off of {report.get('name')}, not {level}-{variant}")
ir_check = report.get("checks", {}).get("ir")
if not ir_check:
    fail(f"{run}/report.json has no ir check")
item = next((entry for entry in ir_check.get("items", []) if entry.get("name") == f"drop/{net}"), None)
if item is None:
    fail(f"{run}/report.json has no drop/{net} item")
match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
if not match:
    fail(f"cannot read the drop/{net} item: {item['text']}")
signoff_pct, limit_pct, signoff_mv = float(match.group(1)), float(match.group(2)), float(match.group(3))
power_mw = report.get("figures", {}).get("power_mw")
if power_mw is None:
    fail(f"{run}/report.json has no power_mw figure")
print(f"ir_map: {run}: {item['status']} drop/{net} {item['text']}")

# Read the supply of each net from sign-off's own analysis logs: the drop is a share of the highest
rail_volts = {}
for name in sorted(os.listdir(f"{run}/ir")):
    if name.endswith(".log") and "." not in name[:-4]:
        found = re.search(r"Supply voltage\s*:\s*(\S+) V", read_text(f"{run}/ir/{name}"))
        if found:
            rail_volts[name[:-4]] = float(found.group(1))
if net not in rail_volts:
    fail(f"{run}/ir/{net}.log gives no supply voltage")
supply = max(rail_volts.values())
if supply <= 0:
    fail(f"no supply above 0 V in {run}/ir/*.log: {rail_volts}")
net_volts = rail_volts[net]
print(f"ir_map: supply {supply:.3f} V, {net} at {net_volts:.3f} V")

# Read every node of the net, whatever the column order
voltages = f"{run}/ir/{net}.voltage.csv"
rows = list(csv.reader(read_text(voltages).splitlines()))
header = [title.strip().lower() for title in rows[0]]


def column(*names):
    for name in names:
        if name in header:
            return header.index(name)
    fail(f"{voltages} has no column among {names}: {header}")


name_column = column("instance", "name")
x_column = column("x location", "x")
y_column = column("y location", "y")
v_column = column("voltage", "v")
nodes = [(row[name_column], float(row[x_column]), float(row[y_column]), abs(float(row[v_column]) - net_volts))
         for row in rows[1:] if row]
if not nodes:
    fail(f"{voltages} holds no nodes")
worst = max(nodes, key=lambda node: node[3])
worst_name = worst[0].replace("\\", "")
worst_mv = worst[3] * 1000
worst_pct = worst[3] / supply * 100
print(f"ir_map: {len(nodes)} nodes, worst {worst_mv:.3f} mV ({worst_pct:.3f}%) at {worst_name} "
      f"({worst[1]}, {worst[2]})")

# Hold the picture to sign-off's own figures, whose drop is rounded to 1 uV
if abs(worst_mv - signoff_mv) > 0.001 + 0.005 * signoff_mv:
    fail(f"worst node {worst_mv:.3f} mV in {voltages} against {signoff_mv} mV in report.json")
if signoff_pct > 0 and abs(signoff_mv / signoff_pct / 10 - supply) > 0.01 * supply:
    fail(f"report.json gives {signoff_mv} mV as {signoff_pct}%, which is not a share of {supply} V")


# Read the sign-off configuration with its includes, for macro views and feed points
def configuration(path, variables):
    text = read_text(os.path.join(root, path))
    for name, value in variables.items():
        text = text.replace(f"${name}", value)
    data = tomllib.loads(text)
    included = data.get("include", [])
    parts = [data]
    for other in [included] if isinstance(included, str) else included:
        parts += configuration(other, variables)
    return parts


first = tomllib.loads(read_text(os.path.join(root, f"signoff/{level}.toml")))
variables = {**{key: str(value) for key, value in first.get("vars", {}).items()}, "variant": variant}
parts = configuration(f"signoff/{level}.toml", variables)
macro_lefs = [macro["lef"] for part in parts for macro in part.get("macro", []) if "lef" in macro]

# Take macro sizes from their LEF views
macro_sizes = {}
for lef in macro_lefs:
    text = read_text(os.path.join(root, lef))
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        macro_sizes[name] = (float(width), float(height))


# Read the die, the macros and the net's pins from sign-off's copy of the layout, up to the end of PINS.
# An END line carries no semicolon, so it closes a statement of its own.
def statements(path):
    buffer = ""
    with open(path) as file:
        for line in file:
            if line.startswith("END "):
                yield line.strip()
                continue
            buffer += line
            if ";" in line:
                yield buffer.strip()
                buffer = ""


layout = f"{run}/layout/final.def"
if not os.path.isfile(layout):
    fail(f"{layout} is missing")
units = 1000.0
die = None
macros = []
pins = []
section = None
for statement in statements(layout):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        points = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
        die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    elif words[0] in ("COMPONENTS", "PINS"):
        section = words[0]
    elif words[0] == "END":
        if section == "PINS":
            break
        section = None
    elif section == "COMPONENTS" and words[0] == "-" and words[2] in macro_sizes:
        place = words.index("(")
        x, y, orient = float(words[place + 1]) / units, float(words[place + 2]) / units, words[place + 4]
        macro_width, macro_height = macro_sizes[words[2]]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        macros.append((words[1], x, y, x + macro_width, y + macro_height))
    elif section == "PINS" and words[0] == "-" and "NET" in words and words[words.index("NET") + 1] == net:
        text = " ".join(words)
        for port in re.split(r"\+ PORT", text)[1:] or [text]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if not place:
                continue
            origin_x, origin_y = float(place.group(1)), float(place.group(2))
            flip = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}.get(place.group(3))
            if flip is None:
                fail(f"pin of {net} in orientation {place.group(3)} is not drawn")
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                xs = sorted(origin_x + flip[0] * float(value) for value in (x0, x1))
                ys = sorted(origin_y + flip[1] * float(value) for value in (y0, y1))
                pins.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
if die is None:
    fail(f"{layout} has no DIEAREA")
if macro_lefs and not macros:
    fail(f"{layout} places no macro of {sorted(macro_sizes)}")
print(f"ir_map: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} macros, "
      f"{len(pins)} {net} pin shapes")


# Group feed points into bump pads, each drawn as the square around its points. Points of one pad lie within
# 20 um, and pads of one rail are 50 um or more apart.
def bump_pads(points):
    groups = []
    for _, x, y in points:
        near = [group for group in groups if any(abs(x - px) < 25 and abs(y - py) < 25 for px, py in group)]
        merged = [(x, y)]
        for group in near:
            merged += group
            groups.remove(group)
        groups.append(merged)
    pads = []
    for group in groups:
        x0, y0 = min(p[0] for p in group), min(p[1] for p in group)
        x1, y1 = max(p[0] for p in group), max(p[1] for p in group)
        half = max(x1 - x0, y1 - y0) / 2
        pads.append(((x0 + x1) / 2 - half, (y0 + y1) / 2 - half, (x0 + x1) / 2 + half, (y0 + y1) / 2 + half))
    return pads


def configured_sources(name):
    if arguments.sources:
        return tomllib.loads(read_text(arguments.sources)).get("power", {}).get("sources", {}).get(name, [])
    return [point for part in parts for point in part.get("power", {}).get("sources", {}).get(name, [])]


sources = configured_sources(net)
if arguments.sources and not sources:
    fail(f"{arguments.sources} has no sources for {net}")

# Find the feed points as sign-off feeds the net: its sources, else its pins on their highest layer
pads = []
other_pads = []
if sources:
    pads = bump_pads(sources)
    feed_text = f"black squares: the {len(pads)} {net} bump pads"
    other_net = {"VDD": "VSS", "VSS": "VDD"}.get(net)
    if other_net:
        other_pads = bump_pads(configured_sources(other_net))
        feed_text += f", grey: the {len(other_pads)} {other_net} pads"
    print(f"ir_map: {len(sources)} {net} feed points in {len(pads)} bump pads")
elif pins:
    top_layer = max({pin[0] for pin in pins}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    pins = [pin for pin in pins if pin[0] == top_layer]
    feed_text = f"dashed: the {len(pins)} {net} pins on {top_layer}, which feed the grid"
else:
    fail(f"{net} has neither sources in the configuration nor pins in {layout}")

# Choose the scale: a round step, with the worst node inside the last one
magnitude = 10 ** math.floor(math.log10(max(worst_mv, 1e-6) / 5))
step = next(magnitude * factor for factor in (1, 2, 2.5, 5, 10) if worst_mv / (magnitude * factor) <= 6)
full_scale = step * max(1, math.ceil(worst_mv / step - 1e-9))
print(f"ir_map: scale 0 to {full_scale:g} mV in steps of {step:g} mV")

# 5x8 font from space to tilde, five columns each, the top pixel in bit 0 and descenders in bit 7
FONT = bytes.fromhex(
    "0000000000 00005f0000 0007000700 147f147f14 242a7f2a12 2313086462 3649552250 0005030000"
    "001c224100 0041221c00 082a1c2a08 08083e0808 0050300000 0808080808 0060600000 2010080402"
    "3e5149453e 00427f4000 4261514946 2141454b31 1814127f10 2745454539 3c4a494930 0171090503"
    "3649494936 064949291e 0036360000 0056360000 0008142241 1414141414 4122140800 0201510906"
    "324979413e 7e1111117e 7f49494936 3e41414122 7f4141221c 7f49494941 7f09090101 3e41415132"
    "7f0808087f 00417f4100 2040413f01 7f08142241 7f40404040 7f0204027f 7f0408107f 3e4141413e"
    "7f09090906 3e4151215e 7f09192946 4649494931 01017f0101 3f4040403f 1f2040201f 7f2018207f"
    "6314081463 0304780403 6151494543 00007f4141 0204081020 41417f0000 0402010204 4040404040"
    "0001020400 2054545478 7f48444438 3844444420 384444487f 3854545418 087e090102 18a4a4a47c"
    "7f08040478 00447d4000 4080847d00 007f102844 00417f4000 7c04180478 7c08040478 3844444438"
    "fc24242418 18242418fc 7c08040408 4854545420 043f444020 3c4040207c 1c2040201c 3c4030403c"
    "4428102844 1ca0a0a07c 4464544c44 0008364100 00007f0000 0041360800 08082a1c08".replace(" ", ""))
text_scale = 2
advance = 6 * text_scale
line_height = 10 * text_scale


def text_width(text):
    return len(text) * advance


# Lay out the picture: header lines, the map, and the colour bar with its labels
width_um = die[2] - die[0]
height_um = die[3] - die[1]
pixels_per_um = max(2.0, min(16.0, 1000 / max(width_um, height_um)))
map_width = int(width_um * pixels_per_um) + 1
map_height = int(height_um * pixels_per_um) + 1
margin = 16
title = f"{level} {variant} {net}: static IR drop at {power_mw:.2f} mW, supply {supply:.3f} V"
summary = (f"worst {worst_mv:.3f} mV ({worst_pct:.3f}%) at {worst_name} ({worst[1]:.2f}, {worst[2]:.2f}), "
           f"limit {limit_pct:g}%")
margin_line = f"at 1.25 x power: {1.25 * worst_pct:.3f}%, against this level's {1.25 * limit_pct:g}% of the 3% budget"
limit_mv = limit_pct / 100 * supply * 1000
if limit_mv <= full_scale:
    feed_text += ", bar across the scale: the limit"
header_lines = [title, summary, margin_line, feed_text]
bar_labels = [f"{step * index:.{max(0, -math.floor(math.log10(step)) + 1)}f} mV "
              f"{step * index / supply / 10:.{max(0, -math.floor(math.log10(step / supply / 10)) + 1)}f}%"
              for index in range(int(round(full_scale / step)) + 1)]
bar_width = 24
label_width = max(text_width(label) for label in bar_labels) + 8
width = max(margin + map_width + 24 + bar_width + label_width + margin,
            margin + max(text_width(line) for line in header_lines) + margin)
map_top = margin + len(header_lines) * line_height + 8
height = map_top + map_height + margin
image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def put(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        image[y][3 * x:3 * x + 3] = bytes(colour)


def rectangle(x0, y0, x1, y1, colour, filled=True, dash=0):
    left, right = max(0, x0), min(width - 1, x1)
    for y in range(max(0, y0), min(height - 1, y1) + 1):
        if right < left:
            return
        if filled or (y in (y0, y1) and not dash):
            image[y][3 * left:3 * right + 3] = bytes(colour) * (right - left + 1)
            continue
        for x in range(left, right + 1):
            if (x in (x0, x1) or y in (y0, y1)) and (not dash or (x + y) // dash % 2 == 0):
                put(x, y, colour)


def write(x, y, text, colour=(0, 0, 0)):
    for index, character in enumerate(text):
        code = ord(character) - 32 if 32 <= ord(character) <= 126 else ord("?") - 32
        for column_index in range(5):
            bits = FONT[5 * code + column_index]
            for row_index in range(8):
                if bits >> row_index & 1:
                    rectangle(x + index * advance + column_index * text_scale, y + row_index * text_scale,
                              x + index * advance + (column_index + 1) * text_scale - 1,
                              y + (row_index + 1) * text_scale - 1, colour)


def to_pixel(x, y):
    return (margin + int((x - die[0]) * pixels_per_um),
            map_top + map_height - 1 - int((y - die[1]) * pixels_per_um))


# Blue at no drop, through green and yellow to red at full scale
def colour(drop_mv):
    stops = [(0, 0, 255), (0, 200, 0), (255, 220, 0), (255, 0, 0)]
    position = min(1.0, drop_mv / full_scale) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    part = position - low
    return tuple(int(stops[low][channel] + part * (stops[low + 1][channel] - stops[low][channel]))
                 for channel in range(3))


# Bin the nodes at about one and a half node spacings, keeping each bin's worst drop
cell_area = width_um * height_um - sum((m[3] - m[1]) * (m[4] - m[2]) for m in macros)
bin_pixels = max(2, int(round(1.5 * math.sqrt(cell_area / len(nodes)) * pixels_per_um)))
columns = map_width // bin_pixels + 1
bin_rows = map_height // bin_pixels + 1
bins = {}
for _, x, y, drop in nodes:
    px, py = to_pixel(x, y)
    key = ((px - margin) // bin_pixels, (py - map_top) // bin_pixels)
    bins[key] = max(bins.get(key, 0.0), drop)

# Fill each empty bin from its worst neighbour, so that rows without pins do not show as gaps
filled = dict(bins)
for bx in range(columns):
    for by in range(bin_rows):
        if (bx, by) not in bins:
            around = [bins[(bx + dx, by + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1) if (bx + dx, by + dy) in bins]
            if around:
                filled[(bx, by)] = max(around)

# Draw the map inside the die
rectangle(margin, map_top, margin + map_width - 1, map_top + map_height - 1, (225, 225, 225))
for (bx, by), drop in filled.items():
    x0 = margin + bx * bin_pixels
    y0 = map_top + by * bin_pixels
    rectangle(x0, y0, min(x0 + bin_pixels, margin + map_width) - 1, min(y0 + bin_pixels, map_top + map_height) - 1,
              colour(drop * 1000))

# Draw macros as outlines, then the feed points
for _, x0, y0, x1, y1 in macros:
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    rectangle(left, top, right, bottom, (80, 80, 80), filled=False)
for x0, y0, x1, y1 in other_pads:
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    rectangle(left, top, right, bottom, (150, 150, 150), filled=False, dash=4)
for x0, y0, x1, y1 in pads:
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    for grow in (0, 1):
        rectangle(left - grow, top - grow, right + grow, bottom + grow, (0, 0, 0), filled=False)
for _, x0, y0, x1, y1 in pins:
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    rectangle(left, top, right, bottom, (0, 0, 0), filled=False, dash=6)
rectangle(margin - 1, map_top - 1, margin + map_width, map_top + map_height, (0, 0, 0), filled=False)

# Mark the worst node with a ring and its value
cx, cy = to_pixel(worst[1], worst[2])
for angle in range(360):
    for radius in (9, 10, 11):
        shade = (255, 255, 255) if radius != 10 else (0, 0, 0)
        put(int(round(cx + radius * math.cos(math.radians(angle)))),
            int(round(cy + radius * math.sin(math.radians(angle)))), shade)
label = f"{worst_mv:.3f} mV, {worst_pct:.3f}%"
label_x = cx + 14 if cx + 14 + text_width(label) < margin + map_width else cx - 14 - text_width(label)
label_y = min(max(cy - 7, map_top + 2), map_top + map_height - 16)
rectangle(label_x - 2, label_y - 2, label_x + text_width(label), label_y + 15, (255, 255, 255))
write(label_x, label_y, label)

# Draw the colour bar from 0 at the bottom to full scale at the top, with the limit where it falls
bar_x = margin + map_width + 24
bar_top = map_top
bar_bottom = map_top + map_height - 1
for y in range(bar_top, bar_bottom + 1):
    rectangle(bar_x, y, bar_x + bar_width - 1, y, colour(full_scale * (bar_bottom - y) / (bar_bottom - bar_top)))
rectangle(bar_x - 1, bar_top - 1, bar_x + bar_width, bar_bottom + 1, (0, 0, 0), filled=False)
for index, text in enumerate(bar_labels):
    y = bar_bottom - int(round(step * index / full_scale * (bar_bottom - bar_top)))
    rectangle(bar_x + bar_width, y, bar_x + bar_width + 4, y, (0, 0, 0))
    write(bar_x + bar_width + 8, min(max(y - 7, bar_top - 7), bar_bottom - 7), text)
if limit_mv <= full_scale:
    y = bar_bottom - int(round(limit_mv / full_scale * (bar_bottom - bar_top)))
    rectangle(bar_x - 6, y - 1, bar_x + bar_width + 4, y + 1, (0, 0, 0))

# Write the header
for index, line in enumerate(header_lines):
    write(margin, margin + index * line_height, line)


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + bytes(row) for row in image)
source = os.path.abspath(voltages)
if source.startswith(root + os.sep):
    source = os.path.relpath(source, root)
comment = f"Comment\x00{level} {variant} {net} static IR drop, generated by flow/common/ir_map.py from {source}"
os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
with open(arguments.picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"tEXt", comment.encode()))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"ir_map: at 1.25 times power {1.25 * worst_pct:.3f}% against {1.25 * limit_pct:g}%, "
      f"the level's share of 3% ({limit_pct:g}% at measured power)")
print(f"ir_map: wrote {arguments.picture}, {width} x {height} px")
