# ============================================================================
# handoff_derate.py  SDF delays with the SDC's derates applied
# ============================================================================
"""Multiply the delays of an SDF file by the derates of an SDC file.

write_timing_model sets every set_timing_derate aside while it builds the
model, so the model session writes the layout's delays as SDF, this script
applies the long-life derates to them, and the session reads them back as
annotated delays. IOPATH delays take the -cell_delay factors (by library
cell where the SDC names one), INTERCONNECT delays the -net_delay factors,
the early factor on the minimum of each triplet and the late factor on the
maximum. The timing checks are left out, so the session keeps its own
values, as -cell_delay leaves them: read_sdf under OCV would put the maximum
of each check's triplet on its minimum too, and so change the hold checks.
With --early both take the early factors, so that the latest arrival that
write_timing_model puts into clock-to-output arcs is the earliest one.

write_sdf gives each arc set its own IOPATH without an input edge, and
read_sdf applies every such line to all arcs between the two pins, so the
last line wins. Where a cell has more than one arc set between two pins (a
mux select or an XOR input, with a positive and a negative unate set), the
SENSES file from the session gives each set's sense and delays, and those
paths are written once for each input edge instead.

    handoff_derate.py [--early] SDC SENSES SDF_IN SDF_OUT
"""

import fnmatch
import os
import re
import sys

