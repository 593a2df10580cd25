#!/usr/bin/env python3
"""Build the core testbenches on altered copies of the core RTL; every alteration must fail."""

import argparse
import os
import shutil
import subprocess
import sys

VERILATOR = ['verilator', '--binary', '--timing', '--assert', '-O1', '-j', '4',
             '-Wno-fatal', '-Wno-lint', '-Wno-style']

# name, file, text, replacement, testbench
MUTANTS = [
    ('merger ignores a clash inside the pair', 'seed_merger.sv',
     'allowed(second_taken | second_in_pair)', 'allowed(second_taken)', 'merger'),
    ('merger ignores a clash with the previous pair', 'seed_merger.sv',
     " | (ahead_keeps[0] ? first_in_first : '0)", '', 'merger'),
    ('merger marks no hits of a kept second seed', 'seed_merger.sv',
     " || (keep_second && check_second_mask[k])", '', 'merger'),
    ('merger drops a seed for one taken stereo hit', 'seed_merger.sv',
     '!((taken[3] && taken[4]) || (taken[3] && taken[5]) || (taken[4] && taken[5]))',
     '!(taken[3] || taken[4] || taken[5])', 'merger'),
    ('merger puts the higher engine first on a tie', 'seed_merger.sv',
     '!less(key_now[f][b], key_now[e][a])', 'less(key_now[e][a], key_now[f][b])', 'merger'),
    ('merger writes the first word to the wrong half', 'seed_merger.sv',
     "(keep_first &&  filled[0]) ? check_first_word", "(keep_first && !filled[0]) ? check_first_word", 'merger'),
    ('router queue one entry short', 'hit_router.sv',
     'after_pop[7 - queue_rank[e][layer][p]]', 'after_pop[6 - queue_rank[e][layer][p]]', 'router'),
    ('router stereo slice one cell short', 'hit_router.sv',
     "(above && low <= 5'd15)", "(above && low <= 5'd14)", 'router'),
    ('sequencer flags the reloading event itself', 'core_sequencer.sv',
     "event_reload[new_slot]  <= 1'b0;", "event_reload[new_slot]  <= marker_reload;", 'sequencer'),
    ('sequencer keeps the event before an early marker', 'core_sequencer.sv',
     'AGE_SPACING = AGE_DETECT + SLOT_CORE_CYCLES', 'AGE_SPACING = AGE_DETECT + 20', 'sequencer'),
    ('sequencer takes a marker high at reset', 'core_sequencer.sv',
     "      marker_last <= 1'b1;", "      marker_last <= 1'b0;", 'sequencer'),
    ('record drops the truncation flag', 'tx_record.sv',
     'if (rx_status[l] == LANE_TRUNCATED) any_truncated', 'if (1\'b0) any_truncated', 'core'),
]

BENCHES = {
    'router': (['hit_router.sv'], ['tests/core/tb_router.sv'], 'tb_router', 'router_vectors.txt'),
    'merger': (['seed_merger.sv'], ['tests/core/tb_merger.sv'], 'tb_merger', 'merger_vectors.txt'),
    'sequencer': (['core_sequencer.sv'], ['tests/core/tb_sequencer.sv'], 'tb_sequencer', None),
    'core': (['core_sequencer.sv', 'hit_router.sv', 'seed_merger.sv', 'tx_record.sv', 'core_top.sv'],
             ['tests/core/seeding_engine_standin.sv', 'tests/core/tb_core.sv'], 'tb_core',
             'core_vectors_A.txt'),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--vectors', required=True)
    parser.add_argument('--scratch', required=True)
    args = parser.parse_args()

    caught = 0
    for index, (name, target, text, replacement, bench) in enumerate(MUTANTS):
        folder = os.path.join(args.scratch, 'mutant_%02d' % index)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        rtl_files, tb_files, top, vectors = BENCHES[bench]
        sources = ['rtl/common/seeder_pkg.sv']
        for rtl in rtl_files:
            with open(os.path.join('rtl/core', rtl)) as f:
                source = f.read()
            if rtl == target:
                if source.count(text) != 1:
                    print('check_mutants: "%s" not found once in %s' % (text, rtl))
                    return 1
                source = source.replace(text, replacement)
            path = os.path.join(folder, rtl)
            with open(path, 'w') as f:
                f.write(source)
            sources.append(path)
        build = subprocess.run(VERILATOR + ['--top-module', top, '-Mdir', os.path.join(folder, 'obj'),
                                            '-o', top] + sources + tb_files,
                               capture_output=True, text=True)
        if build.returncode != 0:
            print('%-48s build failed' % name)
            print(build.stdout[-2000:] + build.stderr[-2000:])
            return 1
        command = [os.path.join(folder, 'obj', top)]
        if vectors:
            command.append('+vectors=' + os.path.join(args.vectors, vectors))
        run = subprocess.run(command, capture_output=True, text=True, timeout=900)
        passed = run.returncode == 0 and 'PASS' in run.stdout
        print('%-48s %s' % (name, 'not caught' if passed else 'caught'))
        caught += not passed
    print('check_mutants: %d of %d altered designs caught' % (caught, len(MUTANTS)))
    return 0 if caught == len(MUTANTS) else 1


if __name__ == '__main__':
    sys.exit(main())
