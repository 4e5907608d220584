# Top scan chain stitching by placement

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
import views

build = os.environ["TOP_BUILD"]
tech, design = views.load_database(f"{build}/3_1_gpl.odb")
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
row_height = 0.27
tile_chains = 4
port_end = 12

# Read each tile's shift phase group from the package
package = open(os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "mce_pkg.sv")).read()
body = re.search(r"TILE_PHASE_GROUP\s*\[\w+\]\s*=\s*'\{(.*?)\};", package, re.S).group(1)
phase_group = [int(value) for value in re.findall(r"2'd(\d)", re.sub(r"//[^\n]*", "", body))]
if len(phase_group) != 8:
    raise SystemExit(f"scan_stitch: TILE_PHASE_GROUP gives {len(phase_group)} tiles")

tiles = {int(re.fullmatch(r"u_tile_(\d)", inst.getName()).group(1)): inst
         for inst in block.getInsts() if inst.getMaster().isBlock()}
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
chains = len(tiles) * tile_chains
print(f"scan_stitch: {len(flops)} top scan flops, {len(tiles)} tiles, {chains} chains")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def port_point(name):
    term = block.findBTerm(name)
    return centre(term.getBPins()[0].getBBox())


def net_of(iterm, name):
    """The net on an output pin, created when the pin drives nothing yet."""
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return iterm.getNet()


