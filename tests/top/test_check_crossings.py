"""Crossing check on small made-up nextpnr reports."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_crossings.py"


def path(source, target, delay, endpoint):
    return {
        "from": source,
        "to": target,
        "path": [
            {"delay": 0.0, "type": "source", "from": {"cell": "launch"}, "to": {"cell": "launch"}},
            {"delay": delay, "type": "routing", "from": {"cell": "launch"}, "to": {"cell": endpoint}},
        ],
    }


GOOD = [
    path("posedge $glbnet$clk_machine", "posedge $glbnet$clk_machine", 20.0, "timer.count"),
    path("posedge $glbnet$clk_machine", "posedge $glbnet$clk_core", 3.0, "core.slot_start"),
    path("posedge $glbnet$clk_machine", "posedge $glbnet$clk_right", 5.0, "rx_right.slot_start"),
    path("posedge $glbnet$clk_rx_left", "posedge $glbnet$clk_core", 2.0, "rx_left.deskew.gray_sync_meta"),
    path("<async>", "posedge $glbnet$clk_core", 9.0, "rst_core"),
]


def run(tmp_path, paths, raw=None):
    report = tmp_path / "report.json"
    report.write_text(raw if raw is not None else json.dumps({"critical_paths": paths}))
    return subprocess.run([sys.executable, str(CHECK), str(report)], capture_output=True, text=True)


def test_good_report_passes(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert "PASS: 3 crossings" in result.stdout


def test_late_machine_to_link_fails(tmp_path):
    paths = GOOD + [path("posedge $glbnet$clk_machine", "posedge $glbnet$clk_rx_left", 8.5, "rx_left.marker")]
    result = run(tmp_path, paths)
    assert result.returncode == 1
    assert "8.500 ns against a window of 8.33 ns" in result.stdout


def test_unsynchronised_crossing_fails(tmp_path):
    paths = GOOD + [path("posedge $glbnet$clk_core", "posedge $glbnet$clk_right", 1.0, "transmit.bits")]
    result = run(tmp_path, paths)
    assert result.returncode == 1
    assert "not a synchroniser" in result.stdout


def test_unclassified_crossing_fails(tmp_path):
    paths = GOOD + [path("posedge $glbnet$clk_extra", "posedge $glbnet$clk_core", 1.0, "core.x")]
    result = run(tmp_path, paths)
    assert result.returncode == 1
    assert "no window and no asynchronous rule" in result.stdout


def test_missing_section_fails(tmp_path):
    result = run(tmp_path, None, raw=json.dumps({"fmax": {}}))
    assert result.returncode == 1
    assert "cannot read the critical paths" in result.stdout


def test_no_crossings_fails(tmp_path):
    result = run(tmp_path, GOOD[:1])
    assert result.returncode == 1
    assert "no crossing between two clocks" in result.stdout


def test_unreadable_clock_fails(tmp_path):
    paths = GOOD + [path("rising clk_core", "posedge $glbnet$clk_machine", 1.0, "x")]
    result = run(tmp_path, paths)
    assert result.returncode == 1
    assert "unreadable path entry" in result.stdout
