#!/usr/bin/env python3
"""Check the pin constraints of seeder_top against the bank plan and the device database."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "2.5", 6: "2.5", 7: "2.5"}
IO_VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
LEFT_RIGHT_BANKS = {2, 3, 6, 7}
KNOWN_ATTRIBUTES = {"IO_TYPE", "DIFFRESISTOR", "SLEWRATE", "PULLMODE", "DRIVE",
                    "HYSTERESIS", "TERMINATION", "OPENDRAIN"}

# bank plan: port, bit range (None for every bit), allowed banks, I/O type
PLAN = [
    ("mclk", None, {7}, "LVDS"),
    ("sync_in", None, {7}, "LVDS"),
    ("accept_in", None, {7}, "LVDS"),
    ("rx", (0, 11), {7}, "LVDS"),
    ("rx", (12, 23), {2}, "LVDS"),
    ("tx", None, {3}, "LVDS"),
    ("osc_clk", None, {6}, "LVCMOS25"),
    ("sram_clk", None, {3, 4, 6}, "LVCMOS25"),
    ("sram_addr", None, {3, 4, 6}, "LVCMOS25"),
    ("sram_dq", None, {3, 4, 6}, "LVCMOS25"),
    ("sram_bw_n", None, {3, 4, 6}, "LVCMOS25"),
    ("sram_ce_n", None, {3, 4, 6}, "LVCMOS25"),
    ("sram_we_n", None, {3, 4, 6}, "LVCMOS25"),
    ("sram_oe_n", None, {3, 4, 6}, "LVCMOS25"),
    ("sram_adv_n", None, {3, 4, 6}, "LVCMOS25"),
    ("reset_n", None, {0, 1}, "LVCMOS33"),
    ("slot_addr", None, {0, 1}, "LVCMOS33"),
    ("spi_sck", None, {0, 1}, "LVCMOS33"),
    ("spi_cs_n", None, {0, 1}, "LVCMOS33"),
    ("spi_mosi", None, {0, 1}, "LVCMOS33"),
    ("spi_miso", None, {0, 1}, "LVCMOS33"),
    ("led", None, {0, 1}, "LVCMOS33"),
]

MACHINE_CLOCK = ("mclk", "ULC_GPLL0T_IN")
OSCILLATOR = "osc_clk"

LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*;$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_0-9]+=[A-Za-z0-9_.]+)+)\s*;$')
FREQUENCY_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+[0-9.]+\s+MHZ\s*;$')
BIT_RE = re.compile(r'^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$')


class Report:
    def __init__(self):
        self.errors = []

    def error(self, text):
        self.errors.append(text)


def read_ports(path, module, report):
    """Return {name: (direction, width)} from an ANSI port list."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + module + r"\b", text)
    if not start:
        report.error(f"{path}: module {module} not found")
        return {}
    body = text[start.end():]
    body = re.sub(r"^\s*(import\s+[\w:*,\s]+;\s*)+", "", body)

    # skip the parameter list, then take the port list up to its closing parenthesis
    if body.lstrip().startswith("#"):
        depth = 0
        for index, char in enumerate(body):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    body = body[index + 1:]
                    break
    open_at = body.index("(")
    depth = 0
    for index in range(open_at, len(body)):
        if body[index] == "(":
            depth += 1
        elif body[index] == ")":
            depth -= 1
            if depth == 0:
                port_text = body[open_at + 1:index]
                break
    else:
        report.error(f"{path}: port list of {module} not closed")
        return {}

    ports = {}
    direction, width = None, 1
    for item in port_text.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.match(r"^(input|output|inout)\b\s*(.*)$", item)
        if match:
            direction = match.group(1)
            rest = match.group(2)
            rest = re.sub(r"^(wire|logic|reg|var)\s*", "", rest)
            rest = re.sub(r"^(wire|logic|reg)\s*", "", rest)
            range_match = re.match(r"^\[(\d+)\s*:\s*(\d+)\]\s*(.*)$", rest)
            if range_match:
                width = abs(int(range_match.group(1)) - int(range_match.group(2))) + 1
                rest = range_match.group(3)
            else:
                width = 1
            name = rest
        else:
            name = item
        if direction is None or not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name):
            report.error(f"{path}: cannot parse port declaration '{item}'")
            continue
        ports[name] = (direction, width)
    return ports


