#!/usr/bin/env python3
"""Recompute the SRAM timing budget from the RTL's clock forward and read capture cycle."""
import argparse
import ast
import operator
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIGURES = {
    "FPGA output clock to pad, registered I/O and forward": ("out",),
    "Board trace, each direction": ("trace",),
    "SRAM setup / hold": ("sram_setup", "sram_hold"),
    "SRAM clock to output": ("sram_co",),
    "SRAM output hold after its clock": ("sram_oh",),
    "FPGA input setup / hold, registered I/O": ("fpga_setup", "fpga_hold"),
}
CHECKS = (
    "Outputs at the SRAM, setup",
    "Outputs at the SRAM, hold",
    "Read data at the FPGA, setup",
    "Read data at the FPGA, hold",
)


class BudgetError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BudgetError(f"{path} not readable: {error}")


def period(lpf):
    found = re.findall(r'^FREQUENCY\s+NET\s+"clk_sram"\s+([0-9.]+)\s*MHZ\s*;', read(lpf), flags=re.M)
    if len(found) != 1:
        raise BudgetError(f"{lpf}: {len(found)} FREQUENCY lines for clk_sram, expected 1")
    return 1000.0 / float(found[0])


def forward_phase(top, half):
    text = read(top)
    found = re.findall(r"\bODDRX1F\s+sram_clock_forward\s*\((.*?)\)\s*;", text, flags=re.S)
    if len(found) != 1:
        raise BudgetError(f"{top}: {len(found)} ODDRX1F instances named sram_clock_forward, expected 1")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found[0]))
    if pins.get("SCLK") != "clk_sram" or pins.get("Q") != "sram_clk":
        raise BudgetError(f"{top}: the clock forward must take clk_sram and drive sram_clk, found {pins}")
    bits = tuple(pins.get(name) for name in ("D0", "D1"))
    # D0 leaves while SCLK is high and D1 while it is low
    if bits == ("1'b1", "1'b0"):
        return bits, 0.0
    if bits == ("1'b0", "1'b1"):
        return bits, half
    raise BudgetError(f"{top}: clock forward with D0 = {bits[0]} and D1 = {bits[1]} is not a clock")


def capture_cycle(controller):
    found = re.findall(r"\blocalparam\s+int\s+CAPTURE_CYCLE\s*=\s*(\d+)\s*;", read(controller))
    if len(found) != 1:
        raise BudgetError(f"{controller}: {len(found)} CAPTURE_CYCLE parameters, expected 1")
    return int(found[0])


def section(doc):
    text = read(doc)
    start = re.search(r"^External interface budgets\n-+\n", text, flags=re.M)
    if not start:
        raise BudgetError(f"{doc}: section 'External interface budgets' not found")
    rest = text[start.end():]
    end = re.search(r"^\S.*\n[-=~]{3,}\n", rest, flags=re.M)
    return rest[:end.start()] if end else rest


def table_rows(text, first_column):
    """Rows of the simple table whose header starts with first_column, as lists of cells."""
    lines = text.splitlines()
    for index in range(len(lines) - 2):
        if re.fullmatch(r"=+( +=+)+", lines[index]) and lines[index + 1].startswith(first_column):
            border = lines[index]
            spans = [match.span() for match in re.finditer(r"=+", border)]
            rows, position = [], index + 3
            while position < len(lines) and lines[position] != border:
                line = lines[position]
                cells = [line[a:b if n + 1 < len(spans) else None].strip() for n, (a, b) in enumerate(spans)]
                if line[:spans[0][1]].strip():
                    rows.append(cells)
                elif rows:
                    rows[-1][0] += " " + cells[0]
                position += 1
            if position == len(lines):
                raise BudgetError(f"table '{first_column}' has no closing border")
            return rows
    raise BudgetError(f"table with the column '{first_column}' not found")


