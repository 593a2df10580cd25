"""Event builders for the engine vectors and the board cases."""

import math
from dataclasses import dataclass

from .board import process_event
from .events import (HITS_PER_LAYER, Event, Hit, add_track_hits, azimuth, deal_hits,
                     generate_event, hit_ids, hit_word, noise_hits, random_track,
                     signal_hits_per_layer)
from .params import (AXIAL_LAYERS, CELL_ANGLE, CELLS, CELLS_PER_BOARD, CELLS_PER_ENGINE, HITS_MAX,
                     LAYERS, params_for)
from .receiver import good_frame
from .tables import TABLES


@dataclass
class DealtEvent:
    """An event as dealt to the 24 lanes."""
    event: Event
    lanes: list  # 24 lists of Hit
    truncated: bool

    def words(self, lane):
        return [hit_word(hit) for hit in self.lanes[lane]]

    def frames(self):
        return [good_frame(self.words(lane), self.truncated) for lane in range(len(self.lanes))]


def dealt(event, rng):
    lanes, truncated = deal_hits(event, rng)
    return DealtEvent(event, lanes, truncated)


def nominal(rng, board, variant, **options):
    return dealt(generate_event(rng, board, variant, params_for(variant), **options), rng)


def with_noise(rng, board, variant, tracks, noise_scale=1.0):
    """Event from given tracks (hits already made) plus the nominal noise."""
    hits = [hit for track in tracks for hit in track.hits]
    signal = signal_hits_per_layer(variant)
    for layer in range(LAYERS):
        hits += noise_hits(rng, board, layer, max(0.0, HITS_PER_LAYER - signal[layer]) * noise_scale)
    return Event(board, hits, tracks)


def edge_event(rng, board, variant):
    """Tracks with their middle crossing within two cells of an engine or sector edge."""
    tracks = []
    for _ in range(6):
        edge = CELLS_PER_BOARD * board + CELLS_PER_ENGINE * rng.randrange(5)
        phi = (edge + rng.uniform(-2.0, 2.0)) * CELL_ANGLE
        track = random_track(rng, variant, phi)
        add_track_hits(rng, board, track)
        tracks.append(track)
    return dealt(with_noise(rng, board, variant, tracks), rng)


def dense_event(rng, board, variant, engine, n_tracks=24, width=20):
    """Many tracks crowded into one engine, capped by the link at 192 hits."""
    first = CELLS_PER_BOARD * board + CELLS_PER_ENGINE * engine + rng.uniform(0, CELLS_PER_ENGINE - width)
    tracks = []
    for _ in range(n_tracks):
        track = random_track(rng, variant, (first + rng.uniform(0, width)) * CELL_ANGLE)
        add_track_hits(rng, board, track)
        tracks.append(track)
    return dealt(with_noise(rng, board, variant, tracks, noise_scale=0.6), rng)


def drift_time_for(layer, d):
    return TABLES[layer].index(d)


def true_position(track, hit, origin):
    """Hit position in u relative to origin, on the side the track passed."""
    u = azimuth(track, hit.layer) / CELL_ANGLE
    rho = ((hit.wire - origin + 512) % CELLS) - 512
    relative = ((u - origin + 512) % CELLS) - 512
    side = 1 if relative > rho + 0.5 else -1
    return 64 * rho + 32 + side * TABLES[hit.layer][hit.drift]


def hit_at(position, layer, origin):
    """A hit whose position in u (relative to origin) is exactly position."""
    rho = math.floor(position / 64)
    d = abs(position - 64 * rho - 32)
    if d > 31:
        return None
    return Hit((origin + rho) % CELLS, layer, drift_time_for(layer, d))


def fake_twin(rng, track, board):
    """Axial hits near the track's own, which form a second circle through its stereo hits."""
    origin = CELLS_PER_BOARD * board
    fakes = []
    for layer in AXIAL_LAYERS:
        hit = track.hit(layer)
        if hit is None:
            return None
        position = true_position(track, hit, origin)
        fake = None
        while fake is None:
            shift = rng.choice([-1, 1]) * rng.randint(4, 12)
            fake = hit_at(position + shift, layer, origin)
        fakes.append(fake)
    return fakes


def stereo_fake_event(rng, board, variant, attempts=200):
    """A real track and a fake axial triplet that both pass the line test with its stereo hits."""
    params = params_for(variant)
    for _ in range(attempts):
        low = CELLS_PER_BOARD * board + 2
        track = random_track(rng, variant, rng.uniform(low, low + CELLS_PER_BOARD - 4) * CELL_ANGLE)
        add_track_hits(rng, board, track, efficiency=1.0)
        fakes = fake_twin(rng, track, board)
        if fakes is None:
            continue
        event = with_noise(rng, board, variant, [track])
        event.hits += fakes
        dealt_event = dealt(event, rng)
        if dealt_event.truncated:
            continue

        ids = hit_ids(dealt_event.lanes)
        real = tuple(ids[id(track.hit(layer))] for layer in AXIAL_LAYERS)
        fake = tuple(ids[id(hit)] for hit in fakes)
        out = process_event(board, variant, dealt_event.frames(), 0, params=params)
        seeds = {seed.ids[:3]: seed for engine in out.engines for seed in engine.seeds}
        if real in seeds and fake in seeds and seeds[real].ids[3:] == seeds[fake].ids[3:]:
            return dealt_event
    raise RuntimeError('no stereo fake found in %d attempts' % attempts)


