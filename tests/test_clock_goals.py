# Clock goals from a flat timing region table
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HEADER = ("mode\tcorner\tregion\tclock\tsinks\tsram_pins\tmin_ns\tmax_ns\tmean_ns\tskew_ns\tearliest_sink\t"
          "latest_sink\tbound\tverdict")


def region(corner, name, low, high, mean, early="a/CLK", late="b/CLK", clock="core_clk"):
    return "\t".join(["func", corner, name, clock, "10", "0", f"{low}", f"{high}", f"{mean}", f"{high - low}",
                      early, late, "-", "pass"])


def table(path, top_high=3.90, drop=None):
    rows = []
    for corner, shift in (("slow", 0.0), ("fast", -2.0)):
        rows += [region(corner, f"partition u_pin{index}", 3.40 + shift, 3.70 + shift, 3.60 + shift) for index in range(4)]
        rows += [region(corner, "top tap 1", 3.50 + shift, top_high + shift, 3.65 + shift, late="u_top.late/CLK"),
                 region(corner, "vernier", 3.45 + shift, 3.60 + shift, 3.50 + shift),
                 region(corner, "block", 3.40 + shift, top_high + shift, 3.62 + shift, early="sram/A_CLK",
                        late="u_top.late/CLK")]
    rows = [row for row in rows if drop is None or f"\t{drop}\t" not in row]
    path.write_text("\n".join([HEADER] + rows) + "\n")


def run(path, tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "clock_goals.py"), str(path), "--goal", "skew=0.6",
               "--goal", "insertion=4.0", "--goal", "top_late=0.3", "--goal", "vernier=0.198",
               "--table", str(tmp_path / "goals.tsv")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_goals_met(tmp_path):
    table(tmp_path / "regions.tsv")
    result = run(tmp_path / "regions.tsv", tmp_path)
    assert result.returncode == 0
    assert "met: core_clk skew over the block 0.500 ns at the slow corner, goal at most 0.600 (fast 0.500)" in result.stdout
    assert "met: latest top sink after the partition registers' mean 0.300 ns" in result.stdout
    assert "4 of 4 goals met" in result.stdout


def test_goals_missed_are_reported(tmp_path):
    table(tmp_path / "regions.tsv", top_high=4.10)
    result = run(tmp_path / "regions.tsv", tmp_path)
    assert result.returncode == 0
    assert "MISSED: core_clk skew over the block 0.700 ns" in result.stdout
    assert "MISSED: latest core_clk sink 4.100 ns" in result.stdout
    assert "MISSED: latest top sink after the partition registers' mean 0.500 ns" in result.stdout
    assert "1 of 4 goals met" in result.stdout
    assert "\tno\t" in (tmp_path / "goals.tsv").read_text()


def test_missing_regions_fail(tmp_path):
    table(tmp_path / "regions.tsv", drop="vernier")
    result = run(tmp_path / "regions.tsv", tmp_path)
    assert result.returncode == 1
    assert "FAIL, the table lacks" in result.stdout


def test_missing_table_fails(tmp_path):
    result = run(tmp_path / "none.tsv", tmp_path)
    assert result.returncode == 1
    assert "FAIL, cannot read" in result.stdout
