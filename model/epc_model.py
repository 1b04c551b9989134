# Tonga-EPC reference model

from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field

PIN_COUNT = 4
SLOT_COUNT = 2
TIME_SET_COUNT = 32
SEGMENT_COUNT = 256
DEFAULT_WINDOW_DEPTH = 16

# latencies in core cycles from the request cycle
EDGE_LATENCY = 11
READ_LATENCY = 10
TOP_ACCESS_STAGE = 1
SPACING_ERROR_STAGE = 2
OVERFLOW_SET_STAGE = 2
DISABLED_DROP_STAGE = 2
WINDOW_ENTRY_STAGE = 8

RESPONSE_QUEUE_DEPTH = 16
CAPTURE_DEPTH = 256
COUNTER_LIMIT = 0xFFFF

# counts with a free order against reads and clears
DROP_COUNT_DELAY = 4
ORDER_MARGIN = 1

OPERATION_WRITE = 1
OPERATION_READ = 2

# register map
ADDRESS_CONTROL = 0x0000
ADDRESS_STATUS = 0x0001
ADDRESS_CAPTURE_COUNT = 0x0002
ADDRESS_CAPTURE_POP = 0x0003
ADDRESS_COUNTERS = 0x0010
ADDRESS_TIME_SETS = 0x0020
PIN_BASE = 0x1000
SEGMENT_COPY_OFFSET = 0x100
DESKEW_OFFSET = 0x200

CONTROL_MASK = 0x3F
CAPTURE_ENABLE = 0x10
SPACING_CHECK_OFF = 0x20
TIME_SET_MASK = 0x3FFFFFF
DESKEW_MASK = 0x3FFF

STATUS_SPACING_ERROR = 0x1
STATUS_RESPONSE_OVERFLOW = 0x2
STATUS_CAPTURE_UNDERFLOW = 0x4
STATUS_CAPTURE_OVERFLOW = 0x8
STATUS_CLEARABLE = 0xF

COLLISIONS = 0
OVERFLOWS = 1
DISABLED_DROPS = 2
COUNTER_NAMES = ("COLLISIONS", "OVERFLOWS", "DISABLED_DROPS")

TIMED_REGISTERS = ("status", "counter", "capture_count", "capture_pop")


class UnknownSegment(Exception):
    pass


# register addresses

def counter_address(pin, kind):
    return ADDRESS_COUNTERS + 4 * pin + kind


def time_set_address(index):
    return ADDRESS_TIME_SETS + index


def segment_address(pin, index, copy=False):
    return PIN_BASE * (pin + 1) + (SEGMENT_COPY_OFFSET if copy else 0) + index


def deskew_address(pin):
    return PIN_BASE * (pin + 1) + DESKEW_OFFSET


def decode_address(address):
    if address == ADDRESS_CONTROL:
        return "control", None, None
    if address == ADDRESS_STATUS:
        return "status", None, None
    if address == ADDRESS_CAPTURE_COUNT:
        return "capture_count", None, None
    if address == ADDRESS_CAPTURE_POP:
        return "capture_pop", None, None

    # top counters and time sets
    offset = address - ADDRESS_COUNTERS
    if 0 <= offset < 4 * PIN_COUNT and offset % 4 < 3:
        return "counter", offset // 4, offset % 4
    offset = address - ADDRESS_TIME_SETS
    if 0 <= offset < TIME_SET_COUNT:
        return "time_set", None, offset

    # pin registers
    pin = address // PIN_BASE - 1
    offset = address % PIN_BASE
    if 0 <= pin < PIN_COUNT:
        if offset < SEGMENT_COUNT:
            return "segment", pin, offset
        if SEGMENT_COPY_OFFSET <= offset < SEGMENT_COPY_OFFSET + SEGMENT_COUNT:
            return "segment_copy", pin, offset - SEGMENT_COPY_OFFSET
        if offset == DESKEW_OFFSET:
            return "deskew", pin, None
    return None, None, None


# request words

def packet(operation, address, data=0):
    return (operation << 48) | (address << 32) | data


def edge_request(edges, time_set=0, pattern_start=False):
    word = (int(pattern_start) << 165) | (time_set << 160)
    for (pin, slot), (edge_type, code) in edges.items():
        word |= edge_field(1, edge_type, code) << slot_position(pin, slot)
    return word


def edge_field(valid, edge_type, code):
    return (valid << 19) | (edge_type << 16) | code


def slot_position(pin, slot):
    return 40 * pin + 20 * slot


def decode_edges(data):
    edges = []
    for pin in range(PIN_COUNT):
        for slot in range(SLOT_COUNT):
            bits = data >> slot_position(pin, slot)
            if bits >> 19 & 1:
                edges.append((pin, slot, bits >> 16 & 0x7, bits & 0xFFFF))
    return edges


