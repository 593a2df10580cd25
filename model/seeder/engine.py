"""Seeding engine: bins, bit arrays, circle steps, line units and the seed store.

Hits are binned in write order. Each middle solution is a circle step whose
inner and outer pairs come from the axial bit arrays; step lanes test them
exactly, and every passing pair queues up, with its one side combination, for
the line units, which look for a coincidence on the stereo bit arrays and test
it exactly. The engine keeps its seeds in queue order, and the merger ranks them.
"""

from dataclasses import dataclass, field, replace

from .params import SLICE_CELLS, SLICE_LOW
from .tables import TABLES

BINNED_LAYERS = (0, 1, 3, 4, 5)
MIDDLE = 2
AXIAL_BIN = 16
COUNT_NAMES = ('bin_overflow', 'middle_overflow', 'pair_overflow', 'queue_overflow',
               'line_overflow', 'store_overflow')
COUNT_WIDTHS = (8, 8, 8, 8, 8, 8)
STEREO_BIN = 16

# pair status codes kept for the loss breakdown
PAIR_UNTESTED = 'untested'
PAIR_FAILED = 'circle'
PAIR_QUEUE_FULL = 'queue'


@dataclass
class Candidate:
    index: int
    queue_cycle: int
    middle: int
    inner: int
    outer: int
    combinations: tuple  # one (signs, R, K)
    rho: tuple
    d: tuple
    started: int = None
    seed: object = None

    # combination 0
    @property
    def signs(self):
        return self.combinations[0][0]

    @property
    def r(self):
        return self.combinations[0][1]

    @property
    def k(self):
        return self.combinations[0][2]


@dataclass
class Seed:
    bucket: int
    cost: int
    ids: tuple  # inner, middle, outer, stereo layers 1, 3, 5 (None when removed)
    word: int
    queue_index: int
    m: int
    w2: int
    e23: int
    r: int
    engine: int
    signs: int = 0
    k: int = 0
    combination: int = 0
    score: int = 0
    origin: object = None  # the seed as the line unit made it, before a stereo hit was removed

    @property
    def made(self):
        return self.origin or self


@dataclass
class EngineResult:
    engine: int
    candidates: list
    seeds: list
    counts: tuple
    cycles: tuple
    stats: dict = field(default_factory=dict)
    pairs: dict = field(default_factory=dict)
    dropped: set = field(default_factory=set)

    def count(self, name):
        return self.counts[COUNT_NAMES.index(name)]


def position(rho, d, side):
    return 64 * rho + 32 + side * d


def seed_word(inner, middle, outer, signs, w2, e23, engine, cost):
    quality = min(31, cost >> 2)
    return ((inner << 40) | (middle << 32) | (outer << 24) | (signs << 21)
            | (((w2 >> 2) & 0xFF) << 13) | (((e23 >> 1) & 0x3F) << 7) | (engine << 5) | quality)


def sides(index):
    return (-1 if index & 4 else 1, -1 if index & 2 else 1, -1 if index & 1 else 1)


class Bins:
    """Bin space of one event: K slots per cell for the five binned layers, and the middle list."""

    def __init__(self, params, writes):
        self.k = params.k
        self.slots = {layer: [[] for _ in range(SLICE_CELLS[layer])] for layer in BINNED_LAYERS}
        self.middle = []
        self.bin_overflow = 0
        self.middle_overflow = 0
        self.dropped = set()

        for layer in range(6):
            for hit_id, rho, drift in writes[layer]:
                d = TABLES[layer][drift]
                if layer == MIDDLE:
                    if len(self.middle) < params.middle_max:
                        self.middle.append((hit_id, rho, d))
                    else:
                        self.middle_overflow += 1
                        self.dropped.add(hit_id)
                    continue
                cell = self.slots[layer][rho - SLICE_LOW[layer]]
                if len(cell) < self.k:
                    cell.append((hit_id, d))
                else:
                    self.bin_overflow += 1
                    self.dropped.add(hit_id)

    def cell(self, layer, rho):
        index = rho - SLICE_LOW[layer]
        if 0 <= index < SLICE_CELLS[layer]:
            return self.slots[layer][index]
        return ()


