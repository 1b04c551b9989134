# Reference model tests of CONTROL bit 5, spacing_check_off

import sys
from pathlib import Path

import pytest

SOURCE = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(SOURCE / "model"))

import epc_model  # noqa: E402
import make_cases  # noqa: E402
from epc_model import (  # noqa: E402
    ADDRESS_CONTROL, ADDRESS_STATUS, OPERATION_READ, OPERATION_WRITE, SPACING_CHECK_OFF,
    STATUS_SPACING_ERROR, EpcModel, deskew_address, edge_request, packet, segment_address,
    segment_entry, segment_index, time_set_address, time_set_entry)

CHECK_ON = 0xF
CHECK_OFF = 0xF | SPACING_CHECK_OFF


class Driver:

    def __init__(self, control=CHECK_ON):
        self.model = EpcModel()
        self.outputs = []
        self.write(ADDRESS_CONTROL, control)

        # spacing 3 in time set 0, and 1 or 2 by carry in time set 1
        self.write(time_set_address(0), time_set_entry(0, 3, 0))
        self.write(time_set_address(1), time_set_entry(0, 1, 0x7000))
        for pin in range(4):
            self.write(deskew_address(pin), 0)
            self.write(segment_address(pin, segment_index(1, 0, 0)), segment_entry(200 + pin, 4096))

    def step(self, valid=False, cfg=False, data=0):
        cycle = self.model.cycle
        self.outputs.append(self.model.step(valid, cfg, data, True))
        return cycle

    def write(self, address, value):
        return self.step(True, True, packet(OPERATION_WRITE, address, value))

    def read(self, address):
        return self.step(True, True, packet(OPERATION_READ, address))

    def edge(self, time_set=0, pattern_start=False):
        edges = {(pin, 0): (1, 0x0100 * pin + 0x40) for pin in range(4)}
        return self.step(True, False, edge_request(edges, time_set, pattern_start))

    def idle(self, count=1):
        for number in range(count):
            self.step()

    def response(self, request_cycle):
        while self.model.cycle <= request_cycle + 10:
            self.step()
        output = self.outputs[request_cycle + 10]
        assert output.rsp_valid and output.response.request_cycle == request_cycle
        return output.response.data

    def verdicts(self):
        return {event.cycle: event.kind for event in self.model.events
                if event.kind in ("spacing_error", "spacing_exempt")}


def test_read_and_write_of_bit_5():
    driver = Driver()
    before = driver.read(ADDRESS_CONTROL)
    driver.write(ADDRESS_CONTROL, 0xFFFFFFEF)
    after = driver.read(ADDRESS_CONTROL)
    driver.write(ADDRESS_CONTROL, CHECK_ON)
    cleared = driver.read(ADDRESS_CONTROL)
    assert [driver.response(cycle) for cycle in (before, after, cleared)] == [CHECK_ON, CHECK_OFF, CHECK_ON]


def test_exempt_requests_set_nothing():
    driver = Driver(CHECK_OFF)
    driver.edge(pattern_start=True)
    early = driver.edge()
    driver.idle(5)
    late = driver.edge()
    reads = [driver.read(ADDRESS_STATUS) for number in range(3)]
    assert driver.verdicts() == {early: "spacing_exempt", late: "spacing_exempt"}
    assert [driver.response(cycle) for cycle in reads] == [0, 0, 0]


def test_outputs_do_not_depend_on_the_bit():
    # Phase, spacing and elapsed count run on, so only STATUS tells the two apart.
    words = []
    verdicts = []
    for control in (CHECK_ON, CHECK_OFF):
        driver = Driver(control)
        driver.edge(1, pattern_start=True)
        for gap in (0, 2, 0, 1, 3, 0, 0, 1):
            driver.idle(gap)
            driver.edge(1)
        driver.idle(30)
        words.append([output.vernier_word() for output in driver.outputs])
        verdicts.append(driver.verdicts())
    assert words[0] == words[1]
    assert any(words[0])
    assert verdicts[0].keys() == verdicts[1].keys() and len(verdicts[0]) >= 3
    assert set(verdicts[0].values()) == {"spacing_error"}
    assert set(verdicts[1].values()) == {"spacing_exempt"}


