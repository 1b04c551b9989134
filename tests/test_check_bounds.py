# Crossing and reset bound check on the functional constraints and a bad case

import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
CHECK = REPOSITORY / "scripts" / "check_bounds.py"
TOP_SDC = REPOSITORY / "constraints" / "epc_top" / "func.sdc"
PIN_SDC = REPOSITORY / "constraints" / "epc_pin" / "func.sdc"
FIXED_CROSSING = REPOSITORY / "tests" / "cases" / "bounds" / "fixed_crossing.sdc"

PERIODS = ("6.25", "7.27")


def run_check(sdc, period, *options):
    result = subprocess.run([sys.executable, str(CHECK), str(sdc), "--period", period, *options],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


@pytest.mark.parametrize("period", PERIODS)
def test_top_bounds_follow_the_period(period):
    result = run_check(TOP_SDC, period)
    assert result.returncode == 0
    bound = f"{float(period):.3f} ns <= {float(period):.3f} ns (core period)"
    assert f"port {bound} from port core_rst_n tmu_rst_n" in result.stdout
    assert f"crossing {bound} from clock core_clk" in result.stdout
    assert f"crossing {bound} from clock tmu_clk" in result.stdout
    assert result.stdout.count("scan 40.000 ns <= 40.000 ns (scan period)") == 2
    assert f"5 bounds, 2 crossings at {period} ns: PASS" in result.stdout


@pytest.mark.parametrize("period", PERIODS)
def test_pin_has_scan_bounds_only(period):
    result = run_check(PIN_SDC, period, "--allow-no-crossing")
    assert result.returncode == 0
    assert f"2 bounds, 0 crossings at {period} ns: PASS" in result.stdout


def test_missing_crossing_fails():
    result = run_check(PIN_SDC, "6.25")
    assert result.returncode == 1
    assert "FAIL no crossing bound found" in result.stdout


def test_fixed_crossing_passes_at_its_own_period():
    result = run_check(FIXED_CROSSING, "7.27")
    assert result.returncode == 0


def test_fixed_crossing_fails_at_160_mhz():
    result = run_check(FIXED_CROSSING, "6.25")
    assert result.returncode == 1
    assert "FAIL fixed_crossing.sdc:32 crossing 7.270 ns > 6.250 ns (core period) from clock core_clk" \
        in result.stdout
    assert result.stdout.count("] FAIL ") == 1
    assert "5 bounds, 2 crossings at 6.25 ns: FAIL" in result.stdout


def test_unevaluable_sdc_fails(tmp_path):
    sdc = tmp_path / "typo.sdc"
    sdc.write_text("set core_period $::env(EPC_CORE_PERIOD)\n"
                   "set_max_delay $core_perod -ignore_clock_latency -from [get_clocks core_clk]\n")
    result = run_check(sdc, "6.25")
    assert result.returncode == 2
    assert "cannot evaluate" in result.stdout and 'can\'t read "core_perod"' in result.stdout
