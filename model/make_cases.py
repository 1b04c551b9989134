#!/usr/bin/env python3
# Replay case generator

import argparse
import re
import sys
from pathlib import Path
from random import Random

sys.path.insert(0, str(Path(__file__).resolve().parent))

from epc_model import (  # noqa: E402
    ADDRESS_CAPTURE_COUNT, ADDRESS_CAPTURE_POP, ADDRESS_CONTROL, ADDRESS_STATUS, COLLISIONS,
    COUNTER_NAMES, DISABLED_DROPS, EDGE_LATENCY, OPERATION_READ, OPERATION_WRITE, OVERFLOWS,
    PIN_COUNT, READ_LATENCY, SEGMENT_COUNT, SLOT_COUNT, SPACING_CHECK_OFF, STATUS_SPACING_ERROR,
    EpcModel, counter_address, deskew_address, edge_field, edge_request, packet, segment_address,
    segment_entry, segment_index, slot_position, time_set_address, time_set_entry)

REPOSITORY = Path(__file__).resolve().parents[1]
PACKAGE_FILE = REPOSITORY / "rtl" / "epc_pkg.sv"
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/make_cases.py"

SETUP_GAP = 4
TAIL_CYCLES = 8
SETTLE_CYCLES = 16
CASE_FILES = ("length.hex", "setup.hex", "requests.hex", "expected.hex", "responses.hex",
              "counters.hex")

# workload limits that hold every edge at one W
WORKLOAD_PHASE_LIMIT = 0x4000
WORKLOAD_SLOPE_LIMIT = 256
WORKLOAD_SPREAD = 512


def package_depth():
    match = re.search(r"EPC_WINDOW_DEPTH\s*=\s*(\d+)", PACKAGE_FILE.read_text())
    return int(match.group(1))


def all_counters():
    return [(pin, kind) for pin in range(PIN_COUNT) for kind in range(len(COUNTER_NAMES))]


