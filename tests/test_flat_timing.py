# Flat timing verdicts on known session tables
import csv
import json
import os
import subprocess
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["mode", "corner", "item", "clock", "pins", "srams", "least_ns", "greatest_ns", "mean_ns", "earliest",
           "latest", "note"]

# Stand in for the timer: write the session table that the test gives for this mode and corner
FAKE_TIMER = textwrap.dedent("""\
    import csv, json, os
    sessions = json.load(open(os.environ["FAKE_SESSIONS"]))
    rows = sessions[os.environ["FLAT_MODE"] + " " + os.environ["FLAT_CORNER"]]
    with open(os.environ["FLAT_TABLE"], "w", newline="") as file:
        writer = csv.DictWriter(file, COLUMNS, delimiter="\\t", restval="-")
        writer.writeheader()
        writer.writerows(rows)
    print("Flat: wrote " + os.environ["FLAT_TABLE"])
    """).replace("COLUMNS", repr(COLUMNS))


def region(item, clock, pins, srams, least, greatest, earliest="a/CLK", latest="b/CLK"):
    return {"item": item, "clock": clock, "pins": pins, "srams": srams, "least_ns": least, "greatest_ns": greatest,
            "mean_ns": f"{(least + greatest) / 2:.4f}", "earliest": earliest, "latest": latest}


def session(mode, corner, tmu_least=1.90, unclocked=0):
    """Rows of one session, shaped on the signed-off layout's figures."""
    rows = [
        {"item": "annotation", "pins": 0},
        {"item": "setup_slack", "least_ns": 0.688},
        {"item": "hold_slack", "least_ns": 0.166},
        {"item": "not a sink", "clock": "clock gates", "pins": 215, "note": "tree nodes, timed by the gating checks"},
        {"item": "unclocked", "clock": "no rising edge", "pins": unclocked,
         "note": "u_capture.u_sram.u_macro/A_CLK" if unclocked else "-"},
        {"item": "unhandled", "clock": "latches", "pins": 0},
    ]
    if mode == "shift":
        rows.append({"item": "period", "clock": "scan_clk", "least_ns": 40.0})
        rows.append(region("block", "scan_clk", 8876, 10, 2.02, 3.63))
        return [dict(row, mode=mode, corner=corner) for row in rows]
    rows += [
        {"item": "period", "clock": "core_clk", "least_ns": 7.27},
        {"item": "period", "clock": "tmu_clk", "least_ns": 20.0},
        region("partition u_pin0", "core_clk", 1537, 2, 3.03, 3.26),
        region("partition u_pin1", "core_clk", 1537, 2, 3.05, 3.28),
        region("partition u_pin2", "core_clk", 1537, 2, 3.05, 3.28),
        region("partition u_pin3", "core_clk", 1537, 2, 3.04, 3.27),
        region("top tap 1", "core_clk", 2300, 0, 3.16, 3.53),
        region("capture core_clk", "core_clk", 69, 1, 3.16, 3.21),
        region("capture tmu_clk", "tmu_clk", 78, 1, tmu_least, 2.05, earliest="u_capture.u_sram.u_macro/A_CLK"),
        region("vernier", "core_clk", 112, 0, 3.13, 3.19),
        region("block", "core_clk", 8798, 9, 3.03, 3.53),
        region("block", "tmu_clk", 78, 1, tmu_least, 2.05, earliest="u_capture.u_sram.u_macro/A_CLK"),
    ]
    return [dict(row, mode=mode, corner=corner) for row in rows]