def connect(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def clock_port(flop):
    """The clock port that reaches a flop through buffers and clock gates."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(8):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        clock_pin = inst.findITerm("CLK" if inst.getMaster().getName().startswith("ICG") else "A")
        if clock_pin is None:
            return None
        net = clock_pin.getNet()
    return None


clock_core = block.findBTerm("clk_core").getNet()
scan_enable = block.findBTerm("scan_en").getNet()
location = {flop.getName(): centre(flop.getBBox()) for flop in flops}
core_flops = {flop.getName() for flop in flops if clock_port(flop) == "clk_core"}
print(f"scan_stitch: {len(core_flops)} of {len(flops)} top scan flops on clk_core")

# Describe each chain: its tile chain's pins, its ports and the tile's phase group
chain_info = []
for tile in sorted(tiles):
    for index in range(tile_chains):
        chain = tile * tile_chains + index
        scan_in = tiles[tile].findITerm(f"scan_in[{index}]")
        scan_out = tiles[tile].findITerm(f"scan_out[{index}]")
        chain_info.append({
            "chain": chain, "tile": tile, "index": index, "group": phase_group[tile],
            "tile_in": scan_in, "tile_out": scan_out,
            "tile_in_point": centre(scan_in.getBBox()), "tile_out_point": centre(scan_out.getBBox()),
            "port_in": port_point(f"scan_in[{chain}]"), "port_out": port_point(f"scan_out[{chain}]"),
        })

# Share the top flops so that every chain holds the same count, scan-only flops included.
# Chains into groups 2 and 3 take a scan-only flop, so the spare functional flops go to the others first.
needs_scan_only = [info["group"] in (2, 3) for info in chain_info]
total = len(flops) + sum(needs_scan_only)
capacity = [total // chains - int(extra) for extra in needs_scan_only]
spare = len(flops) - sum(capacity)
for info in sorted(chain_info, key=lambda info: needs_scan_only[info["chain"]]):
    if spare == 0:
        break
    capacity[info["chain"]] += 1
    spare -= 1

# Reserve the clk_core flops nearest each chain's scan ports for its ends, nearest pairs first. Chosen among the
# chain's own flops, which sit beside its tile, chain 24 ended in the north band, 300 um from its port at the
# south edge, and scan_out[24] missed setup by 20.2 ps (run K).
ends = []
for info in chain_info:
    for side in ("port_in", "port_out"):
        ends.append((info["chain"], side))
# Each end takes its nearest free flop in turn, so that every end's first pick stands close to its port
candidates = {end: sorted((distance(location[flops[position].getName()], chain_info[end[0]][end[1]]), position)
                          for position in range(len(flops)) if flops[position].getName() in core_flops)
              for end in ends}
end_members = {end: [] for end in ends}
taken = set()
for _ in range(port_end):
    for end in ends:
        while candidates[end] and candidates[end][0][1] in taken:
            candidates[end].pop(0)
        if candidates[end]:
            position = candidates[end].pop(0)[1]
            taken.add(position)
            end_members[end].append(flops[position])
short = [end for end, members in end_members.items() if len(members) < port_end]
if short:
    raise SystemExit(f"scan_stitch: {len(short)} chain ends found fewer than {port_end} clk_core flops")
nearest = max(min(distance(location[flop.getName()], chain_info[chain][side]) for flop in members)
              for (chain, side), members in end_members.items())
farthest = max(distance(location[flop.getName()], chain_info[chain][side])
               for (chain, side), members in end_members.items() for flop in members)
print(f"scan_stitch: {port_end} clk_core flops at each chain end, the nearest at most {nearest:.1f} um "
      f"and the farthest {farthest:.1f} um from its port")

# Give each other flop to the nearest chain with room, nearest pairs first
anchors = [((info["tile_in_point"][0] + info["tile_out_point"][0]) / 2,
            (info["tile_in_point"][1] + info["tile_out_point"][1]) / 2) for info in chain_info]
pairs = sorted((distance(location[flop.getName()], anchor), position, chain)
               for position, flop in enumerate(flops) for chain, anchor in enumerate(anchors))
members = [end_members[(chain, "port_in")] + end_members[(chain, "port_out")] for chain in range(chains)]
for _, position, chain in pairs:
    if position in taken or len(members[chain]) >= capacity[chain]:
        continue
    taken.add(position)
    members[chain].append(flops[position])
if len(taken) != len(flops):
    raise SystemExit(f"scan_stitch: {len(flops) - len(taken)} flops found no chain")


def nearest_walk(start, items):
    """Order items by walking to the nearest one left, from start."""
    order = []
    here = start
    left = list(items)
    while left:
        step = min(left, key=lambda flop: distance(here, location[flop.getName()]))
        left.remove(step)
        order.append(step)
        here = location[step.getName()]
    return order


def snap_location(point):
    x = int(round(point[0] * dbu / 54)) * 54
    y = int(round(point[1] / row_height)) * int(row_height * dbu)
    return x, y


def new_cell(master_name, name, point):
    inst = odb.dbInst_create(block, db.findMaster(master_name), name)
    inst.setLocation(*snap_location(point))
    inst.setPlacementStatus("PLACED")
    return inst


tie = block.findInst("scan_tie_low")
records = []
for info in chain_info:
    chain = info["chain"]
    group = info["group"]

    # Split the chain's other flops: the half nearer scan_in joins the head, the rest the tail
    near_in = end_members[(chain, "port_in")]
    near_out = end_members[(chain, "port_out")]
    ranked = sorted([flop for flop in members[chain] if flop not in near_in and flop not in near_out],
                    key=lambda flop: distance(location[flop.getName()], info["port_in"])
                    - distance(location[flop.getName()], info["port_out"]))
    half = (len(ranked) + len(near_out) - len(near_in) + 1) // 2

    # Start the head on the flops reserved at scan_in and end the tail on those at scan_out, each group walked
    # from its port; the rest of each segment is walked from the tile's pin. Only clk_core flops stand at the
    # ports, since the scan ports are timed on clk_core in every mode and a clk_reg flop there made a crossing
    # that no bound of one period can hold (run H, from scan_in[4]).
    head = nearest_walk(info["port_in"], near_in)
    head += list(reversed(nearest_walk(info["tile_in_point"], ranked[:half])))
    tail = nearest_walk(info["tile_out_point"], ranked[half:])
    tail += list(reversed(nearest_walk(info["port_out"], near_out)))

    # Step the cells added here off the tile's pin edge into the spine
    west = info["tile"] < 4
    inward = 3.0 if west else -3.0
    entry_point = (info["tile_in_point"][0] + inward, info["tile_in_point"][1])
    exit_point = (info["tile_out_point"][0] + inward, info["tile_out_point"][1])

    # End a head into group 2 or 3 in a scan-only flop on clk_core, with its D tied low
    scan_only = None
    if needs_scan_only[chain]:
        scan_only = new_cell("SDFHx1_ASAP7_75t_L", f"scan_only_flop_{chain}",
                             (entry_point[0] + inward, entry_point[1]))
        low = new_cell("TIELOx1_ASAP7_75t_L", f"scan_only_tie_{chain}",
                       (entry_point[0] + 2 * inward, entry_point[1]))
        connect(scan_only.findITerm("D"), net_of(low.findITerm("L"), f"scan_only_tie_{chain}_net"))
        connect(scan_only.findITerm("CLK"), clock_core)
        connect(scan_only.findITerm("SE"), scan_enable)
        head.append(scan_only)

    # Lockup latches: DHLx1 both ways for group 2, DLLx1 otherwise; entry on clk_core, exit on the tile's clock
    latch_master = "DHLx1_ASAP7_75t_L" if group == 2 else "DLLx1_ASAP7_75t_L"
    entry_latch = new_cell(latch_master, f"scan_entry_latch_{chain}", entry_point)
    exit_latch = new_cell(latch_master, f"scan_exit_latch_{chain}", exit_point)
    connect(entry_latch.findITerm("CLK"), clock_core)
    connect(exit_latch.findITerm("CLK"), tiles[info["tile"]].findITerm("clk").getNet())

    # Stitch scan_in, the head, the entry latch, the tile chain, the exit latch, the tail and scan_out
    port_in = block.findBTerm(f"scan_in[{chain}]")
    if port_in.getNet() is None:
        net = odb.dbNet_create(block, f"scan_in_{chain}_net")
        port_in.connect(net)
    source = port_in.getNet()
    for flop in head:
        connect(flop.findITerm("SI"), source)
        source = net_of(flop.findITerm("QN"), f"{flop.getName()}_scan_qn")
    connect(entry_latch.findITerm("D"), source)
    connect(info["tile_in"], net_of(entry_latch.findITerm("Q"), f"scan_entry_{chain}_net"))
    connect(exit_latch.findITerm("D"), net_of(info["tile_out"], f"scan_exit_{chain}_net"))
    source = net_of(exit_latch.findITerm("Q"), f"scan_tail_{chain}_net")
    for flop in tail:
        connect(flop.findITerm("SI"), source)
        source = net_of(flop.findITerm("QN"), f"{flop.getName()}_scan_qn")

    # Move scan_out off the constant that held it, and drive it from the last flop
    port_out = block.findBTerm(f"scan_out[{chain}]")
    old = port_out.getNet()
    if old is not None:
        port_out.disconnect()
        if not old.getBTerms() and not any(iterm.isInputSignal() for iterm in old.getITerms()):
            for iterm in list(old.getITerms()):
                odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(old)
    port_out.connect(source)
    records.append((info, head, tail, scan_only, latch_master))

# Remove the scan input tie, which now drives nothing
tie_net = block.findNet("scan_tie_low_net")
left = [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]
if left:
    raise SystemExit(f"scan_stitch: {len(left)} SI pins still on the tie, first {left[0].getInst().getName()}")
odb.dbInst_destroy(tie)
odb.dbNet_destroy(tie_net)
design.evalTclString("global_connect")

# Record the chains
lengths = [len(head) + len(tail) for _, head, tail, _, _ in records]
with open(f"{build}/scan_chains.txt", "w") as out:
    out.write("# Scan chains of mce_top, written by flow/top/scan_stitch.py\n")
    out.write("# Top flops: head and tail segments; each flop's SI takes the previous QN, so data inverts at every flop.\n")
    out.write("# Tile chain lengths are the tile's own (build/mce_tile/scan_chains.txt).\n")
    out.write("chain tile  group head tail scan_only top_flops entry_latch        exit_latch         crossings\n")
    for (info, head, tail, scan_only, latch_master), length in zip(records, lengths):
        crossing = "none" if info["group"] == 0 else f"0->{info['group']}->0"
        out.write(f"{info['chain']:5d} {info['tile']}/{info['index']}   {info['group']:5d} {len(head):4d} {len(tail):4d} "
                  f"{'yes' if scan_only else 'no':9s} {length:9d} {latch_master:18s} {latch_master:18s} {crossing}\n")
    for info, head, tail, scan_only, latch_master in records:
        out.write(f"\nchain {info['chain']} scan_in[{info['chain']}]\n")
        for flop in head:
            out.write(f"{flop.getName()}\n")
        out.write(f"scan_entry_latch_{info['chain']} {latch_master} on clk_core\n")
        out.write(f"u_tile_{info['tile']} scan_in[{info['index']}] to scan_out[{info['index']}], group {info['group']}\n")
        out.write(f"scan_exit_latch_{info['chain']} {latch_master} on the u_tile_{info['tile']} clock\n")
        for flop in tail:
            out.write(f"{flop.getName()}\n")
        out.write(f"scan_out[{info['chain']}]\n")
print(f"scan_stitch: {chains} chains of {min(lengths)} to {max(lengths)} top flops, "
      f"{sum(1 for record in records if record[3])} scan-only flops, {2 * chains} lockup latches")

design.writeDb(f"{build}/3_2_scan.odb")
print(f"scan_stitch: wrote {build}/3_2_scan.odb")
