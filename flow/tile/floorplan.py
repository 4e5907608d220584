# Tile floorplan and pins

import math
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["TILE_BUILD"]
platform = os.environ["ASAP7_PLATFORM"]

tech = Tech()
for lef in os.environ["TILE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link("mce_tile")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db = tech.getDB()


def master_area(name):
    master = db.findMaster(name)
    if master is None:
        raise SystemExit(f"floorplan: no master {name}")
    return master.getWidth() * master.getHeight() / dbu**2


# Size the core for the routed utilization
#   routed area = (synthesized area + scan growth) x (1 + tree and repair growth) + taps
#   scan growth = flops x (SDFHx1 - DFFHQNx1), exactly what 2_scan_swap adds (about 11%)
#   tree, repair and hold buffers are taken as 8.5% of the scan netlist, the growth
#   from placement to routing in tile pass 1
#   taps: two end caps and one tap each 25 um in every row
#   core area = routed area / target utilization
utilization = float(os.environ.get("TILE_UTILIZATION", "0.54"))
tree_growth = float(os.environ.get("TILE_TREE_GROWTH", "0.12"))
synth_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts()) / dbu**2
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
scan_growth = len(flops) * (master_area("SDFHx1_ASAP7_75t_L") - master_area("DFFHQNx1_ASAP7_75t_L"))

site = None
for lib in db.getLibs():
    site = site or lib.findSite("asap7sc7p5t")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

core_area = (synth_area + scan_growth) * (1 + tree_growth) / utilization
for _ in range(3):
    core_height = math.sqrt(core_area * 1.1)
    taps = (core_height / row_height) * (2 + math.ceil(core_height / 1.1 / 25)) * master_area("TAPCELL_ASAP7_75t_L")
    core_area = ((synth_area + scan_growth) * (1 + tree_growth) + taps) / utilization
print(f"floorplan: synthesized area {synth_area:.1f} um2, {len(flops)} flops, scan growth {scan_growth:.1f} um2")
print(f"floorplan: routed estimate {(synth_area + scan_growth) * (1 + tree_growth) + taps:.1f} um2 "
      f"(tree and repair {tree_growth:.0%}, taps {taps:.1f}), core {core_area:.1f} um2 at {utilization:.0%}")

# Outline: width to height 1 to 1.1, whole sites and rows, with a margin of two rows all round
margin = 2 * row_height
margin_x = round(margin / site_width) * site_width
core_width = math.sqrt(core_area / 1.1)
die_width = round((core_width + 2 * margin_x) / site_width) * site_width
die_height = round(1.1 * die_width / row_height) * row_height
core = (margin_x, margin, die_width - margin_x, die_height - margin)
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site asap7sc7p5t")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")


# Pins on the spine (west) edge
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def find(names):
    terms = []
    for name in names:
        term = block.findBTerm(name)
        if term is None:
            raise SystemExit(f"floorplan: no port {name}")
        terms.append(term)
    return terms


ingress = find(bus("in_header", 256) + bus("in_sideband", 16) + ["in_valid", "in_credit"])
middle = find(["scan_en"] + bus("scan_in", 4) + ["rst_n", "clk"] + bus("scan_out", 4))
egress = find(["stat_malformed", "out_grant", "out_valid"] + bus("out_copy", 272))
placed = set(ingress + middle + egress)
unplaced = [term.getName() for term in block.getBTerms() if term not in placed]
if unplaced:
    raise SystemExit(f"floorplan: ports without a place: {unplaced}")

# Keep M6 pins off the M6 straps of the power grid and their spacing
strap_width = float(os.environ["TILE_PDN_M6_WIDTH"])
strap_spacing = float(os.environ["TILE_PDN_M6_SPACING"])
strap_pitch = float(os.environ["TILE_PDN_M6_PITCH"])
strap_offset = float(os.environ["TILE_PDN_M6_OFFSET"])
keepout = 0.2


def clear_of_straps(y):
    # pdngen's offset places the first strap's centre, and its pair follows above
    start = (y - core[1] - strap_offset + strap_width / 2 + keepout) % strap_pitch
    return start > 2 * strap_width + strap_spacing + 2 * keepout


layers = {name: tech.getTech().findLayer(name) for name in ("M4", "M6")}
track_grids = {name: block.findTrackGrid(layer) for name, layer in layers.items()}


def tracks(name, low, high):
    grid = track_grids[name]
    positions = [y / dbu for y in grid.getGridY() if low <= y / dbu <= high]
    if name == "M6":
        positions = [y for y in positions if clear_of_straps(y)]
    return positions


def place_group(terms, low, high):
    """Spread the terms from low to high in order, alternating M4 and M6."""
    m4 = tracks("M4", low, high)
    m6 = tracks("M6", low, high)
    count = {"M4": (len(terms) + 1) // 2, "M6": len(terms) // 2}
    choices = {}
    for name, available in (("M4", m4), ("M6", m6)):
        if count[name] > len(available):
            raise SystemExit(f"floorplan: {count[name]} pins need {name} tracks, {len(available)} free")
        step = len(available) / max(count[name], 1)
        choices[name] = [available[int((index + 0.5) * step)] for index in range(count[name])]
    for index, term in enumerate(terms):
        name = "M4" if index % 2 == 0 else "M6"
        y = choices[name][index // 2]
        layer = layers[name]
        half = layer.getWidth() // 2
        length = int(0.3 * dbu)
        pin = odb.dbBPin_create(term)
        centre = int(round(y * dbu))
        odb.dbBox_create(pin, layer, 0, centre - half, length, centre + half)
        pin.setPlacementStatus("FIRM")


# Ingress in the southern half, egress in the northern half, clock, reset and scan between
middle_band = 3.0
centre = die_height / 2
place_group(ingress, core[1], centre - middle_band)
place_group(middle, centre - middle_band, centre + middle_band)
place_group(egress, centre + middle_band, core[3])
print(f"floorplan: placed {len(placed)} pins on M4 and M6 of the west edge")

# Lower the placement density over the rewrite crossbar on the east side
crossbar_density = float(os.environ.get("TILE_CROSSBAR_DENSITY", "0.45"))
crossbar = [inst for inst in block.getInsts() if inst.getName().startswith("u_rewrite_crossbar/")]
if not crossbar:
    raise SystemExit("floorplan: no cells of u_rewrite_crossbar")
crossbar_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in crossbar) / dbu**2
strip_width = crossbar_area * (1 + tree_growth) / crossbar_density / (core[3] - core[1])
strip = [core[2] - strip_width, core[1], core[2], core[3]]
strip_dbu = [int(round(value * dbu)) for value in strip]

# Fence the crossbar's cells into the strip. The region is inclusive, so that repair buffers may sit beside their loads.
region = odb.dbRegion_create(block, "crossbar")
odb.dbBox_create(region, *strip_dbu)
region.setRegionType("INCLUSIVE")
group = odb.dbGroup_create(block, "crossbar")
region.addGroup(group)
for inst in crossbar:
    group.addInst(inst)
print(f"floorplan: crossbar {len(crossbar)} cells, {crossbar_area:.1f} um2, in a strip {strip_width:.2f} um wide "
      f"for a density of {crossbar_density:.0%} after repair")

odb.write_db(db, f"{build}/2_floorplan.odb")
