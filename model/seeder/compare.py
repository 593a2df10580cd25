"""Compare regenerated files with the committed ones; exit 1 on any difference."""

import argparse
import difflib
import os
import sys


def listing(root, entries):
    files = set()
    for entry in sorted(entries):
        path = os.path.join(root, entry)
        if not os.path.exists(path):
            continue
        if os.path.isdir(path):
            for folder, _, names in os.walk(path):
                files.update(os.path.relpath(os.path.join(folder, name), root) for name in names)
        else:
            files.add(entry)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('generated')
    parser.add_argument('committed')
    parser.add_argument('--own', action='append', default=[],
                        help='committed top-level entries with this prefix must all be generated')
    args = parser.parse_args()

    # other entries of the committed folder belong to other generators and are left alone
    entries = set(os.listdir(args.generated))
    entries |= {entry for entry in os.listdir(args.committed)
                if args.own and entry.startswith(tuple(args.own))}
    generated = listing(args.generated, entries)
    committed = listing(args.committed, entries)
    problems = []
    if not generated:
        problems.append('nothing was generated in %s' % args.generated)
    problems += ['not committed: %s' % name for name in sorted(generated - committed)]
    problems += ['committed but no longer generated: %s' % name for name in sorted(committed - generated)]

    for name in sorted(generated & committed):
        with open(os.path.join(args.generated, name)) as f:
            new = f.read().splitlines()
        with open(os.path.join(args.committed, name)) as f:
            old = f.read().splitlines()
        if new != old:
            diff = list(difflib.unified_diff(old, new, 'committed/' + name, 'generated/' + name, n=0,
                                             lineterm=''))
            problems.append('differs: %s\n%s' % (name, '\n'.join(line[:160] for line in diff[:12])))

    for problem in problems:
        print(problem)
    print('%s: %d files compared, %d problems' % (args.committed, len(generated & committed), len(problems)))
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
