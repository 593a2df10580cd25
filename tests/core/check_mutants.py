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
    ('sequencer takes the pre-buffer slot from the tag', 'core_sequencer.sv',
     'event_buffer[new_slot] <= marker_buffer;', 'event_buffer[new_slot] <= marker_tag[3:0];', 'sequencer'),
    ('record takes the pre-buffer slot from the tag', 'tx_record.sv',
     'tx_record_buffer <= event_buffer[record_slot];', 'tx_record_buffer <= event_tag[record_slot][3:0];', 'core'),
    ('record drops the truncation flag', 'tx_record.sv',
     'if (rx_status[l] == LANE_TRUNCATED) any_truncated', 'if (1\'b0) any_truncated', 'core'),
]

# The merger is altered from outside: its module is renamed and a wrapper with the same
# ports changes what it sees, so that these hold whatever its inside looks like.
MERGER_PORTS = """module seed_merger import seeder_pkg::*; (
  input  logic         clk, rst,
  input  logic         start,
  input  logic [4:0]   pair_limit,
  input  logic         publish,
  input  logic [6:0]   count [ENGINES],
  input  logic [6:0]   bucket_count [ENGINES][16],
  input  logic [6:0]   bucket_count_ahead [ENGINES][16],
  input  logic [3:0]   bucket [ENGINES][STORE_MAX],
  input  logic [6:0]   rank [ENGINES][STORE_MAX],
  input  logic         half [ENGINES],
  output logic [6:0]   seed_addr     [ENGINES][2],
  input  engine_seed_t seed_data     [ENGINES][2],
  output logic [5:0]   accepted,
  output logic [7:0]   left_out,
  output seed_word_t   merged [SEEDS_MAX]);
"""

MERGER_INNER = """  seed_merger_inner inner (
    .clk, .rst, .start(start_seen), .pair_limit(limit_seen), .publish,
    .count, .bucket_count, .bucket_count_ahead, .bucket(bucket_seen), .rank, .half(half_seen), .seed_addr, .seed_data,
    .accepted, .left_out, .merged);
endmodule
"""

PLAIN = """  logic start_seen;
  logic [4:0] limit_seen;
  logic half_seen [ENGINES];
  logic [3:0] bucket_seen [ENGINES][STORE_MAX];
  assign start_seen  = start;
  assign limit_seen  = pair_limit;
  assign half_seen   = half;
  assign bucket_seen = bucket;
"""

# name, [(line of PLAIN, replacement)]
WRAPPERS = [
    ('merger reads the other store half', [
        ('  assign half_seen   = half;',
         '  always_comb for (int e = 0; e < ENGINES; e++) half_seen[e] = !half[e];')]),
    ('merger starts three cycles late', [
        ('  assign start_seen  = start;',
         """  logic [2:0] start_line;
  logic [4:0] limit_line [3];
  always_ff @(posedge clk) begin
    start_line <= {start_line[1:0], start};
    limit_line <= '{pair_limit, limit_line[0], limit_line[1]};
  end
  assign start_seen  = start_line[2];"""),
        ('  assign limit_seen  = pair_limit;', '  assign limit_seen  = limit_line[2];')]),
    ('merger runs one pair short of the limit', [
        ('  assign limit_seen  = pair_limit;',
         "  assign limit_seen  = (pair_limit > 5'd1) ? pair_limit - 5'd1 : pair_limit;")]),
    ('merger ignores the lowest bucket bit', [
        ('  assign bucket_seen = bucket;',
         """  always_comb
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < STORE_MAX; k++) bucket_seen[e][k] = bucket[e][k] & 4'b1110;""")]),
]

BENCHES = {
    'router': (['hit_router.sv'], ['tests/core/tb_router.sv'], 'tb_router', 'router_vectors.txt'),
    'merger': (['seed_merger.sv'], ['tests/core/tb_merger.sv'], 'tb_merger', 'merger_vectors.txt'),
    'sequencer': (['core_sequencer.sv'], ['tests/core/tb_sequencer.sv'], 'tb_sequencer', None),
    'core': (['core_sequencer.sv', 'hit_router.sv', 'seed_merger.sv', 'tx_record.sv', 'core_top.sv'],
             ['tests/core/seeding_engine_standin.sv', 'tests/core/tb_core.sv'], 'tb_core',
             'core_vectors_A.txt'),
}


def wrapped_merger(source, changes):
    if source.count('module seed_merger ') != 1:
        return None
    body = PLAIN
    for line, replacement in changes:
        if body.count(line) != 1:
            return None
        body = body.replace(line, replacement)
    inner = source.replace('module seed_merger ', 'module seed_merger_inner ')
    return inner + '\n' + MERGER_PORTS + body + MERGER_INNER


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--vectors', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--rtl', default='rtl/core')
    parser.add_argument('--package', default='rtl/common/seeder_pkg.sv')
    args = parser.parse_args()

    alterations = list(MUTANTS) + [(name, 'seed_merger.sv', None, changes, 'merger')
                                   for name, changes in WRAPPERS]
    caught = 0
    for index, (name, target, text, replacement, bench) in enumerate(alterations):
        folder = os.path.join(args.scratch, 'mutant_%02d' % index)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        rtl_files, tb_files, top, vectors = BENCHES[bench]
        sources = [args.package]
        for rtl in rtl_files:
            with open(os.path.join(args.rtl, rtl)) as f:
                source = f.read()
            if rtl == target and text is None:
                source = wrapped_merger(source, replacement)
                if source is None:
                    print('check_mutants: cannot wrap %s for "%s"' % (rtl, name))
                    return 1
            elif rtl == target:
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
    print('check_mutants: %d of %d altered designs caught' % (caught, len(alterations)))
    return 0 if caught == len(alterations) else 1


if __name__ == '__main__':
    sys.exit(main())
