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
    # bins and bit arrays
    ("a third hit takes a slot", "engine.py", "if len(cell) < self.k:", "if len(cell) <= self.k:"),
    ("an axial hit with d = 0 has a minus solution", "engine.py",
     "for side in ((1,) if d == 0 else (1, -1)):", "for side in (1, -1):"),
    ("a stereo bin keeps the solution of slot 1", "engine.py",
     "array.setdefault(x // STEREO_BIN, (x, hit_id))", "array[x // STEREO_BIN] = (x, hit_id)"),
    # circle steps and step lanes
    ("window one cell wider on the inner side", "engine.py",
     "first, last = (rho_m - w) * 4, (rho_m + w) * 4 + 3", "first, last = (rho_m - w - 1) * 4, (rho_m + w) * 4 + 3"),
    ("bin sum low bound one too low", "engine.py",
     "low = -((params.t_r + 30 - 2 * x2) // AXIAL_BIN)", "low = -((params.t_r + 46 - 2 * x2) // AXIAL_BIN)"),
    ("bin sum high bound one too high", "engine.py",
     "high = (2 * x2 + params.t_r) // AXIAL_BIN", "high = (2 * x2 + params.t_r + 16) // AXIAL_BIN"),
    ("minus step of d2 = 0 has pairs", "engine.py", "if s2 > 0 or d2 > 0:", "if True:"),
    ("a step without pairs takes no cycle", "engine.py",
     "        cycle += 1\n", "        cycle += 1 if step[5] else 0\n"),
    ("step goes to the highest free lane", "engine.py",
     "lane = min(j for j in range(params.p) if free[j] <= cycle)",
     "lane = max(j for j in range(params.p) if free[j] <= cycle)"),
    ("unexamined steps without pairs not counted", "engine.py",
     "unfinished += len(steps) - k", "unfinished += sum(1 for later in steps[k:] if later[5])"),
    ("a lane ending in cycle 35 counted unfinished", "engine.py",
     "unfinished += free[lane] > params.c_p", "unfinished += free[lane] >= params.c_p"),
    # circle test and queue
    ("variant B tests K alone", "engine.py",
     "abs(k_value + 3 * r if variant_b else k_value)", "abs(k_value)"),
    ("candidate queued two cycles after its test", "engine.py",
     "queue_cycle=t + params.circle_delay", "queue_cycle=t + params.circle_delay - 1"),
    ("queue holds one more", "engine.py",
     "queue = arrivals[:params.queue_max]", "queue = arrivals[:params.queue_max + 1]"),
    # line test
    ("stereo prediction truncates", "engine.py",
     "((g * k + h * r) >> 8)", "int((g * k + h * r) / 256)"),
    ("coincidence tie takes the highest j", "engine.py",
     "if found is None or key < found[0]:", "if found is None or key <= found[0]:"),
    ("layer 1 takes +2 before -2", "engine.py", "(0, -1, 1, -2, 2)", "(0, -1, 1, 2, -2)"),
    ("layer 5 takes +1 before -1", "engine.py", "(0, -1, 1))", "(0, 1, -1))"),
    ("T12 one too wide", "engine.py", "abs(e12) > params.t12", "abs(e12) > params.t12 + 1"),
    ("T23 one too narrow", "engine.py", "abs(e23) > params.t23", "abs(e23) >= params.t23"),
    ("T_L one too narrow", "engine.py", "abs(m) > params.t_l", "abs(m) >= params.t_l"),
    ("line unit takes a candidate of its own queue cycle", "engine.py",
     "queue[following].queue_cycle > t - 1", "queue[following].queue_cycle > t"),
    # cost and store
    ("cost weight of R halved", "engine.py",
     "cost = ((params.c_r * abs(r)) >> 2) + (score >> 4)", "cost = ((params.c_r * abs(r)) >> 3) + (score >> 4)"),
    ("bucket limit 16", "engine.py", "bucket=min(15, cost >> 3)", "bucket=min(16, cost >> 3)"),
    ("store keeps the last 64 seeds", "engine.py",
     "stored = seeds[:params.store_max]", "stored = seeds[-params.store_max:]"),
    # merger
    ("any stereo conflict rejects the seed", "engine.py", "if len(clashes) > 1:", "if len(clashes) > 0:"),
    ("merger ignores the bucket", "merger.py",
     "ordered.sort(key=lambda entry: entry[:3])", "ordered.sort(key=lambda entry: entry[1:3])"),
    ("merger examines every seed", "merger.py", "for seed in ordered[:merge_max]:", "for seed in ordered:"),
    ("merger goes on after 32 accepted", "merger.py", "if len(seeds) == SEEDS_MAX:", "if len(seeds) > SEEDS_MAX:"),
    # shell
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
