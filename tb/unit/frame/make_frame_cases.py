#!/usr/bin/env python3
# ============================================================================
# make_frame_cases.py  Extra frame engine bench cases from the model
# ============================================================================
"""Write the frame engine bench's own cases into build/frame/cases/.

crc_prune holds frames whose sent information carries a wrong CRC field. The
search reaches that codeword and prunes it on the CRC, a path that the
top-level cases do not take.

list_end holds frames whose root gives the full eight candidates, each pruned
at depth 1. The search ends when the depth-1 list runs out, after eight
hypotheses and below the budget of 16, so the end of the list and not the
budget must stop it. Run from the repository root:

    python3 tb/unit/frame/make_frame_cases.py
"""

import os
import sys

sys.path.insert(0, os.getcwd())

from model.frame import control_word, run_stream  # noqa: E402
from model.gen_cases import frame_beats, make_frame, write_hex  # noqa: E402

DIRECTORY = os.path.join("build", "frame", "cases")
BUDGET = 16
LIST_LENGTH = 8


# Each check gives (passed, description of the model's outcome).
def crc_prune_check(results):
    pruned = sum(1 for result in results for hypothesis in result.trail if hypothesis.outcome == "pruned, crc mismatch")
    return pruned != 0, f"{pruned} hypotheses pruned on the CRC"


def list_end_check(results):
    passed = True
    for result in results:
        depth1 = sum(1 for hypothesis in result.trail if hypothesis.depth == 1)
        passed = passed and not result.accepted and len(result.root_candidates) == LIST_LENGTH
        passed = passed and depth1 == LIST_LENGTH and result.hypotheses < BUDGET
    hypotheses = " ".join(str(result.hypotheses) for result in results)
    return passed, f"hypotheses {hypotheses} with {LIST_LENGTH} root candidates each"


# name: CONTROL, frames as (seed, Eb/N0), wrong CRC field, check of the model's outcome
CASES = {
    "crc_prune": (control_word(4, True, True), ((50000, 2.5), (50003, 2.5), (50005, 2.5)), True, crc_prune_check),
    "list_end": (control_word(5, True, True), ((70142, 2.0), (70084, 2.5)), False, list_end_check),
}


def main():
    os.makedirs(DIRECTORY, exist_ok=True)
    failed = 0
    for name, (control, frames, crc_fault, check) in CASES.items():
        beats = []
        for seed, ebno in frames:
            u, llrs = make_frame(seed, ebno, crc_fault=crc_fault)
            beats += frame_beats(llrs)
        results = run_stream(beats, control)
        passed, outcome = check(results)
        if not passed:
            print(f"FAIL {name}: {outcome}")
            failed = 1
            continue
        outputs = [(last << 32) | data for result in results for last, data in result.beats()]
        write_hex(os.path.join(DIRECTORY, f"{name}.in.hex"), [(last << 48) | data for last, data in beats], 13)
        write_hex(os.path.join(DIRECTORY, f"{name}.out.hex"), outputs, 9)
        write_hex(os.path.join(DIRECTORY, f"{name}.ctl.hex"), [control], 8)
        statuses = " ".join(f"{result.status():08x}" for result in results)
        print(f"{name}: {len(results)} frames, {outcome}, status {statuses}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
