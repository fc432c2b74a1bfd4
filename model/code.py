# ============================================================================
# code.py  AR4JA rate-1/2 code structure and word maps
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Code constants
# ----------------------------------------------------------------------------

M           = 512
QUARTER     = 128
LANES       = 16
WORDS       = 160
VARIABLES   = 2560
TRANSMITTED = 2048
CHECKS      = 1536
INFO_BITS   = 1024
CRC_START   = 1008

THETA = {1: 3, 2: 0, 3: 1, 4: 2, 5: 2, 6: 3, 7: 0, 8: 1}
PHI = {
    1: (16, 0, 0, 0),
    2: (103, 53, 8, 35),
    3: (105, 74, 119, 97),
    4: (0, 45, 89, 112),
    5: (50, 47, 31, 64),
    6: (29, 0, 122, 93),
    7: (115, 59, 1, 99),
    8: (30, 102, 69, 94),
}

# Block entries per row block as (column block, permutation), 0 = identity
BLOCKS = (
    ((2, 0), (4, 0), (4, 1)),
    ((0, 0), (1, 0), (3, 0), (4, 2), (4, 3), (4, 4)),
    ((0, 0), (1, 5), (1, 6), (3, 7), (3, 8), (4, 0)),
)


def theta(k):
    return 0 if k == 0 else THETA[k]


def phi(k, quarter):
    return 0 if k == 0 else PHI[k][quarter]


def permutation(k, i):
    quarter = i // QUARTER
    return QUARTER * ((theta(k) + quarter) % 4) + ((phi(k, quarter) + i) % QUARTER)


# ----------------------------------------------------------------------------
# Parity-check matrix
# ----------------------------------------------------------------------------

def check_columns():
    """Variable indices of each check, shape (1536, degree) as lists."""
    rows = []
    for block, entries in enumerate(BLOCKS):
        for i in range(M):
            rows.append([column * M + permutation(k, i) for column, k in entries])
    return rows


def parity_matrix():
    h = np.zeros((CHECKS, VARIABLES), dtype=np.uint8)
    for check, columns in enumerate(check_columns()):
        for v in columns:
            h[check, v] ^= 1
    return h


# ----------------------------------------------------------------------------
# Posterior words and lanes
# ----------------------------------------------------------------------------

def variable_word_lane(v):
    column, x = divmod(v, M)
    quarter, o = divmod(x, QUARTER)
    return column * 32 + quarter * 8 + (o % 8), o // 8


def word_lane_variable(word, lane):
    column, rest = divmod(word, 32)
    quarter, low = divmod(rest, 8)
    return column * M + quarter * QUARTER + lane * 8 + low


# Posterior ID (w * 16 + lane) to variable index, and back
ID_TO_VARIABLE = np.array([word_lane_variable(t // LANES, t % LANES) for t in range(VARIABLES)])
VARIABLE_TO_ID = np.argsort(ID_TO_VARIABLE)


# ----------------------------------------------------------------------------
# Layers and edge slots
# ----------------------------------------------------------------------------

class Layer:
    def __init__(self, block, quarter, j):
        self.block = block
        self.quarter = quarter
        self.j = j
        self.edges = []
        for column, k in BLOCKS[block]:
            shift = phi(k, quarter) + j
            word = column * 32 + ((theta(k) + quarter) % 4) * 8 + (shift % 8)
            rotation = (shift // 8) % LANES
            self.edges.append((word, rotation, column, k))

    @property
    def degree(self):
        return len(self.edges)

    @property
    def state_words(self):
        return 5 if self.degree == 6 else 4

    def words(self):
        return [edge[0] for edge in self.edges]

    def rows(self):
        return [self.block * M + self.quarter * QUARTER + self.j + 8 * lane for lane in range(LANES)]

    def name(self):
        return f"b{self.block}q{self.quarter}j{self.j}"


def natural_layers():
    return [Layer(b, q, j) for b in range(3) for q in range(4) for j in range(8)]