@pytest.mark.parametrize("value, before, after", [(CHECK_OFF, "spacing_error", "spacing_exempt"),
                                                  (CHECK_ON, "spacing_exempt", "spacing_error")],
                         ids=["set", "cleared"])
def test_write_acts_from_the_next_request(value, before, after):
    driver = Driver(value ^ SPACING_CHECK_OFF)
    driver.edge(pattern_start=True)
    first = driver.edge()
    driver.write(ADDRESS_CONTROL, value)
    second = driver.edge()
    assert driver.verdicts() == {first: before, second: after}


def test_first_request_with_the_check_on_keeps_its_predecessors_spacing():
    driver = Driver(CHECK_OFF)
    driver.edge(pattern_start=True)
    driver.idle()
    exempt = driver.edge()
    driver.write(ADDRESS_CONTROL, CHECK_ON)
    driver.idle()
    kept = driver.edge()
    driver.write(ADDRESS_CONTROL, CHECK_OFF)
    driver.idle(2)
    late = driver.edge()
    driver.write(ADDRESS_CONTROL, CHECK_ON)
    judged = driver.edge()
    assert kept == exempt + 3
    assert driver.verdicts() == {exempt: "spacing_exempt", late: "spacing_exempt", judged: "spacing_error"}


@pytest.mark.parametrize("control, expected", [(CHECK_ON, STATUS_SPACING_ERROR), (CHECK_OFF, 0)],
                         ids=["judged", "exempt"])
def test_clear_in_the_cycle_of_a_judged_or_exempt_request(control, expected):
    driver = Driver(CHECK_ON)
    driver.edge(pattern_start=True)
    driver.edge()
    driver.write(ADDRESS_CONTROL, control)
    driver.idle(2)
    set_before = driver.read(ADDRESS_STATUS)

    # the clear and the request's verdict meet at the end of cycle r + 2
    driver.edge(pattern_start=True)
    request = driver.edge()
    clear = driver.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    reads = [driver.read(ADDRESS_STATUS) for number in range(2)]
    assert clear == request + 1
    assert driver.response(set_before) == STATUS_SPACING_ERROR
    assert [driver.response(cycle) for cycle in reads] == [expected, expected]


def test_core_reset_clears_the_bit():
    driver = Driver(CHECK_OFF)
    driver.model.reset_core()
    control = driver.read(ADDRESS_CONTROL)
    driver.edge()
    judged = driver.edge()
    driver.idle(2)
    status = driver.read(ADDRESS_STATUS)
    assert driver.response(control) == 0
    assert driver.verdicts() == {judged: "spacing_error"}
    assert driver.response(status) == STATUS_SPACING_ERROR


def test_tmu_reset_keeps_the_bit():
    driver = Driver(CHECK_OFF)
    driver.model.begin_measurement_reset()
    during = driver.read(ADDRESS_CONTROL)
    driver.idle(4)
    driver.model.end_measurement_reset()
    after = driver.read(ADDRESS_CONTROL)
    driver.edge(pattern_start=True)
    exempt = driver.edge()
    assert [driver.response(cycle) for cycle in (during, after)] == [CHECK_OFF, CHECK_OFF]
    assert driver.verdicts() == {exempt: "spacing_exempt"}


def test_case_generator_fails_on_a_model_without_the_bit(monkeypatch):
    monkeypatch.setattr(epc_model, "SPACING_CHECK_OFF", 0)
    with pytest.raises(AssertionError, match="spacing_check_off: request in cycle"):
        make_cases.build_spacing_check_off(make_cases.package_depth())
