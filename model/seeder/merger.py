"""Seed merger over the four engines."""

from collections import Counter
from dataclasses import dataclass, field

from .engine import accept
from .params import SEEDS_MAX

# acceptance rules of the merge studies (merge_accept)
SPECIFIED, SHARED_STEREO, SHARED_PAIR, DISTINCT, SHARED_TWICE = range(5)
STUDY_FIELDS = ('rank_r', 'rank_e12', 'rank_e23', 'merge_order', 'merge_accept', 'merge_engine_pass')


@dataclass
class MergeResult:
    seeds: list
    left_out: int
    rejected: list = field(default_factory=list)
    cut: list = field(default_factory=list)


def merge(engine_results, merge_max, params=None, ahead=None):
    """Merge the engines' stored seeds by bucket, engine and queue index."""
    if ahead is not None or (params is not None and any(getattr(params, name) for name in STUDY_FIELDS)):
        return merge_study(engine_results, merge_max, params, ahead)

    ordered = []
    for result in sorted(engine_results, key=lambda result: result.engine):
        ordered += [(seed.bucket, result.engine, order, seed) for order, seed in enumerate(result.seeds)]
    ordered.sort(key=lambda entry: entry[:3])
    ordered = [entry[3] for entry in ordered]

    used = set()
    seeds, rejected = [], []
    examined = 0
    for seed in ordered[:merge_max]:
        if len(seeds) == SEEDS_MAX:
            break
        examined += 1
        taken = accept(seed, used)
        if taken is None:
            rejected.append(seed)
        else:
            seeds.append(taken)
    cut = ordered[examined:]
    return MergeResult(seeds, len(cut), rejected, cut)


# Merge studies

def rank_cost(params, seed):
    """The study cost (rank_r*|R| + rank_e12*|E12| + rank_e23*|E23|) >> 2, or the seed's own
    cost when no weight is set. E12 is recovered from M and E23."""
    if params is None or not (params.rank_r or params.rank_e12 or params.rank_e23):
        return seed.cost
    e12 = (seed.m - 41 * seed.e23) // 21
    return (params.rank_r * abs(seed.r) + params.rank_e12 * abs(e12) + params.rank_e23 * abs(seed.e23)) >> 2


def rank_key(params, seed):
    """The 4-bit bucket of the cost, or with merge_order 1 the cost itself saturated to 8 bits."""
    cost = rank_cost(params, seed)
    if params is not None and params.merge_order:
        return min(255, cost)
    return min(15, cost >> 3)


def study_accept(rule, seed, used, triplets, uses):
    """The seed as accepted under a study rule, or None. Only the specified rule removes a used
    stereo hit; the others let stereo hits be shared and keep the seed whole. SHARED_TWICE is
    SHARED_PAIR with every axial hit in at most two accepted seeds."""
    if rule == SPECIFIED:
        taken = accept(seed, used)
    else:
        axial = seed.ids[:3]
        if rule == SHARED_STEREO:
            refused = not used.isdisjoint(axial)
        elif rule == SHARED_PAIR:
            refused = all(hit_id in used for hit_id in axial)
        elif rule == DISTINCT:
            refused = axial in triplets
        elif rule == SHARED_TWICE:
            refused = all(hit_id in used for hit_id in axial) or any(uses[hit_id] == 2 for hit_id in axial)
        else:
            raise ValueError('unknown merge_accept %d' % rule)
        taken = None if refused else seed
        if taken is not None:
            used.update(hit_id for hit_id in seed.ids if hit_id is not None)
    if taken is not None:
        triplets.add(seed.ids[:3])
        uses.update(seed.ids[:3])
    return taken


def merge_study(engine_results, merge_max, params, ahead=None):
    """The merger with a study order or acceptance rule.

    Seeds go in increasing rank key, then engine and queue index, with the seeds for which
    ahead(seed) holds first (the real-first bound). With merge_engine_pass each engine's
    seeds first pass the acceptance rule among themselves in that order, and only the
    survivors reach the board merge and its examination limit."""
    rule = params.merge_accept if params is not None else SPECIFIED
    ordered = []
    for result in sorted(engine_results, key=lambda result: result.engine):
        ordered += [((ahead is not None and not ahead(seed)), rank_key(params, seed), result.engine, order, seed)
                    for order, seed in enumerate(result.seeds)]
    ordered.sort(key=lambda entry: entry[:4])
    ordered = [entry[4] for entry in ordered]

    rejected = []
    if params is not None and params.merge_engine_pass:
        survivors = []
        for engine in sorted({seed.engine for seed in ordered}):
            used, triplets, uses = set(), set(), Counter()
            for seed in (seed for seed in ordered if seed.engine == engine):
                if study_accept(rule, seed, used, triplets, uses) is None:
                    rejected.append(seed)
                else:
                    survivors.append(seed)
        kept = {id(seed) for seed in survivors}
        ordered = [seed for seed in ordered if id(seed) in kept]

    used, triplets, uses = set(), set(), Counter()
    seeds = []
    examined = 0
    for seed in ordered:
        if examined == merge_max or len(seeds) >= SEEDS_MAX:
            break
        examined += 1
        taken = study_accept(rule, seed, used, triplets, uses)
        if taken is None:
            rejected.append(seed)
        else:
            seeds.append(taken)
    cut = ordered[examined:]
    return MergeResult(seeds, len(cut), rejected, cut)
