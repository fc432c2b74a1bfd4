# ============================================================================
# macros.py  The ten SRAM macros found by wrapper name
# ============================================================================

import re

NAMES = ["chbuf0", "chbuf1", "snap0", "snap1", "cstate0", "cstate1", "post0", "post1", "post2", "post3"]


def wrapper_names(instance_name):
    """Hierarchy levels of an instance, with u_ prefixes dropped and a
    generate copy such as g_post[2].u_post read as post2."""
    name = re.sub(r"g_(\w+)\[(\d+)\]\.(u_)?\1(?=\.)", r"\1\2", instance_name.replace("\\", ""))
    return [re.sub(r"^u_", "", level) for level in name.split(".")]


def find_macros(block):
    """The placed SRAM of each wrapper, by name; fails on a missing,
    doubled or unplanned macro."""
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        levels = wrapper_names(inst.getName())
        roles = [name for name in NAMES if name in levels]
        if len(roles) != 1:
            raise SystemExit(f"macros: {inst.getName()} is not one of the planned macros")
        if roles[0] in found:
            raise SystemExit(f"macros: {roles[0]} matches {found[roles[0]].getName()} and {inst.getName()}")
        found[roles[0]] = inst
    missing = [name for name in NAMES if name not in found]
    if missing:
        raise SystemExit(f"macros: no macro found for {' '.join(missing)}")
    return found
