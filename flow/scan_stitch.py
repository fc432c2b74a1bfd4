# ============================================================================
# scan_stitch.py  Scan chains stitched in placement order
# ============================================================================

import os
import sys

import odb

source, target = sys.argv[1:3]
setting = os.environ

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCE") is not None and inst.findITerm("SCD") is not None]
if not scan_flops:
    sys.exit("scan_stitch: no scan flops")


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A flop's domain is the clock port reached backwards from its clock pin
# through clock gates, buffers and inverters.
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net, seen=0):
    if net is None or seen > 64:
        return None
    ports = net.getBTerms()
    if ports:
        return ports[0].getName()
    source_pin = driver(net)
    if source_pin is None:
        return None
    inst = source_pin.getInst()
    for pin in ("CLK", "A"):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return clock_port(iterm.getNet(), seen + 1)
    return None


domains = {}
for flop in scan_flops:
    clock = flop.findITerm("CLK")
    port = clock_port(clock.getNet() if clock is not None else None)
    if port not in ("core_clk", "cfg_clk"):
        sys.exit(f"scan_stitch: {flop.getName()} is clocked from {port}, not from a clock port")
    domains.setdefault(port, []).append(flop)


# ----------------------------------------------------------------------------
# Flop groups
# ----------------------------------------------------------------------------
# A flop whose output feeds one other flop's D and nothing else (the first
# stage of every synchronizer) is kept right before that flop in the chain.
# Then no chain ends on a synchronizer's first stage, and the first stage
# still feeds only its second.
def output_net(flop):
    return flop.findITerm("Q").getNet()


def build_groups(flops):
    members = set(flops)
    successor = {}
    predecessor = {}
    for flop in flops:
        net = output_net(flop)
        if net is None or net.getBTerms():
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or loads[0].getMTerm().getName() != "D":
            continue
        follower = loads[0].getInst()
        if follower in members and follower not in predecessor and follower != flop:
            successor[flop] = follower
            predecessor[follower] = flop
    groups = []
    placed = set()
    for flop in flops:
        if flop in predecessor or flop in placed:
            continue
        group = [flop]
        while group[-1] in successor and successor[group[-1]] not in placed:
            group.append(successor[group[-1]])
        placed.update(group)
        groups.append(group)
    # A ring of such flops has no head: break it anywhere
    for flop in flops:
        if flop not in placed:
            group = [flop]
            while group[-1] in successor and successor[group[-1]] not in placed and successor[group[-1]] not in group:
                group.append(successor[group[-1]])
            placed.update(group)
            groups.append(group)
    return groups


# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Groups are ordered along horizontal bands that alternate direction, and
# the order is cut into chains of equal length.
band = int(float(setting["SCAN_BAND_UM"]) * dbu)


def location(group):
    box = group[0].getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def band_order(group):
    x, y = location(group)
    row = y // band
    return (row, x if row % 2 == 0 else -x)


def cut(groups, count):
    total = sum(len(group) for group in groups)
    chains = [[] for _ in range(count)]
    filled = 0
    for group in groups:
        index = min(count - 1, filled * count // total)
        chains[index].append(group)
        filled += len(group)
    return chains


def ends_on_port(flop):
    net = output_net(flop)
    return net is not None and bool(net.getBTerms())


plan = []
for port, count, first_chain in (("core_clk", int(setting["SCAN_CORE_CHAINS"]), 0),
                                 ("cfg_clk", int(setting["SCAN_CFG_CHAINS"]), int(setting["SCAN_CORE_CHAINS"]))):
    groups = sorted(build_groups(domains.get(port, [])), key=band_order)
    for offset, chain in enumerate(cut(groups, count)):
        if not chain:
            sys.exit(f"scan_stitch: chain {first_chain + offset} of {port} is empty")
        # The last flop drives scan_out, so it must not drive another port
        for position in range(len(chain) - 1, -1, -1):
            if not ends_on_port(chain[position][-1]):
                chain.append(chain.pop(position))
                break
        else:
            sys.exit(f"scan_stitch: every flop of chain {first_chain + offset} drives a port")
        plan.append((first_chain + offset, port, [flop for group in chain for flop in group]))


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
def net_of(flop):
    net = output_net(flop)
    if net is None:
        net = odb.dbNet_create(block, f"{flop.getName()}_scan_q")
        flop.findITerm("Q").connect(net)
    return net


def sweep(net):
    """Remove the tie cells and buffers that only drove a port that the
    chain now drives."""
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    source_pin = driver(net)
    odb.dbNet_destroy(net)
    if source_pin is None:
        return
    inst = source_pin.getInst()
    if any(iterm.getNet() is not None and iterm.isOutputSignal() for iterm in inst.getITerms()):
        return
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    odb.dbInst_destroy(inst)
    for input_net in inputs:
        sweep(input_net)


for index, port, chain in plan:
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        sys.exit(f"scan_stitch: no scan_in[{index}] or scan_out[{index}] port")
    head = scan_in.getNet()
    if head is None:
        head = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(head)

    previous = head
    for flop in chain:
        flop.findITerm("SCD").connect(previous)
        previous = net_of(flop)

    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    sweep(old)

    length = 0
    for first, second in zip(chain, chain[1:]):
        a, b = first.getBBox(), second.getBBox()
        length += abs(a.xMin() - b.xMin()) + abs(a.yMin() - b.yMin())
    print(f"scan_stitch: chain {index} {port:8s} {len(chain):5d} flops, {length / dbu / 1000:7.1f} mm between flops")

odb.write_db(db, target)
