"""Efficiency, fake rate, loss breakdown and engine load from generated events."""

import argparse
import dataclasses
import json
import math
import random
import statistics
import sys
from collections import Counter
from multiprocessing import Pool

from .board import process_event
from .engine import Candidate, COUNT_NAMES, PAIR_FAILED, PAIR_QUEUE_FULL, PAIR_UNTESTED, position
from .events import deal_hits, generate_event, hit_ids, hit_word
from .merger import STUDY_FIELDS, merge, rank_cost
from .params import AXIAL_LAYERS, BOARDS, CELLS, CELLS_PER_ENGINE, HITS_MAX, params_for
from .receiver import good_frame
from .tables import TABLES

TARGETS = {'A': 0.98, 'B': 0.95}
AXIAL_NAMES = ('inner', 'middle', 'outer')
CHUNK = 250
SAMPLE_KEYS = ('true_r', 'true_m', 'lost_r', 'lost_m', 'winner_r', 'winner_m', 'found_flags')
LOAD_KEYS = ('pairs', 'pairs_tested', 'pair_cycles', 'candidates', 'line_work', 'line_cycles', 'seeds',
             'examined')
CAUSES = ('hit inefficiency', 'truncation', 'router drop', 'bin overflow', 'middle overflow',
          'outside windows', 'pair overflow', 'circle test', 'queue overflow', 'line overflow',
          'line test', 'store overflow', 'merge overflow', 'lost in merging')


def true_signs(track):
    inner, middle, outer = (track.hit(layer).side < 0 for layer in AXIAL_LAYERS)
    return 4 * inner + 2 * middle + outer


def pick_status(track, statuses):
    """Of the coincidence engine's pair statuses, the candidate with the track's own sides,
    else the furthest along."""
    candidates = [status for status in statuses if isinstance(status, Candidate)]
    for candidate in candidates:
        if candidate.signs == true_signs(track):
            return candidate
    for status in (PAIR_QUEUE_FULL, PAIR_UNTESTED, PAIR_FAILED):
        if status in statuses:
            return status
    return candidates[0] if candidates else None


def loss_cause(track, ids, out):
    """Why a track that has no output seed was lost, the first cause along the chain."""
    axial = [track.hit(layer) for layer in AXIAL_LAYERS]
    if any(hit is None for hit in axial):
        return 'hit inefficiency'
    if any(id(hit) not in ids for hit in axial):
        return 'truncation'
    inner, middle, outer = (ids[id(hit)] for hit in axial)
    engine = next((e for e in out.engines if middle in {w[0] for w in out.route.writes[e.engine][2]}), None)
    if engine is None or any(hit_id in {d[2] for d in out.route.dropped if d[0] == engine.engine}
                             for hit_id in (inner, middle, outer)):
        return 'router drop'
    if middle in engine.dropped:
        return 'middle overflow'
    if inner in engine.dropped or outer in engine.dropped:
        return 'bin overflow'

    status = engine.pairs.get((middle, inner, outer))
    if isinstance(status, list):
        status = pick_status(track, status)
    if status is None:
        return 'outside windows'
    if status == PAIR_UNTESTED:
        return 'pair overflow'
    if status == PAIR_FAILED:
        return 'circle test'
    if status == PAIR_QUEUE_FULL:
        return 'queue overflow'
    candidate = status
    if candidate.started is None:
        return 'line overflow'
    seed = candidate.seed
    if seed is None:
        stereo = [track.hit(layer) for layer in (1, 3, 5)]
        if any(hit is None for hit in stereo):
            return 'hit inefficiency'
        if any(id(hit) not in ids for hit in stereo):
            return 'truncation'
        return 'line test'
    if not any(seed is stored for stored in engine.seeds):
        return 'store overflow'
    if any(seed is cut.made for cut in out.merged.cut):
        return 'merge overflow'
    return 'lost in merging'