def read_lpf(paths, report):
    locations = {}
    iobufs = {}
    for path in paths:
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            line = raw.strip()
            if not line or line.startswith("#") or line.startswith("//"):
                continue
            where = f"{path}:{number}"
            match = LOCATE_RE.match(line)
            if match:
                port, site = match.groups()
                if port in locations:
                    report.error(f"{where}: {port} is located twice")
                locations[port] = (site, where)
                continue
            match = IOBUF_RE.match(line)
            if match:
                port = match.group(1)
                attributes = dict(pair.split("=", 1) for pair in match.group(2).split())
                unknown = set(attributes) - KNOWN_ATTRIBUTES
                if unknown:
                    report.error(f"{where}: unknown IOBUF attribute {sorted(unknown)}")
                if port in iobufs:
                    report.error(f"{where}: {port} has two IOBUF lines")
                iobufs[port] = (attributes, where)
                continue
            if FREQUENCY_RE.match(line):
                continue
            report.error(f"{where}: cannot parse '{line}'")
    return locations, iobufs


def read_device(path):
    database = json.loads(Path(path).read_text())
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, place in database["packages"][PACKAGE].items():
        key = (place["col"], place["row"], place["pio"])
        meta = metadata.get(key, {})
        pins[pin] = {"bank": meta.get("bank"), "function": meta.get("function", ""),
                     "pio": place["pio"], "col": place["col"], "row": place["row"]}
        by_site[key] = pin
    return pins, by_site


def plan_for(name, bit):
    for port, bits, banks, io_type in PLAN:
        if port != name:
            continue
        if bits is None or bits[0] <= bit <= bits[1]:
            return banks, io_type
    return None


def check(ports, locations, iobufs, pins, by_site, report):
    used = {}
    bank_types = defaultdict(set)
    per_bank = defaultdict(int)

    expected = set()
    for name, (direction, width) in ports.items():
        for bit in range(width):
            expected.add(f"{name}[{bit}]" if width > 1 else name)

    for port in sorted(set(locations) | set(iobufs)):
        if port not in expected:
            report.error(f"{port}: constrained but not a port bit of the top level")
    for port in sorted(expected):
        if port not in locations:
            report.error(f"{port}: no LOCATE")
        if port not in iobufs:
            report.error(f"{port}: no IOBUF")

    for port in sorted(expected & set(locations)):
        site, where = locations[port]
        name, bit = BIT_RE.match(port).groups()
        bit = int(bit) if bit is not None else 0
        direction = ports[name][0]
        attributes = iobufs.get(port, ({}, where))[0]
        io_type = attributes.get("IO_TYPE")

        if site not in pins:
            report.error(f"{where}: {port} on {site}, which is not a {PACKAGE} pin")
            continue
        pin = pins[site]
        bank = pin["bank"]
        per_bank[bank] += 1

        plan = plan_for(name, bit)
        if plan is None:
            report.error(f"{port}: not in the bank plan")
            continue
        banks, planned_type = plan
        if bank not in banks:
            report.error(f"{where}: {port} on {site} in bank {bank}, planned {sorted(banks)}")
        if io_type != planned_type:
            report.error(f"{where}: {port} is {io_type}, planned {planned_type}")
        if bank == 8:
            report.error(f"{where}: {port} on {site} in the configuration bank")

        if io_type in IO_VCCIO:
            bank_types[bank].add((io_type, port))
        elif io_type is not None:
            report.error(f"{where}: {port} has unsupported I/O type {io_type}")

        sites = [site]
        if io_type == "LVDS":
            if pin["pio"] not in ("A", "C"):
                report.error(f"{where}: {port} on {site} (PIO {pin['pio']}), not the true pin of a pair")
            else:
                partner = {"A": "B", "C": "D"}[pin["pio"]]
                complement = by_site.get((pin["col"], pin["row"], partner))
                if complement is None:
                    report.error(f"{where}: {port} on {site} has no bonded complement pin")
                else:
                    sites.append(complement)
            if bank not in LEFT_RIGHT_BANKS:
                report.error(f"{where}: {port} LVDS in bank {bank}, outside the left and right banks")
            if direction != "input" and pin["pio"] != "A":
                report.error(f"{where}: {port} drives LVDS from {site}, which is not on an A/B pair")
            if "DRIVE" in attributes:
                report.error(f"{where}: {port} sets DRIVE on an LVDS port")
            if "DIFFRESISTOR" in attributes and direction != "input":
                report.error(f"{where}: {port} sets DIFFRESISTOR on an output")
        elif "DIFFRESISTOR" in attributes:
            report.error(f"{where}: {port} sets DIFFRESISTOR on a single-ended port")

        for taken in sites:
            if taken in used:
                report.error(f"{where}: pin {taken} of {port} already used by {used[taken]}")
            else:
                used[taken] = port

    # bank supply
    for bank, entries in sorted(bank_types.items()):
        supplies = {IO_VCCIO[io_type] for io_type, _ in entries}
        if len(supplies) > 1:
            report.error(f"bank {bank}: mixed VCCIO {sorted(supplies)}")
        planned = BANK_VCCIO.get(bank)
        for io_type, port in sorted(entries):
            if IO_VCCIO[io_type] != planned:
                report.error(f"bank {bank}: {port} needs {IO_VCCIO[io_type]} V, bank is {planned} V")

    # clock pins
    name, function = MACHINE_CLOCK
    if name in locations and locations[name][0] in pins:
        found = pins[locations[name][0]]["function"]
        if found != function:
            report.error(f"{name}: on {locations[name][0]} ({found or 'no function'}), must be {function}")
    if OSCILLATOR in locations and locations[OSCILLATOR][0] in pins:
        found = pins[locations[OSCILLATOR][0]]["function"]
        if not re.search(r"PCLK|GPLL\d+T_IN", found):
            report.error(f"{OSCILLATOR}: on {locations[OSCILLATOR][0]}, which is not clock capable")

    return per_bank


