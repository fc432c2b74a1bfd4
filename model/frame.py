# ============================================================================
# frame.py  Frame flow, candidate selection, search and status word
# ============================================================================

from dataclasses import dataclass, field

from model.channel import (BEATS, channel_buffer, crc_matches, decision_words, from_beats, hard_information,
                           restore_channel, restore_snapshot, snapshot)
from model.engine import Engine, unsat_list

HYPOTHESIS_ITERATIONS = 5
HYPOTHESIS_BUDGET = 16
CANDIDATES_KEPT = 8
MAX_DEPTH = 3
FLIP_VALUE = 31
DEFAULT_CONTROL = 0x314


# ----------------------------------------------------------------------------
# CONTROL register fields
# ----------------------------------------------------------------------------

def control_word(max_iterations, early_stop, search_enable):
    return (max_iterations & 0x3F) | (int(early_stop) << 8) | (int(search_enable) << 9)


def control_fields(control):
    return max(1, control & 0x3F), bool((control >> 8) & 1), bool((control >> 9) & 1)


# ----------------------------------------------------------------------------
# Status word
# ----------------------------------------------------------------------------

@dataclass
class Hypothesis:
    depth: int
    variable: int
    decision: int
    magnitude: int
    restored: int = 0
    written: int = 0
    iterations: int = 0
    proven: bool = False
    unsat: int = 0
    outcome: str = ""


@dataclass
class FrameResult:
    sequence: int = 0
    malformed: bool = False
    accepted: bool = False
    crc_error: bool = False
    search_run: bool = False
    hypotheses: int = 0
    depth: int = 0
    root_iterations: int = 0
    root_proven: bool = False
    root_unsat: int = 0
    root_list: list = field(default_factory=list)
    data: list = field(default_factory=list)
    trail: list = field(default_factory=list)
    root_candidates: list = field(default_factory=list)

    def status(self):
        if self.malformed:
            return (1 << 1) | ((self.sequence % 16) << 28)
        return (int(self.accepted)
                | (int(self.crc_error) << 2)
                | (int(self.search_run) << 3)
                | (self.hypotheses << 4)
                | (self.depth << 9)
                | (self.root_iterations << 11)
                | (self.root_unsat << 17)
                | ((self.sequence % 16) << 28))

    def beats(self):
        """Output beats as (last, data)."""
        words = [(0, word) for word in self.data]
        return words + [(1, self.status())]


def decode_status(status):
    return {
        "accepted": status & 1,
        "malformed": (status >> 1) & 1,
        "crc_error": (status >> 2) & 1,
        "search_run": (status >> 3) & 1,
        "hypotheses": (status >> 4) & 0x1F,
        "depth": (status >> 9) & 0x3,
        "root_iterations": (status >> 11) & 0x3F,
        "root_unsat": (status >> 17) & 0x7FF,
        "sequence": (status >> 28) & 0xF,
    }


# ----------------------------------------------------------------------------
# Candidate selection
# ----------------------------------------------------------------------------

def select_candidates(engine, checks):
    """Variables shared by two or more listed checks, by ascending magnitude, at most eight."""
    seen = []
    counts = {}
    for position, lane in checks:
        for ident in engine.edge_variables(position, lane):
            if ident not in counts:
                counts[ident] = 0
                seen.append(ident)
            counts[ident] += 1
    shared = [ident for ident in seen if counts[ident] >= 2]
    values = [int(engine.get(ident)[0]) for ident in shared]
    ranked = sorted(range(len(shared)), key=lambda k: abs(values[k]))
    return [(shared[k], int(values[k] < 0), abs(values[k])) for k in ranked[:CANDIDATES_KEPT]]


# ----------------------------------------------------------------------------
# Frame decoding
# ----------------------------------------------------------------------------

def unload(engine):
    return decision_words(hard_information(engine.post[0]))


