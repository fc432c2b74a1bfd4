# ============================================================================
# scan_replace.py  Swap every flip-flop for its scan twin
# ============================================================================

import re
import sys

import odb

source, target = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
flop = re.compile(r"^sky130_fd_sc_hd__(e?df\w+)_(\d+)$")

# Plain flops and their twins
swaps = []
for inst in block.getInsts():
    match = flop.match(inst.getMaster().getName())
    if not match:
        continue
    twin = f"sky130_fd_sc_hd__s{match.group(1)}_{match.group(2)}"
    if twin not in masters:
        sys.exit(f"scan_replace: {inst.getName()} ({inst.getMaster().getName()}) has no scan twin")
    swaps.append((inst, masters[twin]))

scan_enable = block.findBTerm("scan_en").getNet()
if swaps and scan_enable is None:
    sys.exit("scan_replace: port scan_en drives no net")

# Swap, keeping the instance name and every connection. The scan input
# stays open until the chains are stitched after global placement.
counts = {}
for inst, twin in swaps:
    name = inst.getName()
    pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in pins.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SCE").connect(scan_enable)
    counts[twin.getName()] = counts.get(twin.getName(), 0) + 1

for name in sorted(counts):
    print(f"scan_replace: {counts[name]:6d} {name}")
print(f"scan_replace: {len(swaps)} flops swapped")

odb.write_db(db, target)
