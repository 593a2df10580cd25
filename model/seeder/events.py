"""Event generator: signal tracks, noise and the upstream lane dealing."""

import math
import random
from dataclasses import dataclass, field
from functools import lru_cache

from .params import (AXIAL_BAND, CELL_ANGLE, CELLS, CELLS_PER_BOARD, DRIFT_MAX, HITS_MAX,
                     HITS_PER_LANE, LANES_IN, LAYER_RADIUS, LAYERS, STEREO_TAN, delivered_cells,
                     owned_cells)

TRACKS_MEAN = 6.0
CURVATURE_MAX = 0.30
D0_SIGMA_A = 0.05e-3
D0_MAX_B = 15e-3
Z0_SIGMA = 0.040
Z0_CUT = 0.100
COT_THETA_MAX = 1.2
HIT_EFFICIENCY = 0.998
RESOLUTION_MM = 0.15
DRIFT_COUNT_MM = 0.005
HITS_PER_LAYER = 27.5
MIDDLE_RADIUS = 0.6


@dataclass(eq=False)
class Hit:
    wire: int
    layer: int
    drift: int
    track: object = None
    side: int = 0


@dataclass(eq=False)
class Track:
    curvature: float
    d0: float
    z0: float
    cot_theta: float
    phi: float
    hits: list = field(default_factory=list)

    @property
    def middle_cell(self):
        return math.floor(self.phi / CELL_ANGLE) % CELLS

    def owned_by(self, board):
        return self.middle_cell // CELLS_PER_BOARD == board

    def hit(self, layer):
        for hit in self.hits:
            if hit.layer == layer:
                return hit
        return None


@dataclass
class Event:
    board: int
    hits: list
    tracks: list


def hit_word(hit):
    return (hit.wire << 14) | (hit.layer << 11) | hit.drift


def poisson(rng, mean):
    limit = math.exp(-mean)
    count, product = 0, rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def azimuth(track, layer):
    """Measured azimuth of the track at a sense layer (stereo shift included)."""
    r = LAYER_RADIUS[layer]
    kappa, d0 = track.curvature, track.d0
    phi0 = track.phi - math.asin(_bend(kappa, d0, MIDDLE_RADIUS))
    phi = phi0 + math.asin(_bend(kappa, d0, r))
    z = track.z0 + r * track.cot_theta
    return phi - z * STEREO_TAN[layer] / r


def _bend(kappa, d0, r):
    # sin(phi(r) - phi0) of a circle with curvature kappa and impact parameter d0
    return (kappa * (r * r + d0 * d0) + 2 * d0) / (2 * r * (1 + kappa * d0))


def random_track(rng, variant, phi):
    kappa = rng.uniform(-CURVATURE_MAX, CURVATURE_MAX)
    if variant == 'A':
        d0 = rng.gauss(0.0, D0_SIGMA_A)
    else:
        d0 = rng.uniform(-D0_MAX_B, D0_MAX_B)
    while True:
        z0 = rng.gauss(0.0, Z0_SIGMA)
        if abs(z0) <= Z0_CUT:
            break
    cot_theta = rng.uniform(-COT_THETA_MAX, COT_THETA_MAX)
    return Track(kappa, d0, z0, cot_theta, phi)


def track_phi_range(board):
    """Azimuth range of signal tracks at r = 0.6 m: the axial band plus 1 cell on each side."""
    first = CELLS_PER_BOARD * board - AXIAL_BAND - 1
    return first * CELL_ANGLE, (first + CELLS_PER_BOARD + 2 * AXIAL_BAND + 2) * CELL_ANGLE