def decode_frame(llrs, control=DEFAULT_CONTROL, sequence=0, layers=None, flip_against_restored=False):
    """Decode one well-formed frame of 2,048 channel LLRs (symbol order).

    flip_against_restored writes the flip opposite to the restored value instead of the recorded
    decision. It reproduces the rejected rule so that the test generator can show where they differ.
    """
    max_iterations, early_stop, search_enable = control_fields(control)
    result = FrameResult(sequence=sequence)
    chbuf = channel_buffer(llrs)
    engine = Engine(1, layers)

    # Root decode
    engine.post[0] = restore_channel(chbuf)
    done, proven = engine.run(max_iterations, fresh=True, early_stop=early_stop)
    result.root_iterations = int(done[0])
    result.root_proven = bool(proven[0])

    # Root verification
    if not result.root_proven:
        count, checks = unsat_list(engine.syndrome()[0])
        result.root_unsat = count
        result.root_list = checks
    if result.root_proven or result.root_unsat == 0:
        result.accepted = crc_matches(hard_information(engine.post[0]))
        result.crc_error = not result.accepted
        result.data = unload(engine)
        return result
    if not search_enable:
        result.data = unload(engine)
        return result

    # Search
    result.search_run = True
    root_words = unload(engine)
    candidates = select_candidates(engine, result.root_list)
    result.root_candidates = candidates
    snapshots = {}
    accepted = _search(engine, chbuf, snapshots, candidates, 1, result.root_unsat, result, flip_against_restored)
    if accepted:
        result.accepted = True
        result.data = unload(engine)
    else:
        result.data = root_words
    return result


def _search(engine, chbuf, snapshots, candidates, depth, parent_unsat, result, flip_against_restored):
    """Depth-first over one candidate list; True when a hypothesis was accepted."""
    for variable, decision, magnitude in candidates:
        if result.hypotheses == HYPOTHESIS_BUDGET:
            return False
        result.hypotheses += 1
        hypothesis = Hypothesis(depth, variable, decision, magnitude)
        result.trail.append(hypothesis)

        # Restore and flip
        if depth == 1:
            engine.post[0] = restore_channel(chbuf)
        else:
            engine.post[0] = restore_snapshot(snapshots[depth - 1])
        hypothesis.restored = int(engine.get(variable)[0])
        if flip_against_restored:
            hypothesis.written = -FLIP_VALUE if hypothesis.restored >= 0 else FLIP_VALUE
        else:
            hypothesis.written = FLIP_VALUE if decision == 1 else -FLIP_VALUE
        engine.set(variable, hypothesis.written)

        # Decode and verify
        done, proven = engine.run(HYPOTHESIS_ITERATIONS, fresh=True, early_stop=True)
        hypothesis.iterations = int(done[0])
        hypothesis.proven = bool(proven[0])
        count, checks = (0, []) if hypothesis.proven else unsat_list(engine.syndrome()[0])
        hypothesis.unsat = count
        if count == 0:
            if crc_matches(hard_information(engine.post[0])):
                hypothesis.outcome = "accepted"
                result.depth = depth
                return True
            hypothesis.outcome = "pruned, crc mismatch"
            continue
        if count >= parent_unsat:
            hypothesis.outcome = "pruned"
            continue

        # Kept
        hypothesis.outcome = "kept"
        if depth < MAX_DEPTH:
            snapshots[depth] = snapshot(engine.post[0])
            children = select_candidates(engine, checks)
            if _search(engine, chbuf, snapshots, children, depth + 1, count, result, flip_against_restored):
                return True
            if result.hypotheses == HYPOTHESIS_BUDGET:
                return False
    return False


# ----------------------------------------------------------------------------
# Input stream
# ----------------------------------------------------------------------------

def run_stream(beats, control=DEFAULT_CONTROL):
    """Results of the frames in a stream of (last, data) beats, counted from core reset."""
    results = []
    frame = []
    for last, data in beats:
        frame.append(data)
        if not last:
            continue
        sequence = len(results)
        if len(frame) != BEATS:
            results.append(FrameResult(sequence=sequence, malformed=True))
        else:
            results.append(decode_frame(from_beats(frame), control, sequence))
        frame = []
    return results
