# Floorplan and scan targets of a database

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import crossings, is_latch, is_scan_flop, trace
from common import ROOT, Check, make_variable, phase_groups

import odb

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.1
ASPECT_TOLERANCE = 0.005
CHANNEL_UM = 12.0
CHAINS = {"tile": 4, "top": 32}
CHAIN_BALANCE = 0.05
CHAIN_END_UM = 50.0
TOP_LAYER = {"tile": "M6", "top": "M7"}
PIN_LAYERS = {"tile": {"M4", "M6"}, "top": {"M2", "M3", "M4", "M5", "M6", "M7"}}
GRID_LAYERS = {"tile": {"M5", "M6"}, "top": {"M8", "M9"}}
ROUTING_SETTINGS = {"tile": "flow/common/open.tcl", "top": "flow/top/timing.tcl"}

parser = argparse.ArgumentParser(description="Hold a database to the floorplan and scan targets.")
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("database")
parser.add_argument("--stage", required=True, choices=["gpl", "placed", "routed"],
                    help="gpl: chains may be unstitched; gpl and placed: utilization is reported, not judged")
parser.add_argument("--judge-planned", action="store_true",
                    help="judge a placed utilization against the flow's planned value before the tree")
parser.add_argument("--tile-database", help="top: the tile's stitched database, for the tile chains' lengths")
args = parser.parse_args()

check = Check(f"floorplan-{args.level}")
if not os.path.exists(args.database):
    check.cannot_run(f"no database {args.database}")
check.say(f"reading {args.database} ({args.level}, stage {args.stage})")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        check.cannot_run(f"{path} holds no block")
    return db, db.getChip().getBlock()


db, block = load(args.database)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu
expected_top = {"tile": "mce_tile", "top": "mce_top"}[args.level]
if block.getName() != expected_top:
    check.cannot_run(f"the database holds {block.getName()}, not {expected_top}")
check.say(f"die {die_width:.3f} x {die_height:.3f} um, {len(block.getInsts())} instances")


