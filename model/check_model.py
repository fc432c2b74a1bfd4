# ============================================================================
# check_model.py  Self-checks of the reference model
# ============================================================================

import argparse
import sys

import numpy as np

from model.channel import (CHANNEL_WORDS, channel_buffer, channel_llrs, crc_matches, decision_words, encode,
                           from_beats, hard_information, information_bits, restore_channel, restore_snapshot,
                           snapshot, to_beats, variable_values)
from model.code import (CHECKS, LANES, TRANSMITTED, WORDS, check_columns, parity_matrix,
                        word_lane_variable)
from model.engine import Engine
from model.schedule import check_schedule, schedule_layers, steady_gaps

CHECK_NAMES = ("tables", "encoder", "packing", "schedule", "engine", "decode")


# ----------------------------------------------------------------------------
# Layer tables against H
# ----------------------------------------------------------------------------

def check_tables(broken):
    layers = schedule_layers()
    if broken:
        word, rotation, column, k = layers[40].edges[2]
        layers[40].edges[2] = (word, (rotation + 1) % LANES, column, k)
    rows = check_columns()
    errors = []
    covered = set()
    for position, layer in enumerate(layers):
        if len(set(layer.words())) != layer.degree:
            errors.append(f"layer {position} touches a word twice")
        for lane, row in enumerate(layer.rows()):
            variables = sorted(word_lane_variable(w, (r + lane) % LANES) for w, r, column, k in layer.edges)
            if variables != sorted(rows[row]):
                errors.append(f"layer {position} lane {lane} does not match check {row}")
            covered.add(row)
    if len(covered) != CHECKS:
        errors.append(f"layers cover {len(covered)} checks")
    return errors


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def check_encoder(broken):
    h = parity_matrix().astype(np.int64)
    rng = np.random.default_rng(11)
    errors = []
    for frame in range(8):
        u = information_bits(rng)
        codeword = encode(u)
        if broken and frame == 3:
            codeword[2300] ^= 1
        failing = int(((h @ codeword) % 2).sum())
        if failing:
            errors.append(f"codeword {frame}: {failing} of {CHECKS} checks fail")
        if not (codeword[:1024] == u).all() or not crc_matches(u):
            errors.append(f"codeword {frame}: not systematic or CRC wrong")
    return errors


# ----------------------------------------------------------------------------
# Channel buffer, snapshot and stream maps
# ----------------------------------------------------------------------------

