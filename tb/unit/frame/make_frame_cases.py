#!/usr/bin/env python3
# ============================================================================
# make_frame_cases.py  Extra frame engine bench cases from the model
# ============================================================================
"""Write the frame engine bench's own cases into build/frame/cases/.

crc_prune holds frames whose sent information carries a wrong CRC field. The
search reaches that codeword and prunes it on the CRC, a path that the
top-level cases do not take. Run from the repository root:

    python3 tb/unit/frame/make_frame_cases.py
"""

import os
import sys

sys.path.insert(0, os.getcwd())

from model.frame import control_word, run_stream  # noqa: E402
from model.gen_cases import frame_beats, make_frame, write_hex  # noqa: E402

DIRECTORY = os.path.join("build", "frame", "cases")
CONTROL = control_word(4, True, True)
FRAMES = ((50000, 2.5), (50003, 2.5), (50005, 2.5))


def main():
    os.makedirs(DIRECTORY, exist_ok=True)
    beats = []
    for seed, ebno in FRAMES:
        u, llrs = make_frame(seed, ebno, crc_fault=True)
        beats += frame_beats(llrs)
    results = run_stream(beats, CONTROL)
    pruned = sum(1 for result in results for hypothesis in result.trail if hypothesis.outcome == "pruned, crc mismatch")
    if pruned == 0:
        print("FAIL crc_prune: no hypothesis pruned on its CRC")
        return 1
    outputs = [(last << 32) | data for result in results for last, data in result.beats()]
    write_hex(os.path.join(DIRECTORY, "crc_prune.in.hex"), [(last << 48) | data for last, data in beats], 13)
    write_hex(os.path.join(DIRECTORY, "crc_prune.out.hex"), outputs, 9)
    write_hex(os.path.join(DIRECTORY, "crc_prune.ctl.hex"), [CONTROL], 8)
    statuses = " ".join(f"{result.status():08x}" for result in results)
    print(f"crc_prune: {len(results)} frames, {pruned} hypotheses pruned on the CRC, status {statuses}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
