# Reference model tests

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

from epc_model import (  # noqa: E402
    ADDRESS_CAPTURE_COUNT, ADDRESS_CAPTURE_POP, ADDRESS_CONTROL, ADDRESS_STATUS, COLLISIONS,
    CAPTURE_DEPTH, DISABLED_DROPS, OPERATION_READ, OPERATION_WRITE, OVERFLOWS, RESPONSE_QUEUE_DEPTH,
    STATUS_CAPTURE_OVERFLOW, STATUS_CAPTURE_UNDERFLOW, STATUS_RESPONSE_OVERFLOW, STATUS_SPACING_ERROR,
    EpcModel, UnknownSegment, corrected_time, counter_address, deskew_address, edge_request, packet,
    place_edge, rounded_time, segment_address, segment_entry, segment_index, time_set_address,
    time_set_entry)


class Driver:

    def __init__(self, depth=16, enable=0xF):
        self.model = EpcModel(depth)
        self.outputs = []
        self.write(ADDRESS_CONTROL, enable)

    @property
    def cycle(self):
        return self.model.cycle

    def step(self, valid=False, cfg=False, data=0, ready=True):
        cycle = self.model.cycle
        self.outputs.append(self.model.step(valid, cfg, data, ready))
        return cycle

    def write(self, address, value):
        return self.step(True, True, packet(OPERATION_WRITE, address, value))

    def read(self, address, ready=True):
        return self.step(True, True, packet(OPERATION_READ, address), ready)

    def edge(self, edges=None, time_set=0, pattern_start=False):
        return self.step(True, False, edge_request(edges or {}, time_set, pattern_start))

    def idle(self, count=1, ready=True):
        for number in range(count):
            self.step(ready=ready)

    def run_to(self, cycle):
        while self.model.cycle <= cycle:
            self.step()

    def vernier(self, cycle, pin):
        self.run_to(cycle)
        return [(edge.edge_type, edge.fine) for edge in self.outputs[cycle].vernier[pin]]

    def edge_cycles(self, pin):
        return [output.cycle for output in self.outputs if output.vernier[pin]]

    def response(self, request_cycle):
        self.run_to(request_cycle + 10)
        output = self.outputs[request_cycle + 10]
        assert output.rsp_valid and output.response.request_cycle == request_cycle
        return output.rsp_data

    def model_response(self, request_cycle):
        self.run_to(request_cycle + 10)
        output = self.outputs[request_cycle + 10]
        assert output.rsp_valid and output.response.request_cycle == request_cycle
        return output.response


def linear_pin(driver, pin, deskew=0, whole_base=0):
    # Give rate class 0 a slope of 1.0 so that code[12:0] counts fine units.
    driver.write(deskew_address(pin), deskew)
    for edge_type in range(8):
        for step in range(8):
            offset = 1024 * (whole_base + 8 * step) - deskew
            address = segment_address(pin, segment_index(edge_type, 0, step << 13))
            driver.write(address, segment_entry(offset, 8192))


