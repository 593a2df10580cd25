"""SRAM budget check on the committed design and on changed copies of its inputs."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_sram_budget.py"
INPUTS = {
    "doc": ROOT / "doc" / "interface.rst",
    "top": ROOT / "rtl" / "top" / "seeder_top.sv",
    "controller": ROOT / "rtl" / "ctrl" / "sram_ctrl.sv",
    "lpf": ROOT / "constraints" / "timing.lpf",
}


def run_check(**paths):
    arguments = [f"--{name}={path}" for name, path in paths.items()]
    return subprocess.run([sys.executable, str(CHECK), *arguments], cwd=ROOT, capture_output=True, text=True)


def changed(tmp_path, name, old, new):
    text = INPUTS[name].read_text()
    assert text.count(old) == 1, f"'{old}' not found once in {INPUTS[name].name}"
    path = tmp_path / INPUTS[name].name
    path.write_text(text.replace(old, new))
    return {name: path}


def test_design_passes():
    result = run_check()
    assert result.returncode == 0, result.stdout
    assert "PASS: 4 lines, smallest slack 2.0 ns" in result.stdout


def test_forward_on_the_launch_edge_fails(tmp_path):
    result = run_check(**changed(tmp_path, "top", ".D0(1'b0), .D1(1'b1)", ".D0(1'b1), .D1(1'b0)"))
    assert result.returncode == 1
    assert "FAIL: Outputs at the SRAM, hold: slack -0.5 ns" in result.stdout
    assert "FAIL: Read data at the FPGA, setup: slack -0.5 ns" in result.stdout


@pytest.mark.parametrize("cycle, line", [(1, "Read data at the FPGA, setup"), (3, "Read data at the FPGA, hold")])
def test_other_capture_cycle_fails(tmp_path, cycle, line):
    result = run_check(**changed(tmp_path, "controller", "CAPTURE_CYCLE = 2;", f"CAPTURE_CYCLE = {cycle};"))
    assert result.returncode == 1
    assert f"FAIL: {line}: slack -" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("- 30.0 - 0.5        2.0 ns", "- 30.0 - 0.5        2.5 ns", "the document gives"),
    ("(10.5 + 20.0 + 1.0 + 1.0) - 30.0", "(10.5 + 20.0 + 1.5 + 1.0) - 30.0", "the document gives"),
    ("Board trace, each direction                           1.0 ns        *assumed*",
     "Board trace, each direction                           1.0 ns        datasheet", "not marked *assumed*"),
    ("SRAM output hold after its clock                      1.0 ns        *assumed*\n", "", "budget items missing"),
    ("Read data at the FPGA, hold   (10.5", "Read data at the FPGA hold    (10.5", "no line in the document's table"),
    ("External interface budgets\n", "External budgets\n", "not found"),
])
def test_document_error_fails(tmp_path, old, new, message):
    result = run_check(**changed(tmp_path, "doc", old, new))
    assert result.returncode == 1
    assert message in result.stdout, result.stdout


def test_figures_that_do_not_close_fail(tmp_path):
    result = run_check(**changed(tmp_path, "doc", "SRAM clock to output                                  3.0 ns",
                                 "SRAM clock to output                                  8.0 ns"))
    assert result.returncode == 1
    assert "FAIL: Read data at the FPGA, setup: slack -0.5 ns" in result.stdout


@pytest.mark.parametrize("name, old, new, message", [
    ("top", "ODDRX1F sram_clock_forward", "ODDRX1F clock_out", "0 ODDRX1F instances"),
    ("top", ".D0(1'b0), .D1(1'b1)", ".D0(1'b1), .D1(1'b1)", "is not a clock"),
    ("controller", "localparam int CAPTURE_CYCLE = 2;", "localparam int CAPTURE = 2;", "0 CAPTURE_CYCLE parameters"),
    ("lpf", 'FREQUENCY NET "clk_sram" 100 MHZ;', "", "0 FREQUENCY lines for clk_sram"),
])
def test_design_input_error_fails(tmp_path, name, old, new, message):
    result = run_check(**changed(tmp_path, name, old, new))
    assert result.returncode == 1
    assert message in result.stdout, result.stdout


def test_missing_file_fails(tmp_path):
    result = run_check(top=tmp_path / "missing.sv")
    assert result.returncode == 1
    assert "not readable" in result.stdout
