#!/usr/bin/env python3
"""Find every clock crossing of a routed design and check how each one is made safe."""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# Crossings inside PLL 1, timed against the distance between the launch edge
# and the next capture edge (ns). The link clocks rise with the machine clock
# once the start sequence has finished.
WINDOWS = {
    ("posedge clk_machine", "posedge clk_core"): 12.5,
    ("posedge clk_core", "posedge clk_machine"): 12.5,
    ("posedge clk_machine", "posedge clk_rx_left"): 8.33,
    ("posedge clk_machine", "posedge clk_right"): 8.33,
    ("negedge clk_machine", "posedge clk_machine"): 12.5,
    ("posedge clk_machine", "negedge clk_machine"): 12.5,
    ("negedge clk_core", "posedge clk_machine"): 6.25,
    ("posedge clk_rx_left", "negedge clk_core"): 2.08,
    ("posedge clk_right", "negedge clk_core"): 2.08,
}

# clock pairs without a fixed phase
ASYNCHRONOUS = [
    (r"clk_core", r"clk_rx_left|clk_right"),
    (r"clk_rx_left|clk_right", r"clk_core"),
    (r"clk_sram|clk_control", r"clk_\w+"),
    (r"clk_\w+", r"clk_sram|clk_control"),
]

ASYNC = "<async>"
DATA_PORTS = ("DI", "M")
EXCEPTION_KINDS = ("capture", "gray", "bits", "pin")
GENERATED = re.compile(r"\$|_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21)_")
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "$_TBUF_"}


class CheckError(Exception):
    pass


def event_name(text):
    if text == ASYNC:
        return text
    parts = text.split()
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        raise CheckError(f"cannot read clock event '{text}'")
    clock = parts[1]
    if clock.startswith("$glbnet$"):
        clock = clock[len("$glbnet$"):]
    return f"{parts[0]} {clock}"


def bare(event):
    return event.split()[-1]


def pair_is_asynchronous(launch, capture):
    if ASYNC in (launch, capture):
        return True
    return any(re.fullmatch(a, bare(launch)) and re.fullmatch(b, bare(capture)) for a, b in ASYNCHRONOUS)


def strip_index(name):
    return re.sub(r"\[\d+\]$", "", name)