# time sets and segments

def time_set_entry(rate_class, whole, fraction):
    return (rate_class << 24) | (whole << 16) | fraction


def split_time_set(entry):
    return entry >> 24 & 0x3, entry >> 16 & 0xFF, entry & 0xFFFF


def segment_entry(offset, slope):
    return (offset << 14) | slope


def segment_index(edge_type, rate_class, code):
    return (edge_type << 5) | (rate_class << 3) | (code >> 13)


# edge arithmetic

def corrected_time(offset, slope, deskew, cycle_start, code):
    return 64 * offset + 64 * deskew + cycle_start + slope * (code & 0x1FFF) // 128


def rounded_time(corrected):
    return (corrected + 32) >> 6


def place_edge(entry, deskew, cycle_start, code):
    corrected = corrected_time(entry >> 14, entry & 0x3FFF, deskew, cycle_start, code)
    rounded = rounded_time(corrected)
    return rounded >> 10 & 0x1FF, rounded & 0x3FF


@dataclass
class WindowEdge:
    request_cycle: int
    pin: int
    slot: int
    edge_type: int
    whole: int
    fine: int

    @property
    def entry_cycle(self):
        return self.request_cycle + WINDOW_ENTRY_STAGE

    @property
    def selection_cycle(self):
        return self.entry_cycle + 1 + self.whole

    @property
    def output_cycle(self):
        return self.request_cycle + EDGE_LATENCY + self.whole

    def age(self):
        return self.request_cycle, self.slot


def pack_vernier(edges):
    valid = 0
    types = 0
    fines = 0
    for slot, edge in enumerate(edges):
        valid |= 1 << slot
        types |= edge.edge_type << (3 * slot)
        fines |= edge.fine << (10 * slot)
    return (valid << 26) | (types << 20) | fines


@dataclass
class Response:
    request_cycle: int
    address: int
    data: int = None
    certain: bool = True
    taken_cycle: int = None

    @property
    def ready_cycle(self):
        return self.request_cycle + READ_LATENCY


@dataclass
class Event:
    kind: str
    cycle: int
    pin: int = None
    edge: WindowEdge = None


@dataclass
class TopUpdate:
    reads: list = field(default_factory=list)
    status_set: int = 0
    status_clear: int = 0
    counts: Counter = field(default_factory=Counter)
    clears: set = field(default_factory=set)


@dataclass
class CycleOutput:
    cycle: int
    vernier: list
    rsp_valid: bool = False
    rsp_data: int = 0
    response: Response = None

    def vernier_word(self):
        word = 0
        for pin, edges in enumerate(self.vernier):
            word |= pack_vernier(edges) << (28 * pin)
        return word


