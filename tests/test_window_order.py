# Window age order case

import filecmp
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
CASE_DIRECTORY = REPOSITORY / "tests" / "cases" / "window_order"
GENERATOR = REPOSITORY / "model" / "make_window_order.py"
SUMMARY = re.compile(r"(\d+) of (\d+) pairs and (\d+) of (\d+) picks decided")


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("window_order")
    result = subprocess.run([sys.executable, str(GENERATOR), "--output", str(folder)], cwd=REPOSITORY,
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    return folder, result


def test_generator_decides_every_bin(generated):
    folder, result = generated
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    found = SUMMARY.search(result.stdout)
    assert found, "no coverage line in the generator's output"
    pairs, pair_count, picks, pick_count = map(int, found.groups())
    assert pair_count == 276 and pick_count == 24
    assert (pairs, picks) == (pair_count, pick_count)
    assert "missed" not in result.stdout


def test_case_is_current(generated):
    folder, result = generated
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    names = sorted(path.name for path in folder.iterdir() if path.is_file())
    assert names == sorted(path.name for path in CASE_DIRECTORY.iterdir() if path.is_file())
    match, mismatch, errors = filecmp.cmpfiles(folder, CASE_DIRECTORY, names, shallow=False)
    assert not mismatch and not errors, mismatch + errors