class Netlist:
    """Flattened yosys netlist: drivers, loads, clocks and the launch clocks of every bit."""

    def __init__(self, path, clock_names):
        with open(path) as handle:
            data = json.load(handle)
        modules = data["modules"]
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top modules")
        module = modules[tops[0]]

        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))

        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                bits = port["bits"]
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.inputs[bit] = name if len(bits) == 1 else f"{name}[{index}]"

        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")

        self.clock_of_bit = {}
        for bit, names in self.names.items():
            known = [name for name in names if name in clock_names]
            if known:
                self.clock_of_bit[bit] = sorted(known)[0]

        self.memo = {}

    # clocks
    def clock_event(self, cell_name, clock_port, mux_parameter):
        cell = self.cells[cell_name]
        bits = cell["connections"].get(clock_port, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            raise CheckError(f"{cell_name} has no clock on {clock_port}")
        bit = bits[0]
        clock = self.clock_of_bit.get(bit, "unknown:" + sorted(self.names.get(bit, [str(bit)]))[0])
        edge = "negedge" if cell["parameters"].get(mux_parameter, "").strip() == "INV" else "posedge"
        return f"{edge} {clock}"

    def ram_side(self, cell_name, port):
        """Port side of a DP16KD pin. With a 36-bit port A the block is pseudo dual-port: every
        read pin (outputs, ADB, CSB, CEB, OCEB, RSTB) is on CLKB and every write pin on CLKA."""
        width = self.cells[cell_name]["parameters"].get("DATA_WIDTH_A", 0)
        width = int(width, 2) if isinstance(width, str) else int(width)
        if width == 36:
            read = port.startswith(("DO", "ADB", "CSB")) or port in ("CEB", "OCEB", "RSTB")
            return "B" if read else "A"
        return re.sub(r"\d+$", "", port)[-1]

    def ram_event(self, cell_name, port):
        side = self.ram_side(cell_name, port)
        return self.clock_event(cell_name, "CLK" + side, f"CLK{side}MUX")

    def ram_pin_unused(self, cell_name, port):
        """Write data of a side that never writes (yosys ties them to the other side's data)."""
        side = self.ram_side(cell_name, port)
        enable = self.bit(cell_name, "WE" + side)
        return port.startswith("DI" + side) and enable == "0"

    def ff_event(self, cell_name):
        return self.clock_event(cell_name, "CLK", "CLKMUX")

    def is_ff(self, cell_name):
        return cell_name in self.cells and self.cells[cell_name]["type"] == "TRELLIS_FF"

    def bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 else None

    def parameter(self, cell_name, name, default=""):
        return str(self.cells[cell_name]["parameters"].get(name, default)).strip()

    # launch clocks of a bit, as the timing analysis sees them
    def sources(self, bit):
        if bit in self.inputs:
            return {ASYNC}, []
        if bit not in self.driver:
            return set(), []
        name, port = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        if kind == "TRELLIS_FF":
            return {self.ff_event(name)}, []
        if kind == "DP16KD" and port.startswith("DO"):
            return {self.ram_event(name, port)}, []
        if kind == "IDDRX2F":
            return {self.clock_event(name, "SCLK", "SCLKMUX")}, []
        if kind == "EHXPLLL" and port == "LOCK":
            return {ASYNC}, []
        if kind == "TRELLIS_DPR16X4" and port == "DO":
            # the stored word crosses from the write clock; see dual_clock_rams
            return set(), [b for b in connections["RAD"] if isinstance(b, int)]
        if kind == "DELAYF" and port == "Z":
            return set(), [b for b in connections["A"] if isinstance(b, int)]
        if kind in COMBINATIONAL:
            inputs = [b for p, bits in connections.items() if directions.get(p) == "input" for b in bits]
            return set(), [b for b in inputs if isinstance(b, int)]
        raise CheckError(f"no timing rule for {kind}.{port} ({name})")

    def launches(self, root):
        if isinstance(root, str) or root is None:
            return frozenset()
        memo = self.memo
        visiting = set()
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            fixed, inputs = self.sources(bit)
            pending = [b for b in inputs if b not in memo and b not in visiting]
            if pending and bit not in visiting:
                visiting.add(bit)
                stack.extend(pending)
                continue
            result = set(fixed)
            for b in inputs:
                result |= memo.get(b, frozenset())
            memo[bit] = frozenset(result)
            visiting.discard(bit)
            stack.pop()
        return memo[root]

    def pins_reaching(self, root):
        """Input pins and other unclocked sources in the logic cone of a bit."""
        found, seen, stack = set(), set(), [root]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            fixed, inputs = self.sources(bit)
            if ASYNC in fixed:
                found.add(self.inputs.get(bit) or ".".join(self.driver[bit]))
            stack.extend(inputs)
        return found

    # register names
    def register_names(self, cell_name):
        """RTL names of a register's output. Names that yosys made from cell names are left out,
        because they can name a neighbouring register."""
        bit = self.bit(cell_name, "Q")
        return [n for n in self.names.get(bit, []) if not GENERATED.search(n)] if bit is not None else []

    def source_name(self, bit):
        if bit in self.inputs:
            return self.inputs[bit]
        cell_name, port = self.driver[bit]
        if not self.is_ff(cell_name):
            return f"{cell_name}.{port}"
        names = [n for n in self.names.get(bit, []) if not GENERATED.search(n)] or [cell_name]
        # prefer the name in the driving register's own hierarchy
        scope = cell_name.rsplit(".", 1)[0] + "." if "." in cell_name else ""
        names.sort(key=lambda n: (not n.startswith(scope), len(n)))
        return names[0]

    # structure
    def direct_source(self, cell_name):
        bit = self.bit(cell_name, "DI")
        if bit is None or isinstance(bit, str):
            return None
        if bit in self.inputs:
            return bit
        if bit in self.driver:
            name, port = self.driver[bit]
            if self.is_ff(name) or (self.cells[name]["type"] == "EHXPLLL" and port == "LOCK"):
                return bit
        return None

    def same_register_kind(self, first, second):
        keys = ("CLKMUX", "LSRMUX", "REGSET", "SRMODE")
        return (self.bit(first, "CLK") == self.bit(second, "CLK") and self.bit(first, "LSR") == self.bit(second, "LSR")
                and all(self.parameter(first, k) == self.parameter(second, k) for k in keys))

    def reset_chain_length(self, cell_name):
        """Stages of the reset synchroniser that holds this register, 0 if it is none."""
        if not self.is_ff(cell_name) or self.parameter(cell_name, "SRMODE") != "ASYNC":
            return 0
        released = "0" if self.parameter(cell_name, "REGSET") == "SET" else "1"
        stages = 1
        current = cell_name
        while True:
            bit = self.bit(current, "DI")
            if isinstance(bit, str):
                if bit != released:
                    return 0
                break
            if bit not in self.driver:
                return 0
            previous, port = self.driver[bit]
            if port != "Q" or not self.is_ff(previous) or not self.same_register_kind(previous, cell_name):
                return 0
            stages += 1
            current = previous
            if stages > 16:
                return 0
        current = cell_name
        while stages <= 16:
            loads = [(c, p) for c, p in self.loads.get(self.bit(current, "Q"), [])
                     if p == "DI" and self.is_ff(c) and self.same_register_kind(c, cell_name)]
            if len(loads) != 1:
                break
            current = loads[0][0]
            stages += 1
        return stages

    def is_first_synchroniser_stage(self, cell_name):
        """D straight from another register or a pin, Q into exactly one register of the same clock,
        enable and reset from that clock only."""
        if not self.is_ff(cell_name) or self.direct_source(cell_name) is None:
            return False
        own = self.ff_event(cell_name)
        for port in ("CE", "LSR"):
            if not self.launches(self.bit(cell_name, port)) <= {own}:
                return False
        loads = self.loads.get(self.bit(cell_name, "Q"), [])
        if len(loads) != 1:
            return False
        second, port = loads[0]
        return port == "DI" and self.is_ff(second) and self.ff_event(second) == own

    def has_own_enable(self, cell_name):
        if not self.is_ff(cell_name) or self.parameter(cell_name, "CEMUX") in ("1", ""):
            return False
        enable = self.bit(cell_name, "CE")
        if enable is None or isinstance(enable, str):
            return False
        return self.launches(enable) == {self.ff_event(cell_name)}

    def dual_clock_rams(self):
        rams = []
        for name, cell in self.cells.items():
            if cell["type"] == "DP16KD":
                write = self.clock_event(name, "CLKA", "CLKAMUX")
                read = self.clock_event(name, "CLKB", "CLKBMUX")
                if write != read:
                    rams.append((write, read, name))
            elif cell["type"] == "TRELLIS_DPR16X4":
                write = self.clock_event(name, "WCK", "WCKMUX")
                readers = set()
                for bit in cell["connections"]["RAD"]:
                    readers |= self.launches(bit)
                for read in sorted(readers - {write}):
                    rams.append((write, read, name))
        return sorted(rams)


def load_exceptions(path):
    exceptions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) != 3 or fields[0] not in EXCEPTION_KINDS:
                raise CheckError(f"{path}:{number}: expected '<{'|'.join(EXCEPTION_KINDS)}> <pattern> <reason>'")
            exceptions.append({"kind": fields[0], "pattern": fields[1], "reason": fields[2], "used": 0})
    return exceptions