def exact_hits_event(rng, board, variant, total=HITS_MAX):
    """A nominal event trimmed or topped up with noise to exactly total hits."""
    event = generate_event(rng, board, variant, params_for(variant))
    signal = [hit for hit in event.hits if hit.track is not None]
    noise = [hit for hit in event.hits if hit.track is None]
    while len(signal) + len(noise) < total:
        noise += noise_hits(rng, board, rng.randrange(LAYERS), 1.0)
    rng.shuffle(noise)
    event.hits = signal + noise[:max(0, total - len(signal))]
    return dealt(event, rng)


def twins_event(rng, board, variant, engine, n_tracks=3, twins=4):
    """A few tracks in one engine, each with several fake axial triplets on its stereo hits."""
    first = CELLS_PER_BOARD * board + CELLS_PER_ENGINE * engine + 8
    tracks, fakes = [], []
    for _ in range(n_tracks):
        track = random_track(rng, variant, (first + rng.uniform(0, 16)) * CELL_ANGLE)
        add_track_hits(rng, board, track, efficiency=1.0)
        tracks.append(track)
        for _ in range(twins):
            fakes += fake_twin(rng, track, board) or []
    event = with_noise(rng, board, variant, tracks, noise_scale=0.2)
    event.hits += fakes
    return dealt(event, rng)


def crowded_layer_event(rng, board, variant, engine, layer, count=80):
    """A nominal event with many extra hits in one layer of one engine, enough to fill its
    router queue. Noise hits are removed so that the event still fits the link."""
    event = generate_event(rng, board, variant, params_for(variant))
    first = CELLS_PER_BOARD * board + CELLS_PER_ENGINE * engine
    crowd = [Hit((first + rng.randrange(CELLS_PER_ENGINE)) % CELLS, layer, rng.randrange(250))
             for _ in range(count)]
    signal = [hit for hit in event.hits if hit.track is not None]
    noise = [hit for hit in event.hits if hit.track is None]
    rng.shuffle(noise)
    event.hits = signal + noise[:max(0, HITS_MAX - count - len(signal))] + crowd
    return dealt(event, rng)


def stereo_crowd_event(rng, board, variant, engine, reach=8):
    """One track in the middle of an engine with both slots of every stereo cell around its
    stereo hits taken, so that the line units cut solutions hundreds of times. A copy of each
    axial hit makes eight candidates out of the one track."""
    centre = CELLS_PER_BOARD * board + CELLS_PER_ENGINE * engine + CELLS_PER_ENGINE / 2
    track = random_track(rng, variant, (centre + rng.uniform(-4, 4)) * CELL_ANGLE)
    add_track_hits(rng, board, track, efficiency=1.0)
    hits = list(track.hits)
    hits += [Hit(hit.wire, hit.layer, hit.drift) for hit in track.hits if hit.layer in AXIAL_LAYERS]
    for layer in (1, 3, 5):
        own = track.hit(layer)
        if own is None:
            continue
        for shift in range(-reach, reach + 1):
            wire = (own.wire + shift) % CELLS
            for _ in range(1 if shift == 0 else 2):
                hits.append(Hit(wire, layer, rng.randint(0, 400)))
    return dealt(Event(board, hits, [track]), rng)



# A track of the engine as (rho, drift time) per layer, and three cells per layer for the hits
# that crowd the router queue, in the engine's slice and away from the track
LAST_WRITE_TRACK = {0: (17, 230), 1: (18, 382), 2: (16, 87), 3: (15, 179), 4: (16, 321), 5: (17, 68)}
LAST_WRITE_CROWD = {0: (8, 9, 23), 1: (-14, -13, 44), 2: (0, 1, 31), 3: (-14, -13, 44), 4: (8, 9, 23),
                    5: (-14, -13, 44)}
LAST_WRITE_CROWD_DRIFT = (40, 150, 260)


def last_write_event(board, engine, layer):
    """One track of the engine whose hit in the given layer is written in window cycle 47, the
    last cycle in which a router queue writes.

    The track's other hits are in slot 0 of lanes 0 to 4 and arrive in window cycle 0. Slot 7 of
    every lane holds a hit of the given layer in the engine's slice: lanes 0 to 19 arrive in
    cycles 35 to 38 and fill the queue, lane 20 carries the track's hit and is pushed in cycle 39
    as the eighth entry, and lanes 21 to 23 are dropped. Every other slot holds a hit that no
    engine of the board takes."""
    origin = CELLS_PER_BOARD * board + CELLS_PER_ENGINE * engine

    def engine_hit(layer_of_hit, rho, drift):
        return Hit((origin + rho) % CELLS, layer_of_hit, drift)

    unused_wire = (CELLS_PER_BOARD * board + CELLS // 2 + 64) % CELLS
    lanes = [[Hit(unused_wire, (lane + slot) % LAYERS, 100) for slot in range(7)] for lane in range(24)]

    others = [other for other in (2, 1, 3, 4, 5, 0) if other != layer]
    for lane, other in enumerate(others):
        lanes[lane][0] = engine_hit(other, *LAST_WRITE_TRACK[other])

    for lane in range(24):
        if lane == 20:
            lanes[lane].append(engine_hit(layer, *LAST_WRITE_TRACK[layer]))
        else:
            lanes[lane].append(engine_hit(layer, LAST_WRITE_CROWD[layer][lane % 3],
                                          LAST_WRITE_CROWD_DRIFT[lane % 3]))
    return DealtEvent(Event(board, [hit for lane in lanes for hit in lane], []), lanes, False)