def run_check(tmp_path, sessions):
    """Run the flat timing script on dummy inputs with the stand-in timer."""
    for name in ("top.v", "pin.v", "func.sdc", "shift.sdc"):
        (tmp_path / name).write_text("")
    for folder in ("cells", "srams", "top_spef", "pin_spef"):
        (tmp_path / folder).mkdir()
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        (tmp_path / "cells" / f"sg13g2_stdcell_{corner}.lib").write_text("")
        (tmp_path / "top_spef" / f"{corner}.spef").write_text("")
        (tmp_path / "pin_spef" / f"{corner}.spef").write_text("")
    for corner in ("slow_1p08V_125C", "fast_1p32V_m55C"):
        (tmp_path / "srams" / f"RM_TEST_{corner}.lib").write_text("")
    (tmp_path / "timer.py").write_text(FAKE_TIMER)
    (tmp_path / "sessions.json").write_text(json.dumps(sessions))
    command = [
        sys.executable, os.path.join(ROOT, "scripts", "flat_timing.py"),
        "--timer", f"{sys.executable} {tmp_path / 'timer.py'}",
        "--top-netlist", str(tmp_path / "top.v"), "--pin-netlist", str(tmp_path / "pin.v"),
        "--top-parasitics", str(tmp_path / "top_spef"), "--pin-parasitics", str(tmp_path / "pin_spef"),
        "--cell-lib-dir", str(tmp_path / "cells"), "--sram-lib-dir", str(tmp_path / "srams"), "--sram", "RM_TEST",
        "--sdc", f"func={tmp_path / 'func.sdc'}", "--sdc", f"shift={tmp_path / 'shift.sdc'}",
        "--corner", "slow", "--corner", "fast",
        "--period", "core_clk=7.27", "--period", "tmu_clk=20", "--period", "scan_clk=40",
        "--insertion-limit", "4.6", "--skew-limit", "0.8", "--vernier-limit", "0.5",
        "--out", str(tmp_path / "out"), "--table", str(tmp_path / "flat.tsv"),
        "--regions", str(tmp_path / "regions.tsv"),
    ]
    for partition in ("u_pin0", "u_pin1", "u_pin2", "u_pin3"):
        command += ["--partition", partition]
    environment = dict(os.environ, FAKE_SESSIONS=str(tmp_path / "sessions.json"))
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    print(result.stdout, result.stderr)
    return result


def all_sessions(**changes):
    return {f"{mode} {corner}": session(mode, corner, **changes) for mode in ("func", "shift")
            for corner in ("slow", "fast")}


def test_balanced_clocks_pass(tmp_path):
    result = run_check(tmp_path, all_sessions())
    assert result.returncode == 0
    assert "PASS, every target met" in result.stdout
    assert "tmu_clk skew 0.150 ns over 78 sinks, of which 1 SRAM clock pin (pass)" in result.stdout
    assert "core_clk skew 0.500 ns over 8798 sinks, of which 9 SRAM clock pins (pass)" in result.stdout
    assert "not counted as sinks: 215 clock gates, because tree nodes" in result.stdout
    with open(tmp_path / "regions.tsv") as file:
        regions = list(csv.DictReader(file, delimiter="\t"))
    assert {row["mode"] for row in regions} == {"func"}
    assert len(regions) == 2 * 10
    assert [row["region"] for row in regions[:4]] == [f"partition u_pin{index}" for index in range(4)]


def test_early_write_clock_fails(tmp_path):
    # The capture SRAM's write clock 1.42 ns ahead of the latest tmu_clk register
    result = run_check(tmp_path, all_sessions(tmu_least=0.634))
    assert result.returncode == 1
    assert "MISS func slow block tmu_clk: 78 pins" in result.stdout
    assert "earliest u_capture.u_sram.u_macro/A_CLK at 0.634 ns" in result.stdout
    assert "tmu_clk skew 1.416 ns over 78 sinks, of which 1 SRAM clock pin (MISS)" in result.stdout
    assert "FAIL" in result.stdout


def test_unclocked_sink_fails(tmp_path):
    result = run_check(tmp_path, all_sessions(unclocked=1))
    assert result.returncode == 1
    assert "MISS func slow unclocked no rising edge: pins 1" in result.stdout
    assert "  u_capture.u_sram.u_macro/A_CLK" in result.stdout


def test_missing_clock_fails(tmp_path):
    sessions = all_sessions()
    sessions["func fast"] = [row for row in sessions["func fast"]
                             if not (row["item"] == "block" and row["clock"] == "tmu_clk")]
    result = run_check(tmp_path, sessions)
    assert result.returncode == 1
    assert "func: no block sinks on tmu_clk" in result.stdout


def test_failed_timer_fails(tmp_path):
    sessions = all_sessions()
    del sessions["shift fast"]
    result = run_check(tmp_path, sessions)
    assert result.returncode == 1
    assert "shift fast: the timer failed" in result.stdout


def test_negative_zero_hold_fails(tmp_path):
    # A hold slack just under zero is printed as -0.000000 and must not pass
    sessions = all_sessions()
    for row in sessions["shift fast"]:
        if row["item"] == "hold_slack":
            row["least_ns"] = "-0.000000"
    result = run_check(tmp_path, sessions)
    assert result.returncode == 1
