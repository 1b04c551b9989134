# Cross-tap verdicts on written tables
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = "launch_tap\tcapture_tap\tstartpoint\tendpoint\tdata_delay_ns\tslack_ns"

# Rows shaped on the released layout, where the partitions hang from their own taps
ROWS = [
    "clock_tap_0\tclock_tap_1\tu_pin0/clk\tu_response.g_word[13].word[8]$_DFF_P_/D\t3.4314\t1.5617",
    "clock_tap_0\tclock_tap_1\tclear$_DFF_P_/CLK\tu_timeset.g_row[22].row[7]$_SDFF_PP0_/D\t2.2406\t3.1943",
    "clock_tap_1\tclock_tap_capture\tg_lane[0].u_lane.t1_edges[33]$_DFF_P_/CLK\tu_capture.u_sram.u_macro/B_MEN\t3.3229\t0.8938",
]


def table(rows=ROWS, period="6.250", launch_pins=2656, pairs=None, header=HEADER, enumerated=True):
    """Text of a cross-tap table with comment lines that match its rows, unless the test overrides them."""
    if pairs is None:
        pairs = {}
        for row in rows:
            key = tuple(row.split("\t")[:2])
            pairs[key] = pairs.get(key, 0) + 1
    lines = ["# Cross-tap setup paths of epc_top",
             f"# constraints clock=core_clk period_ns={period} corner=slow_1p08V_125C"]
    if enumerated:
        lines.append(f"# enumerated launch_pins={launch_pins} searches={launch_pins} rows={len(rows)}")
    lines += [f"# pair {launch} {capture} rows={count}" for (launch, capture), count in sorted(pairs.items())]
    if header:
        lines.append(header)
    return "\n".join(lines + rows) + "\n"


def run_check(path, period=6.25, enforce=True):
    command = [sys.executable, os.path.join(ROOT, "scripts", "cross_tap_check.py"), str(path),
               "--period", str(period), "--limit-fraction", "0.6"] + (["--enforce"] if enforce else [])
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_paths_within_the_limit_pass(tmp_path):
    (tmp_path / "cross_tap.tsv").write_text(table())
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 0
    assert "limit 3.750 ns (0.6 of 6.25 ns)" in result.stdout
    assert ("clock_tap_0 to clock_tap_1: 2 endpoints, longest 3.431 ns from u_pin0/clk "
            "to u_response.g_word[13].word[8]$_DFF_P_/D") in result.stdout
    assert "clock_tap_1 to clock_tap_capture: 1 endpoint, longest 3.323 ns" in result.stdout
    assert "Cross-tap: PASS, all 3 cross-tap paths within 3.750 ns" in result.stdout


def test_a_row_over_the_limit_fails(tmp_path):
    rows = ROWS + ["clock_tap_3\tclock_tap_1\tu_pin3/clk\tu_response.g_word[9].word[29]$_DFF_P_/D\t3.7510\t2.2104"]
    (tmp_path / "cross_tap.tsv").write_text(table(rows))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "clock_tap_3 to clock_tap_1: 1 endpoint, longest 3.751 ns" in result.stdout
    assert "FAIL, 1 over the limit" in result.stdout
    assert "Cross-tap: FAIL, 1 of 4 cross-tap paths take more than 3.750 ns" in result.stdout


def test_the_longer_period_moves_the_limit(tmp_path):
    rows = ROWS + ["clock_tap_3\tclock_tap_1\tu_pin3/clk\tu_response.g_word[9].word[29]$_DFF_P_/D\t4.3600\t2.9000"]
    (tmp_path / "cross_tap.tsv").write_text(table(rows, period="7.270"))
    result = run_check(tmp_path / "cross_tap.tsv", period=7.27)
    assert result.returncode == 0
    assert "limit 4.362 ns (0.6 of 7.27 ns)" in result.stdout


def test_a_malformed_row_fails(tmp_path):
    rows = ROWS + ["clock_tap_3\tclock_tap_1\tu_pin3/clk\tu_response.g_word[9].word[29]$_DFF_P_/D\tnone\t2.2104"]
    (tmp_path / "cross_tap.tsv").write_text(table(rows))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "Cross-tap: FAIL, line 11: data_delay_ns 'none' is not a number" in result.stdout


