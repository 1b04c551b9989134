#!/usr/bin/env python3
# Spare-cell check and spare list

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Check, section  # noqa: E402

SPARE_CELLS = {
    "sdfrbp_0": "sg13g2_sdfrbp_1",
    "sdfrbp_1": "sg13g2_sdfrbp_1",
    "mux2": "sg13g2_mux2_1",
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_2",
    "inv_1": "sg13g2_inv_2",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4",
    "tielo_0": "sg13g2_tielo",
    "tielo_1": "sg13g2_tielo",
    "tielo_2": "sg13g2_tielo",
    "tielo_3": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
FLOPS = ("sdfrbp_0", "sdfrbp_1")
TIE_LOW = ("tielo_0", "tielo_1", "tielo_2", "tielo_3")
TIE_HIGH = "tiehi"
TIE_FANOUT = 8
CLOCK_PIN = "CLK"
RESET_PIN = "RESET_B"
SCAN_PINS = ("SCD", "SCE")
SCAN_OUTPUTS = ("Q", "Q_N")

SPARE_NAME = re.compile(r"spare_(g\d+|tmu)_(\w+)$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TAP_NAME = re.compile(r"clock_tap_(\w+)$")
TAPS = ("0", "1", "2", "3")
TMU_ROOT = "clock_direct_tmu"
PARTITION_CLOCK = "clk"
ROTATED = {"E", "W", "FE", "FW"}
SHOWN = 6
USED_COLUMNS = ["cell", "master", "group", "use", "chain"]
CHAIN_PORT = re.compile(r"scan_out\[\d+\]$")


def log(message):
    print(f"[check] {message}", flush=True)


def listed(items):
    items = list(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return "; ".join(items[:SHOWN]) + more


def read_used(path):
    """Rows of a list of used spare cells in file order, and the lines that did not parse."""
    rows = []
    problems = []
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            header = True
            if fields != USED_COLUMNS:
                problems.append(f"line {number} is no header {' '.join(USED_COLUMNS)}")
            continue
        if len(fields) != len(USED_COLUMNS) or any(not field.strip() or field != field.strip() for field in fields):
            problems.append(f"line {number} has {len(fields)} fields, not {len(USED_COLUMNS)} filled ones "
                            "between tabs")
            continue
        row = dict(zip(USED_COLUMNS, fields), line=number)
        if row["chain"] != "-" and not CHAIN_PORT.match(row["chain"]):
            problems.append(f"line {number} names chain {row['chain']}, neither - nor a scan_out bit")
            continue
        rows.append(row)
    if not header:
        problems.append("no header line")
    return rows, problems


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            cells[match.group(1)] = {"width": float(size.group(1)) if size else None,
                                     "height": float(size.group(2)) if size else None, "pins": pins}
    return cells


class Layout:
    """Rows, components and net connections of a DEF, with the entries that did not parse."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise ValueError("no UNITS DISTANCE MICRONS statement")
        scale = float(units.group(1))
        self.unparsed = []

        # Rows
        self.rows = []
        row_lines = re.findall(r"^\s*ROW\s.*$", text, re.M)
        for line in row_lines:
            match = re.match(r"\s*ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", line)
            if not match:
                self.unparsed.append(("row", line.strip()))
                continue
            name = match.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            for index in range(count_y):
                self.rows.append((name, x / scale, (y + index * step_y) / scale,
                                  (x + count_x * max(step_x, 1)) / scale))

        # Components, with or without a place
        self.components = {}
        entries = self.entries(text, "COMPONENTS")
        for entry in entries:
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not head:
                self.unparsed.append(("component", entry))
                continue
            name, master = head.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b", entry)
            unplaced = re.search(r"\+\s+UNPLACED\b", entry)
            if not place and not unplaced:
                self.unparsed.append(("component", entry))
            self.components[name] = {
                "name": name, "master": master,
                "status": place.group(1) if place else "UNPLACED" if unplaced else None,
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "orient": place.group(4) if place else None}

        # Net connections, from the part of each net before its first option
        self.nets = {}
        self.net_of = {}
        self.doubled = []
        for entry in self.entries(text, "NETS"):
            match = re.match(r"\s*-\s+(\S+)((?:\s*\([^()]*\))*)\s*", entry)
            rest = entry[match.end():] if match else entry
            connections = []
            good = bool(match) and (not rest or rest.startswith("+"))
            for inside in re.findall(r"\(([^()]*)\)", match.group(2) if match else ""):
                words = inside.split()
                if len(words) == 2 or (len(words) == 4 and words[2:] == ["+", "SYNTHESIZED"]):
                    connections.append((words[0], words[1]))
                else:
                    good = False
            if not good:
                self.unparsed.append(("net", entry))
                if not match:
                    continue
            name = match.group(1)
            self.nets[name] = connections
            for connection in connections:
                if connection[0] != "PIN" and connection in self.net_of:
                    self.doubled.append(connection)
                self.net_of[connection] = name

    def entries(self, text, name):
        declared = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
        entries = [entry.strip() for entry in section(text, name).split(";") if entry.strip()]
        if declared and int(declared.group(1)) != len(entries):
            self.unparsed.append((name.lower(), f"{name} declares {declared.group(1)} entries, "
                                                f"{len(entries)} read before END {name}"))
        return entries


class SpareCheck:
    def __init__(self, layout, cells, level):
        self.layout = layout
        self.cells = cells
        self.level = level
        self.groups = {}
        self.kind = {}
        self.strays = []
        for name, component in sorted(layout.components.items()):
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if match and match.group(2) in SPARE_CELLS:
                self.groups.setdefault(match.group(1), {})[match.group(2)] = component
                self.kind[name] = match.groups()
            else:
                self.strays.append(name)

    def master(self, instance):
        component = self.layout.components.get(instance)
        return component["master"] if component else None

    def direction(self, instance, pin):
        cell = self.cells.get(self.master(instance))
        return cell["pins"].get(pin) if cell else None

    def pins(self, instance, direction):
        cell = self.cells.get(self.master(instance))
        return [pin for pin, found in cell["pins"].items() if found == direction] if cell else []

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]

    def box(self, component):
        cell = self.cells[component["master"]]
        width, height = cell["width"], cell["height"]
        if component["orient"] in ROTATED:
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def group_box(self, group):
        boxes = [self.box(component) for component in self.groups[group].values()
                 if component["x"] is not None and self.cells.get(component["master"], {}).get("width")]
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def describe(self, connections):
        if not connections:
            return "nothing"
        return ", ".join(f"{instance}/{pin}" for instance, pin in connections)

    # Tie of every input but the clock, from the group's own tie cells
    def ties(self):
        results = {}
        for group, members in sorted(self.groups.items()):
            low = {(f"spare_{group}_{cell}", pin) for cell in TIE_LOW if cell in members
                   for pin in self.pins(f"spare_{group}_{cell}", "OUTPUT")}
            high = {(f"spare_{group}_{TIE_HIGH}", pin) for pin in self.pins(f"spare_{group}_{TIE_HIGH}", "OUTPUT")} \
                if TIE_HIGH in members else set()
            for cell, component in sorted(members.items()):
                if cell in TIE_LOW or cell == TIE_HIGH:
                    continue
                for pin in self.pins(component["name"], "INPUT"):
                    if pin == CLOCK_PIN and cell in FLOPS:
                        continue
                    wanted, kind = (high, "tie-high") if pin == RESET_PIN else (low, "tie-low")
                    net = self.layout.net_of.get((component["name"], pin))
                    if net is None:
                        results[(component["name"], pin)] = "open"
                        continue
                    drivers = self.drivers(net)
                    if len(drivers) == 1 and drivers[0] in wanted:
                        results[(component["name"], pin)] = None
                    else:
                        results[(component["name"], pin)] = f"on {net} driven by {self.describe(drivers)}, " \
                                                             f"not by its group's {kind}"
        return results

    # Loads of every tie cell
    def tie_loads(self):
        loads = {}
        for group, members in sorted(self.groups.items()):
            for cell in (*TIE_LOW, TIE_HIGH):
                if cell not in members:
                    continue
                name = f"spare_{group}_{cell}"
                for pin in self.pins(name, "OUTPUT"):
                    net = self.layout.net_of.get((name, pin))
                    loads[(group, name)] = [connection for connection in self.layout.nets.get(net, [])
                                            if connection != (name, pin)] if net else []
        return loads

    # Loads of every output but the ties'
    def output_loads(self):
        loads = {}
        for group, members in sorted(self.groups.items()):
            for cell, component in sorted(members.items()):
                if cell in TIE_LOW or cell == TIE_HIGH:
                    continue
                for pin in self.pins(component["name"], "OUTPUT"):
                    net = self.layout.net_of.get((component["name"], pin))
                    loads[(component["name"], pin)] = [connection for connection in self.layout.nets.get(net, [])
                                                       if connection != (component["name"], pin)] if net else []
        return loads

    # Walk from a clock pin's net up through buffers and inverters to the root
    def trace_clock(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            connections = self.layout.nets.get(net, [])
            if self.level == "pin" and ("PIN", PARTITION_CLOCK) in connections:
                return PARTITION_CLOCK, None
            drivers = self.drivers(net)
            if len(drivers) != 1:
                ports = [pin for instance, pin in connections if instance == "PIN"]
                unknown = sorted({self.master(instance) or instance for instance, _ in connections
                                  if instance != "PIN" and self.master(instance) not in self.cells})
                if not drivers and ports:
                    return None, f"net {net} reaches port {ports[0]} with no root on the way"
                if not drivers and unknown:
                    return None, f"net {net} has no driver of known direction (no LEF for {', '.join(unknown)})"
                return None, f"net {net} has {len(drivers)} drivers"
            instance, _ = drivers[0]
            master = self.master(instance)
            if self.level == "top":
                if instance == TMU_ROOT:
                    return "tmu", None
                tap = TAP_NAME.match(instance)
                if tap:
                    return f"tap {tap.group(1)}", None
            if CLOCK_GATE.match(master):
                return None, f"behind clock gate {instance} ({master})"
            inputs = self.pins(instance, "INPUT")
            if not CLOCK_BUFFER.match(master) or len(inputs) != 1:
                return None, f"driven by {instance} ({master}), which is neither a buffer nor an inverter"
            net = self.layout.net_of.get((instance, inputs[0]))
        return None, "open clock input" if net is None else f"loop at net {net}"

    # A cell is still spare with every input but a flop's clock on its group's ties and every output
    # open, and a tie cell is still spare while it drives only unused cells of its own group.
    def still_spare(self, name, ties, output_loads, tie_loads, used):
        group, cell = self.kind[name]
        if cell in TIE_LOW or cell == TIE_HIGH:
            return all(instance.startswith(f"spare_{group}_") and instance not in used
                       for instance, _ in tie_loads.get((group, name), []))
        inputs = [pin for pin in self.pins(name, "INPUT") if not (pin == CLOCK_PIN and cell in FLOPS)]
        return all(ties.get((name, pin), "open") is None for pin in inputs) and \
            not any(output_loads.get((name, pin)) for pin in self.pins(name, "OUTPUT"))

    def taps(self):
        found = {}
        for tap in TAPS:
            component = self.layout.components.get(f"clock_tap_{tap}")
            if component and component["x"] is not None:
                found[tap] = component["x"]
        return found


def clock_name(root, level):
    if root is None:
        return "unresolved"
    if level == "pin":
        return root
    return "tmu_clk" if root == "tmu" else f"core_clk {root}"


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups of a placed or routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=["pin", "top"], required=True)
    parser.add_argument("--groups", type=int, required=True, help="numbered groups g00 and up, tmu not counted")
    parser.add_argument("--max-distance", type=float, default=200.0, help="um, Manhattan")
    parser.add_argument("--rows-below", type=float, help="um; only rows whose y is below are sampled")
    parser.add_argument("--step", type=float, default=5.0, help="um between sample points along a row")
    parser.add_argument("--list", type=Path,
                        help="spare list to write, tab-separated; with --used a last column state gives each cell "
                             "as spare or used")
    parser.add_argument("--used", type=Path,
                        help="list of used spare cells (cell, master, group, use, chain); the listed cells are left "
                             "out of the tie, open-output and scan rules and must have left their spare state")
    args = parser.parse_args()

    check = Check()

    # Read the LEFs and the DEF
    missing = [path for path in [args.def_file, *args.lef, *([args.used] if args.used else [])]
               if not Path(path).is_file()]
    if missing:
        check.result(False, f"missing input {', '.join(str(path) for path in missing)}")
        sys.exit(1)
    log(f"reading {len(args.lef)} LEFs")
    cells = read_lef_cells(args.lef)
    log(f"reading {args.def_file}")
    try:
        layout = Layout(args.def_file)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        check.result(False, f"cannot read {args.def_file}: {error}")
        sys.exit(1)
    spares = SpareCheck(layout, cells, args.level)
    spare_count = sum(len(members) for members in spares.groups.values()) + len(spares.strays)
    log(f"{args.def_file}: {len(layout.components)} components, {len(layout.nets)} nets, {len(layout.rows)} rows, "
        f"{spare_count} spare instances in {len(spares.groups)} groups, level {args.level}")

    # Every row and every entry that names a spare instance parsed
    # Other components and nets only matter where a clock trace passes them,
    # and the trace fails there on its own.
    bad = [f"{kind} {text[:100]}" for kind, text in layout.unparsed
           if kind not in ("component", "net") or "spare_" in text]
    bad += [f"{instance}/{pin} on two nets" for instance, pin in layout.doubled if instance.startswith("spare_")]
    other = sum(1 for kind, text in layout.unparsed if kind in ("component", "net") and "spare_" not in text)
    check.result(not bad, "every row and every spare component and net entry parsed"
                 + (f" ({other} other entries not parsed)" if other else "")
                 + (f"; not parsed: {listed(bad)}" if bad else ""))

    # Group count and names
    numbered = sorted((group for group in spares.groups if group != "tmu"), key=lambda group: int(group[1:]))
    expected = [f"g{index:02d}" for index in range(args.groups)]
    wants_tmu = args.level == "top"
    has_tmu = "tmu" in spares.groups
    problems = []
    if set(numbered) != set(expected):
        lacking = [group for group in expected if group not in numbered]
        extra = [group for group in numbered if group not in expected]
        problems.append(f"lacking {' '.join(lacking) or 'none'}, unexpected {' '.join(extra) or 'none'}")
    if has_tmu != wants_tmu:
        problems.append("no tmu group" if wants_tmu else "a tmu group in the partition")
    span = f"{numbered[0]} to {numbered[-1]}" if numbered else "none"
    check.result(not problems, f"{len(numbered)} numbered groups ({span}) for {args.groups} expected"
                 + (", plus tmu" if has_tmu else "") + (f"; {'; '.join(problems)}" if problems else ""))

    # Each group complete with the right masters
    problems = [f"{name} is no spare cell" for name in spares.strays]
    for group, members in sorted(spares.groups.items()):
        lacking = [cell for cell in SPARE_CELLS if cell not in members]
        if lacking:
            problems.append(f"{group} lacks {' '.join(lacking)}")
        for cell, component in sorted(members.items()):
            if component["master"] != SPARE_CELLS[cell]:
                problems.append(f"{component['name']} is {component['master']}, not {SPARE_CELLS[cell]}")
            elif component["master"] not in cells:
                problems.append(f"no LEF holds {component['master']}")
    check.result(not problems and bool(spares.groups),
                 f"{len(spares.groups)} groups of {len(SPARE_CELLS)} cells each with their masters"
                 + (f"; {listed(problems)}" if problems else ""))

    # Read the used list
    used = {}
    if args.used:
        log(f"reading {args.used}")
        rows, problems = read_used(args.used)
        check.result(not problems, f"used list {args.used}: {len(rows)} rows read"
                     + (f"; {listed(problems)}" if problems else ""))

        # Listed cells are spare cells of a group, each listed once
        problems = []
        for row in rows:
            name = row["cell"]
            if name in used:
                problems.append(f"{name} listed twice (lines {used[name]['line']} and {row['line']})")
            elif name not in spares.kind:
                problems.append(f"{name} is not in the layout" if name not in layout.components
                                else f"{name} is no spare cell of a group")
            else:
                group, cell = spares.kind[name]
                master = layout.components[name]["master"]
                if row["master"] != master or row["group"] != group:
                    problems.append(f"{name} listed as {row['master']} of {row['group']}, "
                                    f"placed as {master} of {group}")
                if row["chain"] != "-" and cell not in FLOPS:
                    problems.append(f"{name} is no flop but is listed on chain {row['chain']}")
                used[name] = row
        check.result(bool(rows) and not problems,
                     f"{len(used)} listed cells are spare cells of a group, each listed once"
                     + (f"; {listed(problems)}" if problems else ""))

    # Every spare instance FIXED
    loose = [f"{component['name']} {component['status'] or 'without status'}"
             for members in spares.groups.values() for component in members.values() if component["status"] != "FIXED"]
    loose += [f"{name} {layout.components[name]['status']}" for name in spares.strays
              if layout.components[name]["status"] != "FIXED"]
    check.result(spare_count > 0 and not loose, f"{spare_count - len(loose)} of {spare_count} spare instances FIXED"
                 + (f"; not: {listed(loose)}" if loose else ""))

    # Inputs tied to the group's own tie cells
    every_tie = spares.ties()
    ties = {key: problem for key, problem in every_tie.items() if key[0] not in used}
    left_out = f" ({len(used)} used cells left out)" if args.used else ""
    untied = [f"{instance}/{pin} {problem}" for (instance, pin), problem in sorted(ties.items()) if problem]
    check.result(bool(ties) and not untied,
                 f"{len(ties) - len(untied)} of {len(ties)} spare inputs tied (RESET_B high, the others low) "
                 "to their own group's tie cells" + left_out + (f"; {listed(untied)}" if untied else ""))

    # Tie fanout
    tie_loads = spares.tie_loads()
    heavy = [f"{name} drives {len(loads)}" for (_, name), loads in sorted(tie_loads.items())
             if len(loads) > TIE_FANOUT]
    foreign = [f"{name} drives {instance}/{pin}" for (group, name), loads in sorted(tie_loads.items())
               if name not in used for instance, pin in loads if not instance.startswith(f"spare_{group}_")]
    largest = max(tie_loads.items(), key=lambda item: len(item[1]), default=((None, "none"), []))
    check.result(bool(tie_loads) and not heavy and not foreign,
                 f"tie fanout at most {TIE_FANOUT}, largest {len(largest[1])} at {largest[0][1]}, "
                 f"no load outside the tie's group" + (f"; {listed(heavy + foreign)}" if heavy or foreign else ""))

    # Outputs open
    every_load = spares.output_loads()
    output_loads = {key: loads for key, loads in every_load.items() if key[0] not in used}
    driving = [f"{instance}/{pin} drives {spares.describe(loads)}"
               for (instance, pin), loads in sorted(output_loads.items()) if loads]
    check.result(bool(output_loads) and not driving,
                 f"{len(output_loads) - len(driving)} of {len(output_loads)} spare outputs open" + left_out
                 + (f"; {listed(driving)}" if driving else ""))

    # Used cells out of their spare state
    if args.used:
        idle = [name for name in sorted(used) if spares.still_spare(name, every_tie, every_load, tie_loads, used)]
        check.result(bool(used) and not idle,
                     f"{len(used) - len(idle)} of {len(used)} used cells left their spare state"
                     + (f"; listed used but still tied with open outputs: {listed(idle)}" if idle else ""))

    # No spare flop in a scan chain, which follows from tied scan inputs and open outputs
    flops = [component["name"] for members in spares.groups.values() for cell, component in sorted(members.items())
             if cell in FLOPS and component["name"] not in used]
    chained = []
    for flop in flops:
        reasons = [f"{pin} {ties[(flop, pin)]}" for pin in SCAN_PINS if ties.get((flop, pin), "open")]
        reasons += [f"{pin} drives {spares.describe(output_loads[(flop, pin)])}" for pin in SCAN_OUTPUTS
                    if output_loads.get((flop, pin))]
        if reasons:
            chained.append(f"{flop}: {', '.join(reasons)}")
    check.result(bool(flops) and not chained,
                 f"no spare flop in a scan chain: {len(flops) - len(chained)} of {len(flops)} flops "
                 "have SCD and SCE tied low and Q and Q_N open" + left_out
                 + (f"; {listed(chained)}" if chained else ""))

    # Each flop on the tree of its intended clock, used ones included
    flops = [component["name"] for members in spares.groups.values() for cell, component in sorted(members.items())
             if cell in FLOPS]
    taps = spares.taps()
    clocks = {}
    wrong = []
    if args.level == "top" and len(taps) != len(TAPS):
        wrong.append(f"taps found: {' '.join(f'clock_tap_{tap}' for tap in sorted(taps)) or 'none'}")
    for group, members in sorted(spares.groups.items()):
        box = spares.group_box(group)
        if args.level == "pin":
            intended = PARTITION_CLOCK
        elif group == "tmu":
            intended = "tmu"
        elif box and taps:
            centre = (box[0] + box[2]) / 2
            intended = f"tap {min(taps, key=lambda tap: abs(taps[tap] - centre))}"
        else:
            intended = None
        roots = set()
        for cell in FLOPS:
            if cell not in members:
                continue
            flop = members[cell]["name"]
            root, problem = spares.trace_clock(layout.net_of.get((flop, CLOCK_PIN)))
            roots.add(root)
            if problem:
                wrong.append(f"{flop} {problem}")
            elif root != intended:
                wrong.append(f"{flop} on {clock_name(root, args.level)}, "
                             f"intended {clock_name(intended, args.level) if intended else 'unknown'}")
        clocks[group] = clock_name(roots.pop(), args.level) if len(roots) == 1 else "unresolved"
    rule = "the ungated tree of port clk" if args.level == "pin" else \
        "the ungated tree of the tap nearest in x (clock_tap_0 to 3), tmu on clock_direct_tmu"
    check.result(bool(flops) and not wrong,
                 f"{len(flops)} spare flops on {rule}" + (f"; {listed(wrong)}" if wrong else ""))

    # Largest distance from a row point to the nearest group
    boxes = {group: box for group in spares.groups if (box := spares.group_box(group))}
    height = cells.get(SPARE_CELLS["sdfrbp_0"], {}).get("height") or 3.78
    rows = [row for row in layout.rows if args.rows_below is None or row[2] < args.rows_below]
    worst = None
    points = 0
    for name, x_low, y, x_high in rows if boxes else []:
        middle = y + height / 2
        count = max(1, math.ceil((x_high - x_low) / args.step))
        for index in range(count + 1):
            x = min(x_low + index * args.step, x_high)
            points += 1
            distance, group = min((max(box[0] - x, 0.0, x - box[2]) + max(box[1] - middle, 0.0, middle - box[3]),
                                   group) for group, box in boxes.items())
            if worst is None or distance > worst[0]:
                worst = (distance, x, middle, name, group)
    scope = f"rows below y {args.rows_below:g} um" if args.rows_below is not None else "all rows"
    if worst is None:
        check.result(False, f"no distance measured: {len(rows)} rows in {scope}, {len(boxes)} placed groups")
    else:
        distance, x, y, row, group = worst
        check.result(distance <= args.max_distance,
                     f"largest row-to-group distance {distance:.1f} um at ({x:.2f}, {y:.2f}) in row {row}, "
                     f"nearest group {group}; at most {args.max_distance:g} um over {points} points of "
                     f"{len(rows)} rows ({scope}, every {args.step:g} um)")

    # Name the used cells of each group
    if args.used:
        touched = {}
        for name in sorted(used):
            touched.setdefault(spares.kind[name][0], []).append(name)
        log(f"{len(spares.groups) - len(touched)} of {len(spares.groups)} groups left complete, "
            f"{len(used)} cells used in {len(touched)}")
        for group, names in sorted(touched.items()):
            uses = [f"{name} ({used[name]['use']}" + (f", on {used[name]['chain']})" if used[name]["chain"] != "-"
                                                      else ")") for name in names]
            log(f"used in {group}: {', '.join(uses)}")

    # Write the spare list
    if args.list:
        try:
            args.list.parent.mkdir(parents=True, exist_ok=True)
            with open(args.list, "w") as table:
                table.write("group\tcell\tmaster\tx\ty\torientation\tclock" + ("\tstate" if args.used else "") + "\n")
                for group, members in sorted(spares.groups.items()):
                    for component in sorted(members.values(), key=lambda component: component["name"]):
                        place = (f"{component['x']:.3f}\t{component['y']:.3f}" if component["x"] is not None
                                 else "-\t-")
                        state = ("\tused" if component["name"] in used else "\tspare") if args.used else ""
                        table.write(f"{group}\t{component['name']}\t{component['master']}\t{place}\t"
                                    f"{component['orient'] or '-'}\t{clocks[group]}{state}\n")
            check.result(True, f"spare list of {spare_count - len(spares.strays)} cells written to {args.list}")
        except OSError as error:
            check.result(False, f"cannot write the spare list {args.list}: {error}")

    log(f"{check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
