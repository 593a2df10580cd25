#!/usr/bin/env python3
"""Plant known errors in a copy of the model and require the model tests to catch each one."""
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name, file in the package, text to replace (exactly once), replacement
PLANTS = [
    ("circle tie takes the highest index", "engine.py",
     "passing.sort(key=lambda combination: (abs(combination[1]), combination[0]))",
     "passing.sort(key=lambda combination: (abs(combination[1]), -combination[0]))"),
    ("prefilter one cell too wide", "engine.py",
     "if abs(a + b) > params.f:", "if abs(a + b) > params.f + 1:"),
    ("stereo prediction truncates", "engine.py",
     "((g * k + h * r) >> 8)", "int((g * k + h * r) / 256)"),
    ("best match tie takes the latest", "engine.py",
     " " * 24 + "if best is None or score < best[0]:", " " * 24 + "if best is None or score <= best[0]:"),
    ("line solutions not cut at four", "engine.py",
     "for x1, hit_id1 in inner[:params.line_keep]:", "for x1, hit_id1 in inner:"),
    ("line unit ends one cycle early", "engine.py",
     "if t + candidate.cycles - 1 > last:", "if t + candidate.cycles > last:"),
    ("a dropped candidate ends the unit's cycle", "engine.py",
     "candidate.dropped = t\n                    continue", "candidate.dropped = t\n                    break"),
    ("any stereo conflict rejects the seed", "engine.py",
     "if len(clashes) > 1:", "if len(clashes) > 0:"),
    ("merger ignores the bucket", "merger.py",
     "ordered.sort(key=lambda entry: entry[:3])", "ordered.sort(key=lambda entry: entry[1:3])"),
    ("router misses the sector wrap", "router.py",
     "return ((cell - origin + 512) % CELLS) - 512", "return cell - origin"),
    ("CRC starts from 0xFF", "link.py",
     "    crc = 0\n", "    crc = 0xFF\n"),
]


def run_suite(model_dir, tests, log):
    env = dict(os.environ, PYTHONPATH=str(model_dir))
    probe = subprocess.run([sys.executable, "-c", "import seeder; print(seeder.__file__)"],
                           env=env, capture_output=True, text=True)
    if probe.returncode != 0 or not probe.stdout.strip().startswith(str(model_dir)):
        raise RuntimeError(f"suite would not import the model from {model_dir}: {probe.stdout}{probe.stderr}")

    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-rf", "--tb=no", "-p", "no:cacheprovider",
                             str(tests)], env=env, capture_output=True, text=True, cwd=ROOT, timeout=600)
    log.write_text(result.stdout + result.stderr)
    if result.returncode not in (0, 1):
        raise RuntimeError(f"pytest ended with code {result.returncode}, see {log}")
    failed = set(re.findall(r"^FAILED (\S+)", result.stdout, re.MULTILINE))
    if result.returncode == 1 and not failed:
        raise RuntimeError(f"pytest failed without a FAILED line, see {log}")
    return failed


def copy_model(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))


def plant(package, file_name, old, new):
    path = package / file_name
    text = path.read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"{file_name}: the text to replace occurs {text.count(old)} times")
    path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", default=str(ROOT / "build" / "modeltest" / "planted"))
    parser.add_argument("--model", default=str(ROOT / "model"))
    parser.add_argument("--tests", default=str(ROOT / "tests" / "model"))
    parser.add_argument("--plant", nargs=3, action="append", metavar=("FILE", "OLD", "NEW"),
                        help="an extra plant, for trying the check itself")
    args = parser.parse_args()

    scratch = pathlib.Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    plants = list(PLANTS) + [(f"extra {n}", *extra) for n, extra in enumerate(args.plant or [])]

    # baseline on an untouched copy
    baseline_dir = scratch / "baseline" / "model"
    copy_model(pathlib.Path(args.model), baseline_dir)
    baseline = run_suite(baseline_dir, args.tests, scratch / "baseline.log")
    print(f"baseline: {len(baseline)} failing tests")
    for name in sorted(baseline):
        print(f"  {name}")

    missed = 0
    for number, (name, file_name, old, new) in enumerate(plants):
        model_dir = scratch / f"plant{number}" / "model"
        copy_model(pathlib.Path(args.model), model_dir)
        try:
            plant(model_dir / "seeder", file_name, old, new)
            caught = run_suite(model_dir, args.tests, scratch / f"plant{number}.log") - baseline
        except RuntimeError as error:
            print(f"plant {number} ({name}): CHECK FAILED, {error}")
            missed += 1
            continue
        verdict = "caught" if caught else "MISSED"
        print(f"plant {number} ({name}): {verdict} by {len(caught)} tests")
        for test in sorted(caught):
            print(f"  {test}")
        missed += not caught

    print(f"{len(plants) - missed} of {len(plants)} plants caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