def test_a_short_row_fails(tmp_path):
    rows = ROWS + ["clock_tap_3\tclock_tap_1\tu_pin3/clk\t3.2"]
    (tmp_path / "cross_tap.tsv").write_text(table(rows))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "line 11: 4 fields, expected 6" in result.stdout


def test_a_row_within_one_tap_fails(tmp_path):
    rows = ROWS + ["clock_tap_1\tclock_tap_1\ta/CLK\tb/D\t1.0\t2.0"]
    (tmp_path / "cross_tap.tsv").write_text(table(rows))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "both ends hang from clock_tap_1" in result.stdout


def test_a_missing_file_fails(tmp_path):
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "Cross-tap: FAIL, cannot read" in result.stdout


def test_an_empty_file_fails(tmp_path):
    (tmp_path / "cross_tap.tsv").write_text("")
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "is empty" in result.stdout


def test_a_file_without_header_fails(tmp_path):
    (tmp_path / "cross_tap.tsv").write_text(table(header=None))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "has no column header" in result.stdout


def test_no_rows_pass_only_with_the_enumeration(tmp_path):
    (tmp_path / "cross_tap.tsv").write_text(table(rows=[]))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 0
    assert "PASS, no setup path crosses taps among 2656 launching clock pins" in result.stdout

    (tmp_path / "cross_tap.tsv").write_text(table(rows=[], enumerated=False))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "has no enumeration line" in result.stdout


def test_counts_that_differ_from_the_rows_fail(tmp_path):
    (tmp_path / "cross_tap.tsv").write_text(table(pairs={("clock_tap_0", "clock_tap_1"): 2}))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "the pair lines do not match the rows" in result.stdout

    text = table().replace("rows=3", "rows=4")
    (tmp_path / "cross_tap.tsv").write_text(text)
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "states 4 rows and holds 3" in result.stdout


def test_a_table_of_another_period_fails(tmp_path):
    (tmp_path / "cross_tap.tsv").write_text(table(period="7.270"))
    result = run_check(tmp_path / "cross_tap.tsv")
    assert result.returncode == 1
    assert "the table was timed at 7.27 ns and the check is at 6.25 ns" in result.stdout


def test_partition_port_paths_are_reported_and_not_judged(tmp_path):
    rows = ROWS + ["clock_tap_3\tclock_tap_1\tu_pin3/clk\tu_response.g_word[9].word[29]$_DFF_P_/D\t4.6500\t1.2104"]
    (tmp_path / "cross_tap.tsv").write_text(table(rows))
    command = [sys.executable, os.path.join(ROOT, "scripts", "cross_tap_check.py"), str(tmp_path / "cross_tap.tsv"),
               "--period", "6.25", "--port-block", "u_pin0", "--port-block", "u_pin3"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert "2 port paths of u_pin0, u_pin3 reported, not judged: longest 4.650 ns from u_pin3/clk" in result.stdout
    assert "Cross-tap: PASS, all 2 cross-tap paths within 3.750 ns" in result.stdout


def test_a_row_over_the_limit_is_reported_without_enforce(tmp_path):
    rows = ROWS + ["clock_tap_0\tclock_tap_3\tg_lane[0].u_lane.t1_edges[35]$_DFF_P_/CLK\t"
                   "g_lane[3].u_lane.region_enable$_SDFF_PP1_/D\t4.6110\t0.5104"]
    (tmp_path / "cross_tap.tsv").write_text(table(rows))
    result = run_check(tmp_path / "cross_tap.tsv", enforce=False)
    assert result.returncode == 0
    assert "clock_tap_0 to clock_tap_3: 1 endpoint, longest 4.611 ns" in result.stdout
    assert "Cross-tap: MISSED, 1 of 4 cross-tap paths take more than 3.750 ns (reported, not enforced)" in result.stdout


def test_a_malformed_table_fails_without_enforce(tmp_path):
    (tmp_path / "cross_tap.tsv").write_text(table(header=None))
    result = run_check(tmp_path / "cross_tap.tsv", enforce=False)
    assert result.returncode == 1