class CaseBuilder:

    def __init__(self, name, depth, seed):
        self.name = name
        self.depth = depth
        self.random = Random(seed)
        self.model = EpcModel(depth)
        self.setup_writes = []
        self.requests = []
        self.outputs = []
        self.responses = []
        self.start_cycle = None
        self.length = None

    # setup writes before cycle 0

    def setup(self, address, data):
        assert self.start_cycle is None
        self.setup_writes.append((address, data))
        self._step(True, True, packet(OPERATION_WRITE, address, data))

    def start(self):
        for gap in range(SETUP_GAP):
            self._step(False, False, 0)
        self.start_cycle = self.model.cycle

    # requests from cycle 0 on

    @property
    def cycle(self):
        return self.model.cycle - self.start_cycle

    def send(self, valid, cfg, data):
        assert self.start_cycle is not None and self.length is None
        self.requests.append((valid, cfg, data))
        self._step(valid, cfg, data)

    def idle(self, junk=False):
        if junk:
            self.send(False, self.random.getrandbits(1), self.random.getrandbits(166))
        else:
            self.send(False, False, 0)

    def write(self, address, data, junk=False):
        self.send(True, True, packet(OPERATION_WRITE, address, data) | self._packet_junk(junk))

    def read(self, address, junk=False):
        self.send(True, True, packet(OPERATION_READ, address) | self._packet_junk(junk))

    def nop(self, operation, address, data):
        self.send(True, True, packet(operation, address, data))

    def _packet_junk(self, junk):
        return self.random.getrandbits(116) << 50 if junk else 0

    def edge(self, edges, time_set, pattern_start=False, shift=0, junk=False, now=False, tight=False):
        target = self.model.cycle + shift
        if not pattern_start and not now and self.model.next_edge_cycle is not None:
            target = self.model.next_edge_cycle + shift
        assert target >= self.model.cycle, f"{self.name}: edge request late in cycle {self.cycle}"
        assert target == self.model.cycle or not tight, f"{self.name}: gap before cycle {self.cycle}"
        while self.model.cycle < target:
            self.idle()
        word = edge_request(edges, time_set, pattern_start)
        if junk:
            word |= self._slot_junk(edges)
        self.send(True, False, word)

    def _slot_junk(self, edges):
        word = 0
        for pin in range(PIN_COUNT):
            for slot in range(SLOT_COUNT):
                if (pin, slot) not in edges:
                    junk = edge_field(0, self.random.randrange(8), self.random.getrandbits(16))
                    word |= junk << slot_position(pin, slot)
        return word

    def drain(self, whole_limit=None):
        while self._busy(whole_limit):
            self.idle()
        for settle in range(SETTLE_CYCLES):
            self.idle()

    def _busy(self, whole_limit):
        if self.model.arrivals:
            return True
        for window in self.model.windows:
            for edge in window:
                if whole_limit is None or edge.whole <= whole_limit:
                    return True
        return False

    def _step(self, valid, cfg, data):
        output = self.model.step(valid, cfg, data, rsp_ready=True)
        if self.start_cycle is None:
            assert not output.rsp_valid and not any(output.vernier)
        else:
            self.outputs.append(output)
        if output.rsp_valid:
            self.responses.append(output.response)

    # expected cycles and final state

    def finish(self):
        request_count = len(self.requests)
        while self.model.arrivals:
            self._step(False, False, 0)
        largest_whole = max((event.edge.whole for event in self.events("enter")), default=0)
        self.length = request_count + EDGE_LATENCY + largest_whole + TAIL_CYCLES
        while len(self.outputs) < self.length:
            self._step(False, False, 0)

        # run past the last expected cycle, where nothing may happen
        extra = 0
        while not self.model.is_idle() or extra < SETTLE_CYCLES:
            self._step(False, False, 0)
            extra += 1
        late = [output for output in self.outputs[self.length:] if any(output.vernier) or output.rsp_valid]
        assert not late, f"{self.name}: activity after the last expected cycle"

        # check the responses
        for response in self.responses:
            assert response.taken_cycle == response.request_cycle + READ_LATENCY
            cycle = response.request_cycle - self.start_cycle
            assert response.certain, f"{self.name}: order-free read in cycle {cycle}"
        assert not self.model.racing_clears, f"{self.name}: order-free counter clear"
        self.outputs = self.outputs[:self.length]

    def events(self, kind, pin=None):
        return [event for event in self.model.events
                if event.kind == kind and (pin is None or event.pin == pin)]

    def save(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        counters = [self.model.counters[pin][kind] for pin, kind in all_counters()]
        lengths = [len(self.requests), self.length, self.depth, len(self.setup_writes), len(self.responses),
                   len(counters)]
        write_hex(directory / "length.hex", lengths, 8)
        setup = [(address << 32) | data for address, data in self.setup_writes]
        write_hex(directory / "setup.hex", setup, 12)
        write_hex(directory / "requests.hex",
                  [(int(valid) << 167) | (int(cfg) << 166) | data for valid, cfg, data in self.requests], 42)
        write_hex(directory / "expected.hex", [output.vernier_word() for output in self.outputs], 28)
        write_hex(directory / "responses.hex", [response.data for response in self.responses], 8)
        write_hex(directory / "counters.hex", counters, 8)

    def summary(self):
        edges = sum(len(edges) for output in self.outputs for edges in output.vernier)
        counters = " ".join(f"{COUNTER_NAMES[kind]}{pin}={self.model.counters[pin][kind]}"
                            for pin, kind in all_counters() if self.model.counters[pin][kind])
        return (f"{self.name}: {len(self.setup_writes)} setup writes, {len(self.requests)} requests, "
                f"{self.length} expected cycles, {edges} edges out, {len(self.responses)} reads, "
                f"counters {counters or 'all 0'}")


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def random_segment_writes(case, pin, indices, offset_range, slope_range):
    for index in indices:
        entry = segment_entry(case.random.randrange(*offset_range), case.random.randrange(*slope_range))
        case.setup(segment_address(pin, index, copy=index % 2 == 1), entry)


# workload: two edges per pin in every cycle at the largest full-rate W

def build_workload(depth):
    case = CaseBuilder("workload", depth, seed=1)
    whole = depth // 2 - 1
    case.setup(ADDRESS_CONTROL, 0xF)

    # Even time sets never carry and odd ones always carry, so every spacing is one
    # cycle while the phase stays below the limit.
    for index in range(32):
        rate_class = index // 8
        if index % 2 == 0:
            entry = time_set_entry(rate_class, 1, case.random.randrange(0x2000))
        else:
            entry = time_set_entry(rate_class, 0, 0x10000 - case.random.randrange(1, 0x2000))
        case.setup(time_set_address(index), entry)

    # Keep offset plus deskew within one half cycle above W periods. The phase and
    # slope limits add less than one half cycle more, so W never moves.
    deskews = [case.random.randrange(2048) for pin in range(PIN_COUNT)]
    for pin in range(PIN_COUNT):
        case.setup(deskew_address(pin), deskews[pin])
    for pin in range(PIN_COUNT):
        for index in range(SEGMENT_COUNT):
            offset = whole * 1024 + case.random.randrange(WORKLOAD_SPREAD) - deskews[pin]
            slope = case.random.randrange(WORKLOAD_SLOPE_LIMIT)
            case.setup(segment_address(pin, index, copy=index % 2 == 1), segment_entry(offset, slope))
    case.start()

    # send the sustained stream
    request_count = 512
    for number in range(request_count):
        time_set = case.random.choice(workload_time_sets(case))
        edges = {}
        for pin in range(PIN_COUNT):
            first = (case.random.randrange(8), case.random.getrandbits(16))
            edges[(pin, 0)] = first
            if case.random.random() < 0.15:
                edges[(pin, 1)] = first
            else:
                edges[(pin, 1)] = (case.random.randrange(8), case.random.getrandbits(16))
        case.edge(edges, time_set, pattern_start=number == 0)
    stream_end = case.cycle

    # read status and counters after the stream
    case.read(ADDRESS_STATUS)
    for pin, kind in all_counters():
        case.read(counter_address(pin, kind))
    case.finish()

    # check full rate at one W
    wholes = {event.edge.whole for event in case.events("enter")}
    assert wholes == {whole}, wholes
    assert not case.events("overflow") and not case.events("collision") and not case.events("spacing_error")
    window = case.outputs[EDGE_LATENCY + whole:stream_end + EDGE_LATENCY + whole]
    assert all(len(edges) == SLOT_COUNT for output in window for edges in output.vernier)
    assert any(edges[0].fine == edges[1].fine for output in window for edges in output.vernier)
    return case


def workload_time_sets(case):
    choices = []
    for index, entry in enumerate(case.model.time_sets):
        fraction = entry & 0xFFFF
        total = case.model.phase + fraction
        spacing = (entry >> 16 & 0xFF) + (total >> 16)
        if spacing == 1 and (total & 0xFFFF) < WORKLOAD_PHASE_LIMIT:
            choices.append(index)
    return choices


# window: collisions, full rate, overflow and the largest W

WINDOW_DESKEWS = (0, 0, 0, 0x3FFF)
WINDOW_BASES = (0, 0, 0, 16)
LARGEST_TYPE = 7
LARGEST_CODE = 0xFFFF


def timed_edge(pin, edge_type, whole, fine):
    # Rate class 0 segments have slope 1.0, so code[12:0] adds whole fine units on top
    # of 8 periods per code[15:13] step. This needs cycle start 0.
    periods = whole - WINDOW_BASES[pin]
    assert 0 <= periods < 64 and 0 <= fine < 1024
    return edge_type, ((periods // 8) << 13) | ((periods % 8) << 10) | fine


def build_window(depth):
    case = CaseBuilder("window", depth, seed=2)
    case.setup(ADDRESS_CONTROL, 0xF)
    case.setup(time_set_address(0), time_set_entry(0, 1, 0))
    case.setup(time_set_address(1), time_set_entry(1, 1, 0x2B00))
    case.setup(time_set_address(2), time_set_entry(2, 1, 0x9100))
    case.setup(time_set_address(3), time_set_entry(3, 1, 0xFFFF))
    for pin in range(PIN_COUNT):
        case.setup(deskew_address(pin), WINDOW_DESKEWS[pin])

    # write the linear rate class 0 tables
    for pin in range(PIN_COUNT):
        for edge_type in range(8):
            for step in range(8):
                offset = 1024 * (WINDOW_BASES[pin] + 8 * step) - WINDOW_DESKEWS[pin]
                address = segment_address(pin, segment_index(edge_type, 0, step << 13))
                case.setup(address, segment_entry(offset, 8192))

    # write random rate class 1 and 2 tables
    for pin in range(PIN_COUNT):
        lowest = 1024 * WINDOW_BASES[pin] - WINDOW_DESKEWS[pin] + 1
        indices = [segment_index(edge_type, rate_class, step << 13)
                   for rate_class in (1, 2) for edge_type in range(8) for step in range(8)]
        random_segment_writes(case, pin, indices, (lowest, lowest + 20 * 1024), (0, 4000))

    # write the largest entry
    largest = segment_index(LARGEST_TYPE, 3, LARGEST_CODE)
    case.setup(segment_address(3, largest), segment_entry(0x3FFFF, 0x3FFF))
    case.start()

    # send two edges of W = 288 at cycle start 0xFFFF
    case.edge({}, 3, pattern_start=True)
    case.edge({(3, 0): (LARGEST_TYPE, LARGEST_CODE), (3, 1): (LARGEST_TYPE, LARGEST_CODE)}, 3)

    # send three requests whose edges fall due together
    case.edge({(0, 0): timed_edge(0, 1, 5, 700), (0, 1): timed_edge(0, 2, 5, 400),
               (1, 0): timed_edge(1, 1, 5, 400),
               (2, 0): timed_edge(2, 1, 5, 400),
               (3, 0): timed_edge(3, 1, 18, 700), (3, 1): timed_edge(3, 2, 18, 100)}, 0, pattern_start=True)
    case.edge({(0, 0): timed_edge(0, 3, 4, 100),
               (1, 0): timed_edge(1, 2, 4, 100), (1, 1): timed_edge(1, 3, 4, 1000),
               (2, 0): timed_edge(2, 2, 4, 400), (2, 1): timed_edge(2, 3, 4, 400),
               (3, 0): timed_edge(3, 3, 17, 1000), (3, 1): timed_edge(3, 4, 17, 400)}, 0)
    case.edge({(3, 0): timed_edge(3, 5, 16, 100), (3, 1): timed_edge(3, 6, 16, 700)}, 0)
    case.drain(whole_limit=100)

    # run full rate, then one W above it
    for whole in (depth // 2 - 1, depth // 2):
        overflows = window_overflows(case)
        for number in range(3 * depth):
            edges = {}
            for pin in range(PIN_COUNT):
                pin_whole = max(whole, WINDOW_BASES[pin])
                slots = (0, 1)
                if whole == depth // 2 and number % 7 == 3:
                    slots = ((0,), (1,))[pin % 2]
                for slot in slots:
                    fine = case.random.randrange(1024)
                    edges[(pin, slot)] = timed_edge(pin, case.random.randrange(8), pin_whole, fine)
            case.edge(edges, 0, pattern_start=number == 0, junk=True)
        case.drain(whole_limit=100)
        assert (window_overflows(case) > overflows) == (2 * (whole + 1) > depth)

    # send random edges with phases and slopes
    for number in range(160):
        edges = {}
        for pin in range(PIN_COUNT):
            for slot in range(SLOT_COUNT):
                if case.random.random() < 0.8:
                    edges[(pin, slot)] = (case.random.randrange(8), case.random.getrandbits(16))
        case.edge(edges, case.random.choice((1, 2)), pattern_start=number == 0, junk=True)
    case.drain(whole_limit=100)

    # read status and counters
    case.read(ADDRESS_STATUS)
    for pin, kind in all_counters():
        case.read(counter_address(pin, kind))
    case.finish()

    # check the window rules that the case must show
    wholes = [event.edge.whole for event in case.events("enter")]
    assert max(wholes) == 288
    for pin in range(PIN_COUNT):
        assert case.model.counters[pin][COLLISIONS] > 0
        assert case.model.counters[pin][OVERFLOWS] > 0
    assert slot_zero_first(case)
    assert three_due_with_youngest_smallest(case)
    return case


def window_overflows(case):
    return sum(len(case.events("overflow", pin)) for pin in range(PIN_COUNT) if WINDOW_BASES[pin] == 0)


def slot_zero_first(case):
    entered = {(event.pin, event.edge.request_cycle)
               for event in case.events("enter") if event.edge.slot == 0}
    return any((event.pin, event.edge.request_cycle) in entered
               for event in case.events("overflow") if event.edge.slot == 1)


def three_due_with_youngest_smallest(case):
    for event in case.events("collision"):
        issued = case.outputs[event.cycle + 2 - case.start_cycle].vernier[event.pin]
        if all(edge.fine > event.edge.fine for edge in issued):
            return True
    return False


# config: writes between edge requests, reads of every register kind

CONFIG_DESKEWS = (500, 1500, 2500, 3500)


def build_config(depth):
    case = CaseBuilder("config", depth, seed=3)
    case.setup(ADDRESS_CONTROL, 0xF)
    case.setup(time_set_address(0), time_set_entry(0, 2, 0x3000))
    case.setup(time_set_address(1), time_set_entry(1, 2, 0x0000))
    case.setup(time_set_address(2), time_set_entry(2, 3, 0x0000))
    case.setup(time_set_address(3), time_set_entry(3, 4, 0xC000))
    case.setup(time_set_address(9), time_set_entry(1, 3, 0x8000))
    for pin in range(PIN_COUNT):
        case.setup(deskew_address(pin), CONFIG_DESKEWS[pin])
    for pin in range(PIN_COUNT):
        indices = [segment_index(edge_type, rate_class, step << 13)
                   for rate_class in range(4) for edge_type in range(4) for step in (0, 7)]
        random_segment_writes(case, pin, indices, (0, 4000), (0, 6000))

    # disable pin 3 with the last setup write
    case.setup(ADDRESS_CONTROL, 0x7)
    case.start()

    def edges_for(pins, slots=(0, 1)):
        edges = {}
        for pin in pins:
            for slot in slots:
                code = case.random.choice((0, 7)) << 13 | case.random.getrandbits(13)
                edges[(pin, slot)] = (case.random.randrange(4), code)
        return edges

    # start with pin 3 still disabled
    case.edge(edges_for(range(4)), 0, pattern_start=True)
    case.read(ADDRESS_CONTROL)
    case.edge(edges_for(range(4)), 1)

    # let a time set write act exactly from the next request on
    case.write(time_set_address(1), time_set_entry(2, 2, 0x0400) | 0xFC000000, junk=True)
    case.edge(edges_for(range(3)), 1, tight=True)
    case.read(time_set_address(1))
    case.edge(edges_for(range(3)), 1)

    # let a deskew write act exactly from the next request on
    same = edges_for((1,))
    case.edge(same, 0)
    case.write(deskew_address(1), 0xFFFF0123)
    case.edge(same, 0, tight=True)
    case.read(deskew_address(1))

    # let a segment write act exactly from the next request on, through either address
    same = {(0, 0): (2, 0xF123), (0, 1): (2, 0xF456)}
    index = segment_index(2, 2, 0xF123)
    case.edge(same, 1)
    case.write(segment_address(0, index, copy=True), segment_entry(0x1234, 0x1ABC))
    case.edge(same, 1, tight=True)
    case.read(segment_address(0, index))
    case.edge(same, 1)
    case.read(segment_address(0, index, copy=True))
    case.edge(same, 1)
    case.write(segment_address(0, index), segment_entry(0x0321, 0x0FED), junk=True)
    case.edge(same, 1, tight=True)
    case.read(segment_address(0, index, copy=True))

    # read a disabled pin and drop its writes
    case.edge(edges_for(range(4)), 2)
    case.read(segment_address(3, segment_index(1, 1, 0)))
    case.read(deskew_address(3))
    case.edge(edges_for(range(3)), 2)
    case.write(deskew_address(3), 0x3FFF)
    case.write(segment_address(3, segment_index(1, 1, 0)), 0xFFFFFFFF)

    # enable pin 3 with an edge and a read in the next slots
    case.edge(edges_for(range(4)), 0)
    case.write(ADDRESS_CONTROL, 0xFFFFFFEF)
    case.edge(edges_for(range(4)), 0, tight=True)
    case.read(deskew_address(3))
    case.read(segment_address(3, segment_index(1, 1, 0)))
    case.edge(edges_for(range(4)), 3)

    # disable pin 2 right after an edge request
    case.read(counter_address(3, DISABLED_DROPS))
    case.write(counter_address(3, DISABLED_DROPS), 0)
    case.read(counter_address(3, DISABLED_DROPS))
    case.edge(edges_for(range(4)), 1)
    case.write(ADDRESS_CONTROL, 0xB)
    case.edge(edges_for(range(4)), 2, tight=True)
    case.read(deskew_address(2))
    case.read(segment_address(2, segment_index(0, 2, 0)))

    # disable pin 1 right after a segment read
    case.edge(edges_for(range(4)), 2)
    case.read(segment_address(1, segment_index(3, 2, 0xE000), copy=True))
    case.write(ADDRESS_CONTROL, 0x9)
    case.edge(edges_for(range(4)), 2)
    case.read(segment_address(1, segment_index(3, 2, 0xE000), copy=True))

    # send packets that do nothing
    case.edge(edges_for(range(4)), 3)
    case.nop(0, ADDRESS_CONTROL, 0xF)
    case.nop(3, ADDRESS_CONTROL, 0xF)
    case.nop(0, ADDRESS_CAPTURE_POP, 0)
    case.write(ADDRESS_CAPTURE_COUNT, 0x1FF)
    case.edge(edges_for(range(4)), 3)
    case.write(0x0004, 0xFFFFFFFF)
    case.read(ADDRESS_CONTROL)
    case.read(counter_address(1, DISABLED_DROPS))
    case.read(counter_address(2, DISABLED_DROPS))

    # read the capture buffer while it is empty
    case.edge(edges_for(range(4)), 3)
    case.read(ADDRESS_CAPTURE_COUNT)
    case.read(ADDRESS_CAPTURE_POP, junk=True)
    case.read(ADDRESS_CAPTURE_COUNT)
    case.edge(edges_for(range(4)), 3)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 0xFFFFFFFF)
    case.idle()
    case.read(ADDRESS_STATUS)

    # read addresses that hold nothing
    case.write(ADDRESS_CONTROL, 0xF)
    for address in (0x0004, 0x0013, 0x001F, 0x0040, 0x0FFF, 0x1201, 0x2300, 0x4FFF, 0x5000, 0xFFFF):
        case.read(address, junk=True)

    # read every kind once more
    case.edge(edges_for(range(4)), 9, pattern_start=True)
    case.read(time_set_address(9))
    case.write(time_set_address(31), 0x02FF_FFFF)
    case.edge(edges_for(range(4)), 9)
    case.read(time_set_address(31))
    for pin in range(PIN_COUNT):
        case.read(deskew_address(pin))
    for pin in range(PIN_COUNT):
        case.read(segment_address(pin, segment_index(3, 3, 0xE000)))
        case.read(segment_address(pin, segment_index(3, 3, 0xE000), copy=True))
    case.drain()
    case.read(ADDRESS_STATUS)
    for pin, kind in all_counters():
        case.read(counter_address(pin, kind))
    case.finish()

    assert not case.events("spacing_error")
    assert all(case.events("disabled_drop", pin) for pin in (1, 2, 3))
    return case


# spacing: requests off their spacing, pattern starts, status timing

def build_spacing(depth):
    case = CaseBuilder("spacing", depth, seed=4)
    case.setup(ADDRESS_CONTROL, 0xF)
    case.setup(time_set_address(0), time_set_entry(0, 1, 0x6000))
    case.setup(time_set_address(1), time_set_entry(1, 3, 0x0000))
    case.setup(time_set_address(2), time_set_entry(2, 0, 0xC000))
    case.setup(time_set_address(3), time_set_entry(3, 5, 0x0800))
    for pin in range(PIN_COUNT):
        case.setup(deskew_address(pin), 64 * pin)
    for pin in range(PIN_COUNT):
        indices = [segment_index(edge_type, rate_class, 0)
                   for rate_class in range(4) for edge_type in range(2)]
        random_segment_writes(case, pin, indices, (0, 1500), (0, 2000))
    case.start()

    def edges():
        return {(pin, slot): (case.random.randrange(2), case.random.getrandbits(13))
                for pin in range(PIN_COUNT) for slot in range(SLOT_COUNT) if case.random.random() < 0.6}

    # keep the spacing through packets and idle cycles
    case.edge(edges(), 1, pattern_start=True)
    case.read(ADDRESS_STATUS)
    case.read(time_set_address(1))
    case.edge(edges(), 1)
    case.idle(junk=True)
    case.idle(junk=True)
    case.edge(edges(), 1)
    case.read(ADDRESS_STATUS)

    # send a request one cycle early
    case.edge(edges(), 1, shift=-1)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_STATUS)
    case.edge(edges(), 3)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 0x1)
    case.read(ADDRESS_STATUS)

    # send a request two cycles late
    case.edge(edges(), 1, shift=2)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_STATUS)
    case.edge(edges(), 3)

    # clear in the cycle that the bit is set
    case.write(ADDRESS_STATUS, 0x1)
    case.read(ADDRESS_STATUS)
    case.edge(edges(), 3, shift=-1)
    case.write(ADDRESS_STATUS, 0x1)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 0x1)
    case.read(ADDRESS_STATUS)

    # follow the carry of the phase, then ignore one carry
    for number in range(12):
        case.edge(edges(), 0)
    while case.model.next_edge_cycle == case.model.cycle:
        case.edge(edges(), 0)
    case.read(ADDRESS_STATUS)
    case.edge(edges(), 0, tight=True)
    while case.model.next_edge_cycle == case.model.cycle:
        case.edge(edges(), 0)
    case.edge(edges(), 0, shift=-1)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 0x1)

    # restart the pattern off the spacing
    case.edge(edges(), 3, pattern_start=True)
    case.edge(edges(), 1, pattern_start=True)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_STATUS)

    # keep the spacing by carry alone, then meet a spacing of zero
    case.edge(edges(), 0, pattern_start=True)
    case.edge(edges(), 0)
    case.edge(edges(), 2)
    case.edge(edges(), 2)
    case.edge(edges(), 2)
    case.edge(edges(), 2)
    case.edge(edges(), 0, now=True)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_STATUS)
    case.drain()
    case.read(ADDRESS_STATUS)
    for pin, kind in all_counters():
        case.read(counter_address(pin, kind))
    case.finish()
    return case