def find_exception(exceptions, kind, names):
    for entry in exceptions:
        if entry["kind"] == kind and any(fnmatch.fnmatchcase(n, entry["pattern"]) for n in names):
            entry["used"] += 1
            return entry
    return None


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path} has no detailed_net_timings (route with --detailed-timing-report)")
    nets = report["detailed_net_timings"]
    if not isinstance(nets, list) or not nets:
        raise CheckError(f"{path} has an empty detailed_net_timings section")
    return report, nets


def collect_endpoints(nets):
    """Entries per endpoint and capture event, with the launch event that the report names."""
    endpoints = {}
    for net in nets:
        try:
            first = event_name(net["event"])
            entries = [(e["cell"], e["port"], event_name(e["event"]), float(e["delay"][0]), float(e["delay"][1]))
                       for e in net["endpoints"]]
            name = net["net"]
        except (KeyError, IndexError, TypeError, ValueError) as error:
            raise CheckError(f"unreadable net timing entry {net.get('net')}: {error}")
        for cell, port, capture, low, high in entries:
            key = (cell, port, capture)
            slot = endpoints.setdefault(key, {"net": name, "first": first, "max": [], "min": []})
            slot["max"].append(high)
            slot["min"].append(low)
    return endpoints


def setup_times(report):
    setup = {}
    for entry in report.get("critical_paths", []):
        for step in entry.get("path", []):
            if step.get("type") == "setup":
                port = step["to"]["port"]
                setup[port] = max(setup.get(port, 0.0), float(step["delay"]))
    return setup