def figures(text):
    values = {}
    for item, value, source in table_rows(text, "Item"):
        if item not in FIGURES:
            raise BudgetError(f"unknown budget item '{item}'")
        if source != "*assumed*":
            raise BudgetError(f"'{item}' is not marked *assumed*")
        numbers = re.fullmatch(r"([0-9.]+)(?: / ([0-9.]+))? ns", value)
        names = FIGURES[item]
        if not numbers or len([n for n in numbers.groups() if n]) != len(names):
            raise BudgetError(f"'{item}': value '{value}' not understood")
        values.update(zip(names, map(float, numbers.groups())))
    missing = [item for item, names in FIGURES.items() if names[0] not in values]
    if missing:
        raise BudgetError(f"budget items missing: {', '.join(missing)}")
    return values


OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub}


def evaluate(expression):
    def walk(node):
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        raise BudgetError(f"arithmetic '{expression}' not understood")
    try:
        return walk(ast.parse(expression, mode="eval").body)
    except SyntaxError:
        raise BudgetError(f"arithmetic '{expression}' not understood")


def slacks(f, cycle_time, phase, capture):
    # The SRAM takes a command on the first forwarded edge after it arrives.
    arrival = f["out"] + f["trace"]
    launch = phase if phase > 0 else cycle_time
    edge = launch + f["out"] + f["trace"]
    capture_edge = (capture + 1) * cycle_time
    return {
        "Outputs at the SRAM, setup": edge - arrival - f["sram_setup"],
        "Outputs at the SRAM, hold": cycle_time + arrival - edge - f["sram_hold"],
        "Read data at the FPGA, setup":
            capture_edge - (edge + cycle_time + f["sram_co"] + f["trace"]) - f["fpga_setup"],
        "Read data at the FPGA, hold":
            edge + 2 * cycle_time + f["sram_oh"] + f["trace"] - capture_edge - f["fpga_hold"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--top", default=ROOT / "rtl" / "top" / "seeder_top.sv")
    parser.add_argument("--controller", default=ROOT / "rtl" / "ctrl" / "sram_ctrl.sv")
    parser.add_argument("--lpf", default=ROOT / "constraints" / "timing.lpf")
    args = parser.parse_args()

    try:
        cycle_time = period(args.lpf)
        bits, phase = forward_phase(args.top, cycle_time / 2)
        capture = capture_cycle(args.controller)
        text = section(args.doc)
        values = figures(text)
        lines = {row[0]: row[1:] for row in table_rows(text, "Check")}
    except BudgetError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"clock period {cycle_time:.1f} ns; forward D0 = {bits[0]}, D1 = {bits[1]}, rising {phase:.1f} ns "
          f"after the internal edge; read capture at the end of cycle n + {capture}")
    failures = 0
    computed = slacks(values, cycle_time, phase, capture)
    for name in CHECKS:
        slack = computed[name]
        print(f"{name:32s} {slack:5.1f} ns")
        if slack < 0:
            print(f"FAIL: {name}: slack {slack:.1f} ns")
            failures += 1
        if name not in lines:
            print(f"FAIL: {name}: no line in the document's table")
            failures += 1
            continue
        try:
            arithmetic, stated = lines[name]
            value = evaluate(arithmetic)
        except (ValueError, BudgetError) as error:
            print(f"FAIL: {name}: {error}")
            failures += 1
            continue
        number = re.fullmatch(r"(-?[0-9.]+) ns", stated)
        if not number:
            print(f"FAIL: {name}: slack '{stated}' not understood")
            failures += 1
        elif abs(float(number.group(1)) - slack) > 0.05 or abs(value - slack) > 0.05:
            print(f"FAIL: {name}: the document gives {arithmetic} = {value:.1f}, slack {stated}, "
                  f"the design {slack:.1f} ns")
            failures += 1
    extra = sorted(set(lines) - set(CHECKS))
    if extra:
        print(f"FAIL: lines not checked: {', '.join(extra)}")
        failures += 1

    if failures:
        print(f"FAIL: {failures} problems in the SRAM budget")
        return 1
    print(f"PASS: {len(CHECKS)} lines, smallest slack {min(computed.values()):.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
