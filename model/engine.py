# ============================================================================
# engine.py  Layered min-sum engine and syndrome pass
# ============================================================================

import numpy as np

from model.code import LANES, WORDS
from model.schedule import schedule_layers

LIST_LENGTH = 16
MAGNITUDE_LIMIT = 31


def sat8(x):
    return np.clip(x, -127, 127)


class Engine:
    """Posterior memory and check state of a batch of frames, shape (frames, 160, 16)."""

    def __init__(self, frames=1, layers=None):
        self.layers = layers if layers is not None else schedule_layers()
        self.frames = frames
        self.post = np.zeros((frames, WORDS, LANES), dtype=np.int16)

        # Gather indices per layer, edge by lane
        lanes = np.arange(LANES)
        self.word_index = []
        self.lane_index = []
        for layer in self.layers:
            words = np.array([edge[0] for edge in layer.edges])
            rotations = np.array([edge[1] for edge in layer.edges])
            self.word_index.append(np.repeat(words[:, None], LANES, axis=1))
            self.lane_index.append((rotations[:, None] + lanes[None, :]) % LANES)

        # Check state per layer position
        count = len(self.layers)
        self.min1 = np.zeros((frames, count, LANES), dtype=np.int16)
        self.min2 = np.zeros((frames, count, LANES), dtype=np.int16)
        self.index = np.zeros((frames, count, LANES), dtype=np.int16)
        self.signs = [np.zeros((frames, layer.degree, LANES), dtype=bool) for layer in self.layers]

    # ------------------------------------------------------------------------
    # Variable access by posterior ID (w * 16 + lane)
    # ------------------------------------------------------------------------

    def get(self, ident):
        return self.post[:, ident // LANES, ident % LANES]

    def set(self, ident, value):
        self.post[:, ident // LANES, ident % LANES] = value

    def edge_variables(self, position, lane):
        """Posterior IDs of the edges of one check, in edge-slot order."""
        return [int(w * LANES + c) for w, c in zip(self.word_index[position][:, lane], self.lane_index[position][:, lane])]

    # ------------------------------------------------------------------------
    # One layer
    # ------------------------------------------------------------------------

    def update_layer(self, position, fresh, active):
        words = self.word_index[position]
        lanes = self.lane_index[position]
        degree = words.shape[0]
        edges = np.arange(degree)[None, :, None]
        p = self.post[:, words, lanes]

        # Old check messages
        if fresh:
            r_old = np.zeros_like(p)
        else:
            signs = self.signs[position]
            product = np.logical_xor.reduce(signs, axis=1)
            magnitude = np.where(edges == self.index[:, position][:, None, :],
                                 self.min2[:, position][:, None, :], self.min1[:, position][:, None, :])
            r_old = np.where(signs ^ product[:, None, :], -magnitude, magnitude)

        # Min-sum update
        q = sat8(p - r_old)
        m = np.minimum(np.abs(q), MAGNITUDE_LIMIT)
        index = np.argmin(m, axis=1)
        min1 = np.min(m, axis=1)
        masked = np.where(edges == index[:, None, :], MAGNITUDE_LIMIT + 1, m)
        min2 = np.min(masked, axis=1)
        signs = q < 0
        product = np.logical_xor.reduce(signs, axis=1)
        magnitude = np.where(edges == index[:, None, :], min2[:, None, :], min1[:, None, :])
        r_new = np.where(signs ^ product[:, None, :], -magnitude, magnitude)
        p_new = sat8(q + r_new)

        # Parity and sign changes
        decision = p_new < 0
        parity = np.logical_xor.reduce(decision, axis=1)
        change = np.any(decision != (p < 0), axis=1)

        # Write back for frames still running
        keep = active[:, None, None]
        self.post[:, words, lanes] = np.where(keep, p_new, p)
        self.min1[:, position] = np.where(active[:, None], min1, self.min1[:, position])
        self.min2[:, position] = np.where(active[:, None], min2, self.min2[:, position])
        self.index[:, position] = np.where(active[:, None], index, self.index[:, position])
        self.signs[position] = np.where(keep, signs, self.signs[position])
        return parity, change

    # ------------------------------------------------------------------------
    # Decoding run
    # ------------------------------------------------------------------------

    def run(self, iterations, fresh=True, early_stop=False, active=None, trace=None):
        """Run up to iterations; returns (iterations run, last iteration proven) per frame."""
        active = np.ones(self.frames, dtype=bool) if active is None else active.copy()
        done = np.zeros(self.frames, dtype=np.int32)
        proven = np.zeros(self.frames, dtype=bool)
        for iteration in range(iterations):
            if not active.any():
                break
            clean = np.ones(self.frames, dtype=bool)
            for position in range(len(self.layers)):
                parity, change = self.update_layer(position, fresh and iteration == 0, active)
                clean &= ~parity.any(axis=1) & ~change.any(axis=1)
            done[active] = iteration + 1
            proven[active] = clean[active]
            if trace is not None:
                trace.append((self.post.copy(), clean.copy()))
            if early_stop:
                active &= ~clean
        return done, proven

    # ------------------------------------------------------------------------
    # Syndrome pass
    # ------------------------------------------------------------------------

    def syndrome(self):
        """Unsatisfied flags per frame in pass order, shape (frames, 96 * 16)."""
        flags = []
        for position in range(len(self.layers)):
            decision = self.post[:, self.word_index[position], self.lane_index[position]] < 0
            flags.append(np.logical_xor.reduce(decision, axis=1))
        return np.stack(flags, axis=1).reshape(self.frames, -1)


def unsat_list(flags):
    """Count and the first 16 unsatisfied checks as (layer position, lane) for one frame."""
    checks = np.flatnonzero(flags)
    return len(checks), [(int(c) // LANES, int(c) % LANES) for c in checks[:LIST_LENGTH]]
