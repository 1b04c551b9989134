# Idle ratio verdicts on given dumps
import csv
import json
import os
import subprocess
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}

# Stand in for the timer: write the power by group that the test gives for this run and corner
FAKE_TIMER = textwrap.dedent("""\
    import json, os, sys
    figures = json.load(open(os.environ["FAKE_POWER"]))
    libraries = os.environ["POWER_LIBS"].split()
    corner = os.path.basename(libraries[0])[len("sg13g2_stdcell_"):-len(".lib")]
    run = os.path.basename(os.path.dirname(os.environ["POWER_VCD"]))
    key = run + " " + corner
    if key not in figures:
        print("Error: no figures for " + key)
        sys.exit(1)
    standard, leakage, unannotated = figures[key]
    with open(os.environ["POWER_RESULT"], "w") as result:
        result.write(f"unannotated {unannotated}\\n")
        result.write(f"Sequential 0 0 {leakage / 2} {standard / 2}\\n")
        result.write(f"Combinational 0 0 {leakage / 4} {standard / 4}\\n")
        result.write(f"Clock 0 0 {leakage / 4} {standard / 4}\\n")
        result.write("Macro 0 0 0.001 0.02\\n")
        result.write("Pad 0 0 0 0\\n")
        result.write(f"Total 0 0 {leakage + 0.001} {standard + 0.02}\\n")
    print("Power: wrote " + os.environ["POWER_RESULT"])
    """)

DUMP = textwrap.dedent("""\
    $timescale 1ps $end
    $scope module epc_tb $end
    $var wire 1 ! clk $end
    $upscope $end
    $enddefinitions $end
    #0
    $dumpvars
    0!
    $end
    #1000
    1!
    #2000
    0!
    #3000
    1!
    #4000
    0!
    """)


def figures(slow_idle=0.004, typ_idle=0.002, fast_idle=0.003, unannotated=0):
    """Standard-cell power and leakage in watts of each run at each corner, from a 60 mW workload."""
    table = {}
    for corner, idle in (("slow", slow_idle), ("typ", typ_idle), ("fast", fast_idle)):
        table[f"workload {CELL_CORNERS[corner]}"] = [0.060, 0.0001, 0]
        table[f"idle {CELL_CORNERS[corner]}"] = [idle, idle / 4, unannotated]
    return table


def run_check(tmp_path, power, corners=("slow", "typ", "fast"), judge="slow", skip=()):
    """Run the idle ratio script on given dumps with the stand-in timer."""
    for name in ("top.v", "pin.v", "func.sdc"):
        (tmp_path / name).write_text("")
    for folder in ("cells", "srams", "top_spef", "pin_spef", "dumps"):
        (tmp_path / folder).mkdir()
    for corner in CELL_CORNERS:
        for path in (tmp_path / "cells" / f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib",
                     tmp_path / "srams" / f"RM_TEST_{SRAM_CORNERS[corner]}.lib",
                     tmp_path / "top_spef" / f"{CELL_CORNERS[corner]}.spef",
                     tmp_path / "pin_spef" / f"{CELL_CORNERS[corner]}.spef"):
            if path.name not in skip:
                path.write_text("")
    for run in ("workload", "idle"):
        (tmp_path / "dumps" / f"{run}.vcd").write_text(DUMP)
    (tmp_path / "timer.py").write_text(FAKE_TIMER)
    (tmp_path / "power.json").write_text(json.dumps(power))
    command = [
        sys.executable, os.path.join(ROOT, "scripts", "idle_ratio.py"),
        "--timer", f"{sys.executable} {tmp_path / 'timer.py'}",
        "--vcd", f"workload={tmp_path / 'dumps' / 'workload.vcd'}", "--window", "workload=1:3",
        "--vcd", f"idle={tmp_path / 'dumps' / 'idle.vcd'}", "--window", "idle=1:3",
        "--top-netlist", str(tmp_path / "top.v"), "--pin-netlist", str(tmp_path / "pin.v"),
        "--top-parasitics", str(tmp_path / "top_spef"), "--pin-parasitics", str(tmp_path / "pin_spef"),
        "--partition", "u_pin0", "--cell-lib-dir", str(tmp_path / "cells"),
        "--sram-lib-dir", str(tmp_path / "srams"), "--sram", "RM_TEST",
        "--judge", judge, "--sdc", str(tmp_path / "func.sdc"), "--limit", "15",
        "--out", str(tmp_path / "out"), "--table", str(tmp_path / "idle_ratio.tsv"),
    ]
    for corner in corners:
        command += ["--corner", corner]
    environment = dict(os.environ, FAKE_POWER=str(tmp_path / "power.json"))
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    print(result.stdout, result.stderr)
    return result


def ratios(tmp_path):
    with open(tmp_path / "idle_ratio.tsv") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    return {row["corner"]: float(row["standard_mw"]) for row in rows if row["run"] == "ratio_pct"}


def test_ratio_within_the_limit_at_every_corner_passes(tmp_path):
    result = run_check(tmp_path, figures())
    assert result.returncode == 0
    assert ratios(tmp_path) == {"slow": 6.67, "typ": 3.33, "fast": 5.0}
    assert "slow (slow_1p08V_125C, judged): workload 60.000 mW, idle 4.000 mW" in result.stdout
    assert "PASS, 6.67% at the slow corner is at most 15%" in result.stdout


def test_a_miss_at_the_slow_corner_fails(tmp_path):
    # Fail on the slow ratio even when the typical one is low
    result = run_check(tmp_path, figures(slow_idle=0.0096))
    assert result.returncode == 1
    assert ratios(tmp_path)["typ"] == 3.33
    assert "FAIL, 16.00% at the slow corner is above 15%" in result.stdout


def test_a_miss_at_a_reported_corner_passes(tmp_path):
    result = run_check(tmp_path, figures(fast_idle=0.0096))
    assert result.returncode == 0
    assert "fast (fast_1p32V_m40C, reported)" in result.stdout
    assert "ratio 16.00%" in result.stdout


def test_a_judged_corner_that_is_not_measured_is_refused(tmp_path):
    result = run_check(tmp_path, figures(), corners=("typ", "fast"))
    assert result.returncode != 0
    assert "the judged corner slow is not among the measured corners" in result.stderr


def test_missing_slow_parasitics_fail_before_any_run(tmp_path):
    result = run_check(tmp_path, figures(), skip=("slow_1p08V_125C.spef",))
    assert result.returncode == 1
    assert "missing input" in result.stdout and "slow_1p08V_125C.spef" in result.stdout
    assert "FAIL, inputs missing" in result.stdout
    assert not (tmp_path / "out").exists()


def test_a_failed_timer_at_one_corner_fails(tmp_path):
    power = figures()
    del power["idle fast_1p32V_m40C"]
    result = run_check(tmp_path, power)
    assert result.returncode == 1
    assert "idle fast: the timer failed" in result.stdout
    assert not (tmp_path / "idle_ratio.tsv").exists()


def test_activity_that_misses_pins_fails(tmp_path):
    result = run_check(tmp_path, figures(unannotated=3))
    assert result.returncode == 1
    assert "idle slow: 3 pins have no activity from the dump" in result.stdout