def clock_periods(report):
    periods = {}
    for name, entry in report.get("fmax", {}).items():
        clock = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
        periods[clock] = 1000.0 / float(entry["constraint"])
    return periods


def check_critical_paths(report, endpoints, errors):
    """Every worst path between two clocks must be found again in the net timings."""
    for entry in report.get("critical_paths", []):
        try:
            launch = event_name(entry["from"])
            capture = event_name(entry["to"])
            steps = entry["path"]
            last = steps[-1]
            setup = float(last["delay"]) if last["type"] == "setup" else 0.0
            arrival = sum(float(step["delay"]) for step in steps) - setup
            cell, port = last["to"]["cell"], last["to"]["port"]
        except (KeyError, IndexError, TypeError, ValueError, CheckError) as error:
            errors.append(f"unreadable critical path {entry.get('from')} -> {entry.get('to')}: {error}")
            continue
        if launch == capture or ASYNC in (launch, capture):
            continue
        slot = endpoints.get((cell, port, capture))
        if slot is None or max(slot["max"]) < arrival - 0.002:
            errors.append(f"worst path {launch} -> {capture} into {cell}.{port} ({arrival:.3f} ns) "
                          f"is not in the net timings")


def launches_of(crossing, netlist):
    port = "DI" if crossing["port"] == "M" and netlist.is_ff(crossing["cell"]) else crossing["port"]
    return netlist.launches(netlist.bit(crossing["cell"], port))


