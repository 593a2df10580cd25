"""Seed merger over the four engines."""

from dataclasses import dataclass, field

from .engine import accept
from .params import SEEDS_MAX


@dataclass
class MergeResult:
    seeds: list
    left_out: int
    rejected: list = field(default_factory=list)
    cut: list = field(default_factory=list)


def merge(engine_results, merge_max):
    """Merge the engines' stored seeds by bucket, engine and queue index."""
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
