# Scan chain stitching by placement

import os

import odb
from openroad import Design, Tech

build = os.environ["TILE_BUILD"]
chains = int(os.environ.get("TILE_SCAN_CHAINS", "4"))
column = float(os.environ.get("TILE_SCAN_COLUMN_UM", "3.0"))

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_gpl.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def snake(flops, west_to_east):
    """Order flops column by column, alternating up and down inside each column."""
    columns = {}
    for flop in flops:
        columns.setdefault(int(centre(flop)[0] // column), []).append(flop)
    order = []
    for rank, key in enumerate(sorted(columns, reverse=not west_to_east)):
        order += sorted(columns[key], key=lambda flop: centre(flop)[1], reverse=rank % 2 == 1)
    return order


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    raise SystemExit("scan_stitch: no scan flops")

# Group the flops by the clock net that reaches them, a clock gate's output or the free clock, so that
# neighbours in a chain share a branch of the tree. Shift paths are direct, and a link between branches
# gets a hold buffer for the skew between them, while one inside a branch needs none.
domains = {}
for flop in flops:
    domains.setdefault(flop.findITerm("CLK").getNet().getName(), []).append(flop)


def middle(members):
    return sum(centre(flop)[1] for flop in members) / len(members)


# Visit the domains from south to north, each in a snake of its own, then cut the walk into equal chains
walk = []
for rank, name in enumerate(sorted(domains, key=lambda name: middle(domains[name]))):
    walk += snake(domains[name], rank % 2 == 0)
bounds = [round(index * len(walk) / chains) for index in range(chains + 1)]
orders = [walk[bounds[index]:bounds[index + 1]] for index in range(chains)]
print(f"scan_stitch: {len(domains)} clock domains, {len(walk)} flops in one walk")


def output_net(inst):
    """The net on a flop's QN, created when the flop's output was unused."""
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
        iterm.connect(net)
    return iterm.getNet()


def free_port_net(term):
    """Detach an output port from the tie cell that held it low."""
    net = term.getNet()
    if net is None:
        return
    term.disconnect()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads and not net.getBTerms():
        for iterm in list(net.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(net)


tie_net = block.findNet("scan_tie_low_net")
report = []
wire = 0.0
for index, order in enumerate(orders):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{index}]"))
    previous = scan_in.getNet()
    last_point = None
    for flop in order:
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = output_net(flop)
        point = centre(flop)
        if last_point is not None:
            wire += abs(point[0] - last_point[0]) + abs(point[1] - last_point[1])
        last_point = point
    free_port_net(scan_out)
    scan_out.connect(previous)
    report.append((index, order))

# Remove the scan tie once nothing reads it
if tie_net is not None:
    if any(iterm.isInputSignal() for iterm in tie_net.getITerms()):
        raise SystemExit("scan_stitch: scan inputs still tied low")
    for iterm in list(tie_net.getITerms()):
        odb.dbInst_destroy(iterm.getInst())
    odb.dbNet_destroy(tie_net)

lengths = [len(order) for order in orders]
spread = (max(lengths) - min(lengths)) / max(lengths)
if spread > 0.05:
    raise SystemExit(f"scan_stitch: chains {lengths} differ by {spread:.1%}")

with open(f"{build}/scan_chains.txt", "w") as file:
    file.write("# Scan chains of mce_tile, written by flow/tile/scan_stitch.py\n")
    file.write("# Each flop's SI takes the previous flop's QN, so the data inverts at every flop.\n")
    for index, order in report:
        file.write(f"chain {index} scan_in[{index}] scan_out[{index}] length {len(order)}\n")
    for index, order in report:
        file.write(f"\nchain {index}\n")
        for flop in order:
            x, y = centre(flop)
            file.write(f"{flop.getName()} {x:.2f} {y:.2f}\n")

print(f"scan_stitch: {len(flops)} flops in {chains} chains of {lengths}, "
      f"spread {spread:.1%}, flop-to-flop wire {wire:.0f} um (Manhattan)")

odb.write_db(db, f"{build}/3_scan_stitch.odb")