def resolve_launches(endpoints, netlist, errors):
    """Launch events of every endpoint. The report names the launch of the first entry of a net only."""
    by_net = defaultdict(list)
    for key, slot in endpoints.items():
        by_net[slot["net"]].append(key)
    crossings = []
    retimed = []
    for net, keys in by_net.items():
        single = all(len(endpoints[key]["max"]) == 1 for key in keys)
        for key in keys:
            cell, port, capture = key
            slot = endpoints[key]
            if netlist.cells.get(cell, {}).get("type") == "DP16KD":
                if netlist.ram_pin_unused(cell, port):
                    continue
                real = netlist.ram_event(cell, port)
                if real != capture:
                    retimed.append((cell, port, capture, real))
                    capture = real
            if single or capture == ASYNC:
                launches = {slot["first"]}
                exact = single
            else:
                if cell not in netlist.cells:
                    errors.append(f"{cell}.{port}: several launch clocks and no such cell in the netlist")
                    continue
                netlist_port = "DI" if port == "M" and netlist.is_ff(cell) else port
                launches = set(netlist.launches(netlist.bit(cell, netlist_port)))
                exact = False
                if slot["first"] not in launches:
                    errors.append(f"{cell}.{port}: the report's launch {slot['first']} is not among the "
                                  f"netlist's {sorted(launches)}")
                if len(launches) != len(slot["max"]):
                    errors.append(f"{cell}.{port}: {len(slot['max'])} timing entries but the netlist gives "
                                  f"{len(launches)} launch clocks {sorted(launches)}")
            for launch in sorted(launches):
                if launch != capture:
                    crossings.append({"launch": launch, "capture": capture, "cell": cell, "port": port,
                                      "net": net, "delay": max(slot["max"]), "exact": exact})
    return crossings, retimed


def clocked_inputs(netlist):
    """Register and block RAM inputs of the netlist with their capture events."""
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_FF":
            capture = netlist.ff_event(name)
            for port in ("DI", "CE", "LSR"):
                yield name, port, capture
        elif cell["type"] == "DP16KD":
            for port in cell["connections"]:
                if (cell["port_directions"].get(port) == "input" and not port.startswith("CLK")
                        and not netlist.ram_pin_unused(name, port)):
                    yield name, port, netlist.ram_event(name, port)


def check_against_netlist(crossings, netlist, errors):
    """Every clocked input that the netlist reaches from another clock must be in the net timings.
    A source that nextpnr does not time (a PLL lock) gives a crossing without a delay."""
    seen = {(c["cell"], "DI" if c["port"] == "M" else c["port"], c["launch"]) for c in crossings}
    untimed = []
    for name, port, capture in clocked_inputs(netlist):
        bit = netlist.bit(name, port)
        if bit is None or isinstance(bit, str):
            continue
        for launch in sorted(netlist.launches(bit) - {capture}):
            if (name, port, launch) in seen:
                continue
            sources = netlist.pins_reaching(bit) if launch == ASYNC else set()
            if sources and all(".LOCK" in source for source in sources):
                untimed.append({"launch": launch, "capture": capture, "cell": name, "port": port,
                                "net": "-", "delay": None, "exact": False})
            else:
                errors.append(f"{launch} -> {capture} into {name}.{port} is in the netlist "
                              f"but not in the net timings")
    return untimed


def check_ram_ports(netlist, errors):
    """LUT RAM write pins reached from another clock. They keep no name after packing."""
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_DPR16X4":
            continue
        capture = netlist.clock_event(name, "WCK", "WCKMUX")
        for port in ("DI", "WAD", "WRE"):
            for bit in cell["connections"][port]:
                for launch in sorted(netlist.launches(bit) - {capture}):
                    errors.append(f"{launch} -> {capture} into RAM port {name}.{port}")


def check_ddr_ports(netlist, errors):
    """DDR register inputs belong to the divided clock (SCLK)."""
    for name, cell in netlist.cells.items():
        if cell["type"] not in ("ODDRX1F", "ODDRX2F", "IDDRX2F"):
            continue
        capture = netlist.clock_event(name, "SCLK", "SCLKMUX")
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port in ("SCLK", "ECLK"):
                continue
            if cell["type"] == "IDDRX2F" and port == "D":
                continue
            for bit in bits:
                for launch in sorted(netlist.launches(bit) - {capture}):
                    errors.append(f"{launch} -> {capture} into DDR register port {name}.{port}")


