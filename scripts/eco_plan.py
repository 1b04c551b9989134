#!/usr/bin/env python3
"""Plan the spacing_check_off ECO on the routed release 2.1 top"""

import argparse
import collections
import re
import sys
from pathlib import Path

import numpy as np

# Spare cells that the change uses, by role
# The register group lies nearest the STATUS register, the read group nearest
# response stage 2, and the repeater group nearest the lane 0 T1 register of
# request bit 5, whose net would otherwise run the width of the strip.
ROLES = {
    "register": ["sdfrbp_0", "mux2", "nand2_0", "inv_0", "nor2_0", "inv_1", "buf"],
    "read": ["sdfrbp_0", "a21oi", "inv_0", "buf"],
    "repeater": ["buf"],
}
MAX_FANOUT = 8
PATTERNS = 1 << 14


def log(message):
    print(f"eco_plan: {message}", flush=True)


# Netlist, as written by the router
class Netlist:
    INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|epc_pin)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

    def __init__(self, path, outputs):
        text = Path(path).read_text()
        self.cells = {}
        for match in self.INSTANCE.finditer(text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin.group(1): pin.group(2).strip() for pin in self.PIN.finditer(body)}
            self.cells[name] = (master, pins)
        if len(self.cells) < 1000:
            sys.exit(f"eco_plan: only {len(self.cells)} instances read from {path}")
        self.assigns = {right.strip(): left.strip() for left, right in
                        re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M)}
        self.outputs = outputs
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in self.outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, cell, pin):
        return self.cells[cell][1].get(pin)

    def connect(self, cell, pin, net):
        self.cells[cell][1][pin] = net
        self.index()


# Functions of the kit's cells from the slow Liberty
def read_functions(liberty):
    text = Path(liberty).read_text()
    functions, outputs = {}, {}
    for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?(\w+)"?', body).group(1)
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                outputs.setdefault(name, set()).add(pin.group(1))
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    functions.setdefault(name, {})[pin.group(1)] = function.group(1)
    if "sg13g2_a21oi_1" not in functions:
        sys.exit(f"eco_plan: no cell functions read from {liberty}")
    for macro in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "epc_pin"):
        outputs.setdefault(macro, set())
    return functions, outputs


# Placement of every component from the DEF
def read_places(def_file):
    text = Path(def_file).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def def_name(name):
    return name[1:] if name.startswith("\\") else name


# Random simulation of the combinational netlist, registers and ports free
class Simulator:
    SEQUENTIAL = re.compile(r"I?Q|IQN")

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.random = np.random.default_rng(seed)
        self.values = {"1'b0": np.zeros(PATTERNS, bool), "1'b1": np.ones(PATTERNS, bool)}
        self.drivers = {}
        for name, (master, pins) in netlist.cells.items():
            table = functions.get(master, {})
            if not table or "lgcp" in master or any(self.SEQUENTIAL.fullmatch(f) for f in table.values()):
                continue
            for pin, function in table.items():
                if pin in pins:
                    self.drivers[pins[pin]] = (name, function)

    def set(self, net, value):
        self.values[net] = value

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.drivers:
                self.values[top] = self.random.random(PATTERNS) < 0.5
                stack.pop()
                continue
            name, function = self.drivers[top]
            pins = self.netlist.cells[name][1]
            missing = [pins[pin] for pin in re.findall(r"[A-Z_][A-Z0-9_]*", function)
                       if pins.get(pin) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: self.values[pins[pin]] for pin in re.findall(r"[A-Z_][A-Z0-9_]*", function)}
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            self.values[top] = eval(expression, {}, scope)
            stack.pop()
        return self.values[net]


def register(netlist, name):
    for suffix in ("$_DFF_P_", "$_SDFF_PP0_", "$_SDFF_PN0_", "$_SDFF_PP1_", "$_SDFFE_PP0P_"):
        if "\\" + name + suffix in netlist.cells:
            return "\\" + name + suffix
    sys.exit(f"eco_plan: register {name} not found")


def register_q(netlist, name):
    return netlist.net(register(netlist, name), "Q")


# Request word bit of the T1 registers: bits 39:0 in lane 0, 49:40 in lane 1
def word_bit(netlist, bit):
    lane, index = (0, bit) if bit < 40 else (1, bit - 40)
    return register_q(netlist, f"g_lane[{lane}].u_lane.t1_edges[{index}]")