def loosely_found(track, ids, seeds):
    """At least two axial and two stereo hits of the track in one output seed."""
    own = [ids.get(id(hit)) for hit in track.hits]
    axial = {hit_id for hit, hit_id in zip(track.hits, own) if hit.layer in AXIAL_LAYERS} - {None}
    stereo = {hit_id for hit, hit_id in zip(track.hits, own) if hit.layer not in AXIAL_LAYERS} - {None}
    for seed in seeds:
        if len(axial & set(seed.ids[:3])) >= 2 and len(stereo & set(seed.ids[3:])) >= 2:
            return True
    return False


def true_residuals(track, params):
    """R and M of a track with all six hits, taking the sides it really passed."""
    origin = track.middle_cell - track.middle_cell % CELLS_PER_ENGINE
    x = []
    for layer in range(6):
        hit = track.hit(layer)
        rho = ((hit.wire - origin + 512) % CELLS) - 512
        x.append(position(rho, TABLES[layer][hit.drift], hit.side))
    r = x[0] + x[4] - 2 * x[2]
    k = x[4] - x[0]
    q = [x[2] + ((g * k + h * r) >> 8) for g, h in zip(params.g, params.h)]
    e12 = x[1] + x[3] - (q[0] + q[1])
    e23 = x[3] + x[5] - (q[1] + q[2])
    return r, 21 * e12 + 41 * e23


def line_loss_kind(track, params):
    """Why the line test failed a track with all six hits: its own stereo hits outside the exact
    bounds, their bins outside the searched offsets, or inside both, so that another coincidence
    or a hidden solution was taken."""
    origin = track.middle_cell - track.middle_cell % CELLS_PER_ENGINE
    x = []
    for layer in range(6):
        hit = track.hit(layer)
        rho = ((hit.wire - origin + 512) % CELLS) - 512
        x.append(position(rho, TABLES[layer][hit.drift], hit.side))
    r, k = x[0] + x[4] - 2 * x[2], x[4] - x[0]
    q1, q2, q3 = (x[2] + ((g * k + h * r) >> 8) for g, h in zip(params.g, params.h))
    e12 = x[1] + x[3] - (q1 + q2)
    e23 = x[3] + x[5] - (q2 + q3)
    if abs(21 * e12 + 41 * e23) > params.t_l or abs(e12) > params.t12 or abs(e23) > params.t23:
        return 'exact bounds'
    width = params.stereo_bin
    dj1 = x[1] // width + x[3] // width - q1 // width - q2 // width
    dj3 = x[5] // width + x[3] // width - q3 // width - q2 // width
    if abs(dj1) > params.line_dj1 or abs(dj3) > params.line_dj3:
        return 'offsets'
    return 'choice'


def ranking_pair(track, ids, out):
    """(lost seed, accepted seed that took one of its hits) of a track lost in merging."""
    key = tuple(ids[id(track.hit(layer))] for layer in AXIAL_LAYERS)
    for seed in out.merged.rejected:
        if seed.ids[:3] == key:
            hits = set(seed.ids)
            winner = next((a for a in out.merged.seeds if hits & (set(a.ids) - {None})), None)
            return (seed, winner) if winner else None
    return None


def winner_anatomy(track, ids, lost, winner, owner, sharing, params):
    """Tallies comparing a lost track's seed with the accepted seed that took one of its hits."""
    tally = Counter()
    shared = [AXIAL_NAMES[i] for i in range(3) if lost.ids[i] == winner.ids[i]]
    tally['winner_layers_' + ('+'.join(shared) or 'none')] += 1
    winner_stereo = set(winner.ids[3:]) - {None}
    tally['winner_stereo_%d' % sum(hit_id in winner_stereo for hit_id in lost.ids[3:])] += 1
    kinds = ''.join('t' if owner[hit_id] is track else 'n' if owner[hit_id] is None else 'o'
                    for hit_id in winner.ids[:3])
    tally['winner_from_' + kinds] += 1
    own_stereo = tuple(ids.get(id(track.hit(layer))) if track.hit(layer) else None for layer in (1, 3, 5))
    tally['winner_lost_own_stereo'] += lost.made.ids[3:] == own_stereo

    def e12(seed):
        return (seed.m - 41 * seed.e23) // 21
    for name, value in (('r', lambda s: abs(s.r)), ('m', lambda s: abs(s.m)), ('e12', lambda s: abs(e12(s))),
                        ('e23', lambda s: abs(s.e23)), ('cost', lambda s: rank_cost(params, s))):
        tally['winner_smaller_' + name] += value(winner) < value(lost)
    use = [min(sharing[hit_id] for hit_id in seed.ids[:3]) for seed in (winner, lost)]
    tally['winner_hits_less_shared'] += use[0] < use[1]
    tally['winner_hits_more_shared'] += use[0] > use[1]
    return tally