# spacing_check_off: requests off their spacing with CONTROL bit 5 set and clear

CHECK_ON = 0xF
CHECK_OFF = 0xF | SPACING_CHECK_OFF


def build_spacing_check_off(depth):
    case = CaseBuilder("spacing_check_off", depth, seed=5)
    case.setup(ADDRESS_CONTROL, CHECK_ON)
    case.setup(time_set_address(0), time_set_entry(0, 1, 0x6000))
    case.setup(time_set_address(1), time_set_entry(1, 3, 0x0000))
    case.setup(time_set_address(2), time_set_entry(2, 2, 0xA000))
    for pin in range(PIN_COUNT):
        case.setup(deskew_address(pin), 48 * pin + 7)
    for pin in range(PIN_COUNT):
        indices = [segment_index(edge_type, rate_class, 0)
                   for rate_class in range(3) for edge_type in range(2)]
        random_segment_writes(case, pin, indices, (0, 1500), (0, 2000))
    case.start()

    # Each request and STATUS or CONTROL read names what it must show, and the
    # model's verdicts are held to that after the case is built.
    verdicts = []
    reads = []

    def edge(time_set, verdict=None, **options):
        edges = {(pin, slot): (case.random.randrange(2), case.random.getrandbits(13))
                 for pin in range(PIN_COUNT) for slot in range(SLOT_COUNT) if case.random.random() < 0.6}
        case.edge(edges, time_set, **options)
        verdicts.append((case.model.cycle - 1, verdict))

    def read(address, value):
        case.read(address)
        reads.append((case.cycle - 1, value))

    def write_control(value):
        case.write(ADDRESS_CONTROL, value)

    # read CONTROL just before and just after each write
    read(ADDRESS_CONTROL, CHECK_ON)
    write_control(CHECK_OFF)
    read(ADDRESS_CONTROL, CHECK_OFF)
    write_control(CHECK_ON)
    read(ADDRESS_CONTROL, CHECK_ON)
    write_control(0xFFFFFFEF)
    read(ADDRESS_CONTROL, CHECK_OFF)

    # send requests early and late while the check is off
    edge(1, pattern_start=True)
    edge(1, "exempt", shift=-2)
    edge(1, "exempt", shift=2)
    edge(1)
    read(ADDRESS_STATUS, 0)
    read(ADDRESS_STATUS, 0)

    # carry the phase through exempt requests, then turn the check on
    for shift in (0, 1, 0, 3, 0, 0, 2):
        edge(0, "exempt" if shift else None, shift=shift)
    edge(2, None)
    write_control(CHECK_ON)
    edge(2, None)
    read(ADDRESS_STATUS, 0)
    edge(0, None)
    edge(2, None)
    read(ADDRESS_STATUS, 0)

    # judge the slot just before a write that sets the bit
    edge(1, pattern_start=True)
    edge(1, "error", now=True)
    write_control(CHECK_OFF)
    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    read(ADDRESS_STATUS, 0)

    # exempt the slot just after it
    write_control(CHECK_ON)
    edge(1, pattern_start=True)
    write_control(CHECK_OFF)
    edge(1, "exempt", now=True)
    read(ADDRESS_STATUS, 0)
    read(ADDRESS_STATUS, 0)

    # exempt the slot just before a write that clears the bit
    edge(1, pattern_start=True)
    edge(1, "exempt", now=True)
    write_control(CHECK_ON)
    read(ADDRESS_STATUS, 0)
    read(ADDRESS_STATUS, 0)

    # judge the slot just after it
    write_control(CHECK_OFF)
    edge(1, pattern_start=True)
    write_control(CHECK_ON)
    edge(1, "error", now=True)
    read(ADDRESS_STATUS, 0)
    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)

    # clear in the cycle of a judged request: the set wins
    edge(1, pattern_start=True)
    edge(1, "error", now=True)
    case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)

    # clear in the cycle of an exempt request: the clear acts
    write_control(CHECK_OFF)
    edge(1, pattern_start=True)
    edge(1, "exempt", now=True)
    case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    read(ADDRESS_STATUS, 0)
    read(ADDRESS_STATUS, 0)

    # judge the first request after the bit returns to 0 against its predecessor
    edge(1, pattern_start=True)
    edge(1, "exempt", shift=-1)
    write_control(CHECK_ON)
    edge(1, None)
    read(ADDRESS_STATUS, 0)
    write_control(CHECK_OFF)
    edge(1, "exempt", shift=1)
    write_control(CHECK_ON)
    edge(1, "error", shift=-1)
    read(ADDRESS_STATUS, 0)
    read(ADDRESS_STATUS, STATUS_SPACING_ERROR)
    case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)

    # toggle the bit under random spacings, with reads and clears between
    edge(0, pattern_start=True)
    for number in range(60):
        choice = case.random.randrange(6)
        if case.model.next_edge_cycle > case.model.cycle:
            if choice == 0:
                write_control(case.random.choice((CHECK_ON, CHECK_OFF)))
            elif choice == 1:
                case.read(ADDRESS_STATUS)
            elif choice == 2:
                case.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
            elif choice == 3:
                case.read(ADDRESS_CONTROL)
        off = case.model.control & SPACING_CHECK_OFF
        shift = case.random.choice((0, 0, 1, 2))
        edge(case.random.randrange(3), ("exempt" if off else "error") if shift else None, shift=shift)
    case.drain()
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_CONTROL)
    for pin, kind in all_counters():
        case.read(counter_address(pin, kind))
    case.finish()

    # check that every request and read shows what it was sent for
    errors = {event.cycle for event in case.events("spacing_error")}
    exempts = {event.cycle for event in case.events("spacing_exempt")}
    for cycle, verdict in verdicts:
        seen = "error" if cycle in errors else "exempt" if cycle in exempts else None
        assert seen == verdict, f"spacing_check_off: request in cycle {cycle - case.start_cycle} {seen}, expected {verdict}"
    responses = {response.request_cycle - case.start_cycle: response.data for response in case.responses}
    for cycle, value in reads:
        assert responses[cycle] == value, f"spacing_check_off: read in cycle {cycle} returned {responses[cycle]:#x}"
    assert len(errors) >= 8 and len(exempts) >= 8
    return case


