# ============================================================================
# channel.py  Encoder, CRC, channel and memory packing maps
# ============================================================================

import numpy as np

from model.code import (CRC_START, ID_TO_VARIABLE, INFO_BITS, LANES, TRANSMITTED, VARIABLE_TO_ID, VARIABLES,
                        WORDS, parity_matrix)

LLR_SCALE = 2.0
LLR_LIMIT = 31
CHANNEL_WORDS = 410
DECISION_BASE = 410
DECISION_WORDS = 32
SNAPSHOT_WORDS = 512
BEATS = 256
BEAT_SYMBOLS = 8

# ----------------------------------------------------------------------------
# CRC-16 CCITT
# ----------------------------------------------------------------------------

def crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ int(bit)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc_bits(value):
    return [(value >> (15 - i)) & 1 for i in range(16)]


def crc_matches(u):
    return crc16(u[:CRC_START]) == sum(int(b) << (15 - i) for i, b in enumerate(u[CRC_START:INFO_BITS]))


# ----------------------------------------------------------------------------
# Systematic encoder
# ----------------------------------------------------------------------------

_generator = None


def _eliminate(h):
    """Parity part of the generator: parity bits = g @ u mod 2, shape (1536, 1024)."""
    parity_columns = h[:, INFO_BITS:]
    size = parity_columns.shape[0]
    augmented = np.concatenate([parity_columns, h[:, :INFO_BITS]], axis=1).astype(bool)
    for column in range(size):
        rows = np.flatnonzero(augmented[column:, column]) + column
        if len(rows) == 0:
            raise ValueError(f"parity columns are singular at column {column}")
        pivot = rows[0]
        if pivot != column:
            augmented[[column, pivot]] = augmented[[pivot, column]]
        others = np.flatnonzero(augmented[:, column])
        others = others[others != column]
        augmented[others] ^= augmented[column]
    return augmented[:, size:].astype(np.uint8)


def generator():
    global _generator
    if _generator is None:
        _generator = _eliminate(parity_matrix())
    return _generator


def information_bits(rng):
    u = rng.integers(0, 2, INFO_BITS, dtype=np.uint8)
    u[CRC_START:] = crc_bits(crc16(u[:CRC_START]))
    return u


def encode(u):
    """Codeword of 2,560 bits, information first, punctured column last."""
    parity = (generator().astype(np.int64) @ u.astype(np.int64)) % 2
    return np.concatenate([u, parity.astype(np.uint8)])


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

def channel_llrs(codeword, ebno_db, rng):
    """Quantized LLRs of the 2,048 transmitted symbols: BPSK, AWGN, rate 1024/2048."""
    rate = INFO_BITS / TRANSMITTED
    sigma2 = 1.0 / (2.0 * rate * 10.0 ** (ebno_db / 10.0))
    x = 1.0 - 2.0 * codeword[:TRANSMITTED].astype(float)
    y = x + rng.normal(0.0, np.sqrt(sigma2), TRANSMITTED)
    llr = 2.0 * y / sigma2
    return np.clip(np.floor(llr * LLR_SCALE + 0.5), -LLR_LIMIT, LLR_LIMIT).astype(np.int16)


# ----------------------------------------------------------------------------
# Input stream beats
# ----------------------------------------------------------------------------

def to_beats(llrs):
    """256 beats of 48 bits, symbol 8n+i in bits [6i+5:6i] of beat n."""
    beats = []
    for n in range(BEATS):
        value = 0
        for i in range(BEAT_SYMBOLS):
            value |= (int(llrs[BEAT_SYMBOLS * n + i]) & 0x3F) << (6 * i)
        beats.append(value)
    return beats


def from_beats(beats):
    llrs = np.zeros(TRANSMITTED, dtype=np.int16)
    for n, value in enumerate(beats):
        for i in range(BEAT_SYMBOLS):
            field = (value >> (6 * i)) & 0x3F
            llrs[BEAT_SYMBOLS * n + i] = field - 64 if field & 0x20 else field
    return np.maximum(llrs, -LLR_LIMIT)


# ----------------------------------------------------------------------------
# Packing of 6-bit values, five to a 32-bit word
# ----------------------------------------------------------------------------

def pack_values(values, words):
    packed = []
    for n in range(words):
        word = 0
        for slot in range(5):
            t = 5 * n + slot
            if t < len(values):
                word |= (int(values[t]) & 0x3F) << (6 * slot)
        packed.append(word)
    return packed


def unpack_values(packed, count):
    values = np.zeros(count, dtype=np.int16)
    for t in range(count):
        field = (packed[t // 5] >> (6 * (t % 5))) & 0x3F
        values[t] = field - 64 if field & 0x20 else field
    return values


def channel_buffer(llrs):
    """Channel buffer words 0..409 in posterior-word order, t = w * 16 + lane."""
    by_id = np.zeros(TRANSMITTED, dtype=np.int16)
    by_id[VARIABLE_TO_ID[:TRANSMITTED]] = llrs
    return pack_values(by_id, CHANNEL_WORDS)


def decision_words(u):
    return [sum(int(u[32 * b + i]) << i for i in range(32)) for b in range(DECISION_WORDS)]


def snapshot(post):
    """Snapshot words of one frame's posteriors (160 x 16), saturated to 6 bits."""
    values = np.clip(post.reshape(-1), -LLR_LIMIT, LLR_LIMIT)
    return pack_values(values, SNAPSHOT_WORDS)


def restore_channel(words):
    """Posterior memory from channel buffer words, punctured words zero."""
    post = np.zeros(WORDS * LANES, dtype=np.int16)
    post[:TRANSMITTED] = unpack_values(words, TRANSMITTED)
    return post.reshape(WORDS, LANES)


def restore_snapshot(words):
    return unpack_values(words, VARIABLES).reshape(WORDS, LANES)


def hard_information(post):
    """u[0..1023] from one frame's posteriors."""
    return (post.reshape(-1)[VARIABLE_TO_ID[:INFO_BITS]] < 0).astype(np.uint8)


def variable_values(post):
    """Posteriors in variable order."""
    return post.reshape(-1)[VARIABLE_TO_ID]


def post_from_variables(values):
    return np.asarray(values, dtype=np.int16)[ID_TO_VARIABLE].reshape(WORDS, LANES)