def run_chunk(job):
    variant, seed, chunk, n_events, overrides, noise_scale = job
    params = dataclasses.replace(params_for(variant), **overrides)
    rng = random.Random(seed * 1000003 + chunk)
    tally = Counter()
    causes = Counter()
    load = {key: [] for key in LOAD_KEYS}
    samples = {key: [] for key in SAMPLE_KEYS}

    for _ in range(n_events):
        board = rng.randrange(BOARDS)
        event = generate_event(rng, board, variant, params, noise_scale=noise_scale)
        lanes, truncated = deal_hits(event, rng)
        ids = hit_ids(lanes)
        frames = [good_frame([hit_word(hit) for hit in lane], truncated) for lane in lanes]
        out = process_event(board, variant, frames, 0, params=params)

        # real-first bound and the specified merger on the same engine results
        owner = {hit_id: hit.track for hit_id, hit in
                 ((ids[id(hit)], hit) for hit in event.hits if id(hit) in ids)}

        def real(seed):
            tracks = {owner[hit_id] for hit_id in seed.ids[:3]}
            return len(tracks) == 1 and None not in tracks
        bound = {seed.ids[:3] for seed in merge(out.engines, params.merge_max, ahead=real).seeds}
        study = any(getattr(params, name) for name in STUDY_FIELDS)
        reference = {seed.ids[:3] for seed in merge(out.engines, params.merge_max).seeds} if study else None
        sharing = Counter(hit_id for engine in out.engines for seed in engine.seeds for hit_id in set(seed.ids[:3]))

        tally['events'] += 1
        tally['hits'] += len(event.hits)
        tally['hits_lost'] += max(0, len(event.hits) - HITS_MAX)
        tally['truncated_events'] += truncated
        for engine in out.engines:
            for key in LOAD_KEYS[:-1]:
                load[key].append(engine.stats[key])
        load['examined'].append(len(out.merged.seeds) + len(out.merged.rejected))

        # seeds by axial hit IDs
        seeds = {seed.ids[:3]: seed for seed in out.merged.seeds}
        tally['seeds'] += len(seeds)
        for axial in seeds:
            tracks = {owner[hit_id] for hit_id in axial}
            if len(tracks) != 1 or None in tracks:
                tally['fakes'] += 1

        for track in event.tracks:
            if not track.owned_by(board):
                continue
            tally['tracks'] += 1
            if len(track.hits) == 6:
                r, m = true_residuals(track, params)
                samples['true_r'].append(r)
                samples['true_m'].append(m)
            axial = [track.hit(layer) for layer in AXIAL_LAYERS]
            key = tuple(ids.get(id(hit)) for hit in axial) if None not in axial else None
            seed = seeds.get(key)
            samples['found_flags'].append('1' if seed is not None else '0')
            tally['found_bound'] += key in bound
            if study:
                tally['paired_gained'] += seed is not None and key not in reference
                tally['paired_lost'] += seed is None and key in reference
            if loosely_found(track, ids, out.merged.seeds):
                tally['found_loose'] += 1
            if seed is not None:
                tally['found'] += 1
                tally['found_stereo_removed'] += None in seed.ids
                stereo = tuple(ids.get(id(track.hit(layer))) if track.hit(layer) else None
                               for layer in (1, 3, 5))
                if seed.ids[3:] != stereo:
                    tally['found_wrong_stereo'] += 1
                if (seed.word >> 21) & 7 != true_signs(track):
                    tally['found_wrong_sides'] += 1
            else:
                cause = loss_cause(track, ids, out)
                causes[cause] += 1
                if cause == 'line test' and len(track.hits) == 6:
                    tally['line_test_' + line_loss_kind(track, params)] += 1
                pair = ranking_pair(track, ids, out) if cause == 'lost in merging' else None
                if pair:
                    samples['lost_r'].append(abs(pair[0].r))
                    samples['lost_m'].append(abs(pair[0].m))
                    samples['winner_r'].append(abs(pair[1].r))
                    samples['winner_m'].append(abs(pair[1].m))
                    lost, winner = pair
                    winner_tracks = {owner[hit_id] for hit_id in winner.ids[:3]}
                    shared = len(set(winner.ids[:3]) & set(lost.ids[:3]))
                    tally['winner_fake' if len(winner_tracks) != 1 or None in winner_tracks
                          else 'winner_track'] += 1
                    tally['winner_axial_%d' % shared] += 1
                    tally['winner_lower_bucket'] += winner.bucket < lost.bucket
                    tally.update(winner_anatomy(track, ids, lost, winner, owner, sharing, params))

        # candidates whose axial hits are not all from one signal track
        for engine in out.engines:
            for candidate in engine.candidates:
                tracks = {owner[hit_id] for hit_id in (candidate.inner, candidate.middle, candidate.outer)}
                kind = 'fake' if len(tracks) != 1 or None in tracks else 'real'
                tally['candidates_' + kind] += 1
                if candidate.started is not None:
                    tally['tested_' + kind] += 1
                    tally['seeded_' + kind] += candidate.seed is not None

        for engine in out.engines:
            for name, count in zip(COUNT_NAMES, engine.stats['counts']):
                tally['count_' + name] += count
                tally['events_' + name] += count > 0
        tally['count_router_drop'] += out.route.counts[0]
        tally['events_left_out'] += out.merged.left_out > 0
        tally['events_any_line_overflow'] += any(e.count('line_overflow') for e in out.engines)

    return tally, causes, load, samples


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(fraction * len(ordered)) - 1)]


