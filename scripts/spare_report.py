# ============================================================================
# spare_report.py  Spare groups, revision cells and register reach
# ============================================================================

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("spare_report: odb not found, run under 'openroad -python'")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GROUP = re.compile(r"^(spare_x\d\d_y\d\d)_(\w+)$")


class ReportError(Exception):
    pass


def read_settings(path):
    """Settings of the flow with continued lines joined. A name that the
    flow's environment sets takes that value."""
    settings = {}
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z][A-Z0-9_]*)\s*:=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = os.environ.get(match.group(1), match.group(2))
    return settings


def expected_members(settings):
    """Cell label and master of every member of a group."""
    members = {}
    for key in ("SPARE_GATES", "SPARE_FLOPS", "SPARE_DIODES"):
        fields = settings[key].split()
        if len(fields) % 3:
            raise ReportError(f"{key} is not a list of label, cell and count")
        for label, master, count in zip(fields[0::3], fields[1::3], fields[2::3]):
            for index in range(int(count)):
                members[f"{label}_{index}" if int(count) > 1 else label] = (master, key)
    members["tie"] = (settings["KIT_TIE_CELL"], "tie")
    return members


def family(master):
    return re.sub(r"_\d+$", "", master)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def source_port(net, depth=0):
    """The port that drives a net, through buffers and clock buffers."""
    if net is None or depth > 64:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            source = iterm.getInst().findITerm("A")
            return None if source is None else source_port(source.getNet(), depth + 1)
    return None


def net_name(inst, pin):
    iterm = inst.findITerm(pin)
    return None if iterm is None or iterm.getNet() is None else iterm.getNet().getName()


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def check_groups(block, members, failures, lines):
    groups = {}
    for inst in block.getInsts():
        match = GROUP.match(inst.getName())
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = inst

    planned = odb.dbStringProperty_find(block, "spare_groups")
    if planned is None:
        failures.append("the database holds no list of spare groups (spare_groups property)")
    else:
        for name in planned.getValue().split():
            if name not in groups:
                failures.append(f"group {name} is missing")

    # Members, masters, dont_touch and ties
    incomplete = 0
    resized = []
    for name, cells in sorted(groups.items()):
        problems = []
        for label, (master, kind) in members.items():
            inst = cells.get(label)
            if inst is None:
                problems.append(f"{label} missing")
                continue
            # Repair may size a spare flop up like any other register
            if kind == "SPARE_FLOPS" and family(inst.getMaster().getName()) == family(master):
                if inst.getMaster().getName() != master:
                    resized.append(inst.getName())
            elif inst.getMaster().getName() != master:
                problems.append(f"{label} is {inst.getMaster().getName()}, not {master}")
            if not inst.isPlaced():
                problems.append(f"{label} not placed")
            if kind == "SPARE_FLOPS":
                if inst.isDoNotTouch():
                    problems.append(f"{label} is dont_touch")
                if net_name(inst, "D") != f"{name}_lo" or net_name(inst, "RESET_B") != f"{name}_hi":
                    problems.append(f"{label} D or RESET_B off the group's tie")
                if source_port(inst.findITerm("CLK").getNet()) != "core_clk":
                    problems.append(f"{label} is not clocked from core_clk")
                if source_port(inst.findITerm("SCE").getNet()) != "scan_en":
                    problems.append(f"{label} scan enable does not come from scan_en")
                if net_name(inst, "SCD") is None or net_name(inst, "Q") is None:
                    problems.append(f"{label} is not in a scan chain")
            else:
                if not inst.isDoNotTouch():
                    problems.append(f"{label} is not dont_touch")
            if kind == "SPARE_GATES":
                for iterm in inst.getITerms():
                    if iterm.isInputSignal() and (iterm.getNet() is None or iterm.getNet().getName() != f"{name}_lo"):
                        problems.append(f"{label}/{iterm.getMTerm().getName()} not on {name}_lo")
                    if iterm.isOutputSignal() and iterm.getNet() is not None:
                        problems.append(f"{label}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")
        extra = sorted(set(cells) - set(members))
        if extra:
            problems.append(f"cells not in the plan: {' '.join(extra)}")
        if problems:
            incomplete += 1
            failures.append(f"group {name} incomplete: {'; '.join(problems)}")
    lines.append(f"groups                       {len(groups):8d}")
    lines.append(f"incomplete groups            {incomplete:8d}")
    lines.append(f"spare flops sized up         {len(resized):8d}")
    return groups


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
def check_keep_outs(block, groups, halo, failures):
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for name, cells in sorted(groups.items()):
        for label, inst in sorted(cells.items()):
            box = inst.getBBox()
            for macro in macros:
                if box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax() \
                        and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax():
                    failures.append(f"{inst.getName()} inside a macro halo")
            for blockage in blockages:
                if box.xMin() < blockage.xMax() and blockage.xMin() < box.xMax() \
                        and box.yMin() < blockage.yMax() and blockage.yMin() < box.yMax():
                    failures.append(f"{inst.getName()} in a channel blockage")


# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------
def check_revision(block, settings, failures, lines, um):
    pattern = re.compile(re.escape(settings["REVISION_CELLS"]).replace(r"\*", ".*"))
    cells = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == settings["KIT_TIE_CELL"]
                    and pattern.fullmatch(inst.getName().replace("\\", ""))), key=lambda inst: inst.getName())
    expected = int(settings["REVISION_COUNT"])
    lines.append(f"revision cells               {len(cells):8d}   ({expected} expected)")
    if len(cells) != expected:
        failures.append(f"{len(cells)} revision cells match {settings['REVISION_CELLS']}, {expected} expected")
    for inst in cells:
        box = inst.getBBox()
        lines.append(f"  {inst.getName():46s} x {um(box.xMin()):8.2f}  y {um(box.yMin()):8.2f}  {inst.getPlacementStatus()}")
        if not inst.isDoNotTouch():
            failures.append(f"{inst.getName()} is not dont_touch")
    if len({inst.getBBox().yMin() for inst in cells}) > 1:
        failures.append("the revision cells are not in one row")

    # A tie cell's width on each side holds only fill or taps
    rows = {inst.getBBox().yMin() for inst in cells}
    names = {inst.getName() for inst in cells}
    neighbours = [inst for inst in block.getInsts() if inst.getBBox().yMin() in rows and inst.getName() not in names
                  and not inst.getMaster().isFiller() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
    for inst in cells:
        box = inst.getBBox()
        reach = box.xMax() - box.xMin()
        for other in neighbours:
            near = other.getBBox()
            if near.yMin() == box.yMin() and near.xMin() < box.xMax() + reach and box.xMin() - reach < near.xMax():
                failures.append(f"{other.getName()} stands within a cell width of {inst.getName()}")


# ----------------------------------------------------------------------------
# Area, utilization and reach
# ----------------------------------------------------------------------------
def figures(block, groups, members, settings, reach, failures, lines, um):
    core = block.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    counted = 0.0
    masters = {}
    spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        area = um(master.getWidth()) * um(master.getHeight())
        counted += area
        if GROUP.match(inst.getName()):
            spare_area += area
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    lines.append("")
    lines.append("Spare cells by master:")
    for name, count in sorted(masters.items()):
        lines.append(f"  {name:32s} {count:6d}")
    lines.append(f"  {'all':32s} {sum(masters.values()):6d}")
    lines.append("")
    lines.append(f"spare area                   {spare_area:12.1f} um2")
    lines.append(f"core area                    {core_area:12.1f} um2")
    lines.append(f"utilization with spares      {100 * counted / core_area:11.2f} %")
    lines.append(f"utilization without spares   {100 * (counted - spare_area) / core_area:11.2f} %")
    lines.append("  (every instance but taps and fill, macros included, over the core)")

    # Legalization spreads a group where the rows are full. A group's flops
    # may stand apart (below), so its outline and centre are those of the
    # other cells.
    flop_labels = {label for label, (_, kind) in members.items() if kind == "SPARE_FLOPS"}
    gates = {name: [inst for label, inst in cells.items() if label not in flop_labels] for name, cells in groups.items()}
    spread = []
    for name, insts in gates.items():
        boxes = [inst.getBBox() for inst in insts]
        spread.append((um(max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)),
                       um(max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)), name))
    if spread:
        width, height, name = max(spread, key=lambda item: item[0] + item[1])
        lines.append(f"largest group outline        {width:6.1f} x {height:.1f} um   ({name})")

    points = {name: [centre(inst) for inst in insts] for name, insts in gates.items() if insts}
    points = {name: (sum(x for x, _ in items) / len(items), sum(y for _, y in items) / len(items))
              for name, items in points.items()}
    registers = [inst for inst in block.getInsts() if inst.findITerm("CLK") is not None
                 and inst.findITerm("Q") is not None and not GROUP.match(inst.getName())]
    worst = (0.0, None, None)
    far = 0
    for inst in registers:
        x, y = centre(inst)
        distance, nearest = min(((math.hypot(x - gx, y - gy), name) for name, (gx, gy) in points.items()),
                                default=(math.inf, None))
        if um(distance) > reach:
            far += 1
        if distance >= worst[0]:
            worst = (distance, inst.getName(), nearest)
    lines.append("")
    lines.append(f"registers                    {len(registers):8d}")
    lines.append(f"farthest from a group        {um(worst[0]):11.1f} um   ({worst[1]} to {worst[2]}, straight line)")
    lines.append(f"registers beyond {reach:g} um      {far:8d}")
    if not registers:
        failures.append("no registers found")
    if far:
        failures.append(f"{far} registers farther than {reach:g} um from a group, worst {um(worst[0]):.1f} um ({worst[1]})")

    # A spare flop shares a leaf of the ungated tree with registers that
    # core_clk clocks directly. Legalization and repair move cells after the
    # spare stage, so the bound is twice the stage's reach.
    flop_reach = float(settings["SPARE_FLOP_REACH"])
    free = [centre(inst) for inst in registers if source_port(inst.findITerm("CLK").getNet()) == "core_clk"]
    flops = [(name, inst) for name, cells in groups.items() for label, inst in cells.items() if label in flop_labels]
    apart = set()
    worst_flop = (0.0, None)
    for name, inst in flops:
        x, y = centre(inst)
        if name in points and um(math.hypot(x - points[name][0], y - points[name][1])) > flop_reach:
            apart.add(name)
        distance = min((math.hypot(x - fx, y - fy) for fx, fy in free), default=math.inf)
        if distance >= worst_flop[0]:
            worst_flop = (distance, inst.getName())
    lines.append(f"registers on the ungated tree {len(free):7d}")
    lines.append(f"groups with their flops apart {len(apart):7d}   (beside a register on the ungated tree)")
    lines.append(f"spare flop farthest from one  {um(worst_flop[0]):10.1f} um   ({worst_flop[1]})")
    if not free:
        failures.append("no register is clocked directly from core_clk")
    elif um(worst_flop[0]) > 2 * flop_reach:
        failures.append(f"spare flop {worst_flop[1]} stands {um(worst_flop[0]):.1f} um from every register on the"
                        f" ungated tree, more than {2 * flop_reach:g} um")