class EpcModel:

    def __init__(self, window_depth=DEFAULT_WINDOW_DEPTH):
        self.window_depth = window_depth
        self.cycle = 0
        self.events = []

        # segment tables survive a core reset and start unknown
        self.segments = [[[None] * SEGMENT_COUNT for copy in range(SLOT_COUNT)]
                         for pin in range(PIN_COUNT)]
        self.measurement_reset_cycle = None
        self.measurement_in_reset = False
        self.reset_core()

    def reset_core(self):
        self.control = 0
        self.time_sets = [0] * TIME_SET_COUNT
        self.deskews = [0] * PIN_COUNT
        self.status_flags = 0
        self.counters = [[0, 0, 0] for pin in range(PIN_COUNT)]
        self.phase = 0
        self.next_edge_cycle = None
        self.windows = [[] for pin in range(PIN_COUNT)]
        self.arrivals = defaultdict(list)
        self.vernier_schedule = {}
        self.responses = deque()
        self.top_updates = defaultdict(TopUpdate)
        self.order_free = defaultdict(list)
        self.racing_clears = []
        self.reset_measurement()

    def reset_measurement(self):
        self.capture = deque()

        # clear capture_overflow and ignore drops still crossing to core_clk
        self.status_flags &= ~STATUS_CAPTURE_OVERFLOW
        for update in self.top_updates.values():
            update.status_set &= ~STATUS_CAPTURE_OVERFLOW

    def begin_measurement_reset(self):
        # tmu_rst_n falls in this core cycle; reads acting now still see the buffer
        self.measurement_reset_cycle = self.cycle
        self.measurement_in_reset = True

    def end_measurement_reset(self):
        self.measurement_in_reset = False

    def _capture_unsettled(self, cycle):
        return self.measurement_reset_cycle is not None and cycle == self.measurement_reset_cycle + 1

    @property
    def status(self):
        return self.status_flags

    def pin_enabled(self, pin):
        return bool(self.control >> pin & 1)

    def is_idle(self):
        return (not any(self.windows) and not self.arrivals and not self.vernier_schedule
                and not self.responses and not self.top_updates)

    # measurement side at transaction level

    def measure(self, result):
        # Call between steps, in the cycle whose closing edge is the first
        # core_clk edge after the judging edge: a drop sets capture_overflow at
        # the end of the cycle two later.
        if self.measurement_in_reset or not self.control & CAPTURE_ENABLE:
            return
        if len(self.capture) >= CAPTURE_DEPTH:
            self.top_updates[self.cycle + OVERFLOW_SET_STAGE].status_set |= STATUS_CAPTURE_OVERFLOW
            self.events.append(Event("capture_overflow", self.cycle))
            return
        self.capture.append(result)

    # one core cycle

    def step(self, req_valid=False, req_cfg=False, req_data=0, rsp_ready=True):
        cycle = self.cycle

        # empty the buffer in the cycle after a tmu reset falls
        if self._capture_unsettled(cycle):
            self.reset_measurement()
        vernier = self.vernier_schedule.pop(cycle, [[] for pin in range(PIN_COUNT)])
        output = CycleOutput(cycle, vernier)

        # drive the response port
        if self.responses and self.responses[0].ready_cycle <= cycle:
            head = self.responses[0]
            output.rsp_valid = True
            output.rsp_data = head.data
            output.response = head
            if rsp_ready:
                head.taken_cycle = cycle
                self.responses.popleft()

        # take the request
        if req_valid and req_cfg:
            self._packet(cycle, req_data)
        elif req_valid:
            self._edge_request(cycle, req_data)

        # close the cycle
        self._issue(cycle)
        self._enter_window(cycle)
        self._update_top(cycle)
        self.cycle += 1
        return output

    # edge requests

    def _edge_request(self, cycle, data):
        pattern_start = data >> 165 & 1
        rate_class, whole, fraction = split_time_set(self.time_sets[data >> 160 & 0x1F])

        # check the spacing
        if pattern_start:
            cycle_start = 0
        else:
            cycle_start = self.phase
            if self.next_edge_cycle is not None and cycle != self.next_edge_cycle:
                if self.control & SPACING_CHECK_OFF:
                    self.events.append(Event("spacing_exempt", cycle))
                else:
                    self.top_updates[cycle + SPACING_ERROR_STAGE].status_set |= STATUS_SPACING_ERROR
                    self.events.append(Event("spacing_error", cycle))

        # advance the phase
        total = cycle_start + fraction
        self.phase = total & 0xFFFF
        self.next_edge_cycle = cycle + whole + (total >> 16)

        # correct each edge
        for pin, slot, edge_type, code in decode_edges(data):
            if not self.pin_enabled(pin):
                self.top_updates[cycle + DISABLED_DROP_STAGE].counts[(pin, DISABLED_DROPS)] += 1
                self.events.append(Event("disabled_drop", cycle, pin))
                continue
            entry = self.segments[pin][slot][segment_index(edge_type, rate_class, code)]
            if entry is None:
                raise UnknownSegment(f"pin {pin} segment {segment_index(edge_type, rate_class, code)}")
            edge_whole, fine = place_edge(entry, self.deskews[pin], cycle_start, code)
            edge = WindowEdge(cycle, pin, slot, edge_type, edge_whole, fine)
            self.arrivals[edge.entry_cycle].append(edge)

    def _issue(self, cycle):
        for pin, window in enumerate(self.windows):
            due = sorted((edge for edge in window if edge.selection_cycle == cycle), key=WindowEdge.age)
            if not due:
                continue

            # free every due entry
            self.windows[pin] = [edge for edge in window if edge.selection_cycle != cycle]

            # keep the two oldest and order them by fine code
            leaving = sorted(due[:SLOT_COUNT], key=lambda edge: (edge.fine, edge.request_cycle, edge.slot))
            self._schedule_vernier(pin, leaving)
            for edge in due[SLOT_COUNT:]:
                self._count_drop(cycle, pin, COLLISIONS)
                self.events.append(Event("collision", cycle, pin, edge))

    def _schedule_vernier(self, pin, edges):
        cycle = edges[0].output_cycle
        vernier = self.vernier_schedule.setdefault(cycle, [[] for index in range(PIN_COUNT)])
        vernier[pin] = edges

    def _enter_window(self, cycle):
        for edge in self.arrivals.pop(cycle, []):
            window = self.windows[edge.pin]
            if len(window) < self.window_depth:
                window.append(edge)
                self.events.append(Event("enter", cycle, edge.pin, edge))
            else:
                self._count_drop(cycle, edge.pin, OVERFLOWS)
                self.events.append(Event("overflow", cycle, edge.pin, edge))

    def _count_drop(self, cycle, pin, kind):
        self.top_updates[cycle].counts[(pin, kind)] += 1
        self._mark_order_free(("counter", pin, kind), cycle, DROP_COUNT_DELAY)

    # A drop count may land up to four cycles late, so a read or clear of that counter
    # nearby has no fixed order. Mark one more cycle on each side, because the stage
    # that decides the drop is not visible at the ports.
    def _mark_order_free(self, register, cycle, delay):
        self.order_free[register].append((cycle - ORDER_MARGIN, cycle + delay + ORDER_MARGIN))

    def _is_order_free(self, register, cycle):
        return any(first <= cycle <= last for first, last in self.order_free[register])

    # configuration packets

    def _packet(self, cycle, data):
        operation = data >> 48 & 0x3
        address = data >> 32 & 0xFFFF
        value = data & 0xFFFFFFFF
        if operation == OPERATION_WRITE:
            self._write(cycle, address, value)
        elif operation == OPERATION_READ:
            self._read(cycle, address)

    def _write(self, cycle, address, value):
        kind, pin, index = decode_address(address)
        update = self.top_updates[cycle + TOP_ACCESS_STAGE]
        if kind == "control":
            self.control = value & CONTROL_MASK
        elif kind == "status":
            update.status_clear |= value & STATUS_CLEARABLE
        elif kind == "counter":
            update.clears.add((pin, index))
        elif kind == "time_set":
            self.time_sets[index] = value & TIME_SET_MASK
        elif kind in ("segment", "segment_copy") and self.pin_enabled(pin):
            for copy in range(SLOT_COUNT):
                self.segments[pin][copy][index] = value
        elif kind == "deskew" and self.pin_enabled(pin):
            self.deskews[pin] = value & DESKEW_MASK

    def _read(self, cycle, address):
        if len(self.responses) >= RESPONSE_QUEUE_DEPTH:
            self.top_updates[cycle + TOP_ACCESS_STAGE].status_set |= STATUS_RESPONSE_OVERFLOW
            self._mark_order_free(("status", STATUS_RESPONSE_OVERFLOW), cycle + TOP_ACCESS_STAGE, 0)
            self.events.append(Event("response_overflow", cycle))
            return
        response = Response(cycle, address)
        self.responses.append(response)

        # sample top registers where they act, the rest in program order
        kind, pin, index = decode_address(address)
        if kind in TIMED_REGISTERS:
            self.top_updates[cycle + TOP_ACCESS_STAGE].reads.append(response)
        else:
            response.data = self._register_value(kind, pin, index)

    def _register_value(self, kind, pin, index):
        if pin is not None and kind != "counter" and not self.pin_enabled(pin):
            return 0
        if kind == "control":
            return self.control
        if kind == "status":
            return self.status
        if kind == "capture_count":
            return len(self.capture)
        if kind == "counter":
            return self.counters[pin][index]
        if kind == "time_set":
            return self.time_sets[index]
        if kind in ("segment", "segment_copy"):
            value = self.segments[pin][0 if kind == "segment" else 1][index]
            if value is None:
                raise UnknownSegment(f"pin {pin} segment {index} read before any write")
            return value
        if kind == "deskew":
            return self.deskews[pin]
        return 0

    def _pop_capture(self, cycle, update):
        if self.capture:
            return self.capture.popleft()
        update.status_set |= STATUS_CAPTURE_UNDERFLOW
        self._mark_order_free(("status", STATUS_CAPTURE_UNDERFLOW), cycle, 0)
        return 0

    def _update_top(self, cycle):
        update = self.top_updates.pop(cycle, None)
        if update is None:
            return

        # sample reads before this cycle's updates
        for response in update.reads:
            kind, pin, index = decode_address(response.address)
            if kind == "capture_pop":
                response.data = self._pop_capture(cycle, update)
            else:
                response.data = self._register_value(kind, pin, index)
            if kind == "counter":
                response.certain = not self._is_order_free(("counter", pin, index), cycle)
            if kind == "status":
                response.certain = not any(self._is_order_free(("status", bit), cycle)
                                           for bit in (STATUS_RESPONSE_OVERFLOW, STATUS_CAPTURE_UNDERFLOW))
            if kind in ("status", "capture_count", "capture_pop") and self._capture_unsettled(cycle):
                response.certain = False

        # keep a bit that is set and cleared together
        self.status_flags = (self.status_flags & ~update.status_clear) | update.status_set

        # let a clear win over a count
        for pin, kind in update.clears:
            if self._is_order_free(("counter", pin, kind), cycle):
                self.racing_clears.append((cycle, pin, kind))
            self.counters[pin][kind] = 0
        for (pin, kind), count in update.counts.items():
            if (pin, kind) not in update.clears:
                self.counters[pin][kind] = min(self.counters[pin][kind] + count, COUNTER_LIMIT)
