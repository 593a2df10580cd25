#!/usr/bin/env python3
"""Planted faults: draw lines and operators into a table, then check that CI catches each one.

draw: add rows to the table (never removes or rewrites a row).
run:  copy the tracked tree per row, apply the row's fault, run the row's check
      target in the copy and require it to fail.
"""
import argparse
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "target", "note"]

# fixed operator list: name, pattern, replacement, file kinds
OPERATORS = [
    ("gt_to_ge", re.compile(r" > "), " >= ", "rtl"),
    ("ge_to_gt", re.compile(r" >= "), " > ", "rtl"),
    ("plus_to_minus", re.compile(r" \+ "), " - ", "rtl"),
    ("minus_to_plus", re.compile(r" - "), " + ", "rtl"),
    ("and_to_or", re.compile(r" && "), " || ", "rtl"),
    ("bitand_to_bitor", re.compile(r" & "), " | ", "rtl"),
    ("eq_to_neq", re.compile(r" == "), " != ", "rtl"),
    ("const_plus_one", re.compile(r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])"), None, "rtl"),
    ("site_next", re.compile(r'SITE "([A-Z]+)([0-9]+)"'), None, "lpf"),
    ("lvds_to_lvcmos", re.compile(r"IO_TYPE=LVDS\b"), "IO_TYPE=LVCMOS25", "lpf"),
    ("frequency_half", re.compile(r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHZ"), None, "lpf"),
]

# which CI target checks which part of the tree, first match wins
TARGETS = [
    ("rtl/core/hit_router.sv", "core-router"),
    ("rtl/core/seed_merger.sv", "core-merger"),
    ("rtl/core/core_sequencer.sv", "core-sequencer"),
    ("rtl/core/tx_record.sv", "core-standin"),
    ("rtl/link/", "link-test"),
    ("rtl/top/slot_timer.sv", "top-unit"),
    ("rtl/top/link_clock.sv", "top-unit"),
    ("constraints/pins.lpf", "pins-check"),
]


def target_for(path):
    for prefix, target in TARGETS:
        if path.startswith(prefix):
            return target
    return None


def kind_for(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith((".sv", ".v")):
        return "rtl"
    return None


def apply_operator(name, line):
    for op_name, pattern, replacement, _ in OPERATORS:
        if op_name != name:
            continue
        match = pattern.search(line)
        if not match:
            return None
        if name == "const_plus_one":
            value = int(match.group(1)) + 1
            return line[:match.start(1)] + str(value) + line[match.end(1):]
        if name == "site_next":
            site = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
            return line[:match.start()] + site + line[match.end():]
        if name == "frequency_half":
            value = float(match.group(3)) / 2
            text = f"FREQUENCY {match.group(1)} {match.group(2)} {value:g} MHZ"
            return line[:match.start()] + text + line[match.end():]
        return line[:match.start()] + replacement + line[match.end():]
    raise SystemExit(f"unknown operator {name}")


def eligible(line, kind):
    stripped = line.strip()
    if not stripped or stripped.startswith(("//", "#", "*", "/*")):
        return []
    if kind == "rtl" and re.match(r"\s*(module|endmodule|import|package|`|localparam|parameter|input|output|inout|typedef)", line):
        return []
    names = []
    for name, pattern, _, op_kind in OPERATORS:
        if op_kind == kind and pattern.search(line.split("//")[0]):
            names.append(name)
    return names


def tracked_files():
    out = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout
    return [p for p in out.split() if target_for(p) and kind_for(p)]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t",
                                   quoting=csv.QUOTE_NONE, escapechar="\\"))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        handle.write("# planted faults, drawn by scripts/plant_faults.py draw; rows are only ever added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n",
                                quoting=csv.QUOTE_NONE, escapechar="\\")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed + len(rows))
    files = [f for f in tracked_files() if any(f.startswith(p) for p in args.area)]
    if not files:
        raise SystemExit("draw: no tracked files in the given areas")
    drawn = 0
    attempts = 0
    while drawn < args.count:
        attempts += 1
        if attempts > 10000:
            raise SystemExit("draw: no eligible line found")
        path = rng.choice(files)
        lines = (ROOT / path).read_text().split("\n")
        candidates = [(i, eligible(l, kind_for(path))) for i, l in enumerate(lines)]
        candidates = [(i, ops) for i, ops in candidates if ops]
        if not candidates:
            continue
        index, ops = rng.choice(candidates)
        operator = rng.choice(ops)
        mutated = apply_operator(operator, lines[index])
        if mutated is None or mutated == lines[index]:
            continue
        rows.append({
            "id": str(len(rows) + 1), "file": path, "line": str(index + 1), "operator": operator,
            "original": lines[index].strip(), "mutated": mutated.strip(),
            "target": target_for(path), "note": "",
        })
        drawn += 1
        print(f"drew {rows[-1]['id']}: {path}:{index + 1} {operator}")
    write_table(rows)


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    for path in subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                               check=True).stdout.split():
        source = ROOT / path
        target = destination / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def run(args):
    rows = read_table()
    if not rows:
        raise SystemExit("run: the fault table is empty")
    work = ROOT / "build" / "faults"
    caught = missed = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["note"].startswith(("equivalent", "does not build", "line gone")):
            print(f"fault {row['id']}: listed as {row['note']}, not run")
            continue
        copy = work / f"fault{row['id']}"
        copy_tree(copy)
        path = copy / row["file"]
        lines = path.read_text().split("\n")
        number = int(row["line"]) - 1
        if number >= len(lines) or lines[number].strip() != row["original"]:
            # the line may have moved; it still counts when its text stands exactly once
            places = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
            if len(places) != 1:
                print(f"fault {row['id']}: MISSED, line {row['file']}:{row['line']} is gone or not unique; redraw")
                missed += 1
                continue
            number = places[0]
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        lines[number] = indent + row["mutated"]
        path.write_text("\n".join(lines))
        log = work / f"fault{row['id']}.log"
        with log.open("w") as handle:
            result = subprocess.run(["make", "--no-print-directory", row["target"]], cwd=copy,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode != 0:
            caught += 1
            print(f"fault {row['id']}: caught by {row['target']} ({row['file']}:{row['line']} {row['operator']})")
        else:
            missed += 1
            print(f"fault {row['id']}: MISSED by {row['target']} ({row['file']}:{row['line']} {row['operator']}), log {log}")
        if not args.keep:
            shutil.rmtree(copy)
    print(f"{caught} passed, {missed} failed")
    return 1 if missed or caught == 0 else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--area", nargs="+", required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