BUILDERS = {"workload": build_workload, "window": build_window, "config": build_config,
            "spacing": build_spacing, "spacing_check_off": build_spacing_check_off}


def write_readme(directory, depth):
    lines = [
        "Replay cases",
        "============",
        "",
        "The reference model writes this file and every case file listed below, so do",
        "not edit them by hand. Regenerate them from the repository root with:",
        "",
        ".. code-block:: sh",
        "",
        f"   {COMMAND}",
        "",
        f"The cases were made for EPC_WINDOW_DEPTH = {depth}, which the generator",
        "reads from rtl/epc_pkg.sv. The model tests fail while the files differ from",
        "what the generator writes.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Contents",
        "   * - workload",
        "     - Two edges for every pin in every cycle at W = EPC_WINDOW_DEPTH / 2 - 1, no drop",
        "   * - window",
        "     - Three or more due edges, full rate and overflow, two edges of W = 288",
        "   * - config",
        "     - Writes that act from the next request on, reads of every register kind,",
        "       pin enable and disable",
        "   * - spacing",
        "     - Requests off their spacing, pattern starts, STATUS reads around them",
        "   * - spacing_check_off",
        "     - Requests off their spacing with CONTROL bit 5 set and clear, writes of the",
        "       bit in the slots around them, STATUS clears in the cycle they are judged",
        "",
        "Files",
        "-----",
        "",
        "Every file holds one hexadecimal value per line for $readmemh. Cycle 0 follows",
        "the last setup write after four idle cycles. rsp_ready is held high, and",
        "meas_valid is held low because no case carries measurement results.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Bits per line",
        "     - Contents",
        "   * - length.hex",
        "     - 32",
        "     - Request cycles N, expected cycles M, EPC_WINDOW_DEPTH, setup writes K,",
        "       read responses R, counter values (12)",
        "   * - setup.hex",
        "     - 48",
        "     - {address[15:0], data[31:0]} of each setup write",
        "   * - requests.hex",
        "     - 168",
        "     - {req_valid, req_cfg, req_data[165:0]} of cycles 0 to N - 1",
        "   * - expected.hex",
        "     - 112",
        "     - {pin 3, pin 2, pin 1, pin 0} of cycles 0 to M - 1, each pin",
        "       {vern_valid[1:0], vern_type[5:0], vern_fine[19:0]}",
        "   * - responses.hex",
        "     - 32",
        "     - rsp_data of each read, in order, on rsp_ ten cycles after its request",
        "   * - counters.hex",
        "     - 32",
        "     - COLLISIONS, OVERFLOWS and DISABLED_DROPS of pin 0, then pins 1 to 3,",
        "       after cycle M - 1",
        "",
        "Generated files:",
        "",
    ]
    for name in BUILDERS:
        for file_name in CASE_FILES:
            lines.append(f"* {name}/{file_name}")
    lines.append("")
    (directory / "README.rst").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the replay cases from the reference model.")
    parser.add_argument("--output", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("--depth", type=int, default=None)
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()
    depth = arguments.depth or package_depth()

    for name in arguments.cases:
        print(f"{name}: building for EPC_WINDOW_DEPTH = {depth}", flush=True)
        case = BUILDERS[name](depth)
        case.save(arguments.output / name)
        print(case.summary(), flush=True)
    write_readme(arguments.output, depth)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
