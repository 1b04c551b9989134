# Idle ratio verdicts on given dumps
import csv
import json
import math
import os
import subprocess
import sys
import textwrap

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import idle_ratio  # noqa: E402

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
        # Split the cells as the timer script does: parts of each level that add up
        # to the standard cells unless the test asks them off, then the groups
        if "POWER_SPLIT" in os.environ:
            off = float(os.environ.get("FAKE_SPLIT_OFF", "0"))
            shares = {"partition": {"registers": 0.4, "clock_tree": 0.2, "logic": 0.2, "diodes": 0.0},
                      "top": {"registers": 0.1, "clock_tree": 0.05, "logic": 0.05, "diodes": 0.0}}
            partitions = os.environ["POWER_PARTITIONS"].split()
            for level, parts in shares.items():
                for part, share in parts.items():
                    watts = standard * share + (off if (level, part) == ("top", "logic") else 0)
                    result.write(f"level {level} {part} {int(share * 1000)} {watts}\\n")
            for partition in partitions:
                for part, share in shares["partition"].items():
                    result.write(f"instance {partition} {part} {int(share * 1000) // len(partitions)} "
                                 f"{standard * share / len(partitions)}\\n")
            result.write("macro 2 0.02\\n")
            words = os.environ["POWER_SPLIT"].split()
            for label, patterns in zip(words[::2], words[1::2]):
                for pattern in patterns.split(","):
                    if "nomatch" in pattern:
                        print(f"Power: group {label} ({pattern}) matches no cell")
                        sys.exit(1)
                if label.startswith("top_"):
                    result.write(f"split {label} 8 {standard * 0.02} 0 0.0 8 {standard * 0.02}\\n")
                else:
                    result.write(f"split {label} 8 {standard * 0.02} 8 {standard * 0.02} 0 0.0\\n")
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


def run_check(tmp_path, power, corners=("slow", "typ", "fast"), judge="slow", skip=(), extra=(), environment=None):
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
    command += list(extra)
    environment = dict(os.environ, FAKE_POWER=str(tmp_path / "power.json"), **(environment or {}))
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


# Bounds on the standard-cell power at the judged corner; the workload run is 60 mW
def test_a_workload_above_its_bound_fails(tmp_path):
    result = run_check(tmp_path, figures(), extra=("--workload-bound", "59.9", "--idle-bound", "5"))
    assert result.returncode == 1
    assert ("FAIL, workload standard-cell power 60.0000 mW at the slow corner is above the bound 59.9 mW "
            "(SRAMs 20.000 mW, outside the bound)") in result.stdout
    assert "PASS, idle standard-cell power 4.0000 mW at the slow corner is within the bound 5 mW" in result.stdout
    # The ratio is judged and printed as before
    assert "PASS, 6.67% at the slow corner is at most 15%" in result.stdout


@pytest.mark.parametrize("bound", ["60", "60.0001", "75"])
def test_a_workload_at_or_below_its_bound_passes(tmp_path, bound):
    result = run_check(tmp_path, figures(), extra=("--workload-bound", bound))
    assert result.returncode == 0
    assert f"PASS, workload standard-cell power 60.0000 mW at the slow corner is within the bound {bound} mW" \
        in result.stdout
    assert "idle standard-cell power" not in result.stdout


def test_an_idle_run_above_its_bound_fails(tmp_path):
    result = run_check(tmp_path, figures(), extra=("--workload-bound", "60", "--idle-bound", "3.99"))
    assert result.returncode == 1
    assert "PASS, workload standard-cell power 60.0000 mW" in result.stdout
    assert "FAIL, idle standard-cell power 4.0000 mW at the slow corner is above the bound 3.99 mW" in result.stdout


def test_an_idle_run_at_its_bound_passes(tmp_path):
    result = run_check(tmp_path, figures(), extra=("--idle-bound", "4"))
    assert result.returncode == 0
    assert "PASS, idle standard-cell power 4.0000 mW at the slow corner is within the bound 4 mW" in result.stdout


