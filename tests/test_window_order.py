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
TREE_SUMMARY = re.compile(r"(\d+) of (\d+) pair nodes and (\d+) of (\d+) any nodes decided")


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


def test_generator_decides_every_tree_term(generated):
    folder, result = generated
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    found = TREE_SUMMARY.search(result.stdout)
    assert found, "no tree coverage line in the generator's output"
    nodes, node_count, terms, term_count = map(int, found.groups())
    assert node_count == 528 and term_count == 576
    assert (nodes, terms) == (node_count, term_count)


def test_tree_bins_follow_the_tree():
    sys.path.insert(0, str(GENERATOR.parent))
    import make_window_order as window_order
    pairs, terms = window_order.tree_bins(24)
    assert (len(pairs), len(terms)) == (528, 576)

    # check the node over entries 16 and 17 for entry 14
    node = window_order.common_node(16, 17)
    assert node == 16 + 8
    assert (14, node) in pairs and (16, node) not in pairs and (16, node) in terms
    assert window_order.any_and_two({16, 17}) == (True, True)
    assert window_order.any_and_two({16, 17}, (window_order.PAIR_TERM, node)) == (True, False)
    assert window_order.any_and_two({16, 18}, (window_order.PAIR_TERM, node)) == (True, True)
    assert window_order.any_and_two({17}, (window_order.ANY_TERM, node)) == (False, False)

    # check that positions 24 to 31 give no bins
    assert not any(node >= 28 for entry, node in pairs | terms)
    assert all(node != 7 for entry, node in pairs)


def test_case_is_current(generated):
    folder, result = generated
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    names = sorted(path.name for path in folder.iterdir() if path.is_file())
    assert names == sorted(path.name for path in CASE_DIRECTORY.iterdir() if path.is_file())
    match, mismatch, errors = filecmp.cmpfiles(folder, CASE_DIRECTORY, names, shallow=False)
    assert not mismatch and not errors, mismatch + errors
