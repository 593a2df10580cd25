"""Crossing check on small made-up netlists and nextpnr reports."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_crossings.py"
CLOCKS = ("clk_machine", "clk_core", "clk_rx_left", "clk_control", "clk_extra")


def event(clock, edge="posedge"):
    return f"{edge} $glbnet${clock}"


class Design:
    """A flattened yosys netlist and the detailed timing that nextpnr would report for it."""

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        self.bits = 2
        self.nets = []
        self.paths = []
        self.clock = {name: self.wire(name) for name in CLOCKS}
        self.fmax = {f"$glbnet${name}": {"achieved": 1.0, "constraint": mhz}
                     for name, mhz in zip(CLOCKS, (40, 80, 120, 50, 10))}

    def wire(self, name):
        self.bits += 1
        self.netnames[name] = {"bits": [self.bits]}
        return self.bits

    def pin(self, name):
        bit = self.wire(name)
        self.ports[name] = {"direction": "input", "bits": [bit]}
        return bit

    def cell(self, name, kind, inputs, outputs, parameters=None):
        connections = {port: [bit] if not isinstance(bit, list) else bit for port, bit in {**inputs, **outputs}.items()}
        directions = {**{p: "input" for p in inputs}, **{p: "output" for p in outputs}}
        self.cells[name] = {"type": kind, "parameters": parameters or {}, "connections": connections,
                            "port_directions": directions}

    def ff(self, name, clock, d, lsr="0", ce=None, regset="RESET", asynchronous=False, edge="CLK"):
        q = self.wire(name)
        parameters = {"CLKMUX": edge, "REGSET": regset, "LSRMUX": "LSR", "CEMUX": "CE" if ce else "1 "}
        if asynchronous:
            parameters["SRMODE"] = "ASYNC"
        inputs = {"CLK": self.clock[clock], "DI": d, "LSR": lsr}
        if ce:
            inputs["CE"] = ce
        self.cell(name + "_TRELLIS_FF_Q", "TRELLIS_FF", inputs, {"Q": q}, parameters)
        return q

    def lut(self, name, *inputs):
        z = self.wire(name)
        ports = dict(zip("ABCD", list(inputs) + ["0"] * (4 - len(inputs))))
        self.cell(name + "_LUT4_Z", "LUT4", ports, {"Z": z}, {"INIT": "0" * 16})
        return z

    def timing(self, net, driver, launch, endpoints):
        """endpoints: (register, port, capture clock, [delays]), one delay per launch clock"""
        self.nets.append({
            "net": net, "driver": driver, "port": "Q", "event": launch, "sources": [],
            "endpoints": [{"cell": register + "_TRELLIS_FF_Q", "port": port, "event": event(clock),
                           "delay": [d - 0.1, d]} for register, port, clock, delays in endpoints for d in delays]})

    def path(self, launch, capture, register, port, delay, setup=0.0):
        step = {"from": {"cell": "x", "port": "Q"}, "to": {"cell": register + "_TRELLIS_FF_Q", "port": port}}
        self.paths.append({"from": launch, "to": capture, "path": [
            {**step, "type": "clk-to-q", "delay": 0.5},
            {**step, "type": "routing", "delay": delay - 0.5, "net": "n"},
            {**step, "type": "setup", "delay": setup}]})

    def write(self, folder, report=None, exceptions=""):
        netlist = {"modules": {"seeder_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                              "ports": self.ports, "cells": self.cells,
                                              "netnames": self.netnames}}}
        (folder / "netlist.json").write_text(json.dumps(netlist))
        if report is None:
            report = {"critical_paths": self.paths, "detailed_net_timings": self.nets, "fmax": self.fmax}
        (folder / "report.json").write_text(json.dumps(report))
        (folder / "exceptions.txt").write_text("# kind pattern reason\n" + exceptions)


def good_design():
    design = Design()

    # reset: a soft reset register asserts a three-stage reset synchroniser
    soft = design.ff("soft_reset", "clk_control", "0")
    assertion = design.lut("core_async_reset", soft)
    first = design.ff("core_chain_0", "clk_core", "0", lsr=assertion, regset="SET", asynchronous=True)
    second = design.ff("core_chain_1", "clk_core", first, lsr=assertion, regset="SET", asynchronous=True)
    design.ff("rst_core", "clk_core", second, lsr=assertion, regset="SET", asynchronous=True)
    design.timing("core_async_reset", "core_async_reset_LUT4_Z", event("clk_control"), [
        ("core_chain_0", "LSR", "clk_core", [2.0]), ("core_chain_1", "LSR", "clk_core", [2.1]),
        ("rst_core", "LSR", "clk_core", [2.2])])

    # window: slot marker from machine to core
    start = design.ff("slot_start", "clk_machine", "0")
    design.ff("marker", "clk_core", start)
    design.timing("slot_start", "slot_start_TRELLIS_FF_Q", event("clk_machine"), [
        ("marker", "M", "clk_core", [3.0])])
    design.path(event("clk_machine"), event("clk_core"), "marker", "M", 3.0)

    # window: one endpoint reached from two clocks
    phase = design.ff("slot_phase", "clk_machine", "0")
    count = design.ff("core_count", "clk_core", "0")
    mixed = design.lut("phase_sum", phase, count)
    design.ff("phase_core", "clk_core", mixed)
    design.timing("phase_sum", "phase_sum_LUT4_Z", event("clk_machine"), [
        ("phase_core", "DI", "clk_core", [4.0, 6.0])])
    design.path(event("clk_machine"), event("clk_core"), "phase_core", "DI", 4.0)

    # synchroniser: two flip-flops
    ready = design.ff("ready", "clk_control", "0")
    meta = design.ff("ready_sync_0", "clk_core", ready)
    design.ff("ready_sync_1", "clk_core", meta)
    design.timing("ready", "ready_TRELLIS_FF_Q", event("clk_control"), [
        ("ready_sync_0", "M", "clk_core", [1.5])])

    # Gray-coded pointer, bit by bit
    for bit in range(2):
        pointer = design.ff(f"write_gray[{bit}]", "clk_core", "0")
        meta = design.ff(f"write_gray_sync_0[{bit}]", "clk_rx_left", pointer)
        design.ff(f"write_gray_sync_1[{bit}]", "clk_rx_left", meta)
        design.timing(f"write_gray[{bit}]", f"write_gray[{bit}]_TRELLIS_FF_Q", event("clk_core"), [
            (f"write_gray_sync_0[{bit}]", "M", "clk_rx_left", [1.0 + bit])])

    # capture register behind a synchronised tag, accepted by exception
    address = design.ff("request_address", "clk_control", "0")
    enable = design.lut("captured", design.ff("served", "clk_core", "0"))
    design.ff("request_cdc_address", "clk_core", address, ce=enable)
    design.timing("request_address", "request_address_TRELLIS_FF_Q", event("clk_control"), [
        ("request_cdc_address", "M", "clk_core", [2.5])])

    # SPI pin into a synchroniser
    pin = design.pin("spi_clk")
    meta = design.ff("spi_clk_sync_0", "clk_control", pin)
    design.ff("spi_clk_sync_1", "clk_control", meta)
    design.nets.append({"net": "spi_clk$TRELLIS_IO_IN", "driver": "spi_clk$tr_io", "port": "O", "event": "<async>",
                        "sources": [], "endpoints": [{"cell": "spi_clk_sync_0_TRELLIS_FF_Q", "port": "M",
                                                      "event": event("clk_control"), "delay": [1.0, 1.0]}]})

    # output pin
    design.nets.append({"net": "led", "driver": "ready_TRELLIS_FF_Q", "port": "Q", "event": event("clk_control"),
                        "sources": [], "endpoints": [{"cell": "led$tr_io", "port": "I", "event": "<async>",
                                                      "delay": [3.0, 3.0]}]})

    # dual-clock LUT RAM written on the link clock and read by core addresses
    design.cell("status_store", "TRELLIS_DPR16X4",
                {"WCK": design.clock["clk_rx_left"], "WRE": "1", "DI": ["0"] * 4, "WAD": ["0"] * 4,
                 "RAD": [count, "0", "0", "0"]},
                {"DO": [design.wire(f"status_read[{b}]") for b in range(4)]}, {"WCKMUX": "WCK"})
    return design


CAPTURE = "capture *request_cdc_* bus held until the access ends, captured behind the synchronised tag\n"


def run(tmp_path, design, report=None, exceptions=CAPTURE):
    design.write(tmp_path, report, exceptions)
    return subprocess.run([sys.executable, str(CHECK), str(tmp_path / "report.json"),
                           "--netlist", str(tmp_path / "netlist.json"),
                           "--exceptions", str(tmp_path / "exceptions.txt")], capture_output=True, text=True)


def lines_of(result, kind):
    return [line for line in result.stdout.splitlines() if line.startswith(kind + " ")]


def test_good_design_passes(tmp_path):
    result = run(tmp_path, good_design())
    assert result.returncode == 0, result.stdout
    assert len(lines_of(result, "reset")) == 3
    assert len(lines_of(result, "window")) == 2
    assert len(lines_of(result, "synchroniser")) == 2
    assert len(lines_of(result, "gray")) == 2
    assert len(lines_of(result, "exception")) == 1
    assert len(lines_of(result, "ram")) == 1
    assert "asserts a reset synchroniser of 3 stages" in result.stdout
    assert "6.000*" in result.stdout
    assert "PASS: 10 crossings" in result.stdout


def test_reset_into_plain_register_fails(tmp_path):
    design = good_design()
    soft = design.ff("soft_clear", "clk_control", "0")
    design.ff("balance", "clk_core", "0", lsr=soft, asynchronous=True)
    design.timing("soft_clear", "soft_clear_TRELLIS_FF_Q", event("clk_control"), [("balance", "LSR", "clk_core", [2.0])])
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "balance_TRELLIS_FF_Q.LSR  (asynchronous reset of a register that is not in a reset synchroniser)  FAIL" \
        in result.stdout


def test_reset_chain_released_to_the_wrong_value_fails(tmp_path):
    design = good_design()
    soft = design.ff("soft_set", "clk_control", "0")
    first = design.ff("odd_chain_0", "clk_core", "1", lsr=soft, regset="SET", asynchronous=True)
    design.ff("odd_chain_1", "clk_core", first, lsr=soft, regset="SET", asynchronous=True)
    design.timing("soft_set", "soft_set_TRELLIS_FF_Q", event("clk_control"), [("odd_chain_0", "LSR", "clk_core", [1.0])])
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "odd_chain_0_TRELLIS_FF_Q.LSR  (asynchronous reset of a register that is not in a reset synchroniser)" \
        in result.stdout


def test_late_window_fails(tmp_path):
    design = good_design()
    marker = design.ff("link_marker_source", "clk_machine", "0")
    design.ff("link_marker", "clk_rx_left", marker)
    design.timing("link_marker_source", "x", event("clk_machine"), [("link_marker", "M", "clk_rx_left", [8.5])])
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "8.500 of 8.33 ns, LATE" in result.stdout


def test_window_with_setup_fails(tmp_path):
    design = good_design()
    design.path(event("clk_machine"), event("clk_core"), "marker", "M", 3.0, setup=10.0)
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "13.000 of 12.50 ns, LATE" in result.stdout


def test_window_of_two_clocks_is_bounded_by_the_worst(tmp_path):
    design = good_design()
    design.nets[2]["endpoints"][1]["delay"] = [12.0, 13.0]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "13.000*" in result.stdout and "LATE" in result.stdout


def test_logic_before_synchroniser_fails(tmp_path):
    design = good_design()
    flag = design.ff("freeze", "clk_control", "0")
    gated = design.lut("freeze_gated", flag)
    meta = design.ff("freeze_sync_0", "clk_core", gated)
    design.ff("freeze_sync_1", "clk_core", meta)
    design.timing("freeze_gated", "freeze_gated_LUT4_Z", event("clk_control"), [("freeze_sync_0", "DI", "clk_core", [2.0])])
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "freeze_sync_0_TRELLIS_FF_Q.DI  (not a synchroniser" in result.stdout


def test_synchroniser_with_two_loads_fails(tmp_path):
    design = good_design()
    flag = design.ff("beat", "clk_control", "0")
    meta = design.ff("beat_sync_0", "clk_core", flag)
    design.ff("beat_sync_1", "clk_core", meta)
    design.ff("beat_early", "clk_core", meta)
    design.timing("beat", "beat_TRELLIS_FF_Q", event("clk_control"), [("beat_sync_0", "M", "clk_core", [1.0])])
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "beat_sync_0_TRELLIS_FF_Q.M  (not a synchroniser" in result.stdout


def test_binary_bus_synchronised_bit_by_bit_fails(tmp_path):
    design = good_design()
    for bit in range(2):
        value = design.ff(f"fill_count[{bit}]", "clk_core", "0")
        meta = design.ff(f"fill_sync_0[{bit}]", "clk_rx_left", value)
        design.ff(f"fill_sync_1[{bit}]", "clk_rx_left", meta)
        design.timing(f"fill_count[{bit}]", "x", event("clk_core"), [(f"fill_sync_0[{bit}]", "M", "clk_rx_left", [1.0])])
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert len(lines_of(result, "bus")) == 2
    assert "bits of fill_count synchronised separately, not Gray-coded" in result.stdout


def test_listed_gray_bus_passes(tmp_path):
    design = good_design()
    for bit in range(2):
        value = design.ff(f"request_tag[{bit}]", "clk_control", "0")
        meta = design.ff(f"tag_sync_0[{bit}]", "clk_core", value)
        design.ff(f"tag_sync_1[{bit}]", "clk_core", meta)
        design.timing(f"request_tag[{bit}]", "x", event("clk_control"), [(f"tag_sync_0[{bit}]", "M", "clk_core", [1.0])])
    result = run(tmp_path, design, exceptions=CAPTURE + "gray request_tag four-bit Gray-coded request tag\n")
    assert result.returncode == 0, result.stdout
    assert len(lines_of(result, "gray")) == 4


def test_capture_without_own_enable_fails(tmp_path):
    design = good_design()
    data = design.ff("ack_data", "clk_core", "0")
    enable = design.lut("ack_enable", design.ff("ack_valid", "clk_core", "0"))
    design.ff("ack_cdc_data", "clk_control", data, ce=enable)
    design.timing("ack_data", "x", event("clk_core"), [("ack_cdc_data", "M", "clk_control", [1.0])])
    result = run(tmp_path, design, exceptions=CAPTURE + "capture ack_cdc_* captured once the tag matches\n")
    assert result.returncode == 1
    assert "ack_cdc_data_TRELLIS_FF_Q.M  (enabled register with no capture exception)  FAIL" not in result.stdout
    assert "ack_cdc_data_TRELLIS_FF_Q.M  (not a synchroniser" in result.stdout


def test_late_capture_fails(tmp_path):
    design = good_design()
    design.nets[-3]["endpoints"][0]["delay"] = [12.0, 13.0]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "request_cdc_address_TRELLIS_FF_Q.M  (capture, 13.000 of 12.50 ns" in result.stdout


def test_capture_without_clock_period_fails(tmp_path):
    design = good_design()
    del design.fmax["$glbnet$clk_core"]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "capture register without a routed delay or clock period" in result.stdout


def test_capture_without_exception_fails(tmp_path):
    result = run(tmp_path, good_design(), exceptions="")
    assert result.returncode == 1
    assert "request_cdc_address_TRELLIS_FF_Q.M  (enabled register with no capture exception)  FAIL" in result.stdout


def test_pin_without_synchroniser_fails_unless_listed(tmp_path):
    design = good_design()
    pin = design.pin("sync_in")
    design.ff("slot_tag", "clk_machine", pin)
    design.nets.append({"net": "sync_in$TRELLIS_IO_IN", "driver": "sync_in$tr_io", "port": "O", "event": "<async>",
                        "sources": [], "endpoints": [{"cell": "slot_tag_TRELLIS_FF_Q", "port": "M",
                                                      "event": event("clk_machine"), "delay": [5.0, 5.0]}]})
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "slot_tag_TRELLIS_FF_Q.M  (not a synchroniser" in result.stdout
    result = run(tmp_path, design, exceptions=CAPTURE + "pin sync_in synchronous to the machine clock pins\n")
    assert result.returncode == 0, result.stdout


def test_unclassified_pair_fails(tmp_path):
    design = good_design()
    source = design.ff("extra", "clk_extra", "0")
    design.ff("extra_use", "clk_core", source)
    design.timing("extra", "x", event("clk_extra"), [("extra_use", "M", "clk_core", [1.0])])
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "pair with no window and no asynchronous rule" in result.stdout


def test_entries_that_disagree_with_the_netlist_fail(tmp_path):
    design = good_design()
    design.nets[3]["endpoints"].append(dict(design.nets[3]["endpoints"][0]))
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "2 timing entries but the netlist gives 1 launch clocks" in result.stdout


def test_worst_path_missing_from_net_timings_fails(tmp_path):
    design = good_design()
    design.path(event("clk_machine"), event("clk_core"), "marker", "M", 7.0)
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "is not in the net timings" in result.stdout


def test_missing_net_timings_fail(tmp_path):
    result = run(tmp_path, good_design(), report={"critical_paths": [], "fmax": {}})
    assert result.returncode == 1
    assert "no detailed_net_timings" in result.stdout


def test_empty_net_timings_fail(tmp_path):
    result = run(tmp_path, good_design(), report={"critical_paths": [], "detailed_net_timings": []})
    assert result.returncode == 1
    assert "empty detailed_net_timings" in result.stdout


def test_report_without_crossings_fails(tmp_path):
    design = good_design()
    design.nets = [design.nets[0]]
    design.nets[0]["event"] = event("clk_core")
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "no crossing between two clocks" in result.stdout


def test_unreadable_clock_fails(tmp_path):
    design = good_design()
    design.nets[1]["event"] = "rising clk_machine"
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "cannot read clock event 'rising clk_machine'" in result.stdout


def test_malformed_exception_fails(tmp_path):
    result = run(tmp_path, good_design(), exceptions=CAPTURE + "static lane_enable\n")
    assert result.returncode == 1
    assert "exceptions.txt:3" in result.stdout


def test_missing_netlist_fails(tmp_path):
    design = good_design()
    design.write(tmp_path, None, CAPTURE)
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "report.json"),
                             "--netlist", str(tmp_path / "absent.json"),
                             "--exceptions", str(tmp_path / "exceptions.txt")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL: cannot check the crossings" in result.stdout


def test_crossing_missing_from_net_timings_fails(tmp_path):
    design = good_design()
    source = design.ff("lane_enable_register", "clk_control", "0")
    design.ff("lane_enable", "clk_core", design.lut("lane_enable_next", source))
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "posedge clk_control -> posedge clk_core into lane_enable_TRELLIS_FF_Q.DI is in the netlist" \
        in result.stdout


def test_launch_clock_unknown_to_the_netlist_fails(tmp_path):
    design = good_design()
    design.nets[1]["event"] = event("clk_control")
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "marker_TRELLIS_FF_Q.M has no such launch clock in the netlist" in result.stdout


def test_ram_written_from_another_clock_fails(tmp_path):
    design = good_design()
    word = design.ff("seed_word", "clk_core", "0")
    design.cell("seed_store", "TRELLIS_DPR16X4",
                {"WCK": design.clock["clk_rx_left"], "WRE": "1", "DI": [word, "0", "0", "0"], "WAD": ["0"] * 4,
                 "RAD": ["0"] * 4},
                {"DO": [design.wire(f"seed_read[{b}]") for b in range(4)]}, {"WCKMUX": "WCK"})
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "posedge clk_core -> posedge clk_rx_left into RAM port seed_store.DI" in result.stdout


def block_ram(design, read_address):
    design.cell("deskew", "DP16KD",
                {"CLKA": design.clock["clk_core"], "CLKB": design.clock["clk_rx_left"], "WEA": "1", "WEB": "0",
                 "DIA0": "0", "DIB0": "0", "ADA5": "0", "ADB3": read_address, "CEB": "1"},
                {"DOA0": design.wire("deskew_read")},
                {"DATA_WIDTH_A": "00000000000000000000000000100100", "CLKAMUX": "CLKA", "CLKBMUX": "CLKB"})
    design.nets.append({"net": "read_address", "driver": "x", "port": "Q", "event": event("clk_core"),
                        "sources": [], "endpoints": [{"cell": "deskew", "port": "ADB3", "event": event("clk_core"),
                                                      "delay": [1.0, 1.5]}]})


def test_block_ram_pin_timed_on_the_other_port_clock_is_listed(tmp_path):
    design = good_design()
    block_ram(design, design.ff("fetch_address", "clk_rx_left", "0"))
    design.nets[-1]["event"] = event("clk_rx_left")
    result = run(tmp_path, design)
    assert result.returncode == 0, result.stdout
    listed = [line.split() for line in lines_of(result, "port clock")]
    assert listed and listed[0][2:9] == ["posedge", "clk_core", "posedge", "clk_rx_left", "deskew.ADB3", "(timed", "by"]
    assert "2 dual-clock RAM pairs" in result.stdout


def test_block_ram_read_address_from_another_clock_fails(tmp_path):
    design = good_design()
    block_ram(design, design.ff("core_address", "clk_core", "0"))
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "deskew.ADB3  (not a synchroniser" in result.stdout


def pll_lock(design):
    lock = design.wire("machine_lock")
    design.cell("machine_pll", "EHXPLLL", {"CLKI": "0"}, {"LOCK": lock})
    return lock


def test_pll_lock_synchroniser_is_listed_without_a_delay(tmp_path):
    design = good_design()
    meta = design.ff("machine_lock_sync_0", "clk_control", pll_lock(design))
    design.ff("machine_lock_sync_1", "clk_control", meta)
    result = run(tmp_path, design)
    assert result.returncode == 0, result.stdout
    assert "untimed  machine_lock_sync_0_TRELLIS_FF_Q.DI  (from machine_pll.LOCK)" in result.stdout


def test_pll_lock_into_logic_fails(tmp_path):
    design = good_design()
    design.ff("lock_seen", "clk_control", design.lut("lock_and", pll_lock(design)))
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "lock_seen_TRELLIS_FF_Q.DI  (not a synchroniser" in result.stdout


def test_synchroniser_with_own_enable_passes_and_foreign_enable_fails(tmp_path):
    design = good_design()
    hold = design.lut("progress_hold", design.ff("hold", "clk_core", "0"))
    flag = design.ff("running", "clk_rx_left", "0")
    meta = design.ff("running_sync_0", "clk_core", flag, ce=hold)
    design.ff("running_sync_1", "clk_core", meta, ce=hold)
    design.timing("running", "x", event("clk_rx_left"), [("running_sync_0", "M", "clk_core", [1.0])])
    result = run(tmp_path, design)
    assert result.returncode == 0, result.stdout
    assert "running_sync_0_TRELLIS_FF_Q.M  (from running)" in result.stdout

    design = good_design()
    hold = design.lut("progress_hold", design.ff("hold", "clk_rx_left", "0"))
    flag = design.ff("running", "clk_rx_left", "0")
    meta = design.ff("running_sync_0", "clk_core", flag, ce=hold)
    design.ff("running_sync_1", "clk_core", meta)
    design.timing("running", "x", event("clk_rx_left"), [("running_sync_0", "M", "clk_core", [1.0])])
    design.timing("progress_hold", "x", event("clk_rx_left"), [("running_sync_0", "CE", "clk_core", [1.0])])
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "running_sync_0_TRELLIS_FF_Q.M  (not a synchroniser" in result.stdout


def test_pin_bus_is_listed_only_with_an_exception(tmp_path):
    design = good_design()
    bus = design.wire("sram_dq_bus")
    design.ports["sram_dq"] = {"direction": "inout", "bits": [bus, bus + 100]}
    design.netnames["sram_dq"] = {"bits": [bus, bus + 100]}
    for bit, wire in enumerate((bus, bus + 100)):
        capture = design.ff(f"dq_capture[{bit}]", "clk_control", wire)
        design.ff(f"read_word[{bit}]", "clk_control", capture)
        design.nets.append({"net": f"sram_dq[{bit}]", "driver": "io", "port": "O", "event": "<async>", "sources": [],
                            "endpoints": [{"cell": f"dq_capture[{bit}]_TRELLIS_FF_Q", "port": "M",
                                           "event": event("clk_control"), "delay": [2.0, 2.0]}]})
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert len(lines_of(result, "bus")) == 2
    result = run(tmp_path, design, exceptions=CAPTURE + "pin sram_dq read data of the synchronous SRAM\n")
    assert result.returncode == 0, result.stdout
    assert sum("sram_dq: read data" in line for line in lines_of(result, "exception")) == 2


def test_ddr_register_fed_from_another_clock_fails(tmp_path):
    design = good_design()
    symbol = design.ff("symbol_bit", "clk_rx_left", "0")
    design.cell("output_ddr", "ODDRX2F", {"SCLK": design.clock["clk_rx_left"], "ECLK": "0", "RST": "0",
                                          "D0": symbol, "D1": "0", "D2": "0", "D3": "0"},
                {"Q": design.wire("tx_pad")}, {})
    result = run(tmp_path, design)
    assert result.returncode == 0, result.stdout

    design.cells["output_ddr"]["connections"]["D1"] = [design.ff("seed_bit", "clk_core", "0")]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "posedge clk_core -> posedge clk_rx_left into DDR register port output_ddr.D1" in result.stdout