def test_bounds_bind_the_judged_corner_only(tmp_path):
    # The typical corner's idle run is 2 mW and the fast one's 3 mW, both within 3.5 mW; the slow one's 4 mW is not
    result = run_check(tmp_path, figures(), judge="slow", extra=("--idle-bound", "3.5"))
    assert result.returncode == 1
    assert "idle standard-cell power 4.0000 mW at the slow corner is above the bound 3.5 mW" in result.stdout
    (tmp_path / "typ").mkdir()
    result = run_check(tmp_path / "typ", figures(), judge="typ", extra=("--idle-bound", "3.5"))
    assert result.returncode == 0
    assert "idle standard-cell power 2.0000 mW at the typ corner is within the bound 3.5 mW" in result.stdout


def test_a_missing_figure_fails_its_bound():
    lines, passed = idle_ratio.judge_bounds({"idle": 3.0}, {"workload": 55.5, "idle": 3.28}, "slow")
    assert not passed
    assert lines == ["FAIL, no workload standard-cell power at the slow corner for the bound 55.5 mW",
                     "PASS, idle standard-cell power 3.0000 mW at the slow corner is within the bound 3.28 mW"]
    lines, passed = idle_ratio.judge_bounds({"workload": math.nan, "idle": 3.0}, {"workload": 55.5}, "slow")
    assert not passed and lines[0].startswith("FAIL, no workload standard-cell power")


def test_judging_compares_the_figure_as_written():
    # 55.50004 mW is written as 55.5000 and passes a 55.5 mW bound; 55.50006 is written as 55.5001 and fails
    assert idle_ratio.judge_bounds({"workload": 55.50004}, {"workload": 55.5}, "slow")[1]
    assert not idle_ratio.judge_bounds({"workload": 55.50006}, {"workload": 55.5}, "slow")[1]
    assert idle_ratio.judge_bounds({"workload": 61.7197, "idle": 3.2799}, {}, "slow") == ([], True)


# The split by level and part, and the groups
RESULT = """\
unannotated 0
Sequential 0 0 1e-05 0.031
Combinational 0 0 1e-05 0.0143
Clock 0 0 1e-05 0.0163
Macro 0 0 1e-06 0.0272
Pad 0 0 0 0
Total 0 0 3e-05 0.0888
level partition registers 6524 0.0252
level partition clock_tree 1856 0.0114
level partition logic 38616 0.0123
level partition diodes 0 0.0
level top registers 2770 0.0058
level top clock_tree 1401 0.0049
level top logic 7544 0.002
level top diodes 761 1e-12
instance u_pin0 registers 1631 0.0063
instance u_pin1 registers 1631 0.0063
macro 9 0.0272
split spare_flops 138 0.0004 96 0.0003 42 0.0001
split age_matrix 1104 0.0047 1104 0.0047 0 0.0
split tap_padding 25 0.00014
"""


def parsed():
    groups, leakages = idle_ratio.parse_power_result(RESULT)
    groups["Standard"] = sum(groups[group] for group in idle_ratio.STANDARD_GROUPS)
    return groups, leakages


def test_the_split_is_read_by_level_part_and_group():
    groups, leakages = parsed()
    assert groups["unannotated"] == 0
    assert groups["Sequential"] == 0.031 and leakages["Clock"] == 1e-05
    assert groups["levels"]["partition"]["registers"] == (6524, 0.0252)
    assert groups["levels"]["top"]["diodes"] == (761, 1e-12)
    assert groups["instances"]["u_pin1"]["registers"] == (1631, 0.0063)
    assert groups["macro"] == (9, 0.0272)
    assert groups["split"]["spare_flops"] == (138, 0.0004, 96, 0.0003, 42, 0.0001)
    # A group line of the old form is all the top's
    assert groups["split"]["tap_padding"] == (25, 0.00014, 0, 0.0, 25, 0.00014)


def test_split_rows_give_sums_means_and_shares():
    groups, _ = parsed()
    rows = {(row[0], row[1]): row for row in idle_ratio.split_rows(groups, ["u_pin0", "u_pin1", "u_pin2", "u_pin3"])}
    level, group, kind, cells, power, share, mean_cells, mean_power = rows[("partition", "registers")]
    assert (kind, cells, share, mean_cells) == ("part", 6524, "40.91", 1631)
    assert power == pytest.approx(25.2) and mean_power == pytest.approx(6.3)
    assert rows[("top", "registers")][6:] == (None, None)
    assert rows[("partition", "total")][3] == 46996
    assert rows[("partition", "total")][4] == pytest.approx(48.9)
    assert rows[("block", "standard")][4] == pytest.approx(61.6)
    assert rows[("block", "sram")][2:6] == ("macro", 9, pytest.approx(27.2), "-")
    assert rows[("u_pin1", "registers")][3:5] == (1631, pytest.approx(6.3))
    assert rows[("u_pin2", "registers")][3:5] == (0, 0.0)
    assert rows[("both", "spare_flops")][2] == "measure"
    assert rows[("partition", "age_matrix")][6:] == (276, pytest.approx(1.175))
    assert rows[("top", "tap_padding")][3] == 25