def run(variant, n_events, jobs, seed, overrides, noise_scale=1.0):
    chunks = [(variant, seed, chunk, min(CHUNK, n_events - CHUNK * chunk), overrides, noise_scale)
              for chunk in range(-(-n_events // CHUNK))]
    tally, causes = Counter(), Counter()
    load = {key: [] for key in LOAD_KEYS}
    samples = {key: [] for key in SAMPLE_KEYS}
    with Pool(jobs) as pool:
        for part_tally, part_causes, part_load, part_samples in pool.map(run_chunk, chunks):
            tally.update(part_tally)
            causes.update(part_causes)
            for key in LOAD_KEYS:
                load[key] += part_load[key]
            for key in SAMPLE_KEYS:
                samples[key] += part_samples[key]

    efficiency = tally['found'] / tally['tracks']
    params = dataclasses.replace(params_for(variant), **overrides)
    result = {
        'variant': variant,
        'events': tally['events'],
        'seed': seed,
        'overrides': overrides,
        'noise_scale': noise_scale,
        'params': dataclasses.asdict(dataclasses.replace(params_for(variant), **overrides)),
        'tracks': tally['tracks'],
        'found': tally['found'],
        'efficiency': efficiency,
        'efficiency_error': math.sqrt(efficiency * (1 - efficiency) / tally['tracks']),
        'found_flags': ''.join(samples['found_flags']),
        'efficiency_bound': tally['found_bound'] / tally['tracks'],
        'paired': ({'gained': tally['paired_gained'], 'lost': tally['paired_lost'],
                    'difference': (tally['paired_gained'] - tally['paired_lost']) / tally['tracks'],
                    'error': math.sqrt(tally['paired_gained'] + tally['paired_lost']) / tally['tracks']}
                   if any(overrides.get(name) for name in STUDY_FIELDS) else None),
        'found_loose': tally['found_loose'],
        'efficiency_loose': tally['found_loose'] / tally['tracks'],
        'found_stereo_removed': tally['found_stereo_removed'],
        'target': TARGETS[variant],
        'seeds': tally['seeds'],
        'fake_rate': tally['fakes'] / max(1, tally['seeds']),
        'found_wrong_stereo': tally['found_wrong_stereo'],
        'found_wrong_sides': tally['found_wrong_sides'],
        'hits_mean': tally['hits'] / tally['events'],
        'truncated_events': tally['truncated_events'] / tally['events'],
        'hits_lost_per_event': tally['hits_lost'] / tally['events'],
        'hits_lost_fraction': tally['hits_lost'] / tally['hits'],
        'losses': {cause: causes[cause] for cause in CAUSES},
        'overflow_counts': {key[6:]: value for key, value in tally.items() if key.startswith('count_')},
        'overflow_events': {key[7:]: value for key, value in tally.items() if key.startswith('events_')},
        'candidates': {key: tally[key] for key in ('candidates_real', 'candidates_fake', 'tested_real',
                                                   'tested_fake', 'seeded_real', 'seeded_fake')},
        'true_sigma_r': statistics.pstdev(samples['true_r']),
        'true_sigma_m': statistics.pstdev(samples['true_m']),
        'true_m_outside': sum(abs(m) > params.t_l for m in samples['true_m']) / len(samples['true_m']),
        'line_test_kinds': {key[10:]: value for key, value in sorted(tally.items())
                            if key.startswith('line_test_')},
        'ranking_winners': {key[7:]: value for key, value in sorted(tally.items())
                            if key.startswith('winner_')},
        'ranking_medians': {key: statistics.median(samples[key]) if samples[key] else None
                            for key in ('lost_r', 'lost_m', 'winner_r', 'winner_m')},
        'load': {key: {'mean': sum(values) / len(values), 'p999': percentile(values, 0.999),
                       'max': max(values)} for key, values in load.items()},
    }
    unknown = set(causes) - set(CAUSES)
    if unknown:
        raise RuntimeError('unclassified losses: %s' % sorted(unknown))
    return result


def summary(result):
    lines = ['variant %s, %d events, seed %d, overrides %s' % (
        result['variant'], result['events'], result['seed'], result['overrides'] or 'none')]
    if result['noise_scale'] != 1.0:
        lines[0] += ', noise scaled by %g (diagnostic only)' % result['noise_scale']
    lines.append('efficiency %.4f +- %.4f (%d of %d tracks), target %.2f' % (
        result['efficiency'], result['efficiency_error'], result['found'], result['tracks'],
        result['target']))
    lines.append('real-first bound %.4f (real seeds merged first, specified rule, same engine results)'
                 % result['efficiency_bound'])
    if result['paired']:
        lines.append('against the specified merger on the same events %+.4f +- %.4f (gained %d, lost %d)' % (
            result['paired']['difference'], result['paired']['error'], result['paired']['gained'],
            result['paired']['lost']))
    lines.append('loose efficiency %.4f (%d tracks with two axial and two stereo hits in one seed), '
                 'for information' % (result['efficiency_loose'], result['found_loose']))
    lines.append('found with a stereo hit removed %d' % result['found_stereo_removed'])
    lines.append('fake rate %.4f of %d seeds, found with other stereo hits %d, with other drift sides %d' % (
        result['fake_rate'], result['seeds'], result['found_wrong_stereo'], result['found_wrong_sides']))
    lines.append('hits per event %.1f, truncated events %.4f, hits lost %.3f per event (%.5f)' % (
        result['hits_mean'], result['truncated_events'], result['hits_lost_per_event'],
        result['hits_lost_fraction']))
    lines.append('losses: ' + ', '.join('%s %d' % item for item in result['losses'].items() if item[1]))
    lines.append('line test losses of tracks with six hits, by kind: ' + ', '.join(
        '%s %d' % item for item in result['line_test_kinds'].items()))
    for name in ('overflow_counts', 'overflow_events'):
        items = sorted(result[name].items())
        lines.append(name.replace('_', ' ') + ': ' + ', '.join('%s %d' % item for item in items))
    c = result['candidates']
    lines.append('candidates real %d, fake %d; line-tested real %d, fake %d; seeded real %d, fake %d' % (
        c['candidates_real'], c['candidates_fake'], c['tested_real'], c['tested_fake'],
        c['seeded_real'], c['seeded_fake']))
    lines.append('tracks with six hits and their own sides: sigma R %.2f, sigma M %.1f, |M| > T_L %.4f' % (
        result['true_sigma_r'], result['true_sigma_m'], result['true_m_outside']))
    lines.append('lost in merging, medians: lost seed |R| %s |M| %s, winner |R| %s |M| %s' % tuple(
        result['ranking_medians'][key] for key in ('lost_r', 'lost_m', 'winner_r', 'winner_m')))
    groups = (('winners', ('axial_', 'fake', 'track', 'lower_bucket')), ('shared layers', ('layers_',)),
              ('shared stereo hits', ('stereo_',)), ('winner hits (t track, n noise, o other)', ('from_',)),
              ('winner smaller', ('smaller_',)), ('axial hits shared by other stored seeds', ('hits_',)),
              ('lost seed with its own stereo hits', ('lost_own',)))
    for title, prefixes in groups:
        items = [(key, value) for key, value in result['ranking_winners'].items() if key.startswith(prefixes)]
        lines.append('lost in merging, %s: ' % title + ', '.join('%s %d' % item for item in items))
    for key, value in result['load'].items():
        lines.append('per engine %-12s mean %7.2f  p99.9 %4d  max %4d' % (
            key, value['mean'], value['p999'], value['max']))
    return '\n'.join(lines)


def paired_difference(result, reference):
    """Efficiency change against a run on the same events, its error from the tracks found in
    one run only, and the numbers of tracks gained and lost."""
    differ = [key for key in ('variant', 'events', 'seed', 'tracks', 'noise_scale')
              if result[key] != reference.get(key)]
    if differ:
        raise ValueError('the reference run is not on the same events: %s' % ', '.join(
            '%s %s against %s' % (key, result[key], reference.get(key)) for key in differ))
    ours, theirs = result['found_flags'], reference.get('found_flags', '')
    if len(ours) != len(theirs) or len(ours) != result['tracks']:
        raise ValueError('the reference run has no per-track results for these tracks')
    gained = sum(a == '1' and b == '0' for a, b in zip(ours, theirs))
    lost = sum(a == '0' and b == '1' for a, b in zip(ours, theirs))
    return (gained - lost) / len(ours), math.sqrt(gained + lost) / len(ours), gained, lost


def parse_override(text):
    name, value = text.split('=')
    if name not in {f.name for f in dataclasses.fields(params_for('A'))}:
        raise argparse.ArgumentTypeError('unknown parameter %s' % name)
    return name, int(value)


def main():
    parser = argparse.ArgumentParser(description='efficiency run of one variant')
    parser.add_argument('--variant', choices='AB', required=True)
    parser.add_argument('--events', type=int, default=20000)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--set', type=parse_override, action='append', default=[],
                        help='parameter override, name=value')
    parser.add_argument('--noise-scale', type=float, default=1.0,
                        help='scale the noise for a diagnostic run, never for a target')
    parser.add_argument('--json', help='write the full result here')
    parser.add_argument('--check', action='store_true', help='exit 1 when the target is missed')
    parser.add_argument('--paired', help='result file of a run on the same events to compare with')
    args = parser.parse_args()

    reference = None
    if args.paired:
        with open(args.paired) as f:
            reference = json.load(f)
    result = run(args.variant, args.events, args.jobs, args.seed, dict(args.set), args.noise_scale)
    print(summary(result))
    if args.json:
        with open(args.json, 'w') as f:
            json.dump(result, f, indent=1)
    if reference is not None:
        try:
            change, error, gained, lost = paired_difference(result, reference)
        except ValueError as problem:
            parser.error(str(problem))
        print('against %s (overrides %s): efficiency change %+.4f +- %.4f, %d tracks gained, %d lost' % (
            args.paired, reference['overrides'] or 'none', change, error, gained, lost))
    if args.check and args.noise_scale != 1.0:
        parser.error('--check needs the nominal noise')
    if args.check and result['efficiency'] < result['target']:
        print('efficiency below target', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
