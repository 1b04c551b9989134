# Reorder window against its release 1.1 version

import os
import shutil
import subprocess
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
BEFORE_COMMIT = "d56e66c"
WINDOW = "rtl/epc_pin_window.sv"
SEEDS = [1, 2, 3, 4]
CYCLES = 200000


# Write the earlier window under another name
def write_before(folder):
    text = subprocess.run(["git", "show", f"{BEFORE_COMMIT}:{WINDOW}"], cwd=REPOSITORY, check=True,
                          capture_output=True, text=True).stdout
    assert text.count("module epc_pin_window\n") == 1
    path = folder / "epc_pin_window_before.sv"
    path.write_text(text.replace("module epc_pin_window\n", "module epc_pin_window_before\n"))
    return path


# Build the comparison with Verilator, the window under test taken from WINDOW_UNDER_TEST if set
def build(folder, window=None):
    window = Path(window or os.environ.get("WINDOW_UNDER_TEST") or REPOSITORY / WINDOW)
    sources = [REPOSITORY / "rtl" / "epc_pkg.sv", REPOSITORY / "tests" / "window" / "sg13g2_slgcp_1.sv",
               REPOSITORY / "rtl" / "epc_clock_gate.sv", window, write_before(folder),
               REPOSITORY / "tests" / "window" / "window_compare_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "--top-module", "window_compare_tb", "--Mdir", str(folder / "obj"),
               "-o", "window_compare", *map(str, sources)]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    return folder / "obj" / "window_compare"


def run(binary, seed, cycles=CYCLES):
    result = subprocess.run([str(binary), f"+seed={seed}", f"+cycles={cycles}"], capture_output=True,
                            text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def binary(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on the PATH")
    return build(tmp_path_factory.mktemp("window_compare"))


@pytest.mark.parametrize("seed", SEEDS)
def test_window_matches_before(binary, seed):
    returncode, output = run(binary, seed)
    print(output)
    assert returncode == 0
    assert "MISMATCH" not in output
    assert "COMPARE PASS" in output