def timed(edge_type, whole, fine):
    return edge_type, ((whole // 8) << 13) | ((whole % 8) << 10) | fine


# arithmetic

def test_rounding_half_up():
    assert corrected_time(5, 0, 0, 32, 0) == 352
    assert rounded_time(352) == 6
    assert rounded_time(351) == 5
    assert place_edge(segment_entry(5, 0), 0, 32, 0) == (0, 6)
    assert place_edge(segment_entry(5, 0), 0, 31, 0) == (0, 5)


def test_slope_floor():
    # slope 1/8192 over the full residual adds 8191/128 of a 1/64 unit, floored to 63
    assert corrected_time(0, 1, 0, 0, 0x1FFF) == 63
    assert corrected_time(0, 8192, 0, 0, 0x0100) == 256 * 64
    assert corrected_time(0, 8192, 0, 0, 0xE100) == 256 * 64
    assert place_edge(segment_entry(10, 1), 0, 0, 0x0FFF) == (0, 10)
    assert place_edge(segment_entry(10, 1), 0, 0, 0x1000) == (0, 11)


def test_whole_period_carry():
    assert place_edge(segment_entry(1023, 0), 0, 31, 0) == (0, 1023)
    assert place_edge(segment_entry(1023, 0), 0, 32, 0) == (1, 0)
    assert place_edge(segment_entry(1000, 0), 24, 0, 0) == (1, 0)


def test_largest_whole():
    # 64 * 262143 + 64 * 16383 + 65535 + floor(16383 * 8191 / 128) = 18939583
    assert corrected_time(0x3FFFF, 0x3FFF, 0x3FFF, 0xFFFF, 0xFFFF) == 18939583
    assert rounded_time(18939583) == 295931
    assert place_edge(segment_entry(0x3FFFF, 0x3FFF), 0x3FFF, 0xFFFF, 0xFFFF) == (288, 1019)


def test_segment_index():
    assert segment_index(0, 0, 0x1FFF) == 0
    assert segment_index(7, 3, 0xE000) == 0xFF
    assert segment_index(5, 2, 0x6000) == (5 << 5) | (2 << 3) | 3


# edge timing

def test_rounding_and_carry_at_the_ports():
    driver = Driver()
    driver.write(time_set_address(1), time_set_entry(0, 1, 32))
    driver.write(segment_address(0, 0), segment_entry(5, 0))
    driver.write(segment_address(0, 32), segment_entry(1023, 0))
    driver.edge(time_set=1, pattern_start=True)
    rounded = driver.edge({(0, 0): (0, 0), (0, 1): (1, 0)}, time_set=1)
    assert driver.vernier(rounded + 11, 0) == [(0, 6)]
    assert driver.vernier(rounded + 12, 0) == [(1, 0)]


def test_largest_whole_at_the_ports():
    driver = Driver()
    driver.write(time_set_address(3), time_set_entry(3, 1, 0xFFFF))
    driver.write(deskew_address(2), 0x3FFF)
    driver.write(segment_address(2, 0xFF), segment_entry(0x3FFFF, 0x3FFF))
    driver.edge(time_set=3, pattern_start=True)
    request = driver.edge({(2, 1): (7, 0xFFFF)}, time_set=3)
    driver.run_to(request + 11 + 300)
    assert driver.edge_cycles(2) == [request + 11 + 288]
    assert driver.vernier(request + 11 + 288, 2) == [(7, 1019)]


def test_deskew_and_cycle_start():
    driver = Driver()
    driver.write(time_set_address(0), time_set_entry(0, 1, 0x8000))
    driver.write(deskew_address(1), 100)
    driver.write(segment_address(1, 0), segment_entry(200, 0))
    first = driver.edge({(1, 0): (0, 0)}, pattern_start=True)
    second = driver.edge({(1, 0): (0, 0)})
    assert driver.vernier(first + 11, 1) == [(0, 300)]
    assert driver.vernier(second + 11, 1) == [(0, 812)]


def test_unknown_segment():
    driver = Driver()
    with pytest.raises(UnknownSegment):
        driver.edge({(0, 0): (1, 0)})


# reorder window

def test_fine_code_order_and_ties():
    driver = Driver()
    linear_pin(driver, 0)
    linear_pin(driver, 1)
    driver.edge(pattern_start=True)
    request = driver.edge({(0, 0): timed(1, 2, 900), (0, 1): timed(2, 2, 100),
                           (1, 0): timed(3, 2, 500), (1, 1): timed(4, 2, 500)})
    assert driver.vernier(request + 13, 0) == [(2, 100), (1, 900)]
    assert driver.vernier(request + 13, 1) == [(3, 500), (4, 500)]


def test_three_due_edges_keep_the_two_oldest():
    driver = Driver()
    linear_pin(driver, 0)
    driver.edge(pattern_start=True)
    older = driver.edge({(0, 0): timed(1, 5, 800)})
    younger = driver.edge({(0, 0): timed(2, 4, 600), (0, 1): timed(3, 4, 100)})
    assert older + 5 == younger + 4
    assert driver.vernier(older + 16, 0) == [(2, 600), (1, 800)]
    driver.idle(8)
    assert driver.model.counters[0][COLLISIONS] == 1


def test_equal_codes_across_requests():
    driver = Driver()
    linear_pin(driver, 0)
    driver.edge(pattern_start=True)
    older = driver.edge({(0, 1): timed(1, 3, 400)})
    driver.edge({(0, 0): timed(2, 2, 400)})
    assert driver.vernier(older + 14, 0) == [(1, 400), (2, 400)]


def test_overflow_takes_slot_zero_first():
    depth = 16
    driver = Driver(depth)
    linear_pin(driver, 0)
    driver.edge(pattern_start=True)
    for number in range(depth - 1):
        driver.edge({(0, 0): timed(0, 60, number)})
    late = driver.edge({(0, 0): timed(5, 30, 10), (0, 1): timed(6, 30, 20)})
    driver.run_to(late + 11 + 30)
    assert driver.vernier(late + 11 + 30, 0) == [(5, 10)]
    assert driver.model.counters[0][OVERFLOWS] == 1


def test_entry_freed_at_cycle_end_is_reused():
    depth = 16
    whole = depth // 2 - 1
    driver = Driver(depth)
    linear_pin(driver, 0)
    driver.edge(pattern_start=True)
    first = driver.cycle
    for number in range(4 * depth):
        driver.edge({(0, 0): timed(1, whole, 7), (0, 1): timed(2, whole, 3)})
    driver.idle(40)
    assert driver.model.counters[0][OVERFLOWS] == 0
    assert driver.edge_cycles(0) == list(range(first + 11 + whole, first + 11 + whole + 4 * depth))


def test_one_more_period_overflows():
    depth = 16
    whole = depth // 2
    driver = Driver(depth)
    linear_pin(driver, 0)
    driver.edge(pattern_start=True)
    for number in range(4 * depth):
        driver.edge({(0, 0): timed(1, whole, 7), (0, 1): timed(2, whole, 3)})
    driver.idle(40)
    assert driver.model.counters[0][OVERFLOWS] > 0


# pin enable

def test_enable_acts_from_the_next_request():
    driver = Driver(enable=0x0)
    driver.write(ADDRESS_CONTROL, 0x1)
    linear_pin(driver, 0)
    driver.write(ADDRESS_CONTROL, 0x0)
    driver.edge(pattern_start=True)
    dropped = driver.edge({(0, 0): timed(1, 0, 5), (0, 1): timed(2, 0, 6)})
    driver.write(ADDRESS_CONTROL, 0x1)
    kept = driver.edge({(0, 0): timed(3, 0, 7)})
    driver.write(ADDRESS_CONTROL, 0x0)
    after = driver.edge({(0, 0): timed(4, 0, 8)})
    driver.idle(20)
    assert driver.edge_cycles(0) == [kept + 11]
    assert driver.model.counters[0][DISABLED_DROPS] == 3
    drops = [event.cycle for event in driver.model.events if event.kind == "disabled_drop"]
    assert drops == [dropped, dropped, after]


def test_disabled_drop_count_timing():
    driver = Driver(enable=0x0)
    driver.edge(pattern_start=True)
    request = driver.edge({(1, 0): (0, 0), (1, 1): (0, 0)})
    early = driver.read(counter_address(1, DISABLED_DROPS))
    late = driver.read(counter_address(1, DISABLED_DROPS))
    assert early == request + 1 and late == request + 2
    assert driver.response(early) == 0
    assert driver.response(late) == 2


def test_disabled_pin_registers():
    driver = Driver()
    driver.write(deskew_address(2), 77)
    driver.write(segment_address(2, 9), 0x12345678)
    driver.write(ADDRESS_CONTROL, 0xB)
    reads = [driver.read(deskew_address(2)), driver.read(segment_address(2, 9, copy=True))]
    driver.write(deskew_address(2), 99)
    driver.write(ADDRESS_CONTROL, 0xF)
    reads += [driver.read(deskew_address(2)), driver.read(segment_address(2, 9, copy=True))]
    assert [driver.response(cycle) for cycle in reads] == [0, 0, 77, 0x12345678]


# spacing

def test_spacing_error_timing():
    driver = Driver()
    driver.write(time_set_address(0), time_set_entry(0, 3, 0))
    driver.edge(pattern_start=True)
    driver.idle(2)
    driver.edge()
    before = driver.read(ADDRESS_STATUS)
    offending = driver.edge()
    reads = [driver.read(ADDRESS_STATUS), driver.read(ADDRESS_STATUS)]
    assert offending == before + 1
    assert [driver.response(cycle) for cycle in [before] + reads] == [0, 0, STATUS_SPACING_ERROR]


def test_spacing_counts_packets_and_carry():
    driver = Driver()
    driver.write(time_set_address(0), time_set_entry(0, 1, 0xC000))
    driver.edge(pattern_start=True)
    driver.edge()
    driver.read(ADDRESS_CONTROL)
    driver.edge()
    driver.read(ADDRESS_CONTROL)
    driver.edge()
    driver.idle()
    driver.edge()
    driver.edge()
    status = driver.read(ADDRESS_STATUS)
    assert driver.response(status) == 0


def test_pattern_start_and_first_request_are_not_checked():
    driver = Driver()
    driver.write(time_set_address(0), time_set_entry(0, 4, 0))
    driver.idle(3)
    driver.edge()
    driver.edge(pattern_start=True)
    status = driver.read(ADDRESS_STATUS)
    assert driver.response(status) == 0


def test_status_set_wins_over_clear():
    driver = Driver()
    driver.write(time_set_address(0), time_set_entry(0, 5, 0))
    driver.edge(pattern_start=True)
    driver.edge()
    driver.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    kept = driver.read(ADDRESS_STATUS)
    driver.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    cleared = driver.read(ADDRESS_STATUS)
    assert driver.response(kept) == STATUS_SPACING_ERROR
    assert driver.response(cleared) == 0


# configuration and responses

def test_write_acts_for_the_next_request():
    driver = Driver()
    driver.write(time_set_address(0), time_set_entry(0, 2, 0))
    driver.write(segment_address(0, 0), segment_entry(10, 0))
    driver.write(deskew_address(0), 0)
    before = driver.edge({(0, 0): (0, 0)}, pattern_start=True)
    driver.write(segment_address(0, 0, copy=True), segment_entry(20, 0))
    middle = driver.edge({(0, 0): (0, 0), (0, 1): (0, 1)})
    driver.write(deskew_address(0), 5)
    after = driver.edge({(0, 1): (0, 0)})
    assert driver.vernier(before + 11, 0) == [(0, 10)]
    assert driver.vernier(middle + 11, 0) == [(0, 20), (0, 20)]
    assert driver.vernier(after + 11, 0) == [(0, 25)]


def test_register_masks_and_empty_addresses():
    driver = Driver()
    driver.write(ADDRESS_CONTROL, 0xFFFFFFEF)
    driver.write(time_set_address(7), 0xFFFFFFFF)
    driver.write(deskew_address(3), 0xFFFFFFFF)
    driver.step(True, True, packet(3, ADDRESS_CONTROL, 0))
    driver.step(True, True, packet(0, ADDRESS_CONTROL, 0))
    addresses = [ADDRESS_CONTROL, time_set_address(7), deskew_address(3), 0x0004, 0x0013, 0x1201, 0x5000]
    reads = [driver.read(address) for address in addresses]
    assert [driver.response(cycle) for cycle in reads] == [0x2F, 0x3FFFFFF, 0x3FFF, 0, 0, 0, 0]


def test_read_latency_back_to_back():
    driver = Driver()
    first = driver.read(ADDRESS_CONTROL)
    second = driver.read(time_set_address(0))
    driver.run_to(second + 12)
    valid = [output.cycle for output in driver.outputs if output.rsp_valid]
    assert valid == [first + 10, second + 10]


def test_response_overflow_and_free_place():
    driver = Driver()
    reads = [driver.read(ADDRESS_CONTROL, ready=False) for number in range(RESPONSE_QUEUE_DEPTH)]
    dropped = driver.read(ADDRESS_CONTROL, ready=False)
    driver.idle(12, ready=False)
    assert len(driver.model.responses) == RESPONSE_QUEUE_DEPTH
    assert driver.outputs[-1].rsp_valid

    # take one response and read again in the same cycle
    taken = driver.read(ADDRESS_STATUS, ready=True)
    assert driver.outputs[taken].response.request_cycle == reads[0]
    assert len(driver.model.responses) == RESPONSE_QUEUE_DEPTH
    driver.idle(40)
    responses = [output.response for output in driver.outputs if output.rsp_valid]
    assert [response.request_cycle for response in responses][-RESPONSE_QUEUE_DEPTH:] == reads[1:] + [taken]
    assert responses[-1].data == STATUS_RESPONSE_OVERFLOW
    assert dropped not in [response.request_cycle for response in responses]


def test_counter_clear_wins():
    driver = Driver(enable=0x0)
    driver.write(counter_address(3, DISABLED_DROPS), 0)
    driver.edge({(3, 0): (0, 0)}, pattern_start=True)
    driver.idle(4)
    assert driver.model.counters[3][DISABLED_DROPS] == 1

    # clear in the cycle of the count
    driver.edge({(3, 0): (0, 0)})
    driver.write(counter_address(3, DISABLED_DROPS), 0)
    driver.idle(4)
    assert driver.model.counters[3][DISABLED_DROPS] == 0


def test_counter_saturates():
    driver = Driver(enable=0x0)
    driver.model.counters[0][DISABLED_DROPS] = 0xFFFE
    driver.edge({(0, 0): (0, 0), (0, 1): (0, 0)}, pattern_start=True)
    driver.idle(4)
    assert driver.model.counters[0][DISABLED_DROPS] == 0xFFFF


def test_capture_buffer():
    driver = Driver(enable=0x10)
    for value in range(CAPTURE_DEPTH + 1):
        driver.model.measure(value + 1)
    count = driver.read(ADDRESS_CAPTURE_COUNT)
    pops = [driver.read(ADDRESS_CAPTURE_POP) for number in range(2)]
    driver.idle(2)
    status = driver.read(ADDRESS_STATUS)
    assert driver.response(count) == CAPTURE_DEPTH
    assert [driver.response(cycle) for cycle in pops] == [1, 2]
    assert driver.response(status) == STATUS_CAPTURE_OVERFLOW

    # empty the buffer and pop once more
    driver.model.capture.clear()
    empty = driver.read(ADDRESS_CAPTURE_POP)
    driver.idle(2)
    status = driver.read(ADDRESS_STATUS)
    assert driver.response(empty) == 0
    assert driver.response(status) == STATUS_CAPTURE_OVERFLOW | STATUS_CAPTURE_UNDERFLOW


def test_capture_reads_around_tmu_reset():
    driver = Driver(enable=0x10)
    for value in range(5):
        driver.model.measure(value + 1)

    # fall in the cycle in which the first read acts
    first = driver.read(ADDRESS_CAPTURE_COUNT)
    driver.model.begin_measurement_reset()
    second = driver.read(ADDRESS_CAPTURE_COUNT)
    later = [driver.read(ADDRESS_CAPTURE_POP), driver.read(ADDRESS_CAPTURE_COUNT)]
    driver.model.measure(99)
    driver.model.end_measurement_reset()
    driver.idle(2)
    status = driver.read(ADDRESS_STATUS)
    driver.model.measure(7)
    count = driver.read(ADDRESS_CAPTURE_COUNT)
    pop = driver.read(ADDRESS_CAPTURE_POP)
    driver.idle(2)

    assert driver.response(first) == 5
    assert not driver.model_response(second).certain
    assert [driver.response(cycle) for cycle in later] == [0, 0]
    assert driver.response(status) & STATUS_CAPTURE_UNDERFLOW
    assert driver.response(count) == 1
    assert driver.response(pop) == 7


def test_core_reset_keeps_segments():
    driver = Driver()
    driver.write(segment_address(1, 4), 0xCAFE)
    driver.write(time_set_address(2), 0x123)
    driver.model.reset_core()
    driver.write(ADDRESS_CONTROL, 0xF)
    addresses = [segment_address(1, 4), time_set_address(2), deskew_address(1)]
    reads = [driver.read(address) for address in addresses]
    assert [driver.response(cycle) for cycle in reads] == [0xCAFE, 0, 0]


# replay cases

def test_cases_are_current(tmp_path):
    case_directory = REPOSITORY / "tests" / "cases"
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "make_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.rglob("*") if path.is_file())
    assert len(names) == 5 * 6 + 1
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, case_directory, names, shallow=False)
    assert not mismatch and not errors, mismatch + errors