def test_the_split_check_holds_the_parts_to_the_standard_cells():
    groups, _ = parsed()
    good, parts, standard = idle_ratio.check_split(groups)
    assert good and parts == pytest.approx(61.6) and standard == pytest.approx(61.6)
    groups["levels"]["top"]["logic"] = (7544, 0.002011)
    assert not idle_ratio.check_split(groups)[0]
    del groups["levels"]["top"]
    assert idle_ratio.check_split(groups) == (False, None, pytest.approx(61.6))


def split_table(tmp_path):
    with open(tmp_path / "idle_split.tsv") as file:
        return list(csv.DictReader(file, delimiter="\t"))


SPLITS = ("--split", "spare_flops=*spare_*_sdfrbp_*", "--split", "read_back=t7_read_data*_,out_rdata[*_",
          "--split", "top_lanes=g_lane*.u_lane.*_", "--split-table")


def test_the_split_table_has_each_level_part_and_group(tmp_path):
    result = run_check(tmp_path, figures(), extra=SPLITS + (str(tmp_path / "idle_split.tsv"),))
    assert result.returncode == 0
    rows = split_table(tmp_path)
    assert list(rows[0]) == ["corner", "run", "level", "group", "kind", "cells", "power_mw", "share_pct",
                             "per_partition_cells", "per_partition_mw"]
    table = {(row["corner"], row["run"], row["level"], row["group"]): row for row in rows}
    row = table[("slow", "workload", "partition", "registers")]
    assert (row["cells"], row["power_mw"], row["share_pct"], row["per_partition_mw"]) == ("400", "24.0000", "40.00",
                                                                                        "24.0000")
    assert table[("slow", "idle", "top", "clock_tree")]["power_mw"] == "0.2000"
    assert table[("fast", "workload", "partition", "read_back")]["per_partition_cells"] == "8"
    assert table[("typ", "idle", "top", "top_lanes")]["per_partition_mw"] == "-"
    assert table[("slow", "workload", "block", "standard")]["power_mw"] == "60.0000"
    assert "PASS, workload slow: registers + clock tree + logic + diodes of both levels" in result.stdout


def test_parts_that_miss_the_standard_cells_fail(tmp_path):
    result = run_check(tmp_path, figures(), extra=SPLITS + (str(tmp_path / "idle_split.tsv"),),
                       environment={"FAKE_SPLIT_OFF": "0.00002"})
    assert result.returncode == 1
    assert "FAIL, workload slow: registers + clock tree + logic + diodes of both levels" in result.stdout
    assert "difference" in result.stdout and "(at most 0.01 mW)" in result.stdout
    # Within 0.01 mW passes
    (tmp_path / "near").mkdir()
    result = run_check(tmp_path / "near", figures(), extra=SPLITS + (str(tmp_path / "idle_split.tsv"),),
                       environment={"FAKE_SPLIT_OFF": "0.000005"})
    assert result.returncode == 0


def test_a_pattern_that_matches_no_cell_fails(tmp_path):
    result = run_check(tmp_path, figures(), extra=("--split", "read_back=t7_read_data*_,nomatch*",
                                                   "--split-table", str(tmp_path / "idle_split.tsv")))
    assert result.returncode == 1
    assert "group read_back (nomatch*) matches no cell" in result.stdout


def test_a_split_without_a_table_or_with_a_blank_is_refused(tmp_path):
    result = run_check(tmp_path, figures(), extra=("--split", "spare_flops=*spare_*"))
    assert result.returncode != 0 and "--split needs --split-table" in result.stderr
    (tmp_path / "blank").mkdir()
    result = run_check(tmp_path / "blank", figures(), extra=("--split", "read_back=t7_*,", "--split-table", "x.tsv"))
    assert result.returncode != 0 and "give LABEL=PATTERN[,PATTERN...]" in result.stderr