# Register-level values and the reference terms of the change
def stimulate(simulator, netlist):
    random = simulator.random
    zero = random.random(PATTERNS) < 0.5
    for offset, bit in enumerate(range(32, 48)):
        one = random.random(PATTERNS) < (0.5 if offset % 3 == 0 else 0.1)
        simulator.set(word_bit(netlist, bit), ~zero & one)
    for name in ("u_request.t1_valid", "u_request.t1_cfg"):
        simulator.set(register_q(netlist, name), random.random(PATTERNS) < 0.8)
    for name in ("u_request.t2_edge", "u_accumulator.previous"):
        simulator.set(register_q(netlist, name), random.random(PATTERNS) < 0.7)
    simulator.set(register_q(netlist, "u_request.t2_pattern_start"), random.random(PATTERNS) < 0.3)
    simulator.set(register_q(netlist, "clear"), random.random(PATTERNS) < 0.2)
    value = lambda name: simulator.value(register_q(netlist, name))
    address = [simulator.value(word_bit(netlist, bit)) for bit in range(32, 48)]
    decode = ~np.logical_or.reduce(address)
    decode1 = address[0] & ~np.logical_or.reduce(address[1:])
    write = value("u_request.t1_valid") & value("u_request.t1_cfg") & ~simulator.value(word_bit(netlist, 49)) \
        & simulator.value(word_bit(netlist, 48))
    differ = np.zeros(PATTERNS, bool)
    for bit in range(16):
        try:
            elapsed = value(f"u_accumulator.elapsed[{bit}]")
            expected = value(f"u_accumulator.expected[{bit}]")
        except SystemExit:
            break
        differ |= elapsed ^ expected
    violation = value("u_request.t2_edge") & ~value("u_request.t2_pattern_start") & value("u_accumulator.previous") & differ
    return {
        "decode": decode,
        "control_write": write & decode,
        "status_write": write & decode1,
        "clear": value("clear"),
        "bit5": simulator.value(word_bit(netlist, 5)),
        "violation": violation,
        "data0": simulator.value(word_bit(netlist, 0)),
    }


# Nets equal to a reference term or to its complement
def matches(simulator, term):
    found = []
    for net in list(simulator.drivers) + [n for n in simulator.values if n.startswith("\\") or n.startswith("_")]:
        value = simulator.value(net)
        if (value == term).all():
            found.append((net, False))
        elif (value == ~term).all():
            found.append((net, True))
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Nearest pin of a net to a point, over its driver and loads
def net_distance(netlist, places, net, point):
    pins = netlist.loads.get(net, []) + ([netlist.driver[net]] if net in netlist.driver else [])
    spots = [places[def_name(cell)] for cell, _ in pins if def_name(cell) in places]
    return min(distance(spot, point) for spot in spots) if spots else float("inf")


def pick(netlist, places, candidates, point, inverted, what):
    usable = [(net_distance(netlist, places, net, point), net) for net, negative in candidates
              if negative == inverted and len(netlist.loads.get(net, [])) < MAX_FANOUT]
    if not usable:
        sys.exit(f"eco_plan: no net of {what} with a free load found")
    best = min(usable)
    log(f"{what}: {best[1]} at {best[0]:.1f} um ({len(usable)} candidates)")
    return best[1]


# Nets that carry scan_en, by simulation against the port
def scan_enable_nets(simulator, netlist):
    port = simulator.value("scan_en")
    return [net for net in list(simulator.drivers) if (simulator.value(net) == port).all()]


# Chain link P.Q to N.SCD, direct, that adds the least wire through a point
def nearest_link(netlist, places, point, taken):
    best = None
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith("sg13g2_sdf") or def_name(name).startswith("spare_") or name in taken:
            continue
        source = netlist.driver.get(pins.get("SCD"))
        if not source or source[1] != "Q" or source[0] in taken:
            continue
        if not netlist.cells[source[0]][0].startswith("sg13g2_sdf") or def_name(source[0]).startswith("spare_"):
            continue
        before, after = places.get(def_name(source[0])), places.get(def_name(name))
        if before is None or after is None:
            continue
        cost = distance(before, point) + distance(point, after) - distance(before, after)
        if best is None or cost < best[0]:
            best = (cost, source[0], name)
    if best is None:
        sys.exit("eco_plan: no chain link found")
    return best[1], best[2]