def predictions(params, candidate, combination=0):
    """Q1, Q2, Q3 of one of the candidate's combinations."""
    signs, r, k = candidate.combinations[combination]
    (rho1, rho2, rho3), (d1, d2, d3) = candidate.rho, candidate.d
    p2 = position(rho2, d2, sides(signs)[1])
    return [p2 + ((g * k + h * r) >> 8) for g, h in zip(params.g, params.h)]


def make_seed(params, candidate, engine, best):
    """The seed of a candidate's best match (score, m, combination, three stereo IDs, w2, E23)."""
    if best is None:
        return None
    score, m, combination, hit_id1, hit_id2, hit_id3, w2, e23 = best
    signs, r, k = candidate.combinations[combination]
    cost = ((params.c_r * abs(r)) >> 2) + (score >> 4)
    word = seed_word(candidate.inner, candidate.middle, candidate.outer, signs, w2, e23, engine, cost)
    return Seed(bucket=min(15, cost >> 3), cost=cost,
                ids=(candidate.inner, candidate.middle, candidate.outer, hit_id1, hit_id2, hit_id3),
                word=word, queue_index=candidate.index, m=m, w2=w2, e23=e23, r=r, engine=engine,
                signs=signs, k=k, combination=combination, score=score)


def bit_arrays(bins):
    """Stereo solutions by bin of 16 u, per layer: the solution of slot 0 in the bin, else
    that of slot 1, as (x, hit_id). A bin lies inside one cell and on one side of its wire."""
    arrays = {}
    for layer in (1, 3, 5):
        array = {}
        for rho in range(SLICE_LOW[layer], SLICE_LOW[layer] + SLICE_CELLS[layer]):
            for hit_id, d in bins.cell(layer, rho):
                for side in (1, -1):
                    x = position(rho, d, side)
                    array.setdefault(x // STEREO_BIN, (x, hit_id))
        arrays[layer] = array
    return arrays


def nearest(array, index, offsets):
    """The first offset in the list whose bin is set, or None."""
    return next((offset for offset in offsets if index + offset in array), None)


def coincidence(params, arrays, q1, q2, q3):
    """The coincidence of a candidate on the stereo bit arrays as (j, dj1, dj3) and the
    (x, hit_id) of layers 1, 3 and 5, or None: the smallest (|dj3|, |dj1|), then the lowest j."""
    if study_line_rule(params):
        return study_coincidence(params, arrays, q1, q2, q3)
    span = params.w2 // STEREO_BIN
    b1, b2, b3 = (q // STEREO_BIN for q in (q1, q2, q3))
    found = None
    for j in range(-span, span + 1):
        if b2 + j not in arrays[3]:
            continue
        dj3 = nearest(arrays[5], b3 - j, (0, -1, 1))
        dj1 = nearest(arrays[1], b1 - j, (0, -1, 1, -2, 2))
        if dj3 is None or dj1 is None:
            continue
        key = (abs(dj3), abs(dj1))
        if found is None or key < found[0]:
            found = (key, j, dj1, dj3, arrays[1][b1 - j + dj1], arrays[3][b2 + j], arrays[5][b3 - j + dj3])
    return None if found is None else found[1:]


def line_test(params, arrays, candidate, engine):
    """The candidate's seed, or None.

    Relative bins j are counted along w: layer 3 at Q2 + w, layers 1 and 5 at Q1 - w and
    Q3 - w. A coincidence at j needs layer 3 at j, layer 5 within one bin and layer 1
    within two. The coincidence with the smallest (|dj3|, |dj1|), then the lowest j, gives
    the stereo hits, which must pass T_L, T12 and T23 on their exact positions."""
    q1, q2, q3 = predictions(params, candidate)
    found = coincidence(params, arrays, q1, q2, q3)
    if found is None:
        return None
    (x1, hit_id1), (x2, hit_id2), (x3, hit_id3) = found[3:]
    e12 = x1 + x2 - (q1 + q2)
    e23 = x2 + x3 - (q2 + q3)
    m = 21 * e12 + 41 * e23
    if abs(m) > params.t_l or abs(e12) > params.t12 or abs(e23) > params.t23:
        return None
    score = abs(m) + 32 * abs(e23)
    return make_seed(params, candidate, engine, (score, m, 0, hit_id1, hit_id2, hit_id3, x2 - q2, e23))


# Study options: coarser bit arrays and wider offset ranges
#
# These are not the rules of the engine. At 32 u a bin is one side of a cell (minus side 0 to
# 31 u from the cell edge, plus side 32 to 63), so it still holds at most one solution per slot.

def study_line_rule(params):
    return (params.stereo_bin, params.line_dj3, params.line_dj1) != (STEREO_BIN, 1, 2)


def study_width(width):
    """A bin must lie on one side of a wire, which only 16 u and 32 u bins do."""
    if width not in (16, 32):
        raise ValueError('bin width %d u is not 16 or 32' % width)
    return width


def offset_order(reach):
    """Bin offsets 0, -1, 1, -2, 2 and so on up to reach."""
    return (0,) + tuple(sign * size for size in range(1, reach + 1) for sign in (-1, 1))


def study_bit_arrays(bins, width):
    """Stereo solutions by bin of width u, slot 0 first, as in bit_arrays."""
    arrays = {}
    for layer in (1, 3, 5):
        array = {}
        for rho in range(SLICE_LOW[layer], SLICE_LOW[layer] + SLICE_CELLS[layer]):
            for hit_id, d in bins.cell(layer, rho):
                for x in (position(rho, d, 1), position(rho, d, -1)):
                    if x // width not in array:
                        array[x // width] = (x, hit_id)
        arrays[layer] = array
    return arrays


def study_coincidence(params, arrays, q1, q2, q3):
    """coincidence() on bins of params.stereo_bin u, with j up to W2 over the bin width and dj3
    and dj1 up to line_dj3 and line_dj1 bins."""
    width = study_width(params.stereo_bin)
    reach = params.w2 // width
    order3, order1 = offset_order(params.line_dj3), offset_order(params.line_dj1)
    b1, b2, b3 = q1 // width, q2 // width, q3 // width
    best = None
    for j in range(-reach, reach + 1):
        if b2 + j not in arrays[3]:
            continue
        dj3 = nearest(arrays[5], b3 - j, order3)
        dj1 = nearest(arrays[1], b1 - j, order1)
        if dj3 is None or dj1 is None:
            continue
        rank = (abs(dj3), abs(dj1))
        if best is None or rank < best[0]:
            best = (rank, j, dj1, dj3, arrays[1][b1 - j + dj1], arrays[3][b2 + j], arrays[5][b3 - j + dj3])
    return None if best is None else best[1:]


def study_axial_arrays(bins, width):
    """Axial solutions by bin of width u, as lists of (x, hit_id, side) in slot order."""
    arrays = {}
    for layer in (0, 4):
        array = {}
        for rho in range(SLICE_LOW[layer], SLICE_LOW[layer] + SLICE_CELLS[layer]):
            for hit_id, d in bins.cell(layer, rho):
                for side in (1, -1)[:1 + (d > 0)]:
                    x = position(rho, d, side)
                    array.setdefault(x // width, []).append((x, hit_id, side))
        arrays[layer] = array
    return arrays


def study_circle_steps(params, bins):
    """circle_steps() on axial bins of params.axial_bin u. The x of a bin lies in width*i to
    width*i + width - 1, so x1 + x3 of bins i and o spans width*(i + o) to width*(i + o) +
    2*width - 2, and the band of i + o follows as for 16 u bins."""
    width = study_width(params.axial_bin)
    per_cell = 64 // width
    spread = 2 * (width - 1)
    arrays = study_axial_arrays(bins, width)
    steps = []
    for middle_id, rho_m, d2 in bins.middle:
        for s2 in (1, -1):
            x2 = position(rho_m, d2, s2)
            lowest = (rho_m - params.w) * per_cell
            highest = (rho_m + params.w + 1) * per_cell - 1
            low_sum = -((params.t_r + spread - 2 * x2) // width)
            high_sum = (2 * x2 + params.t_r) // width
            pairs = []
            if d2 > 0 or s2 == 1:
                for i in range(lowest, highest + 1):
                    for inner in arrays[0].get(i, ()):
                        for o in range(max(low_sum - i, lowest), min(high_sum - i, highest) + 1):
                            pairs += [(inner, outer) for outer in arrays[4].get(o, ())]
            steps.append((middle_id, rho_m, d2, s2, x2, pairs))
    return steps


def axial_arrays(bins):
    """Axial solutions by bin of 16 u for layers 0 and 4, as lists of (x, hit_id, side) in
    slot order. A bin lies inside one cell and on one side of its wire, so it holds at most
    one solution per slot (a hit with d = 0 gives only its plus solution)."""
    arrays = {}
    for layer in (0, 4):
        array = {}
        for rho in range(SLICE_LOW[layer], SLICE_LOW[layer] + SLICE_CELLS[layer]):
            for hit_id, d in bins.cell(layer, rho):
                for side in ((1,) if d == 0 else (1, -1)):
                    x = position(rho, d, side)
                    array.setdefault(x // AXIAL_BIN, []).append((x, hit_id, side))
        arrays[layer] = array
    return arrays


def circle_steps(params, bins, arrays):
    """The circle steps in order, two per middle hit (plus side first), each as
    (middle_id, rho, d, side, x2, pairs). A pair is an inner and an outer solution in bins
    within W cells of the middle cell whose bin sums can give |R| <= T_R, in increasing
    inner bin, inner slot, outer bin and outer slot."""
    if params.axial_bin != AXIAL_BIN:
        return study_circle_steps(params, bins)
    w = params.w
    steps = []
    for middle_id, rho_m, d2 in bins.middle:
        for s2 in (1, -1):
            x2 = position(rho_m, d2, s2)
            first, last = (rho_m - w) * 4, (rho_m + w) * 4 + 3
            low = -((params.t_r + 30 - 2 * x2) // AXIAL_BIN)
            high = (2 * x2 + params.t_r) // AXIAL_BIN
            pairs = []
            if s2 > 0 or d2 > 0:
                for i in range(first, last + 1):
                    for inner in arrays[0].get(i, ()):
                        for o in range(max(low - i, first), min(high - i, last) + 1):
                            for outer in arrays[4].get(o, ()):
                                pairs.append((inner, outer))
            steps.append((middle_id, rho_m, d2, s2, x2, pairs))
    return steps


def schedule_steps(params, steps):
    """Test cycle and lane of every pair, as (t, lane, step index, pair index) in test order,
    and the number of steps not finished by cycle C_P.

    The steps are examined in order, at most one per cycle and step k not before cycle k.
    A step without pairs is passed over in the cycle it is examined. A step with pairs
    waits until a lane is free and then goes whole to the lowest-numbered free lane, which
    tests one pair per cycle. Examination stops at cycle C_P."""
    free = [0] * params.p
    cycle = 0
    tests = []
    unfinished = 0
    for k, step in enumerate(steps):
        cycle = max(cycle, k)
        if step[5]:
            cycle = max(cycle, min(free))
        if cycle >= params.c_p:
            unfinished += len(steps) - k
            tests += [(params.c_p, None, later, index) for later in range(k, len(steps))
                      for index in range(len(steps[later][5]))]
            break
        if step[5]:
            lane = min(j for j in range(params.p) if free[j] <= cycle)
            tests += [(cycle + index, lane, k, index) for index in range(len(step[5]))]
            free[lane] = cycle + len(step[5])
            unfinished += free[lane] > params.c_p
        cycle += 1
    tests.sort(key=lambda test: (test[0], -1 if test[1] is None else test[1], test[2], test[3]))
    return tests, unfinished, max(free)


def circle_pairs(params, bins, arrays, variant_b):
    """Test the pairs of the circle steps; returns the candidates in queue order, the pair
    statuses, the steps not finished, the untested pairs, the pair cycles and the number
    of pairs."""
    steps = circle_steps(params, bins, arrays)
    tests, unfinished, pair_cycles = schedule_steps(params, steps)
    arrivals, pairs = [], {}
    for t, lane, k, index in tests:
        middle_id, rho_m, d2, s2, x2, step_pairs = steps[k]
        (x1, inner_id, s1), (x3, outer_id, s3) = step_pairs[index]
        statuses = pairs.setdefault((middle_id, inner_id, outer_id), [])
        if t >= params.c_p:
            statuses.append(PAIR_UNTESTED)
            continue
        r = x1 + x3 - 2 * x2
        k_value = x3 - x1
        if abs(r) > params.t_r or abs(k_value + 3 * r if variant_b else k_value) > params.t_k:
            statuses.append(PAIR_FAILED)
            continue
        signs = 4 * (s1 < 0) + 2 * (s2 < 0) + (s3 < 0)
        rho1, rho3 = (x1 - 1) // 64, (x3 - 1) // 64
        arrivals.append(Candidate(
            index=None, queue_cycle=t + params.circle_delay, middle=middle_id,
            inner=inner_id, outer=outer_id, combinations=((signs, r, k_value),),
            rho=(rho1, rho_m, rho3), d=(abs(x1 - 64 * rho1 - 32), d2, abs(x3 - 64 * rho3 - 32))))
        statuses.append(arrivals[-1])
    untested = sum(t >= params.c_p for t, _, _, _ in tests)
    return arrivals, pairs, unfinished, untested, pair_cycles, len(tests)


def schedule_line_units(params, queue):
    """Start candidates on the line units, one cycle each; returns the number started and
    the cycle after the last start."""
    free_at = [0] * params.l
    following = 0
    started = 0
    span = 0
    for t in range(params.t_test):
        for unit in range(params.l):
            if free_at[unit] > t or following == len(queue) or queue[following].queue_cycle > t - 1:
                continue
            queue[following].started = t
            following += 1
            free_at[unit] = t + 1
            span = t + 1
            started += 1
    return started, span


def accept(seed, used):
    """The merger rule: the seed as accepted (a used stereo hit removed), or None.
    Marks the accepted seed's hits in used."""
    if not used.isdisjoint(seed.ids[:3]):
        return None
    clashes = [index for index in range(3, 6) if seed.ids[index] is not None and seed.ids[index] in used]
    if len(clashes) > 1:
        return None
    if clashes:
        ids = list(seed.ids)
        ids[clashes[0]] = None
        seed = replace(seed, ids=tuple(ids), origin=seed.made)
    used.update(hit_id for hit_id in seed.ids if hit_id is not None)
    return seed


def run_engine(variant, params, engine, writes):
    """Run one engine on one event's writes (writes[layer] = [(hit_id, rho, drift_time)])."""
    bins = Bins(params, writes)
    arrays = axial_arrays(bins)
    arrivals, pairs, unfinished, untested, pair_cycles, n_pairs = circle_pairs(params, bins, arrays,
                                                                              variant == 'B')
    queue = arrivals[:params.queue_max]
    for index, candidate in enumerate(queue):
        candidate.index = index
    for candidate in arrivals[params.queue_max:]:
        statuses = pairs[(candidate.middle, candidate.inner, candidate.outer)]
        statuses[statuses.index(candidate)] = PAIR_QUEUE_FULL

    started, line_span = schedule_line_units(params, queue)
    stereo = bit_arrays(bins) if params.stereo_bin == STEREO_BIN else study_bit_arrays(bins, params.stereo_bin)
    seeds = []
    for candidate in queue:
        if candidate.started is None:
            continue
        candidate.seed = line_test(params, stereo, candidate, engine)
        if candidate.seed is not None:
            seeds.append(candidate.seed)
    stored = seeds[:params.store_max]

    raw_counts = (bins.bin_overflow, bins.middle_overflow, unfinished,
                  len(arrivals) - len(queue), len(queue) - started, len(seeds) - len(stored))
    counts = tuple(min(count, (1 << width) - 1) for count, width in zip(raw_counts, COUNT_WIDTHS))
    stats = {
        'counts': raw_counts,
        'middle': len(bins.middle),
        'pairs': n_pairs,
        'pairs_tested': n_pairs - untested,
        'pair_cycles': pair_cycles,
        'candidates': len(arrivals),
        'line_work': len(queue),
        'line_cycles': line_span,
        'seeds': len(seeds),
    }
    return EngineResult(engine=engine, candidates=queue, seeds=stored, counts=counts,
                        cycles=(min(pair_cycles, params.c_p), line_span), stats=stats,
                        pairs=pairs, dropped=bins.dropped)