def classify(crossing, netlist, exceptions, setup, periods):
    """Set the crossing's class, verdict and note."""
    launch, capture, cell, port = crossing["launch"], crossing["capture"], crossing["cell"], crossing["port"]
    pair = (launch, capture)
    is_ff = netlist.is_ff(cell)

    def verdict(kind, ok, note=""):
        crossing.update(kind=kind, ok=ok, note=note)

    if capture == ASYNC:
        return verdict("unclocked", True, "output pin or clock control, not a clock crossing")

    if port == "LSR" and is_ff and netlist.parameter(cell, "SRMODE") == "ASYNC":
        stages = netlist.reset_chain_length(cell)
        if stages >= 2:
            return verdict("reset", True, f"asserts a reset synchroniser of {stages} stages")
        if pair not in WINDOWS:
            return verdict("reset", False, "asynchronous reset of a register that is not in a reset synchroniser")

    if pair in WINDOWS:
        window = WINDOWS[pair]
        if crossing["delay"] is None:
            return verdict("window", False, "no routed delay")
        if port not in setup:
            return verdict("window", False, f"no setup time for port {port} in the critical paths")
        bound = crossing["delay"] + setup[port]
        crossing["bound"] = bound
        note = f"{bound:.3f} of {window:.2f} ns"
        return verdict("window", bound <= window, note if bound <= window else note + ", LATE")

    if not pair_is_asynchronous(launch, capture):
        return verdict("unclassified", False, "pair with no window and no asynchronous rule")

    if is_ff and port in DATA_PORTS and netlist.has_own_enable(cell):
        entry = find_exception(exceptions, "capture", netlist.register_names(cell))
        if entry:
            # held data must settle within one capture period, because the capture
            # comes at least one period after the tag, which has a delay of its own
            period = periods.get(bare(capture))
            if crossing["delay"] is None or period is None or port not in setup:
                return verdict("exception", False, "capture register without a routed delay or clock period")
            bound = crossing["delay"] + setup[port]
            note = f"capture, {bound:.3f} of {period:.2f} ns: {entry['reason']}"
            return verdict("exception", bound <= period, note if bound <= period else note + ", LATE")

    if is_ff and port in DATA_PORTS and netlist.is_first_synchroniser_stage(cell):
        source = netlist.direct_source(cell)
        crossing["source"] = netlist.source_name(source)
        return verdict("synchroniser", True, f"from {crossing['source']}")

    if launch == ASYNC and cell in netlist.cells:
        pins = sorted(netlist.pins_reaching(netlist.bit(cell, "DI" if port == "M" else port)))
        entries = [find_exception(exceptions, "pin", [pin]) for pin in pins]
        if pins and all(entries):
            return verdict("exception", True, "; ".join(f"pin {p}: {e['reason']}" for p, e in zip(pins, entries)))
    if is_ff and port in DATA_PORTS and netlist.has_own_enable(cell):
        return verdict("data", False, "enabled register with no capture exception")
    return verdict("data", False, "not a synchroniser, Gray-coded pointer or listed capture register")