# ----------------------------------------------------------------------------
# Groups by region
# ----------------------------------------------------------------------------
def regions(block, groups, settings, lines, um):
    """Groups counted by the floorplan's standard-cell regions, told apart
    by the macros: the write strips along the inner faces of the macro rows,
    the west band, the cstate strip, the lane region and the east output
    region."""
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    from macros import find_macros
    macros = {name: inst.getBBox() for name, inst in find_macros(block).items()}
    strip = float(settings["FP_WRITE_STRIP"]) * block.getDbUnitsPerMicron()
    south_top = max(macros[name].yMax() for name in ("chbuf1", "snap1", "post2", "post3"))
    north_bottom = min(macros[name].yMin() for name in ("chbuf0", "snap0", "post0", "post1"))
    cstate_left = min(macros[name].xMin() for name in ("cstate0", "cstate1"))
    cstate_right = max(macros[name].xMax() for name in ("cstate0", "cstate1"))
    lane_right = max(macros[name].xMax() for name in ("post0", "post1", "post2", "post3"))
    counts = {}
    for name, cells in groups.items():
        x, y = centre(cells.get("tie", next(iter(cells.values()))))
        if x > lane_right:
            region = "east output region"
        elif y < south_top + strip or y > north_bottom - strip:
            region = "write strips"
        elif x < cstate_left:
            region = "west band"
        elif x <= cstate_right:
            region = "cstate strip"
        else:
            region = "lane region"
        counts[region] = counts.get(region, 0) + 1
    lines.append("")
    lines.append("Groups by region:")
    for region in ("west band", "cstate strip", "lane region", "east output region", "write strips"):
        lines.append(f"  {region:30s} {counts.get(region, 0):6d}")


def main():
    parser = argparse.ArgumentParser(description="Spare groups, revision cells and register reach")
    parser.add_argument("odb")
    parser.add_argument("--report")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.mk"))
    parser.add_argument("--groups", type=int, help="least number of groups (SPARE_GROUPS)")
    parser.add_argument("--reach", type=float, help="largest register distance in um (SPARE_REACH_UM)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    least = arguments.groups if arguments.groups is not None else int(settings["SPARE_GROUPS"])
    reach = arguments.reach if arguments.reach is not None else float(settings["SPARE_REACH_UM"])
    if not os.path.isfile(arguments.odb):
        raise ReportError(f"{arguments.odb} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ReportError(f"{arguments.odb} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    failures = []
    lines = [f"Spare groups and revision cells of {arguments.odb}", ""]
    members = expected_members(settings)
    groups = check_groups(block, members, failures, lines)

    # The stage's own list sets the count where it names more groups
    planned = odb.dbStringProperty_find(block, "spare_groups")
    expected = max(least, len(planned.getValue().split()) if planned is not None else 0)
    lines.append(f"expected groups              {expected:8d}")
    lines.append(f"cells per group              {len(members):8d}")
    if len(groups) < expected:
        failures.append(f"{len(groups)} groups, {expected} expected")
    check_keep_outs(block, groups, int(round(float(settings["FP_HALO"]) * dbu)), failures)
    check_revision(block, settings, failures, lines, um)
    figures(block, groups, members, settings, reach, failures, lines, um)
    regions(block, groups, settings, lines, um)

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append(f"spare_report: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except (Exception, SystemExit) as error:
        if isinstance(error, SystemExit) and error.code in (0, None):
            raise
        print(f"spare_report: could not run: {error}")
        status = 2
    sys.exit(status)
