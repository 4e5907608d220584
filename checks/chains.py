# Scan chain tracing on OpenDB

import re


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_latch(master):
    return re.match(r"D[HL]Lx", master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def follow(net, inverted, seen):
    """The scan elements that a net reaches through buffers and inverters, with the inversion on the way."""
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", inst, inverted))
        elif is_latch(master) and pin == "D":
            found.append(("latch", inst, inverted))
        elif master.isBlock() and pin.startswith("scan_in"):
            found.append(("tile", iterm, inverted))
        elif re.match(r"(BUF|HB)", master.getName()):
            found += follow(output_net(inst), inverted, seen)
        elif master.getName().startswith("INV"):
            found += follow(output_net(inst), not inverted, seen)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("out", bterm, inverted))
    return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.flops = 0
        self.inversions = 0
        self.error = None


def trace(block, index, tile_lengths=None):
    """Walk chain index from scan_in[index] to scan_out[index] through flops, latches and tile macros.

    tile_lengths gives the flops of each chain inside a tile macro (all tiles alike); its chains
    invert once per flop.
    """
    chain = Chain(index)
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None:
        chain.error = f"no port scan_in[{index}]"
        return chain
    net = start.getNet()
    limit = len(block.getInsts()) + 10
    while len(chain.elements) < limit:
        found = follow(net, False, set())
        if len(found) != 1:
            kinds = [kind for kind, _, _ in found]
            chain.error = f"after {len(chain.elements)} elements the chain reaches {kinds or 'nothing'}"
            return chain
        kind, item, inverted = found[0]
        chain.inversions += int(inverted)
        if kind == "out":
            if item.getName() != f"scan_out[{index}]":
                chain.error = f"ends on {item.getName()}"
            return chain
        if kind == "tile":
            tile = item.getInst().getName()
            pin = item.getMTerm().getName()
            position = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            if tile_lengths is None:
                chain.error = f"enters {tile}/{pin}, and no tile database gives its length"
                return chain
            chain.elements.append(("tile", tile))
            chain.flops += tile_lengths[position]
            chain.inversions += tile_lengths[position]
            net = item.getInst().findITerm(pin.replace("scan_in", "scan_out")).getNet()
            continue
        chain.elements.append((kind, item.getName()))
        if kind == "flop":
            chain.flops += 1
            chain.inversions += 1
            net = item.findITerm("QN").getNet()
        else:
            net = item.findITerm("Q").getNet()
    chain.error = "the chain loops"
    return chain


def tile_of(name):
    """The tile number of an element: a tile macro, or a cell inside a flattened tile."""
    match = re.match(r"\\?u_tile_(\d)(/|$)", name)
    return int(match.group(1)) if match else None


def crossings(chain, groups):
    """Count the chain's crossings between phase groups and list those without a lockup latch."""
    count = 0
    bare = []
    group = 0
    latch = False
    for kind, name in chain.elements:
        if kind == "latch":
            latch = True
            continue
        tile = tile_of(name)
        here = groups[tile] if tile is not None else 0
        if here != group:
            count += 1
            if not latch:
                bare.append(f"chain {chain.index} at {name}")
        group = here
        latch = False
    if group != 0:
        count += 1
        if not latch:
            bare.append(f"chain {chain.index} at scan_out[{chain.index}]")
    return count, bare
