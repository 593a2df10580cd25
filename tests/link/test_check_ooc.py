"""Out-of-context clock check on a sample log and on changed copies of it."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_ooc.py"
SAMPLE = ROOT / "tests" / "cases" / "ooc_pnr_sample.log"
ROUTED_SCLK = "Info: Max frequency for clock     'sclk': 170.85 MHz (PASS at 160.00 MHz)"
ROUTED_CORE = "Info: Max frequency for clock 'clk_core': 152.56 MHz (PASS at 107.01 MHz)\n" + ROUTED_SCLK


def run_check(*runs):
    return subprocess.run([sys.executable, str(CHECK), *runs], cwd=ROOT, capture_output=True, text=True)


def changed(tmp_path, old, new, name="changed.log"):
    text = SAMPLE.read_text()
    assert text.count(old) == 1, f"'{old}' not found once in the sample log"
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def test_sample_passes():
    result = run_check(f"link_rx_bank={SAMPLE}", f"link_tx={SAMPLE}")
    assert result.returncode == 0, result.stdout
    assert "link_rx_bank sclk: 170.85 MHz, target 160.00 MHz, pass" in result.stdout
    assert "link_tx clk_core: 152.56 MHz, target 107.00 MHz, pass" in result.stdout


def test_link_clock_below_target_fails(tmp_path):
    log = changed(tmp_path, ROUTED_SCLK,
                  "Warning: Max frequency for clock     'sclk': 121.54 MHz (FAIL at 160.00 MHz)")
    result = run_check(f"link_rx_bank={log}", f"link_tx={SAMPLE}")
    assert result.returncode == 1
    assert "link_rx_bank sclk: 121.54 MHz, target 160.00 MHz, FAIL (below target" in result.stdout
    assert "link_tx sclk: 170.85 MHz, target 160.00 MHz, pass" in result.stdout


def test_core_clock_below_target_fails(tmp_path):
    log = changed(tmp_path, ROUTED_CORE,
                  "Warning: Max frequency for clock 'clk_core': 106.90 MHz (FAIL at 107.01 MHz)\n" + ROUTED_SCLK)
    result = run_check(f"link_tx={log}")
    assert result.returncode == 1
    assert "link_tx clk_core: 106.90 MHz, target 107.00 MHz, FAIL" in result.stdout


def test_eased_constraint_fails(tmp_path):
    log = changed(tmp_path, ROUTED_SCLK, "Info: Max frequency for clock     'sclk': 150.00 MHz (PASS at 120.00 MHz)")
    result = run_check(f"link_tx={log}")
    assert result.returncode == 1
    assert "constrained at 120.00 MHz only" in result.stdout


def test_missing_routed_line_fails(tmp_path):
    # the placer's figure for the same clock stands earlier in the log and must not be taken
    log = changed(tmp_path, ROUTED_SCLK + "\n", "")
    result = run_check(f"link_rx_bank={log}")
    assert result.returncode == 1
    assert "link_rx_bank sclk: no Max frequency line after routing, FAIL" in result.stdout


def test_unparsed_line_fails(tmp_path):
    log = changed(tmp_path, ROUTED_SCLK, "Info: Max frequency for clock     'sclk': inf MHz (PASS at 160.00 MHz)")
    result = run_check(f"link_rx_bank={log}")
    assert result.returncode == 1
    assert "cannot parse" in result.stdout


def test_unknown_clock_fails(tmp_path):
    log = changed(tmp_path, ROUTED_SCLK, ROUTED_SCLK + "\nInfo: Max frequency for clock 'clk_x': 200.00 MHz "
                  "(PASS at 100.00 MHz)")
    result = run_check(f"link_tx={log}")
    assert result.returncode == 1
    assert "link_tx clk_x: 200.00 MHz, no target for this clock, FAIL" in result.stdout


def test_unrouted_run_fails(tmp_path):
    log = changed(tmp_path, "Info: Routing complete.\n", "")
    result = run_check(f"link_tx={log}")
    assert result.returncode == 1
    assert "did not finish routing" in result.stdout


def test_unfinished_run_fails(tmp_path):
    log = changed(tmp_path, "Info: Program finished normally.\n", "")
    result = run_check(f"link_tx={log}")
    assert result.returncode == 1
    assert "Program finished normally" in result.stdout


def test_missing_log_fails(tmp_path):
    result = run_check(f"link_tx={tmp_path / 'none.log'}")
    assert result.returncode == 1
    assert "is missing, FAIL" in result.stdout


def test_bad_argument_fails():
    result = run_check(str(SAMPLE))
    assert result.returncode == 1
    assert "is not UNIT=LOG" in result.stdout


def test_third_clock_does_not_hide_the_first(tmp_path):
    # with eclk reported as well, the last two lines no longer hold the core side
    log = changed(tmp_path, ROUTED_CORE,
                  "Warning: Max frequency for clock 'clk_core': 101.00 MHz (FAIL at 107.01 MHz)\n"
                  "Info: Max frequency for clock     'eclk': 400.00 MHz (PASS at 320.00 MHz)\n" + ROUTED_SCLK)
    result = run_check(f"link_tx={log}")
    assert result.returncode == 1
    assert "link_tx clk_core: 101.00 MHz, target 107.00 MHz, FAIL" in result.stdout
    assert "link_tx eclk: 400.00 MHz, target 320.00 MHz, pass" in result.stdout


def test_run_without_allow_fail_is_read(tmp_path):
    # without --timing-allow-fail nextpnr prints a missed clock as an error
    log = changed(tmp_path, ROUTED_SCLK, "ERROR: Max frequency for clock     'sclk': 132.22 MHz (FAIL at 160.00 MHz)")
    result = run_check(f"link_tx={log}")
    assert result.returncode == 1
    assert "link_tx sclk: 132.22 MHz, target 160.00 MHz, FAIL (below target" in result.stdout


def test_own_clock_targets(tmp_path):
    # the receive lane alone has one clock, clk, judged against its own target
    log = changed(tmp_path, ROUTED_CORE, "Info: Max frequency for clock      'clk': 171.00 MHz (PASS at 160.00 MHz)")
    result = run_check("--clock", "clk=160", f"link_rx_lane={log}")
    assert result.returncode == 0, result.stdout
    assert "link_rx_lane clk: 171.00 MHz, target 160.00 MHz, pass" in result.stdout
    slow = changed(tmp_path, ROUTED_CORE, "Info: Max frequency for clock      'clk': 151.00 MHz (FAIL at 160.00 MHz)",
                   name="slow.log")
    result = run_check("--clock", "clk=160", f"link_rx_lane={slow}")
    assert result.returncode == 1
    result = run_check("--clock", "clk=160", f"link_rx_lane={SAMPLE}")
    assert result.returncode == 1
    assert "link_rx_lane clk: no Max frequency line after routing, FAIL" in result.stdout
    result = run_check("--clock", "clk=fast", f"link_rx_lane={SAMPLE}")
    assert result.returncode == 1
