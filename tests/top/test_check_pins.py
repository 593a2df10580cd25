"""Pin check on the committed plan and on the deliberately bad copies in tests/cases."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_pins.py"
BAD_CASES = sorted((ROOT / "tests" / "cases").glob("pins_bad_*.lpf"))


def run_check(*lpf, extra=()):
    return subprocess.run([sys.executable, str(CHECK), *map(str, lpf), *extra],
                          cwd=ROOT, capture_output=True, text=True)


def test_plan_passes():
    result = run_check(ROOT / "constraints" / "pins.lpf", ROOT / "constraints" / "timing.lpf")
    assert result.returncode == 0, result.stdout
    assert "PASS: 113 port bits checked" in result.stdout


def test_bad_cases_exist():
    assert len(BAD_CASES) >= 9


@pytest.mark.parametrize("case", BAD_CASES, ids=lambda path: path.stem)
def test_bad_case_fails(case):
    expected = re.match(r"# Bad pin plan: \w+\. The pin check must report: (.+)$",
                        case.read_text().splitlines()[0])
    assert expected, f"{case.name} has no expected message on its first line"
    result = run_check(case)
    assert result.returncode == 1, result.stdout
    assert expected.group(1) in result.stdout, result.stdout


def test_missing_database_fails():
    result = run_check(ROOT / "constraints" / "pins.lpf", extra=("--iodb", "/nonexistent/iodb.json"))
    assert result.returncode != 0
    assert "not found" in result.stdout


def test_document_table_matches():
    result = run_check(ROOT / "constraints" / "pins.lpf", extra=("--doc", str(ROOT / "doc" / "pins.rst")))
    assert result.returncode == 0, result.stdout


def test_document_table_mismatch_fails(tmp_path):
    text = (ROOT / "doc" / "pins.rst").read_text()
    row = re.search(r"^rx\[5\]( +)F2 ", text, flags=re.M)
    assert row, "row of rx[5] not found in the pin table"
    bad = tmp_path / "pins.rst"
    bad.write_text(text[:row.start()] + f"rx[5]{row.group(1)}F3 " + text[row.end():])
    result = run_check(ROOT / "constraints" / "pins.lpf", extra=("--doc", str(bad)))
    assert result.returncode == 1
    assert "rx[5] listed as" in result.stdout
