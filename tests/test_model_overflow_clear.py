# Reference model tests of capture_overflow cleared by a write

import sys
from pathlib import Path

SOURCE = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(SOURCE / "model"))

from epc_model import (  # noqa: E402
    ADDRESS_CAPTURE_COUNT, ADDRESS_CONTROL, ADDRESS_STATUS, CAPTURE_DEPTH, OPERATION_READ,
    OPERATION_WRITE, STATUS_CAPTURE_OVERFLOW, EpcModel, packet)

OVERFLOW = STATUS_CAPTURE_OVERFLOW


class Driver:

    def __init__(self):
        self.model = EpcModel()
        self.outputs = []
        self.write(ADDRESS_CONTROL, 0x10)

    @property
    def cycle(self):
        return self.model.cycle

    def step(self, valid=False, cfg=False, data=0):
        cycle = self.model.cycle
        self.outputs.append(self.model.step(valid, cfg, data, True))
        return cycle

    def write(self, address, value):
        return self.step(True, True, packet(OPERATION_WRITE, address, value))

    def read(self, address):
        return self.step(True, True, packet(OPERATION_READ, address))

    def idle(self, count=1):
        for number in range(count):
            self.step()

    def fill(self):
        for value in range(CAPTURE_DEPTH):
            self.model.measure(value + 1)

    def response(self, request_cycle):
        while self.model.cycle <= request_cycle + 10:
            self.step()
        output = self.outputs[request_cycle + 10]
        assert output.rsp_valid and output.response.request_cycle == request_cycle
        return output.response


def status(driver, cycle):
    return driver.response(cycle).data & OVERFLOW


def test_drop_sets_and_write_clears():
    driver = Driver()
    driver.fill()
    q = driver.cycle
    driver.model.measure(999)
    reads = [driver.read(ADDRESS_STATUS) for number in range(4)]
    clear = driver.write(ADDRESS_STATUS, OVERFLOW)
    after = driver.read(ADDRESS_STATUS)
    assert [status(driver, cycle) for cycle in reads] == [0, 0, OVERFLOW, OVERFLOW]
    assert reads[2] == q + 2
    assert clear > q + 1
    assert status(driver, after) == 0


def test_clear_against_set_at_every_cycle():
    # a write in cycle q or earlier is followed by the set, q + 1 meets it, later clears
    for offset, expected in ((-2, OVERFLOW), (0, OVERFLOW), (1, OVERFLOW), (2, 0), (3, 0)):
        driver = Driver()
        driver.fill()
        driver.idle(4)
        clear_cycle = driver.cycle + 4
        q = clear_cycle - offset
        while driver.cycle < clear_cycle:
            if driver.cycle == q:
                driver.model.measure(999)
            driver.step()
        if driver.cycle == q:
            driver.model.measure(999)
        driver.write(ADDRESS_STATUS, OVERFLOW)
        while driver.cycle <= q:
            if driver.cycle == q:
                driver.model.measure(999)
            driver.step()
        driver.idle(4)
        final = driver.read(ADDRESS_STATUS)
        assert status(driver, final) == expected, f"clear in cycle q{offset:+d}"


def test_later_drop_sets_again_and_clear_without_overflow():
    driver = Driver()
    empty_clear = driver.write(ADDRESS_STATUS, OVERFLOW)
    quiet = driver.read(ADDRESS_STATUS)
    driver.fill()
    driver.model.measure(999)
    driver.idle(4)
    driver.write(ADDRESS_STATUS, OVERFLOW)
    cleared = driver.read(ADDRESS_STATUS)
    driver.model.measure(1000)
    driver.idle(4)
    again = driver.read(ADDRESS_STATUS)
    assert empty_clear < quiet
    assert status(driver, quiet) == 0
    assert status(driver, cleared) == 0
    assert status(driver, again) == OVERFLOW


def test_back_to_back_drops():
    driver = Driver()
    driver.fill()
    for value in range(3):
        driver.model.measure(999)
        driver.step()
    driver.idle(4)
    first = driver.read(ADDRESS_STATUS)
    driver.write(ADDRESS_STATUS, OVERFLOW)
    after = driver.read(ADDRESS_STATUS)
    assert status(driver, first) == OVERFLOW
    assert status(driver, after) == 0


def test_disabled_capture_drops_nothing():
    driver = Driver()
    driver.fill()
    driver.write(ADDRESS_CONTROL, 0x00)
    driver.model.measure(999)
    driver.idle(4)
    disabled = driver.read(ADDRESS_STATUS)
    driver.write(ADDRESS_CONTROL, 0x10)
    driver.model.measure(999)
    driver.idle(4)
    enabled = driver.read(ADDRESS_STATUS)
    assert status(driver, disabled) == 0
    assert status(driver, enabled) == OVERFLOW


def test_tmu_reset_clears_and_ignores_crossing_drops():
    driver = Driver()
    driver.fill()
    driver.model.measure(999)
    driver.idle(4)
    before = driver.read(ADDRESS_STATUS)
    driver.model.begin_measurement_reset()
    unsettled = driver.read(ADDRESS_STATUS)
    during = driver.read(ADDRESS_STATUS)
    write = driver.write(ADDRESS_STATUS, OVERFLOW)
    driver.model.end_measurement_reset()
    first = driver.read(ADDRESS_STATUS)
    count = driver.read(ADDRESS_CAPTURE_COUNT)
    assert status(driver, before) == OVERFLOW
    assert not driver.response(unsettled).certain
    assert status(driver, during) == 0
    assert write < first
    assert status(driver, first) == 0
    assert driver.response(count).data == 0


def test_core_reset_clears_and_never_sets():
    driver = Driver()
    driver.fill()
    driver.model.measure(999)
    driver.model.reset_core()
    driver.write(ADDRESS_CONTROL, 0x10)
    first = driver.read(ADDRESS_STATUS)
    driver.idle(8)
    later = driver.read(ADDRESS_STATUS)
    assert status(driver, first) == 0
    assert status(driver, later) == 0
