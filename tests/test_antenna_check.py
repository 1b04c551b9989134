# Antenna check on hand-written reports
import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "antenna")
SCRIPT = os.path.join(ROOT, "scripts", "antenna_check.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import antenna_check  # noqa: E402


def run_check(*words):
    result = subprocess.run([sys.executable, SCRIPT, *words], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def read_table(folder):
    with open(os.path.join(folder, "antenna.tsv")) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def test_marker_over_the_limit_fails(tmp_path):
    result = run_check("--report-only", os.path.join(CASES, "over.lyrdb"), "--out", str(tmp_path))
    assert result.returncode == 1
    assert "worst ratio: 238.20 (limit 200)" in result.stdout
    rows = read_table(tmp_path)
    assert len(rows) == 1
    assert rows[0]["status"] == "over"
    assert rows[0]["first_metal_over"] == "Metal3"
    assert rows[0]["mapping"] == "not mapped"


def test_clean_report_passes(tmp_path):
    result = run_check("--report-only", os.path.join(CASES, "clean.lyrdb"), "--out", str(tmp_path))
    assert result.returncode == 0
    assert "PASS" in result.stdout
    assert read_table(tmp_path) == []


def test_raised_limit_passes_the_marker(tmp_path):
    result = run_check("--report-only", os.path.join(CASES, "over.lyrdb"), "--out", str(tmp_path), "--limit", "240")
    assert result.returncode == 0


def test_allowance_is_listed_but_still_fails(tmp_path):
    result = run_check("--report-only", os.path.join(CASES, "over.lyrdb"), "--out", str(tmp_path),
                       "--allowance", "240")
    assert result.returncode == 1
    assert read_table(tmp_path)[0]["status"] == "allowance"


def test_truncated_report_fails(tmp_path):
    result = run_check("--report-only", os.path.join(CASES, "truncated.lyrdb"), "--out", str(tmp_path))
    assert result.returncode == 2
    assert "lacks the categories Ant.d_Via1" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_check("--report-only", str(tmp_path / "none.lyrdb"), "--out", str(tmp_path))
    assert result.returncode == 2
    assert "report missing" in result.stdout


def test_unparsed_value_fails(tmp_path):
    text = open(os.path.join(CASES, "over.lyrdb")).read().replace("[#m3_ratio] float: 88.2", "m3 88.2")
    report = tmp_path / "odd.lyrdb"
    report.write_text(text)
    result = run_check("--report-only", str(report), "--out", str(tmp_path))
    assert result.returncode == 2
    assert "unparsed report value" in result.stdout


def test_failing_klayout_fails(tmp_path):
    result = run_check(os.path.join(CASES, "clean.lyrdb"), "--top", "epc_top", "--out", str(tmp_path),
                       "--klayout", "false")
    assert result.returncode == 2
    assert "klayout exited with 1" in result.stdout


def test_klayout_time_out_fails(tmp_path):
    slow = tmp_path / "slow_klayout"
    slow.write_text("#!/bin/sh\nsleep 30\n")
    slow.chmod(0o755)
    result = run_check(os.path.join(CASES, "clean.lyrdb"), "--top", "epc_top", "--out", str(tmp_path),
                       "--klayout", str(slow), "--timeout", "1")
    assert result.returncode == 2
    assert "timed out" in result.stdout


def test_strict_deck_is_derived(tmp_path):
    deck = antenna_check.derive_deck(antenna_check.KIT_DECK_DIR, tmp_path / "strict.drc").read_text()
    assert "put('has_diode', 0)" in deck
    assert "area(d) > 0.16 ? 0 : area(#{var}) / area" in deck
    assert f"script_dir = '{antenna_check.KIT_DECK_DIR}'" in deck


def test_changed_kit_deck_is_refused(tmp_path):
    (tmp_path / "antenna.drc").write_text("script_dir = 'x'\nput('has_diode', 1)\n")
    try:
        antenna_check.derive_deck(tmp_path, tmp_path / "strict.drc")
    except antenna_check.CheckError as error:
        assert "found 0 times" in str(error)
    else:
        raise AssertionError("a deck without the expected rules was accepted")