def check_packing(broken):
    rng = np.random.default_rng(12)
    errors = []
    llrs = rng.integers(-31, 32, TRANSMITTED).astype(np.int16)
    words = channel_buffer(llrs)
    if broken:
        words = channel_buffer(llrs[np.argsort(np.arange(TRANSMITTED) % 8, kind="stable")])

    # Channel buffer slots in posterior-word order
    for t in range(TRANSMITTED):
        field = (words[t // 5] >> (6 * (t % 5))) & 0x3F
        value = field - 64 if field & 0x20 else field
        if value != llrs[word_lane_variable(t // LANES, t % LANES)]:
            errors.append(f"channel buffer slot {t} holds {value}")
            break
    if len(words) != CHANNEL_WORDS or any(word >> 30 for word in words) or words[409] >> 18:
        errors.append("channel buffer unused bits not zero")

    # Load round trip
    loaded = variable_values(restore_channel(words))
    if not (loaded[:TRANSMITTED] == llrs).all() or loaded[TRANSMITTED:].any():
        errors.append("posterior load does not return the channel LLRs")

    # Snapshot round trip
    post = rng.integers(-127, 128, (WORDS, LANES)).astype(np.int16)
    if not (restore_snapshot(snapshot(post)) == np.clip(post, -31, 31)).all():
        errors.append("snapshot round trip differs")

    # Root decisions and input beats
    u = rng.integers(0, 2, 1024)
    decisions = decision_words(u)
    if [(decisions[i // 32] >> (i % 32)) & 1 for i in range(1024)] != list(u):
        errors.append("decision words differ")
    if not (from_beats(to_beats(llrs)) == llrs).all():
        errors.append("input beats round trip differs")
    return errors


# ----------------------------------------------------------------------------
# Schedule timing
# ----------------------------------------------------------------------------

def check_timing(broken):
    layers = schedule_layers()
    gaps = steady_gaps(layers)
    if broken:
        position = next(p for p in range(len(layers)) if gaps[p] > layers[p - 1].degree)
        gaps[position] -= 1
    errors = check_schedule(layers, gaps)
    if sum(gaps) > 540:
        errors.append(f"iteration interval {sum(gaps)} above 540")
    return errors


# ----------------------------------------------------------------------------
# Engine against a check-by-check reference
# ----------------------------------------------------------------------------

def reference_iterations(layers, variables, iterations):
    """Plain per-check min-sum on posteriors in variable order, written from the arithmetic rules."""
    p = [int(v) for v in variables]
    state = {}
    for iteration in range(iterations):
        for position, layer in enumerate(layers):
            for lane in range(LANES):
                edges = [word_lane_variable(w, (r + lane) % LANES) for w, r, column, k in layer.edges]
                r_old = [0] * len(edges)
                if iteration > 0:
                    min1, min2, index, signs = state[position, lane]
                    product = 0
                    for s in signs:
                        product ^= s
                    for e in range(len(edges)):
                        magnitude = min2 if e == index else min1
                        r_old[e] = -magnitude if product ^ signs[e] else magnitude
                q = [max(-127, min(127, p[v] - r_old[e])) for e, v in enumerate(edges)]
                m = [min(abs(x), 31) for x in q]
                min1 = min(m)
                index = m.index(min1)
                min2 = min(m[e] for e in range(len(m)) if e != index)
                signs = [int(x < 0) for x in q]
                product = 0
                for s in signs:
                    product ^= s
                for e, v in enumerate(edges):
                    magnitude = min2 if e == index else min1
                    r_new = -magnitude if product ^ signs[e] else magnitude
                    p[v] = max(-127, min(127, q[e] + r_new))
                state[position, lane] = (min1, min2, index, signs)
    return np.array(p)


def check_engine(broken):
    layers = schedule_layers()
    rng = np.random.default_rng(13)
    u = information_bits(rng)
    llrs = channel_llrs(encode(u), 1.0, rng)
    post = restore_channel(channel_buffer(llrs))
    expected = reference_iterations(layers, variable_values(post), 3)
    engine = Engine(1, layers[::-1] if broken else layers)
    engine.post[0] = post
    engine.run(3, fresh=True, early_stop=False)
    differ = int((variable_values(engine.post[0]) != expected).sum())
    return [f"engine and reference differ in {differ} posteriors after 3 iterations"] if differ else []


# ----------------------------------------------------------------------------
# Decode at high Eb/N0
# ----------------------------------------------------------------------------

def check_decode(broken):
    rng = np.random.default_rng(14)
    errors = []
    for frame in range(4):
        u = information_bits(rng)
        llrs = channel_llrs(encode(u), -10.0 if broken else 4.0, rng)
        engine = Engine(1)
        engine.post[0] = restore_channel(channel_buffer(llrs))
        done, proven = engine.run(20, fresh=True, early_stop=True)
        decided = hard_information(engine.post[0])
        if not proven[0] or not (decided == u).all():
            errors.append(f"frame {frame}: proven {int(proven[0])} after {int(done[0])} iterations, "
                          f"{int((decided != u).sum())} bit errors")
    return errors


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

CHECKS_RUN = {
    "tables": check_tables,
    "encoder": check_encoder,
    "packing": check_packing,
    "schedule": check_timing,
    "engine": check_engine,
    "decode": check_decode,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model self-checks")
    parser.add_argument("--break", dest="broken", choices=CHECK_NAMES, help="feed this check a bad input")
    parser.add_argument("--only", choices=CHECK_NAMES)
    arguments = parser.parse_args(argv)

    passed = failed = 0
    for name in CHECK_NAMES:
        if arguments.only and name != arguments.only:
            continue
        errors = CHECKS_RUN[name](arguments.broken == name)
        for line in errors[:10]:
            print(f"  {name}: {line}")
        print(f"{'FAIL' if errors else 'PASS'} {name}")
        failed += bool(errors)
        passed += not errors
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
