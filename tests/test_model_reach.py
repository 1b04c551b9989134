# Reach of the reorder window at both grades

import re
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

from epc_model import (  # noqa: E402
    ADDRESS_CONTROL, COLLISIONS, OPERATION_WRITE, OVERFLOWS, PIN_COUNT, EpcModel, deskew_address,
    edge_request, packet, place_edge, segment_address, segment_entry, segment_index, time_set_address,
    time_set_entry)

DEPTH = int(re.search(r"EPC_WINDOW_DEPTH\s*=\s*(\d+)", (REPOSITORY / "rtl" / "epc_pkg.sv").read_text()).group(1))

# Core periods of the grades in ns, and the fine units of one period
GRADES = {"137.5 MHz": 7.27, "160 MHz": 6.25}
FINE_PER_PERIOD = 1024

# Just under and just over the reach, the pins' deskews and the sustained stretch
MARGIN_NS = 0.01
DESKEW_STEP_NS = 0.5
CROSS_NS = 80.0
STRETCH = 8 * DEPTH

EDGE_TYPES = (1, 2)


def fine_units(ns, period):
    return round(ns / period * FINE_PER_PERIOD)


def reach_ns(period):
    return DEPTH // 2 * period


def run_stretch(period, corrected_ns):
    # Correct every edge of every pin to the same time: deskew p * 0.5 ns, the segment
    # offset the rest, slope and residual code 0, so F is exactly the target.
    model = EpcModel(DEPTH)
    target = fine_units(corrected_ns, period)

    def write(address, value):
        model.step(True, True, packet(OPERATION_WRITE, address, value))

    write(ADDRESS_CONTROL, (1 << PIN_COUNT) - 1)
    write(time_set_address(0), time_set_entry(0, 1, 0))
    for pin in range(PIN_COUNT):
        deskew = fine_units(pin * DESKEW_STEP_NS, period)
        write(deskew_address(pin), deskew)
        for edge_type in EDGE_TYPES:
            write(segment_address(pin, segment_index(edge_type, 0, 0)), segment_entry(target - deskew, 0))

    # Two edges per pin in every cycle of the stretch
    edges = {(pin, slot): (edge_type, 0) for pin in range(PIN_COUNT) for slot, edge_type in enumerate(EDGE_TYPES)}
    peak = [0] * PIN_COUNT
    outputs = []
    for number in range(STRETCH):
        outputs.append(model.step(True, False, edge_request(edges, 0, pattern_start=number == 0)))
        peak = [max(most, len(window)) for most, window in zip(peak, model.windows)]
    while not model.is_idle():
        outputs.append(model.step())

    whole, fine = place_edge(segment_entry(target, 0), 0, 0, 0)
    return {
        "fine": target, "whole": whole, "needed": 2 * (whole + 1), "peak": peak,
        "delivered": [sum(len(output.vernier[pin]) for output in outputs) for pin in range(PIN_COUNT)],
        "overflows": [counts[OVERFLOWS] for counts in model.counters],
        "collisions": [counts[COLLISIONS] for counts in model.counters],
    }


def report(name, period, corrected_ns, result):
    print(f"{name}: {corrected_ns:.2f} ns at {period} ns = {result['fine']} fine units, W = {result['whole']}, "
          f"needs {result['needed']} of {DEPTH}, peak {max(result['peak'])}, overflows {result['overflows']}, "
          f"edges per pin cycle {min(result['delivered']) / STRETCH:.3f}", flush=True)


def assert_full_rate(result):
    assert result["needed"] <= DEPTH
    assert result["peak"] == [result["needed"]] * PIN_COUNT
    assert result["overflows"] == [0] * PIN_COUNT
    assert result["collisions"] == [0] * PIN_COUNT
    assert result["delivered"] == [2 * STRETCH] * PIN_COUNT


def assert_window_full(result):
    assert result["needed"] > DEPTH
    assert result["peak"] == [DEPTH] * PIN_COUNT
    assert all(count > 0 for count in result["overflows"])
    assert result["collisions"] == [0] * PIN_COUNT
    assert [delivered + overflows for delivered, overflows in zip(result["delivered"], result["overflows"])] \
        == [2 * STRETCH] * PIN_COUNT


@pytest.mark.parametrize("grade", GRADES)
def test_just_under_the_reach_is_full_rate(grade):
    period = GRADES[grade]
    corrected_ns = reach_ns(period) - MARGIN_NS
    result = run_stretch(period, corrected_ns)
    report(f"{grade} under", period, corrected_ns, result)
    assert result["whole"] == DEPTH // 2 - 1
    assert_full_rate(result)


@pytest.mark.parametrize("grade", GRADES)
def test_just_over_the_reach_overflows(grade):
    period = GRADES[grade]
    corrected_ns = reach_ns(period) + MARGIN_NS
    result = run_stretch(period, corrected_ns)
    report(f"{grade} over", period, corrected_ns, result)
    assert result["whole"] == DEPTH // 2
    assert_window_full(result)


def test_same_delay_in_ns_fits_one_grade_only():
    slow = run_stretch(GRADES["137.5 MHz"], CROSS_NS)
    report("137.5 MHz cross", GRADES["137.5 MHz"], CROSS_NS, slow)
    fast = run_stretch(GRADES["160 MHz"], CROSS_NS)
    report("160 MHz cross", GRADES["160 MHz"], CROSS_NS, fast)
    assert slow["needed"] == DEPTH
    assert_full_rate(slow)
    assert fast["needed"] == DEPTH + 2
    assert_window_full(fast)
