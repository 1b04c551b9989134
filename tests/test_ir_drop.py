# IR drop sums on known sign-off reports
import csv
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def report(vdd=0.10675, vss=0.070167, rails=("VDD", "VSS"), text=None):
    """A sign-off report with an IR-drop check, shaped on the partition's run."""
    drops = {"VDD": vdd, "VSS": vss}
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": text or f"{drops[rail]} % (at most 1.5), {drops[rail] * 12:.3g} mV at cell_{rail} (1.0, 2.0)"}
             for rail in rails]
    return {"figures": {"ir_drop_pct": max(drops[rail] for rail in rails)},
            "checks": {"ir": {"status": "pass", "items": items}}}


def run_check(tmp_path, pin, top, limit=3):
    (tmp_path / "pin.json").write_text(json.dumps(pin))
    (tmp_path / "top.json").write_text(json.dumps(top))
    command = [sys.executable, os.path.join(ROOT, "scripts", "ir_drop.py"),
               "--level", "epc_pin", str(tmp_path / "pin.json"), "--level", "epc_top", str(tmp_path / "top.json"),
               "--rail", "VDD", "--rail", "VSS", "--limit", str(limit), "--table", str(tmp_path / "ir_drop.tsv")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_both_rails_add_over_the_levels(tmp_path):
    result = run_check(tmp_path, report(), report(vdd=0.10717, vss=0.092667))
    assert result.returncode == 0
    with open(tmp_path / "ir_drop.tsv") as file:
        rows = {row["rail"]: row for row in csv.DictReader(file, delimiter="\t")}
    assert rows["VDD"]["sum_pct"] == "0.2139"
    assert rows["VSS"]["sum_pct"] == "0.1628"
    assert rows["VSS"]["epc_top_at"] == "cell_VSS"
    assert "PASS, every rail's sum within 3%" in result.stdout


def test_a_sum_above_the_limit_fails(tmp_path):
    result = run_check(tmp_path, report(vss=1.4), report(vss=1.7))
    assert result.returncode == 1
    assert "VSS sum of the levels: 3.1000%, at most 3% (MISS)" in result.stdout
    assert "FAIL, the sum of the levels is above 3% on VSS" in result.stdout


def test_a_missing_rail_fails(tmp_path):
    result = run_check(tmp_path, report(), report(rails=("VDD",)))
    assert result.returncode == 1
    assert "epc_top:" in result.stdout and "gives no drop on VSS" in result.stdout
    assert not (tmp_path / "ir_drop.tsv").exists()


def test_a_report_without_the_check_fails(tmp_path):
    top = report()
    del top["checks"]["ir"]
    result = run_check(tmp_path, report(), top)
    assert result.returncode == 1
    assert "has no IR-drop check" in result.stdout


def test_an_unread_drop_line_fails(tmp_path):
    result = run_check(tmp_path, report(), report(text="drop not computed"))
    assert result.returncode == 1
    assert "cannot read the drop on VDD from 'drop not computed'" in result.stdout


def test_a_drop_that_differs_from_the_figure_fails(tmp_path):
    top = report()
    top["figures"]["ir_drop_pct"] = 0.5
    result = run_check(tmp_path, report(), top)
    assert result.returncode == 1
    assert "differs from the figure ir_drop_pct" in result.stdout
