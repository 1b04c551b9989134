# Reset safety check on known netlists
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "reset_safety")
LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def run_check(netlist):
    command = [
        sys.executable, os.path.join(ROOT, "scripts", "check_reset_safety.py"),
        os.path.join(CASES, netlist), "--top", "holder",
        "--lib", os.path.join(LIBRARY, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
        "--lib", os.path.join(LIBRARY, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_synchronous_select_passes():
    result = run_check("good.v")
    print(result.stdout)
    assert result.returncode == 0
    assert "PASS" in result.stdout


def test_asynchronous_clear_fails():
    result = run_check("bad_clear.v")
    print(result.stdout)
    assert result.returncode == 1
    assert "asynchronous clear on first-level register u_select" in result.stdout