def um2(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu**2


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_fill(master):
    return master.getType() == "CORE_SPACER" or re.match(r"(FILLER|DECAP)", master.getName()) is not None


# Measure utilization: cells and taps over the core, without fill
cells = [inst for inst in block.getInsts() if not is_macro(inst) and not is_fill(inst.getMaster())]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
if args.level == "tile":
    utilization = 100 * cell_area / um2(core)
    setting = 100 * float(make_variable("flow/tile.mk", "TILE_UTILIZATION"))
    growth = float(make_variable("flow/tile.mk", "TILE_TREE_GROWTH"))
    check.row("flow utilization setting", f"{setting:.1f}%", f"{UTILIZATION:.0f}%", abs(setting - UTILIZATION) < 1e-6)
    if args.stage == "routed":
        check.row("utilization (routed)", f"{utilization:.1f}%",
                  f"{UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%",
                  abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE)
    elif args.judge_planned:
        planned = UTILIZATION / (1 + growth)
        check.row(f"utilization ({args.stage})", f"{utilization:.1f}%",
                  f"planned {planned:.1f} +/- {UTILIZATION_TOLERANCE:.0f}%",
                  abs(utilization - planned) <= UTILIZATION_TOLERANCE)
    else:
        check.row(f"utilization ({args.stage})", f"{utilization:.1f}%",
                  f"{UTILIZATION:.0f}% is judged after routing", None)
else:
    row_area = sum(row.getSiteCount() * row.getSite().getWidth() * row.getSite().getHeight()
                   for row in block.getRows()) / dbu**2
    check.row("top cell area over its rows", f"{100 * cell_area / max(row_area, 1e-9):.1f}%", "no target", None)

# Outline: width to height 1 to 1.1, the height along the pin edge
if args.level == "tile":
    ratio = die_height / die_width
    check.row("outline height / width", f"{ratio:.4f} ({die_width:.3f} x {die_height:.3f} um)",
              f"{ASPECT} +/- {ASPECT_TOLERANCE * 100:.1f}%", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE)
else:
    check.row("outline", f"{die_width:.3f} x {die_height:.3f} um", "no target", None)


# Pins
def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def centre_y(box):
    return (box.yMin() + box.yMax()) / 2


signal_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
unplaced = [bterm.getName() for bterm in signal_terms if not pin_boxes(bterm)]
check.row("signal ports without a pin", len(unplaced), 0, not unplaced)
boxes = {bterm.getName(): pin_boxes(bterm) for bterm in signal_terms}
wrong_layer = sorted(name for name, shapes in boxes.items()
                     if any(box.getTechLayer().getName() not in PIN_LAYERS[args.level] for box in shapes))
check.row("pins off their layers", f"{len(wrong_layer)} {wrong_layer[:3]}",
          f"0, pins on {'/'.join(sorted(PIN_LAYERS[args.level]))}", not wrong_layer)
middle = (die.yMin() + die.yMax()) / 2

if args.level == "tile":
    off_edge = sorted(name for name, shapes in boxes.items() if any(box.xMin() != die.xMin() for box in shapes))
    check.row("pins off the spine (west) edge", f"{len(off_edge)} {off_edge[:3]}", 0, not off_edge)
    ingress = [name for name in boxes if name.startswith("in_")]
    egress = [name for name in boxes if name.startswith("out_") or name == "stat_malformed"]
    north = sorted(name for name in ingress if any(centre_y(box) >= middle for box in boxes[name]))
    south = sorted(name for name in egress if any(centre_y(box) <= middle for box in boxes[name]))
    check.row(f"ingress pins ({len(ingress)}) not in the southern half", f"{len(north)} {north[:3]}", 0,
              bool(ingress) and not north)
    check.row(f"egress pins ({len(egress)}) not in the northern half", f"{len(south)} {south[:3]}", 0,
              bool(egress) and not south)
else:
    ingress = [name for name in boxes if name.startswith("pl")]
    egress = [name for name in boxes if name.startswith("qm")]
    north = sorted(name for name in ingress if any(box.yMin() != die.yMin() for box in boxes[name]))
    south = sorted(name for name in egress if any(box.yMax() != die.yMax() for box in boxes[name]))
    check.row(f"parser-link pins ({len(ingress)}) off the south edge", f"{len(north)} {north[:3]}", 0,
              bool(ingress) and not north)
    check.row(f"queue-manager pins ({len(egress)}) off the north edge", f"{len(south)} {south[:3]}", 0,
              bool(egress) and not south)

# Macros: none in the tile; at the top the tiles, pin edges facing the spine, columns and channels
macros = [inst for inst in block.getInsts() if is_macro(inst)]
if args.level == "tile":
    check.row("macros", len(macros), 0, not macros)
else:
    tiles = {}
    for inst in macros:
        match = re.fullmatch(r"u_tile_(\d)", inst.getName())
        if match:
            tiles[int(match.group(1))] = inst
    check.row("tile instances", len(tiles), 8, sorted(tiles) == list(range(8)) and len(macros) == 8)
    spine = (die.xMin() + die.xMax()) / 2
    for index, inst in sorted(tiles.items()):
        box = inst.getBBox()
        column = 0 if (box.xMin() + box.xMax()) / 2 < spine else 1
        near = box.xMax() if column == 0 else box.xMin()
        far_pins = 0
        pins = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            pins += 1
            if abs((pin_box.xMin() + pin_box.xMax()) / 2 - near) > 0.5 * dbu:
                far_pins += 1
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        check.row(f"u_tile_{index} {'WE'[column]}{index % 4} {inst.getOrient()} pins away from the spine",
                  f"{far_pins} of {pins}{'' if placed else ', not fixed'}", 0, pins > 0 and far_pins == 0 and placed)
        if column != index // 4:
            check.row(f"u_tile_{index} column", "WE"[column], "WE"[index // 4], False)
    for column in range(2):
        boxes_in_column = sorted((tiles[t].getBBox() for t in tiles if t // 4 == column), key=lambda box: box.yMin())
        for lower, upper in zip(boxes_in_column, boxes_in_column[1:]):
            gap = (upper.yMin() - lower.yMax()) / dbu
            check.row(f"channel in column {'WE'[column]} at y {lower.yMax() / dbu:.1f}", f"{gap:.2f} um",
                      f"<= {CHANNEL_UM} um", 0 <= gap <= CHANNEL_UM)

# Keep-outs
blockages = [blockage.getBBox() for blockage in block.getBlockages()]


def covers(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


if args.level == "tile":
    region = block.findRegion("crossbar")
    if region is None or not region.getBoundaries():
        check.row("crossbar region", "missing", "present", False)
    else:
        strip = region.getBoundaries()[0]
        members = list(region.getRegionInsts()) + [inst for group in region.getGroups() for inst in group.getInsts()]
        check.row("crossbar region", f"{len(members)} cells, {len(blockages)} blockages in the block",
                  "the cells of u_rewrite_crossbar", bool(members) and
                  all(inst.getName().startswith("u_rewrite_crossbar/") for inst in members))

        # Count the crossbar cells outside the strip, and the density of every cell inside it
        def inside(inst):
            x, y = inst.getLocation()
            return strip.xMin() <= x <= strip.xMax() and strip.yMin() <= y <= strip.yMax()

        outside = sum(1 for inst in members if not inside(inst))
        check.row("crossbar cells placed outside their strip", f"{outside} of {len(members)}", 0, outside == 0)
        strip_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells if inside(inst))
        planned = 100 * float(make_variable("flow/tile.mk", "TILE_CROSSBAR_DENSITY"))
        check.row("cell density in the crossbar strip", f"{100 * strip_area / dbu**2 / um2(strip):.1f}%",
                  f"flow plans {planned:.0f}% after repair", None)
else:
    bare = [index for index, inst in tiles.items() if not any(covers(box, inst.getBBox()) for box in blockages)]
    check.row("tiles without a placement blockage", f"{len(bare)} {bare}", 0, not bare)
    intruders = 0
    for inst in cells:
        x, y = inst.getLocation()
        if any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax() for box in
               (tile.getBBox() for tile in tiles.values())):
            intruders += 1
    if args.stage == "gpl":
        check.row("cells over a tile before legalization", intruders, "judged once placed", None)
    else:
        check.row("cells placed over a tile", intruders, 0, intruders == 0)
    for name in ["south", "north"] + [f"merge_{row}" for row in range(4)]:
        region = block.findRegion(name)
        held = len(region.getRegionInsts()) if region is not None else 0
        check.row(f"register region {name}", f"{held} registers" if region else "missing", "present, not empty",
                  held > 0)

# Routing layers: the flow's setting and the grid's layers
setting = (ROOT / ROUTING_SETTINGS[args.level]).read_text()
match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", setting)
layer_index = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers()
               if layer.getType() == "ROUTING"}
if match is None:
    check.row("flow's signal routing layers", f"not found in {ROUTING_SETTINGS[args.level]}",
              f"up to {TOP_LAYER[args.level]}", False)
else:
    top = match.group(2)
    check.row(f"flow's signal routing layers ({ROUTING_SETTINGS[args.level]})", f"{match.group(1)}-{top}",
              f"up to {TOP_LAYER[args.level]}", layer_index.get(top, 99) <= layer_index[TOP_LAYER[args.level]])
grid = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    grid.add(box.getTechLayer().getName())
missing = GRID_LAYERS[args.level] - grid
check.row("supply grid layers", "/".join(sorted(grid, key=lambda name: layer_index.get(name, 0))) or "none",
          f"includes {'/'.join(sorted(GRID_LAYERS[args.level]))}", not missing)
if args.stage == "routed":
    check.unchecked("signal wires above the top layer", "judged by sign-off's routing check (top_layer)")


# Scan chains
def tile_chain_lengths(path):
    _, tile_block = load(path)
    lengths = []
    for index in range(CHAINS["tile"]):
        chain = trace(tile_block, index)
        if chain.error:
            check.cannot_run(f"tile chain {index} in {path}: {chain.error}")
        lengths.append(chain.flops)
    return lengths


scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
plain_flops = [inst for inst in block.getInsts()
               if inst.getMaster().isSequential() and not is_scan_flop(inst.getMaster()) and not is_macro(inst)
               and not is_latch(inst.getMaster()) and not inst.getMaster().getName().startswith("ICG")]
check.row("scan flops", len(scan_flops), "every flop", bool(scan_flops) and not plain_flops)
if plain_flops:
    check.row("flops without scan", f"{len(plain_flops)} {[inst.getName() for inst in plain_flops[:3]]}", 0, False)


def reaches_scan_enable(net, memo):
    if net is None:
        return False
    if net.getId() in memo:
        return memo[net.getId()]
    memo[net.getId()] = False
    if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
        memo[net.getId()] = True
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName()):
            driver = [pin for pin in iterm.getInst().getITerms() if pin.isInputSignal()]
            memo[net.getId()] = bool(driver) and reaches_scan_enable(driver[0].getNet(), memo)
    return memo[net.getId()]


memo = {}
stray_enable = [inst.getName() for inst in scan_flops if not reaches_scan_enable(inst.findITerm("SE").getNet(), memo)]
check.row("scan flops whose SE is not scan_en", f"{len(stray_enable)} {stray_enable[:2]}", 0, not stray_enable)

tie = block.findNet("scan_tie_low_net")
tied = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None
        and inst.findITerm("SI").getNet() == tie]
if tied and args.stage == "gpl":
    check.unchecked("scan chains", f"not stitched yet: {len(tied)} of {len(scan_flops)} SI pins still on the tie "
                                   "at global placement (chains are stitched from it)")
elif tied:
    check.row("scan flops with SI still tied", len(tied), 0, False)
else:
    tile_lengths = None
    if args.level == "top":
        if not args.tile_database:
            check.cannot_run("the top's chains run through the tiles: give --tile-database")
        tile_lengths = tile_chain_lengths(args.tile_database)
        check.say(f"tile chains {tile_lengths} flops, from {args.tile_database}")
    groups = phase_groups()
    end_distances = []

    # Measure from a port's pin to the centre of a chain's end flop
    def port_distance(port, name):
        pin = block.findBTerm(port).getBPins()[0].getBBox()
        box = block.findInst(name).getBBox()
        return (abs((pin.xMin() + pin.xMax() - box.xMin() - box.xMax()) / 2)
                + abs((pin.yMin() + pin.yMax() - box.yMin() - box.yMax()) / 2)) / dbu

    lengths = []
    on_chain = {}
    crossing_count = 0
    bare_crossings = []
    for index in range(CHAINS[args.level]):
        chain = trace(block, index, tile_lengths)
        if chain.error:
            check.row(f"chain {index}", chain.error, f"scan_in[{index}] to scan_out[{index}]", False)
            continue
        lengths.append(chain.flops)
        for kind, name in chain.elements:
            if kind == "flop":
                on_chain[name] = on_chain.get(name, 0) + 1
        count, bare = crossings(chain, groups)
        crossing_count += count
        bare_crossings += bare
        flop_names = [name for kind, name in chain.elements if kind == "flop"]
        if flop_names:
            for port, name in ((f"scan_in[{index}]", flop_names[0]), (f"scan_out[{index}]", flop_names[-1])):
                end_distances.append((port_distance(port, name), port, name))
        else:
            end_distances.append((float("inf"), f"scan_in[{index}]", "no top flop"))
    check.row("chains traced from scan_in to scan_out", len(lengths), CHAINS[args.level],
              len(lengths) == CHAINS[args.level])
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.row("chain lengths (flops)", f"{min(lengths)} to {max(lengths)}, spread {spread:.1%}",
                  f"spread <= {CHAIN_BALANCE:.0%} of the longest", spread <= CHAIN_BALANCE)
    twice = [name for name, count in on_chain.items() if count > 1]
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    check.row("scan flops on no chain", f"{len(missing)} {missing[:2]}", 0, not missing)
    check.row("scan flops on two chains", f"{len(twice)} {twice[:2]}", 0, not twice)
    if end_distances:
        worst = max(end_distances)
        far = [f"{port} {name} {value:.1f} um" for value, port, name in sorted(end_distances, reverse=True)
               if value > CHAIN_END_UM]
        label = "first and last top flop of each chain from its scan port"
        value = f"at most {worst[0]:.1f} um ({worst[1]}, {worst[2]}); {len(far)} over {far[:3]}"
        if args.level == "top":
            check.row(label, value, f"<= {CHAIN_END_UM:.0f} um", not far)
        else:
            check.row(label, value, "report; the tile's chains end inside it", None)
    if args.level == "top":
        check.row("phase-group crossings without a lockup latch", f"{len(bare_crossings)} of {crossing_count} "
                  f"{bare_crossings[:2]}", 0, not bare_crossings)

check.finish()