# Scan output port that a chain flop shifts toward
# Between two chain flops the path may pass buffers, delay cells and
# inverter pairs that the repairs added.
def chain_port(netlist, flop):
    port = re.compile(r"scan_out\[\d+\]")
    net = netlist.net(flop, "Q")
    for _ in range(20000):
        if port.fullmatch(net):
            return net
        if port.fullmatch(netlist.assigns.get(net, "")):
            return netlist.assigns[net]
        frontier, following = [(net, 0)], None
        while frontier and following is None:
            current, depth = frontier.pop(0)
            for cell, pin in netlist.loads.get(current, []):
                master = netlist.cells[cell][0]
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    following = netlist.net(cell, "Q")
                    break
                if pin == "A" and depth < 6 and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    onward = netlist.net(cell, "Y" if "_inv_" in master else "X")
                    if port.fullmatch(onward) or port.fullmatch(netlist.assigns.get(onward, "")):
                        following = onward
                        break
                    frontier.append((onward, depth + 1))
        if following is None:
            sys.exit(f"eco_plan: the chain through {def_name(flop)} ends at {net}")
        net = following
    sys.exit(f"eco_plan: the chain through {def_name(flop)} does not end")


def main():
    parser = argparse.ArgumentParser(description="Plan the spacing_check_off ECO from the routed top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", type=Path, required=True, help="connections to make, tab-separated")
    parser.add_argument("--used", type=Path, required=True, help="spare cells used, tab-separated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stitch", action="store_true", help="stitch the new flops into the nearest chains")
    args = parser.parse_args()

    functions, outputs = read_functions(args.liberty)
    netlist = Netlist(args.netlist, outputs)
    places = read_places(args.def_file)
    log(f"{len(netlist.cells)} instances, {len(places)} placed components")

    # Groups and their centres
    groups = collections.defaultdict(dict)
    for name in netlist.cells:
        match = re.fullmatch(r"spare_(g\d+|tmu)_(\w+)", def_name(name))
        if match:
            groups[match.group(1)][match.group(2)] = name
    if not groups:
        sys.exit("eco_plan: no spare cells in the netlist")
    centre = {group: tuple(np.mean([places[def_name(cell)] for cell in cells.values()], axis=0))
              for group, cells in groups.items()}

    def nearest_group(cell, taken):
        point = places[def_name(cell)]
        group = min((distance(centre[g], point), g) for g in groups if g not in taken)[1]
        log(f"group {group} at {centre[group][0]:.1f}, {centre[group][1]:.1f} is nearest {def_name(cell)}")
        return group

    # Find the terms by simulation
    simulator = Simulator(netlist, functions, args.seed)
    terms = stimulate(simulator, netlist)
    status_flop = register(netlist, "u_config.status_sticky[0]")
    stage2_flop = register(netlist, "u_response.stage2_data[5]")
    status_gate = "\\u_config.u_status_gate.u_cell"
    found = {name: matches(simulator, term) for name, term in terms.items()}
    for name, nets in found.items():
        log(f"{name}: {len(nets)} nets")

    register_group = nearest_group(status_flop, set())
    read_group = nearest_group(stage2_flop, {register_group})
    bit5_source = register_q(netlist, "g_lane[0].u_lane.t1_edges[5]")
    repeater_group = nearest_group(netlist.driver[bit5_source][0], {register_group, read_group})
    cell = lambda group, role: groups[group][role]
    for group, role in ((register_group, "register"), (read_group, "read"), (repeater_group, "repeater")):
        missing = [c for c in ROLES[role] if c not in groups[group]]
        if missing:
            sys.exit(f"eco_plan: group {group} lacks {missing}")

    # Spacing violation, inverted, whose loads are the STATUS register's
    violation_nets = [net for net, negative in found["violation"] if negative]
    status_cone = {status_flop, status_gate}
    cut = None
    for net in violation_nets:
        loads = netlist.loads.get(net, [])
        reach = set()
        frontier = [c for c, _ in loads]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in status_cone:
                reach.add(current)
                continue
            master, pins = netlist.cells[current]
            for pin in outputs.get(master, ()):
                if pin in pins and not master.startswith("sg13g2_sdf"):
                    frontier.extend(c for c, _ in netlist.loads.get(pins[pin], []))
        if reach == status_cone and all(netlist.cells[c][0].startswith("sg13g2_") for c in seen):
            others = [c for c in seen if netlist.cells[c][0].startswith("sg13g2_sdf") and c not in status_cone]
            if not others:
                cut = net
                break
    if cut is None:
        sys.exit("eco_plan: no net of the inverted spacing violation feeds the STATUS register alone")
    log(f"spacing violation, inverted: {cut}, loads {netlist.loads[cut]}")

    register_point = centre[register_group]
    read_point = centre[read_group]
    control_write = pick(netlist, places, found["control_write"], register_point, False, "control write")
    clear_low = pick(netlist, places, found["clear"], register_point, True, "clear, inverted")
    decode = pick(netlist, places, found["decode"], read_point, False, "address 0x0000 decode")
    if not any(net == bit5_source for net, _ in found["bit5"]):
        sys.exit("eco_plan: request bit 5 is not the lane 0 register's output")
    stage2_input = netlist.net(stage2_flop, "D")

    # Connections
    R = lambda role: cell(register_group, role)
    D = lambda role: cell(read_group, role)
    buffer = cell(repeater_group, "buf")
    plan = [
        (buffer, "A", bit5_source),
        (buffer, "X", "eco_request_bit5"),
        (R("mux2"), "S", control_write),
        (R("mux2"), "A0", "eco_spacing_check_off"),
        (R("mux2"), "A1", "eco_request_bit5"),
        (R("mux2"), "X", "eco_check_off_held"),
        (R("nand2_0"), "A", "eco_check_off_held"),
        (R("nand2_0"), "B", clear_low),
        (R("nand2_0"), "Y", "eco_check_off_next_n"),
        (R("inv_0"), "A", "eco_check_off_next_n"),
        (R("inv_0"), "Y", "eco_check_off_next"),
        (R("sdfrbp_0"), "D", "eco_check_off_next"),
        (R("sdfrbp_0"), "Q", "eco_spacing_check_off"),
        (R("nor2_0"), "A", cut),
        (R("nor2_0"), "B", "eco_spacing_check_off"),
        (R("nor2_0"), "Y", "eco_spacing_masked"),
        (R("inv_1"), "A", "eco_spacing_masked"),
        (R("inv_1"), "Y", "eco_spacing_masked_n"),
    ]
    plan += [(load, pin, "eco_spacing_masked_n") for load, pin in netlist.loads[cut]]
    plan += [
        (D("sdfrbp_0"), "D", decode),
        (D("sdfrbp_0"), "Q", "eco_control_read"),
        (D("a21oi"), "A1", "eco_control_read"),
        (D("a21oi"), "A2", "eco_spacing_check_off"),
        (D("a21oi"), "B1", stage2_input),
        (D("a21oi"), "Y", "eco_stage2_bit5_n"),
        (D("inv_0"), "A", "eco_stage2_bit5_n"),
        (D("inv_0"), "Y", "eco_stage2_bit5"),
        (stage2_flop, "D", "eco_stage2_bit5"),
    ]

    # Stitch each new flop between the nearest pair of chain neighbours
    # The group's buffer sits in the scan input as a hold delay, because the
    # spare flops clock up to 0.14 ns after the centre tap's earliest sinks.
    chains = {}
    uses = {}
    if args.stitch:
        enables = scan_enable_nets(simulator, netlist)
        linked, enabling = set(), set()
        stitched = ((register_group, R("sdfrbp_0"), "eco_spacing_check_off", "eco_check_off_scan_in"),
                    (read_group, D("sdfrbp_0"), "eco_control_read", "eco_control_read_scan_in"))
        for group, flop, output, scan_in in stitched:
            scan_enable = pick(netlist, places, [(net, False) for net in enables if net not in enabling],
                               places[def_name(flop)], False, "scan enable")
            enabling.add(scan_enable)
            before, after = nearest_link(netlist, places, places[def_name(flop)], linked)
            linked |= {before, after}
            chains[flop] = chain_port(netlist, after)
            log(f"stitch {def_name(flop)} between {def_name(before)} and {def_name(after)} on {chains[flop]}")
            plan += [
                (cell(group, "buf"), "A", netlist.net(before, "Q")),
                (cell(group, "buf"), "X", scan_in),
                (flop, "SCD", scan_in),
                (after, "SCD", output),
                (flop, "SCE", scan_enable),
            ]
            uses[(group, "buf")] = "shift hold delay of the stitched flop"

    # Check the patched netlist against the reference terms
    before = {net: simulator.value(net) for net in (netlist.net(status_flop, "D"),
                                                     netlist.net(status_gate, "GATE"), stage2_input)}
    old_status = before[netlist.net(status_flop, "D")]
    old_gate = before[netlist.net(status_gate, "GATE")]
    old_stage2 = before[stage2_input]
    touched = set()
    for name, pin, net in plan:
        old = netlist.net(name, pin)
        if old is not None:
            touched.add(old)
        touched.add(net)
        netlist.connect(name, pin, net)
    checker = Simulator(netlist, functions, args.seed)
    for net, value in simulator.values.items():
        if net not in simulator.drivers and net not in checker.drivers:
            checker.set(net, value)
    off = checker.value("eco_spacing_check_off")
    read = checker.value("eco_control_read")
    failures = []

    def expect(what, got, want, where=None):
        bad = (got != want) if where is None else ((got != want) & where)
        if bad.any():
            failures.append(f"{what}: {int(bad.sum())} of {PATTERNS} patterns differ")
        else:
            log(f"check {what}: equal on {PATTERNS if where is None else int(where.sum())} patterns")

    t = terms
    expect("spacing_check_off next state", checker.value(netlist.net(R("sdfrbp_0"), "D")),
           ~t["clear"] & np.where(t["control_write"], t["bit5"], off))
    expect("control_read next state", checker.value(netlist.net(D("sdfrbp_0"), "D")), t["decode"])
    expect("stage 2 bit 5 next state", checker.value(netlist.net(stage2_flop, "D")), old_stage2 | (read & off))
    gate = checker.value(netlist.net(status_gate, "GATE"))
    expect("STATUS gate enable, check on", gate, old_gate, ~off)
    expect("STATUS bit 0 next state, check on", checker.value(netlist.net(status_flop, "D")), old_status, ~off & old_gate)
    quiet = ~t["violation"]
    expect("STATUS gate enable, check off, no violation", gate, old_gate, off & quiet)
    expect("STATUS bit 0 next state, check off, no violation", checker.value(netlist.net(status_flop, "D")),
           old_status, off & quiet & old_gate)
    sticky = checker.value(register_q(netlist, "u_config.status_sticky[0]"))
    masked_next = ~t["clear"] & (sticky & ~(t["status_write"] & t["data0"]))
    expect("STATUS bit 0 next state, check off, violation", checker.value(netlist.net(status_flop, "D")),
           masked_next, off & t["violation"] & gate)
    if failures:
        for failure in failures:
            print(f"eco_plan: FAIL {failure}")
        sys.exit(1)

    # Fanout limit on every net that gained a load
    for net in touched:
        if len(netlist.loads.get(net, [])) > MAX_FANOUT:
            sys.exit(f"eco_plan: {net} would drive {len(netlist.loads[net])} loads")

    # Plan and list of used cells
    with args.plan.open("w") as out:
        out.write("instance\tpin\tnet\n")
        for name, pin, net in plan:
            out.write(f"{def_name(name)}\t{pin}\t{def_name(net)}\n")
    uses.update({
        (repeater_group, "buf"): "repeater of request bit 5",
        (register_group, "sdfrbp_0"): "u_config.spacing_check_off",
        (register_group, "mux2"): "spacing_check_off load select",
        (register_group, "nand2_0"): "spacing_check_off clear",
        (register_group, "inv_0"): "spacing_check_off next state",
        (register_group, "nor2_0"): "spacing violation mask",
        (register_group, "inv_1"): "spacing violation mask, inverted",
        (read_group, "sdfrbp_0"): "u_config.control_read",
        (read_group, "a21oi"): "stage 2 bit 5 OR",
        (read_group, "inv_0"): "stage 2 bit 5 OR, inverted",
    })
    with args.used.open("w") as out:
        out.write("cell\tmaster\tgroup\tuse\tchain\n")
        for (group, role), use in uses.items():
            name = cell(group, role)
            out.write(f"{def_name(name)}\t{netlist.cells[name][0]}\t{group}\t{use}\t{chains.get(name, '-')}\n")
    log(f"{len(plan)} connections, {len(uses)} spare cells, {len(touched)} nets touched; PASS")


if __name__ == "__main__":
    main()
