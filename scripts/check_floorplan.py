# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================
# Run under OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py --odb DB --settings flow/settings.mk

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("check_floorplan: odb not found, run under 'openroad -python'")

MACROS = ["chbuf0", "chbuf1", "snap0", "snap1", "cstate0", "cstate1", "post0", "post1", "post2", "post3"]
UPRIGHT = {"R0", "MX", "MY", "R180"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
SOUTH_PREFIXES = ("cfg_", "scan_", "test_mode", "core_rst_n", "cfg_rst_n")


class Checks:
    def __init__(self):
        self.failed = []
        self.lines = []

    def expect(self, condition, message):
        self.lines.append(f"{'pass' if condition else 'FAIL'}  {message}")
        if not condition:
            self.failed.append(message)

    def note(self, message):
        self.lines.append(f"      {message}")


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*:=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def macro_role(name):
    name = re.sub(r"g_(\w+)\[(\d+)\]\.(u_)?\1(?=\.)", r"\1\2", name.replace("\\", ""))
    levels = [re.sub(r"^u_", "", level) for level in name.split(".")]
    roles = [role for role in MACROS if role in levels]
    return roles[0] if len(roles) == 1 else None


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def gap(a, b):
    """Clear distance between two boxes along the axis where they are apart."""
    dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
    dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
    if dx > 0 and dy > 0:
        return None
    return max(dx, dy)


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
def check_outline(block, settings, checks, um):
    core = block.getCoreArea()
    width, height = um(core.dx()), um(core.dy())
    aspect = width / height
    target = float(settings["FP_ASPECT"])
    checks.expect(abs(aspect - target) <= 0.02 * target, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (plan {target})")

    counted = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
            continue
        counted += um(master.getWidth()) * um(master.getHeight())
    utilization = counted / (width * height)
    low = float(settings["FP_UTILIZATION"]) - 0.01
    high = float(settings["FP_UTILIZATION_MAX"])
    checks.expect(low <= utilization <= high,
                  f"utilization {100 * utilization:.1f}% (cells and macros over the core, taps aside), "
                  f"allowed {100 * low:.0f} to {100 * high:.0f}%")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def check_macros(block, tech, settings, checks, um):
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    site_width = block.getRows()[0].getSite().getWidth() if block.getRows() else 1
    halo = int(round(float(settings["FP_HALO"]) * block.getDbUnitsPerMicron()))
    channel = int(round(float(settings["FP_CHANNEL"]) * block.getDbUnitsPerMicron()))
    shortest_row = int(round(float(settings["TAP_DISTANCE"]) * block.getDbUnitsPerMicron()))

    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            role = macro_role(inst.getName())
            checks.expect(role is not None and role not in macros, f"macro {inst.getName()} is one planned macro ({role})")
            if role is not None:
                macros[role] = inst
    checks.expect(sorted(macros) == sorted(MACROS), f"{len(macros)} of the ten planned macros found")

    for role, inst in sorted(macros.items()):
        box = inst.getBBox()
        orient = inst.getOrient()
        checks.note(f"{role:8s} {orient:5s} x {um(box.xMin()):8.2f} .. {um(box.xMax()):8.2f}  y {um(box.yMin()):8.2f} .. {um(box.yMax()):8.2f}")
        checks.expect(orient in UPRIGHT, f"{role} orientation {orient}, no 90-degree turn")
        checks.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{role} is fixed ({inst.getPlacementStatus()})")
        checks.expect(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
                      f"{role} lies inside the core")
        x, y = inst.getLocation()
        checks.expect(x % grid == 0 and y % grid == 0 and (box.xMin() - core.xMin()) % site_width == 0,
                      f"{role} is on the manufacturing grid and the site grid")
        for side, distance in (("west", box.xMin() - core.xMin()), ("east", core.xMax() - box.xMax()),
                               ("south", box.yMin() - core.yMin()), ("north", core.yMax() - box.yMax())):
            if 0 < distance < shortest_row + halo:
                checks.expect(False, f"{role} leaves {um(distance):.2f} um of rows at the {side} core edge: flush or at least {um(shortest_row + halo):.1f} um")

    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first].getBBox(), macros[second].getBBox()
            if overlap(a, b):
                checks.expect(False, f"{first} overlaps {second}")
                continue
            distance = gap(a, b)
            if distance is not None and distance < channel:
                checks.expect(False, f"channel between {first} and {second} is {um(distance):.2f} um, below {um(channel):.0f} um")

    # Keep-outs: no cell within the halo once the cells are legal, and the bus
    # channels carry soft blockages
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all((inst.getLocation()[0] - core.xMin()) % site_width == 0 for inst in cells)
    intruders = 0
    for inst in cells if legal else []:
        cell = inst.getBBox()
        for macro in macros.values():
            box = macro.getBBox()
            if cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax() and cell.yMin() < box.yMax() + halo and box.yMin() - halo < cell.yMax():
                intruders += 1
                break
    if legal:
        checks.expect(intruders == 0, f"{intruders} cells inside a macro halo of {settings['FP_HALO']} um")
    else:
        checks.note("cells not legalized yet: halos not judged")
    soft = sum(1 for blockage in block.getBlockages() if blockage.isSoft())
    checks.expect(soft >= 4, f"{soft} soft blockages over the bus channels")
    return macros


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def check_pins(block, macros, checks, um):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    sides = {"west": [], "east": [], "south": [], "other": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            checks.expect(False, f"port {bterm.getName()} has no pin")
            continue
        box = pins[0].getBBox()
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            side = "other"
        sides[side].append((bterm.getName(), box))
        layers = {shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()}
        if not layers <= set(SIGNAL_LAYERS):
            checks.expect(False, f"port {bterm.getName()} has pins on {' '.join(sorted(layers))}")

    def names(side):
        return [name for name, _ in sides[side]]

    checks.expect(all(name.startswith("llr_") for name in names("west")) and len(names("west")) == 51,
                  f"west edge holds the {len(names('west'))} llr_* ports and nothing else")
    checks.expect(all(name.startswith("dec_") for name in names("east")) and len(names("east")) == 35,
                  f"east edge holds the {len(names('east'))} dec_* ports and nothing else")
    checks.expect(not sides["other"], f"{len(sides['other'])} ports off the west, east and south edges")
    for side in ("west", "east"):
        if sides[side]:
            centre = sum((box.yMin() + box.yMax()) / 2 for _, box in sides[side]) / len(sides[side])
            checks.expect(abs(centre - middle) <= 0.05 * die.dy(), f"{side} pins centred at {um(centre):.1f} um, mid-height {um(middle):.1f} um")

    if "post3" in macros and "snap1" in macros and "post2" in macros:
        corner = macros["post3"].getBBox().xMax()
        for name, box in sides["south"]:
            if name == "core_clk":
                west_edge, east_edge = macros["snap1"].getBBox().xMax(), macros["post2"].getBBox().xMin()
                checks.expect(west_edge < box.xMin() and box.xMax() < east_edge,
                              f"core_clk at x {um(box.xMin()):.1f} um, in the channel between snap1 and post2")
            elif not name.startswith(SOUTH_PREFIXES):
                checks.expect(False, f"port {name} on the south edge")
            elif box.xMin() < corner:
                checks.expect(False, f"port {name} at x {um(box.xMin()):.1f} um, west of the south-east corner region")
        south = [name for name in names("south") if name != "core_clk"]
        checks.expect(len(south) == 94, f"south-east corner holds {len(south)} ports")


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
def check_layers(block, settings, checks):
    signal = settings.get("ROUTE_SIGNAL_LAYERS", "")
    checks.expect(signal == "met1-met4", f"signal routing layers {signal}")
    clock = settings.get("ROUTE_CLOCK_LAYERS", "")
    checks.expect(clock.split("-")[-1] in SIGNAL_LAYERS and clock.split("-")[0] in SIGNAL_LAYERS, f"clock routing layers {clock}")

    top_signal = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        while True:
            shape = odb.dbShape()
            if not shapes.next(shape):
                break
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() == SUPPLY_LAYER:
                top_signal += 1
                break
    checks.expect(top_signal == 0, f"{top_signal} signal nets routed on {SUPPLY_LAYER}")

    supply_pins = 0
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        checks.expect(net is not None and net.isSpecial(), f"supply net {net_name} exists")
        if net is None:
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    supply_pins += 1
                    if shape.getTechLayer().getName() != SUPPLY_LAYER:
                        checks.expect(False, f"{net_name} pin on {shape.getTechLayer().getName()}")
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                # met2 and met3 carry only the landing pads of via stacks
                layer = shape.getTechLayer().getName()
                if layer not in ("met1", "met4", "met5") and max(shape.getDX(), shape.getDY()) > 10 * block.getDbUnitsPerMicron():
                    checks.expect(False, f"{net_name} strap on {layer}")
                    break
    checks.expect(supply_pins > 0, f"{supply_pins} supply pin shapes on {SUPPLY_LAYER}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_port(net, depth=0):
    if net is None or depth > 64:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for pin in ("CLK", "A"):
                source = inst.findITerm(pin)
                if source is not None and source.getNet() is not None:
                    return clock_port(source.getNet(), depth + 1)
    return None


def scan_loads(net, depth=0):
    """Scan inputs and ports reached from a net, through buffers and inverters."""
    found = []
    if net is None or depth > 32:
        return found
    for bterm in net.getBTerms():
        found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD":
            found.append(("flop", inst))
        elif pin == "A" and len([i for i in inst.getITerms() if i.isInputSignal()]) == 1:
            found.extend(scan_loads(output_net(inst), depth + 1))
    return found


def first_stage(flop):
    """A flop whose output feeds exactly one other flop's D pin, on the same
    clock: a synchronizer's first stage or the like."""
    net = output_net(flop)
    if net is None or net.getBTerms():
        return None
    data = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "SCD"]
    if len(data) != 1 or data[0].getMTerm().getName() != "D":
        return None
    # A register whose only load is the other clock's synchronizer is a
    # crossing's source, not a first stage
    follower = data[0].getInst()
    if clock_port(follower.findITerm("CLK").getNet()) != clock_port(flop.findITerm("CLK").getNet()):
        return None
    return follower


def check_scan(block, settings, checks):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None]
    plain = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
    if not flops:
        checks.note("no scan flops yet: chains not judged")
        return
    checks.expect(not plain, f"{len(plain)} flops without scan")

    core_chains = int(settings["SCAN_CORE_CHAINS"])
    cfg_chains = int(settings["SCAN_CFG_CHAINS"])
    seen = set()
    for index in range(core_chains + cfg_chains):
        domain = "core_clk" if index < core_chains else "cfg_clk"
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port is not None else None
        chain = []
        end = None
        while True:
            loads = scan_loads(net)
            nexts = [item for kind, item in loads if kind == "flop"]
            ports = [item for kind, item in loads if kind == "port" and item.startswith("scan_out")]
            if ports:
                end = ports[0]
            if len(nexts) != 1 or nexts[0] in seen:
                break
            flop = nexts[0]
            seen.add(flop)
            chain.append(flop)
            net = output_net(flop)
        domains = {clock_port(flop.findITerm("CLK").getNet()) for flop in chain}
        checks.expect(bool(chain) and end == f"scan_out[{index}]" and domains == {domain},
                      f"chain {index}: {len(chain)} flops from scan_in[{index}] to {end}, clocks {' '.join(sorted(map(str, domains)))}")
        if chain:
            last_follower = first_stage(chain[-1])
            checks.expect(last_follower is None, f"chain {index} does not end on a synchronizer's first stage")
        for position, flop in enumerate(chain[:-1]):
            follower = first_stage(flop)
            if follower is not None and chain[position + 1] != follower:
                checks.expect(False, f"chain {index}: first stage {flop.getName()} feeds its second stage and another flop")
    checks.expect(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops in the chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    if not os.path.isfile(arguments.odb):
        raise RuntimeError(f"{arguments.odb} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{arguments.odb} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    checks = Checks()
    check_outline(block, settings, checks, um)
    macros = check_macros(block, db.getTech(), settings, checks, um)
    check_pins(block, macros, checks, um)
    check_layers(block, settings, checks)
    check_scan(block, settings, checks)

    verdict = "FAIL" if checks.failed else "PASS"
    text = "\n".join(checks.lines + [f"check_floorplan: {verdict}, {len(checks.failed)} failures in {arguments.odb}"])
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except (Exception, SystemExit) as error:
        if isinstance(error, SystemExit) and error.code in (0, None):
            raise
        print(f"check_floorplan: could not run: {error}")
        status = 2
    sys.exit(status)
