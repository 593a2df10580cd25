"""Detector geometry and the per-variant seeding parameters."""

import math
from dataclasses import dataclass

# detector
CELLS = 1024
U_PER_CELL = 64
LAYERS = 6
AXIAL_LAYERS = (0, 2, 4)
STEREO_LAYERS = (1, 3, 5)
LAYER_RADIUS = (0.40, 0.42, 0.60, 0.62, 0.80, 0.82)
STEREO_TAN = (0.0, 0.03, 0.0, -0.03, 0.0, 0.03)
WIRE_LENGTH = 2.4
CELL_ANGLE = 2 * math.pi / CELLS

# board and engines
BOARDS = 8
CELLS_PER_BOARD = 128
ENGINES = 4
CELLS_PER_ENGINE = 32
AXIAL_BAND = 8
STEREO_BAND = 16

# link
LANES_IN = 24
LANES_OUT = 8
HITS_PER_LANE = 8
HITS_MAX = LANES_IN * HITS_PER_LANE
SEEDS_MAX = 32
DRIFT_MAX = 2047

# lane status codes, as in seeder_pkg
GOOD, TRUNCATED, CRC_ERROR, CODE_ERROR, MISMATCH, COUNT_ERROR, MISSING, DISABLED = range(8)
STATUS_NAMES = ('good', 'truncated', 'crc error', 'code error', 'event mismatch',
                'count error', 'missing', 'disabled')

# engine slices: lowest rho and number of cells per sense layer
SLICE_LOW = (-8, -16, 0, -16, -8, -16)
SLICE_CELLS = (48, 64, 32, 64, 48, 64)


@dataclass(frozen=True)
class Params:
    variant: str
    w: int
    p: int
    l: int
    k: int
    t_r: int
    t_k: int
    w2: int
    t12: int
    t23: int
    t_l: int
    c_r: int
    # study options for coarser bit arrays, off at 16 u (run record "Lean engine rules study")
    stereo_bin: int = 16
    line_dj3: int = 1
    line_dj1: int = 2
    axial_bin: int = 16
    t_test: int = 40
    c_p: int = 36
    queue_max: int = 128
    store_max: int = 64
    merge_max: int = 48
    route_window: int = 52
    route_queue: int = 8
    middle_max: int = 16
    circle_delay: int = 3
    g: tuple = (-115, 13, 141)
    h: tuple = (85, 85, 85)
    # merge studies, all 0 for the specified merger
    rank_r: int = 0
    rank_e12: int = 0
    rank_e23: int = 0
    merge_order: int = 0
    merge_accept: int = 0
    merge_engine_pass: int = 0


_VARIANTS = {
    'A': Params(variant='A', w=6, p=4, l=2, k=2, t_r=28, t_k=720, w2=480,
                t12=40, t23=28, t_l=1000, c_r=8, h=(85, 85, 85)),
    'B': Params(variant='B', w=8, p=8, l=4, k=2, t_r=96, t_k=720, w2=480,
                t12=40, t23=28, t_l=1000, c_r=1, h=(93, 5, 148)),
}


def params_for(variant):
    """Parameter set of variant 'A' or 'B'."""
    return _VARIANTS[variant]


def owned_cells(board):
    first = CELLS_PER_BOARD * board
    return range(first, first + CELLS_PER_BOARD)


def delivered_cells(board, layer):
    """Cells of one sense layer that the link delivers to the board, in order."""
    band = STEREO_BAND if layer in STEREO_LAYERS else AXIAL_BAND
    first = CELLS_PER_BOARD * board - band
    return [(first + i) % CELLS for i in range(CELLS_PER_BOARD + 2 * band)]