def read_doc_table(path, report):
    """Return {port: (pin, bank, pair, standard, vccio)} from the pin table of the document."""
    lines = Path(path).read_text().splitlines()
    for index in range(len(lines) - 2):
        if lines[index + 1].split()[:3] == ["Port", "Pin", "Bank"] and lines[index].startswith("="):
            spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
            break
    else:
        report.error(f"{path}: no pin table with the header Port, Pin, Bank")
        return {}

    rows = {}
    for number in range(index + 3, len(lines)):
        line = lines[number]
        if line.startswith("="):
            return rows
        cells = []
        for position, (start, end) in enumerate(spans):
            stop = spans[position + 1][0] if position + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip())
        if len(cells) < 6 or not cells[0]:
            report.error(f"{path}:{number + 1}: cannot parse pin table row '{line}'")
            continue
        if cells[0] in rows:
            report.error(f"{path}:{number + 1}: {cells[0]} listed twice")
        rows[cells[0]] = tuple(cells[1:6])
    report.error(f"{path}: pin table not closed")
    return rows


def check_doc(rows, locations, iobufs, pins, by_site, path, report):
    for port in sorted(set(locations) - set(rows)):
        report.error(f"{path}: {port} missing from the pin table")
    for port in sorted(set(rows) - set(locations)):
        report.error(f"{path}: {port} in the pin table but not in the LPF")
    for port in sorted(set(rows) & set(locations)):
        site = locations[port][0]
        io_type = iobufs.get(port, ({}, ""))[0].get("IO_TYPE", "")
        pin = pins.get(site)
        if pin is None:
            continue
        pair = ""
        if io_type == "LVDS" and pin["pio"] in ("A", "C"):
            pair = by_site.get((pin["col"], pin["row"], {"A": "B", "C": "D"}[pin["pio"]]), "")
        expected = (site, str(pin["bank"]), pair, io_type, BANK_VCCIO.get(pin["bank"], ""))
        if rows[port] != expected:
            report.error(f"{path}: {port} listed as {rows[port]}, LPF and database give {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf", nargs="+")
    parser.add_argument("--top", default="rtl/top/seeder_top.sv")
    parser.add_argument("--module", default="seeder_top")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--doc", help="document whose pin table must match the LPF")
    args = parser.parse_args()

    report = Report()
    for path in [args.top, args.iodb] + args.lpf + ([args.doc] if args.doc else []):
        if not Path(path).is_file():
            print(f"FAIL: {path} not found")
            return 2

    ports = read_ports(args.top, args.module, report)
    if not ports:
        report.error(f"{args.top}: no ports read")
    locations, iobufs = read_lpf(args.lpf, report)
    pins, by_site = read_device(args.iodb)
    per_bank = check(ports, locations, iobufs, pins, by_site, report)
    if args.doc:
        rows = read_doc_table(args.doc, report)
        check_doc(rows, locations, iobufs, pins, by_site, args.doc, report)

    for bank in sorted(per_bank):
        print(f"bank {bank}: {per_bank[bank]} ports")
    for text in report.errors:
        print(f"ERROR: {text}")
    if report.errors:
        print(f"FAIL: {len(report.errors)} violations")
        return 1
    print(f"PASS: {sum(per_bank.values())} port bits checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
