"""Sign-off check on made-up route folders, a bad one of each kind."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_signoff.py"
CLOCKS = {"clk_core": 80.0, "clk_sram": 100.0}


def write_seed(folder, seed, achieved=None, hold=0, options="", status=None, log_end=True, routed=True):
    """A route folder as flow/pnr.sh leaves it: options, exit status, log and report."""
    achieved = dict({name: mhz + 5.0 for name, mhz in CLOCKS.items()}, **(achieved or {}))
    failed = hold > 0 or any(achieved[name] < mhz for name, mhz in CLOCKS.items())
    folder.mkdir(parents=True)
    (folder / "options.txt").write_text(f"--placer heap --seed {seed} {options}\n")
    (folder / "exit.txt").write_text(f"{(1 if failed else 0) if status is None else status}\n")

    lines = ["Info: Max frequency for clock '$glbnet$clk_core': 20.00 MHz (FAIL at 80.00 MHz)"]
    if routed:
        lines += ["Info: Routing complete."]
        for name, mhz in CLOCKS.items():
            verdict = "PASS" if achieved[name] >= mhz else "FAIL"
            prefix = "Info" if verdict == "PASS" else "ERROR"
            # nextpnr pads the clock names to one width
            lines.append(f"{prefix}: Max frequency for clock {' ' * (12 - len(name))}'$glbnet${name}': {achieved[name]:.2f} MHz "
                         f"({verdict} at {mhz:.2f} MHz)")
        if hold:
            lines += [f"Info: {hold} Hold/min time violations (showing 10 worst paths):",
                      "ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_core':"]
    if log_end:
        lines.append("Info: Program finished normally.")
    (folder / "pnr.log").write_text("\n".join(lines) + "\n")

    fmax = {f"$glbnet${name}": {"achieved": achieved[name], "constraint": mhz} for name, mhz in CLOCKS.items()}
    (folder / "report.json").write_text(json.dumps({"fmax": fmax}))
    return folder


def run(folders):
    return subprocess.run([sys.executable, str(CHECK), "--clocks", " ".join(CLOCKS), *map(str, folders)],
                          capture_output=True, text=True)


def seeds(tmp_path, **bad):
    """Four good seeds, with the keyword arguments applied to the seeds they name (committed, other, all)."""
    folders = []
    for index, seed in enumerate((1, 2, 3, 4)):
        arguments = dict(bad.get("others" if index else "committed", {}), **bad.get("all", {}))
        folders.append(write_seed(tmp_path / f"seed{seed}", seed, **arguments))
    return folders


def test_all_met_passes(tmp_path):
    result = run(seeds(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "3 of 3 other seeds meet it" in result.stdout


def test_one_other_seed_is_enough(tmp_path):
    folders = seeds(tmp_path)
    for folder in folders[2:]:
        for name in folder.iterdir():
            name.unlink()
        folder.rmdir()
        write_seed(folder, 9, achieved={"clk_core": 70.0})
    result = run(folders)
    assert result.returncode == 0, result.stdout
    assert "1 of 3 other seeds" in result.stdout


def test_committed_seed_missing_a_clock_fails(tmp_path):
    result = run(seeds(tmp_path, committed={"achieved": {"clk_core": 79.9}}))
    assert result.returncode == 1
    assert "MISSED" in result.stdout


def test_no_other_seed_met_fails(tmp_path):
    result = run(seeds(tmp_path, others={"achieved": {"clk_sram": 50.0}}))
    assert result.returncode == 1
    assert "0 of 3 other seeds" in result.stdout


def test_hold_violation_fails(tmp_path):
    result = run(seeds(tmp_path, committed={"hold": 3}))
    assert result.returncode == 1
    assert "hold" in result.stdout and "MISSED" in result.stdout


def test_allow_fail_option_fails(tmp_path):
    result = run(seeds(tmp_path, all={"options": "--timing-allow-fail", "status": 0}))
    assert result.returncode == 1
    assert "not a sign-off run" in result.stdout


def test_nonzero_exit_fails(tmp_path):
    result = run(seeds(tmp_path, committed={"status": 1}))
    assert result.returncode == 1
    assert "status 1" in result.stdout


def test_time_limit_fails(tmp_path):
    folders = seeds(tmp_path)
    for name in ("report.json", "pnr.log"):
        (folders[0] / name).unlink()
    (folders[0] / "exit.txt").write_text("124\n")
    result = run(folders)
    assert result.returncode == 1
    assert "stopped at the route time limit" in result.stdout


def test_unfinished_log_fails(tmp_path):
    result = run(seeds(tmp_path, committed={"log_end": False}))
    assert result.returncode == 1
    assert "does not end normally" in result.stdout


def test_log_without_routing_fails(tmp_path):
    result = run(seeds(tmp_path, committed={"routed": False}))
    assert result.returncode == 1
    assert "no finished routing" in result.stdout


def test_missing_clock_fails(tmp_path):
    folders = seeds(tmp_path)
    report = folders[0] / "report.json"
    data = json.loads(report.read_text())
    del data["fmax"]["$glbnet$clk_sram"]
    report.write_text(json.dumps(data))
    result = run(folders)
    assert result.returncode == 1
    assert "no figure for clock clk_sram" in result.stdout


def test_missing_file_fails(tmp_path):
    folders = seeds(tmp_path)
    (folders[1] / "exit.txt").unlink()
    result = run(folders)
    assert result.returncode == 1
    assert "is missing" in result.stdout


def test_three_seeds_fail(tmp_path):
    result = run(seeds(tmp_path)[:3])
    assert result.returncode == 1
    assert "4 required" in result.stdout