DERATE = re.compile(r"^set_timing_derate\s+-(late|early)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*(.*?)\s*$")
LIB_CELLS = re.compile(r"^\[get_lib_cells\s+\{?([^\]\}]+)\}?\]$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
DELAY = re.compile(r"^(\s*\((?:IOPATH|INTERCONNECT)\s+)(.*)$")
TRIPLET = re.compile(r"\((-?[0-9.eE+-]*):(-?[0-9.eE+-]*):(-?[0-9.eE+-]*)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
IOPATH = re.compile(r"^(\s*)\(IOPATH ([^\s()]+) ([^\s()]+) ((?:\([^()]*\)\s*)+)\)\s*$")
SLOT = re.compile(r"\(([^()]*)\)")

# Input edges that give each output transition, by arc sense
EDGES = {
    "positive_unate": {"posedge": ("rise",), "negedge": ("fall",)},
    "negative_unate": {"posedge": ("fall",), "negedge": ("rise",)},
    "non_unate": {"posedge": ("rise", "fall"), "negedge": ("rise", "fall")},
}
# Largest difference (ns) between a delay in the SDF and the same delay as
# the session reports it
MATCH_NS = 5e-6


def read_derates(sdc):
    """{(edge, kind): factor} for the whole design and [(pattern, edge, factor)] by library cell."""
    design = {}
    cells = []
    with open(sdc) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line.startswith("set_timing_derate"):
                continue
            found = DERATE.match(line)
            if not found:
                raise ValueError(f"{sdc}: cannot read '{line}'")
            edge, kind, factor, objects = found.group(1), found.group(2), float(found.group(3)), found.group(4)
            if not objects:
                design[(edge, kind)] = factor
                continue
            named = LIB_CELLS.match(objects)
            if kind != "cell_delay" or not named:
                raise ValueError(f"{sdc}: derate on objects other than library cells: '{line}'")
            for pattern in named.group(1).split():
                cells.append((pattern.split("/")[-1], edge, factor))
    for edge in ("early", "late"):
        for kind in ("cell_delay", "net_delay"):
            if (edge, kind) not in design:
                raise ValueError(f"{sdc}: no -{edge} -{kind} derate for the whole design")
    return design, cells


def scale(triplet, early, late, early_only):
    low, typical, high = triplet.groups()
    if not low or not high:
        sys.exit(f"handoff_derate: delay {triplet.group(0)} lacks a minimum or a maximum")
    values = [f"{float(low) * early:.6f}", typical, f"{float(low if early_only else high) * late:.6f}"]
    return "(" + ":".join(values) + ")"


def read_senses(path):
    """{(instance, from pin, to pin): [(sense, delays)]} of the parallel arc sets, delays as
    {transition: (minimum, maximum)}."""
    senses = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 8 or words[3] not in EDGES:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            name, source, target, sense = words[:4]
            low_rise, high_rise, low_fall, high_fall = (float(word) for word in words[4:])
            delays = {"rise": (low_rise, high_rise), "fall": (low_fall, high_fall)}
            senses.setdefault((name, source, target), []).append((sense, delays))
    return senses


def path_delays(text):
    """{transition: (minimum, maximum)} of the delay list of an IOPATH."""
    slots = SLOT.findall(text)
    if len(slots) not in (1, 2):
        raise ValueError(f"IOPATH with {len(slots)} delays: '{text}'")
    if len(slots) == 1:
        slots = slots * 2
    delays = {}
    for transition, slot in zip(("rise", "fall"), slots):
        if not slot.strip():
            continue
        values = slot.split(":")
        if len(values) != 3 or not values[0] or not values[2]:
            raise ValueError(f"delay ({slot}) lacks a minimum or a maximum")
        delays[transition] = (float(values[0]), float(values[2]))
    return delays


def sense_of(delays, candidates, taken):
    """Sense of the first arc set not yet taken whose delays match."""
    for index, (sense, reported) in enumerate(candidates):
        if index not in taken and all(abs(delays[transition][side] - reported[transition][side]) <= MATCH_NS
                                      for transition in delays for side in (0, 1)):
            taken.add(index)
            return sense
    return None


def edge_paths(indent, source, target, paths):
    """IOPATH lines by input edge for the arc sets [(sense, delays)] between two pins."""
    lines = []
    for edge in ("posedge", "negedge"):
        slots = []
        for transition in ("rise", "fall"):
            found = [delays[transition] for sense, delays in paths
                     if transition in EDGES[sense][edge] and transition in delays]
            if found:
                low = min(value[0] for value in found)
                high = max(value[1] for value in found)
                slots.append(f"({low:.6f}::{high:.6f})")
            else:
                slots.append("()")
        if slots != ["()", "()"]:
            lines.append(f"{indent}(IOPATH ({edge} {source}) {target} {' '.join(slots)})\n")
    return lines


def split_parallel(lines, senses):
    """The SDF with every IOPATH that shares its pins with another written by input edge."""
    result = []
    instance = None
    block = []
    split = 0

    def flush():
        nonlocal split
        pairs = {}
        for found in block:
            pairs.setdefault((found.group(2), found.group(3)), []).append(found)
        written = set()
        for found in block:
            pins = (found.group(2), found.group(3))
            if len(pairs[pins]) == 1:
                result.append(found.group(0))
                continue
            if pins in written:
                continue
            written.add(pins)
            candidates = senses.get((instance,) + pins)
            if not candidates:
                raise ValueError(f"no arc senses for {instance} {pins[0]} -> {pins[1]}")
            paths = []
            taken = set()
            for line in pairs[pins]:
                delays = path_delays(line.group(4))
                sense = sense_of(delays, candidates, taken)
                if sense is None:
                    raise ValueError(f"no arc of {instance} {pins[0]} -> {pins[1]} has the delays "
                                     f"'{line.group(4).strip()}'")
                paths.append((sense, delays))
            result.extend(edge_paths(found.group(1), pins[0], pins[1], paths))
            split += 1
        block.clear()

    for line in lines:
        found = IOPATH.match(line)
        if found:
            block.append(found)
            continue
        if block:
            flush()
        named = INSTANCE.match(line)
        if named:
            instance = re.sub(r"\\(.)", r"\1", named.group(1))
        result.append(line)
    if block:
        flush()
    return result, split


def main():
    arguments = sys.argv[1:]
    early_only = arguments[:1] == ["--early"]
    if early_only:
        arguments = arguments[1:]
    if len(arguments) != 4:
        sys.exit(__doc__)
    sdc, senses, source, target = arguments
    try:
        design, cells = read_derates(sdc)
        with open(source) as handle:
            lines, split = split_parallel(handle.readlines(), read_senses(senses))
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_derate: {error}")
    if early_only:
        design[("late", "cell_delay")] = design[("early", "cell_delay")]
        design[("late", "net_delay")] = design[("early", "net_delay")]
        cells = cells + [(pattern, "late", factor) for pattern, edge, factor in cells if edge == "early"]

    factors = {}
    counts = {"IOPATH": 0, "INTERCONNECT": 0, "TIMINGCHECK": 0}
    depth = 0
    with open(target + ".tmp", "w") as output:
        for line in lines:
            if line.strip().startswith("(TIMINGCHECK"):
                counts["TIMINGCHECK"] += 1
                depth = line.count("(") - line.count(")")
                continue
            if depth:
                depth += line.count("(") - line.count(")")
                continue
            celltype = CELLTYPE.match(line)
            if celltype:
                factors = {edge: design[(edge, "cell_delay")] for edge in ("early", "late")}
                for pattern, edge, factor in cells:
                    if fnmatch.fnmatchcase(celltype.group(1), pattern):
                        factors[edge] = factor
            delay = DELAY.match(line)
            if delay:
                if "INTERCONNECT" in delay.group(1):
                    early, late = design[("early", "net_delay")], design[("late", "net_delay")]
                    counts["INTERCONNECT"] += 1
                else:
                    early, late = factors["early"], factors["late"]
                    counts["IOPATH"] += 1
                if not TRIPLET.search(delay.group(2)):
                    sys.exit(f"handoff_derate: {source}: no delay triplet in '{line.strip()}'")
                line = delay.group(1) + TRIPLET.sub(lambda found: scale(found, early, late, early_only), delay.group(2)) + "\n"
            output.write(line)

    if not counts["IOPATH"] or not counts["INTERCONNECT"]:
        sys.exit(f"handoff_derate: {source} holds {counts['IOPATH']} cell and {counts['INTERCONNECT']} net delays")
    os.replace(target + ".tmp", target)
    print(f"handoff_derate: {counts['IOPATH']} cell and {counts['INTERCONNECT']} net delays derated, "
          f"{split} parallel arc pairs by input edge, {counts['TIMINGCHECK']} check groups left out")


if __name__ == "__main__":
    main()