def check_buses(crossings, netlist, exceptions):
    """Bits of one register synchronised separately must be Gray-coded or independent flags."""
    groups = defaultdict(list)
    for crossing in crossings:
        if crossing.get("kind") == "synchroniser":
            groups[(strip_index(crossing["source"]), crossing["capture"])].append(crossing)
    for (source, capture), members in groups.items():
        if len({m["source"] for m in members}) < 2:
            continue
        names = [source] + [n for m in members for n in netlist.register_names(m["cell"])]
        if any("gray" in n.lower() for n in names):
            kind, note = "gray", f"Gray-coded {source}"
        else:
            entry = (find_exception(exceptions, "gray", [source]) or find_exception(exceptions, "bits", [source])
                     or find_exception(exceptions, "pin", [source]))
            if entry is None:
                for m in members:
                    m.update(kind="bus", ok=False, note=f"bits of {source} synchronised separately, not Gray-coded")
                continue
            kind = "exception" if entry["kind"] == "pin" else entry["kind"]
            note = f"{source}: {entry['reason']}"
        for m in members:
            m.update(kind=kind, note=note)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON made with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist that was placed and routed")
    parser.add_argument("--exceptions", required=True, help="crossings accepted by name, with reasons")
    args = parser.parse_args()

    errors = []
    try:
        report, nets = read_report(args.report)
        endpoints = collect_endpoints(nets)
        clocks = {bare(slot["first"]) for slot in endpoints.values() if slot["first"] != ASYNC}
        clocks |= {bare(capture) for _, _, capture in endpoints if capture != ASYNC}
        netlist = Netlist(args.netlist, clocks)
        exceptions = load_exceptions(args.exceptions)
        setup = setup_times(report)
        periods = clock_periods(report)
        check_critical_paths(report, endpoints, errors)
        crossings, retimed = resolve_launches(endpoints, netlist, errors)
        for crossing in crossings:
            if crossing["cell"] in netlist.cells and crossing["launch"] not in launches_of(crossing, netlist):
                errors.append(f"{crossing['launch']} -> {crossing['capture']} into {crossing['cell']}."
                              f"{crossing['port']} has no such launch clock in the netlist")
        crossings += check_against_netlist(crossings, netlist, errors)
        check_ram_ports(netlist, errors)
        check_ddr_ports(netlist, errors)
        for crossing in crossings:
            classify(crossing, netlist, exceptions, setup, periods)
        check_buses(crossings, netlist, exceptions)
        rams = netlist.dual_clock_rams()
    except (OSError, ValueError, KeyError, TypeError, CheckError) as error:
        print(f"FAIL: cannot check the crossings: {error}")
        return 1

    order = ["reset", "window", "synchroniser", "gray", "bits", "exception", "unclocked",
             "data", "bus", "unclassified"]
    order += sorted({c["kind"] for c in crossings} - set(order))
    print(f"{'class':13} {'from':22} {'to':22} {'delay':>7}  endpoint")
    for kind in order:
        for c in sorted((c for c in crossings if c["kind"] == kind),
                        key=lambda c: (c["launch"], c["capture"], c["cell"], c["port"])):
            if c["delay"] is None:
                delay = "untimed"
            else:
                delay = f"{c['delay']:7.3f}" + ("" if c["exact"] else "*")
            mark = "" if c["ok"] else "  FAIL"
            print(f"{kind:13} {c['launch']:22} {c['capture']:22} {delay:8} {c['cell']}.{c['port']}"
                  f"  ({c['note']}){mark}")
            if not c["ok"]:
                errors.append(f"{c['launch']} -> {c['capture']} into {c['cell']}.{c['port']}: {c['note']}")
    for write, read, name in rams:
        print(f"{'ram':13} {write:22} {read:22} {'':8} {name}  (dual-clock RAM, not timed)")
    for cell, port, reported, real in sorted(retimed):
        print(f"{'port clock':13} {reported:22} {real:22} {'':8} {cell}.{port}  "
              f"(timed by nextpnr on the first clock, clocked by the second)")

    checked = [c for c in crossings if c["kind"] != "unclocked"]
    if not checked:
        errors.append("the report lists no crossing between two clocks")
    for entry in exceptions:
        if not entry["used"]:
            print(f"note: exception {entry['kind']} {entry['pattern']} matched nothing")

    counts = defaultdict(int)
    for c in crossings:
        counts[c["kind"]] += 1
    summary = ", ".join(f"{counts[k]} {k}" for k in order if counts[k])
    print(f"summary: {summary}, {len(rams)} dual-clock RAM pairs, {len(retimed)} block RAM pins timed "
          f"on the other port's clock; "
          f"* marks a delay bounded by the worst launch clock of its endpoint")
    for text in errors:
        print(f"ERROR: {text}")
    if errors:
        print(f"FAIL: {len(errors)} problems in {len(checked)} crossings")
        return 1
    print(f"PASS: {len(checked)} crossings synchronised, within their windows or listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