def add_track_hits(rng, board, track, delivered=None, efficiency=HIT_EFFICIENCY):
    """Make the track's hits in every sense layer that the board receives."""
    delivered = delivered or _delivered_sets(board)
    track.hits = []
    for layer in range(LAYERS):
        phi = azimuth(track, layer)
        error = rng.gauss(0.0, RESOLUTION_MM)
        if rng.random() >= efficiency:
            continue
        u = phi / CELL_ANGLE
        cell = math.floor(u) % CELLS
        distance_mm = (u - math.floor(u) - 0.5) * CELL_ANGLE * LAYER_RADIUS[layer] * 1000
        drift = min(DRIFT_MAX, math.floor(abs(distance_mm + error) / DRIFT_COUNT_MM + 0.5))
        if cell in delivered[layer]:
            track.hits.append(Hit(cell, layer, drift, track, 1 if distance_mm > 0 else -1))
    return track.hits


@lru_cache(maxsize=None)
def _delivered_sets(board):
    return tuple(frozenset(delivered_cells(board, layer)) for layer in range(LAYERS))


@lru_cache(maxsize=None)
def signal_hits_per_layer(variant):
    """Mean signal hits per layer and event that reach a board, from a fixed-seed sample."""
    rng = random.Random(20260101)
    samples = 40000
    board = 0
    low, high = track_phi_range(board)
    delivered = _delivered_sets(board)
    counts = [0] * LAYERS
    for _ in range(samples):
        track = random_track(rng, variant, rng.uniform(low, high))
        for layer in range(LAYERS):
            if math.floor(azimuth(track, layer) / CELL_ANGLE) % CELLS in delivered[layer]:
                counts[layer] += 1
    return tuple(TRACKS_MEAN * HIT_EFFICIENCY * count / samples for count in counts)


def half_cell_counts(layer):
    return math.floor(LAYER_RADIUS[layer] * math.pi / CELLS * 1000 / DRIFT_COUNT_MM)


def noise_hits(rng, board, layer, mean):
    cells = delivered_cells(board, layer)
    return [Hit(rng.choice(cells), layer, rng.randint(0, half_cell_counts(layer)))
            for _ in range(poisson(rng, mean))]


def generate_event(rng, board, variant, params=None, tracks_mean=TRACKS_MEAN, noise_scale=1.0):
    """One event of signal tracks and noise as delivered to the board."""
    low, high = track_phi_range(board)
    tracks = [random_track(rng, variant, rng.uniform(low, high))
              for _ in range(poisson(rng, tracks_mean))]
    for track in tracks:
        add_track_hits(rng, board, track)
    hits = [hit for track in tracks for hit in track.hits]

    signal = signal_hits_per_layer(variant)
    for layer in range(LAYERS):
        mean = max(0.0, HITS_PER_LAYER - signal[layer]) * noise_scale
        hits += noise_hits(rng, board, layer, mean)
    return Event(board, hits, tracks)


def truncate(order, board):
    """Cut a shuffled hit list to HITS_MAX, overlap-band hits first, each kind from the end."""
    excess = len(order) - HITS_MAX
    if excess <= 0:
        return order
    owned = set(owned_cells(board))
    drop = set()
    for band in (True, False):
        for position in range(len(order) - 1, -1, -1):
            if len(drop) == excess:
                break
            if (order[position].wire not in owned) == band:
                drop.add(position)
    return [hit for position, hit in enumerate(order) if position not in drop]


def deal_hits(event, rng):
    """Shuffle the hits, truncate and deal them round robin; returns 24 lists of Hit and the
    truncation flag."""
    order = list(event.hits)
    rng.shuffle(order)
    truncated = len(order) > HITS_MAX
    lanes = [[] for _ in range(LANES_IN)]
    for i, hit in enumerate(truncate(order, event.board)):
        lanes[i % LANES_IN].append(hit)
    return lanes, truncated


def deal_to_lanes(event, rng):
    """24 lists of hit words in slot order, and the truncation flag."""
    lanes, truncated = deal_hits(event, rng)
    return [[hit_word(hit) for hit in lane] for lane in lanes], truncated


def hit_ids(lanes):
    """Map each dealt Hit (by identity) to its hit ID 8*lane + slot."""
    return {id(hit): HITS_PER_LANE * lane + slot
            for lane, hits in enumerate(lanes) for slot, hit in enumerate(hits)}
