#!/usr/bin/env python3
# Hand-off Liberty against flat timing at the ports

import argparse
import csv
import fnmatch
import re
import sys
from bisect import bisect_right
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def log(message):
    print(f"compare ports: {message}", flush=True)


class Group:
    """One Liberty group: its kind, arguments, attributes and subgroups."""

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    """The top group of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise ValueError(f"expected '{token}' at token {position}, found {found}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        words = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                words.append(unquote(tokens[position]))
            position += 1
        position += 1
        return words

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
                continue
            words = arguments()
            if tokens[position] == "{":
                position += 1
                child = Group(name, words)
                body(child)
                expect("}")
                group.groups.append(child)
            else:
                if tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, words)

    name = tokens[position]
    position += 1
    top = Group(name, arguments())
    expect("{")
    body(top)
    expect("}")
    return top


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


class Table:
    """A lookup table with its template's variables and indices."""

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar", {})
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2) if template.get(f"variable_{axis}")]
        self.indices = []
        for axis in range(1, len(self.variables) + 1):
            words = group.attributes.get(f"index_{axis}") or template.get(f"index_{axis}")
            self.indices.append(numbers(words))
        rows = [numbers([row]) for row in group.attributes["values"]]
        self.values = rows if len(self.variables) == 2 else [numbers(group.attributes["values"])]
        shape = [len(self.indices[0]), len(self.indices[1])] if len(self.variables) == 2 else None
        if shape and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise ValueError(f"table shape does not fit its indices ({group.arguments})")

    def at(self, point):
        """Value at a point {variable: value}, interpolated and extrapolated linearly."""
        if not self.variables:
            return self.values[0][0]
        where = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], where[0])
        column = [interpolate(self.indices[1], row, where[1]) for row in self.values]
        return interpolate(self.indices[0], column, where[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def read_view(path, cell_name):
    """{pin: [(timing_type, related_pin, early, {table kind: Table})]} of one cell."""
    library = parse_liberty(Path(path).read_text())
    templates = {template.arguments[0]: template.attributes for template in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path} has no cell {cell_name}")
    arcs = {}
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    for pin in pins:
        for timing in pin.children("timing"):
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            arcs.setdefault(pin.arguments[0], []).append((
                timing.attributes.get("timing_type", "combinational"),
                timing.attributes.get("related_pin", ""),
                "sdf_cond" in timing.attributes,
                tables))
    return arcs


def view_figures(arcs, port, clock, load):
    """The view's setup, hold, late and early clock-to-output of a port, at zero slews."""
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load or 0.0}
    related = [arc for arc in arcs.get(port, []) if arc[1] == clock]

    def values(kinds, tables):
        return [tables[kind].at(point) for kind in kinds if kind in tables]

    figures = {}
    for name, timing_type, pick in (("setup", "setup_rising", max), ("hold", "hold_rising", max)):
        found = [value for arc in related if arc[0] == timing_type
                 for value in values(("rise_constraint", "fall_constraint"), arc[3])]
        figures[name] = pick(found) if found else None
    edges = [arc for arc in related if arc[0] == "rising_edge"]
    late = [value for arc in edges if not arc[2] for value in values(("cell_rise", "cell_fall"), arc[3])]
    early_arcs = [arc for arc in edges if arc[2]] or edges
    early = [value for arc in early_arcs for value in values(("cell_rise", "cell_fall"), arc[3])]
    figures["late"] = max(late) if late else None
    figures["early"] = min(early) if early else None
    return figures


def read_flat(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or "port" not in rows[0]:
        raise ValueError(f"{path} holds no port rows")
    return rows


def group_of(port, groups):
    for name, patterns in groups:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def compare(corner, view, flat, groups, late_derate, early_derate, margin):
    """Rows of the comparison and the list of faults, for one corner."""
    faults = []
    worst = {}
    for row in flat:
        port, clock = row["port"], row["clock"]
        group = group_of(port, groups)
        if group is None:
            faults.append(f"{corner}: port {port} is in no group")
            continue
        load = float(row["load_pf"]) if row["direction"] == "output" else None
        figures = view_figures(view, port, clock, load)
        kinds = ("setup", "hold") if row["direction"] == "input" else ("late", "early")
        for kind in kinds:
            flat_value = float(row[f"{kind}_ns"])
            written = figures[kind]
            if written is None:
                faults.append(f"{corner}: {port} has no {kind} arc to {clock} in the view")
                continue
            timed = written * (late_derate if kind == "late" else early_derate if kind == "early" else 1.0)
            difference = timed - flat_value
            if abs(difference) > margin:
                faults.append(f"{corner}: {port} {kind} view {timed:.4f} ns, flat {flat_value:.4f} ns, "
                              f"differs by {difference * 1000:+.1f} ps")
            key = (group, kind)
            entry = worst.setdefault(key, {"ports": 0, "view": None, "flat": None, "difference": 0.0, "port": port,
                                           "clock": clock})
            entry["ports"] += 1
            pick = min if kind == "early" else max
            entry["view"] = timed if entry["view"] is None else pick(entry["view"], timed)
            entry["flat"] = flat_value if entry["flat"] is None else pick(entry["flat"], flat_value)
            if abs(difference) >= abs(entry["difference"]):
                entry["difference"], entry["port"] = difference, port
    for name, _ in groups:
        if not any(key[0] == name for key in worst):
            faults.append(f"{corner}: no port of group {name} was timed")
    rows = [(corner, group, kind, entry) for (group, kind), entry in worst.items()]
    return rows, faults


ARC_NAMES = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early"}


def main():
    parser = argparse.ArgumentParser(description="Compare a block's Liberty port arcs with its flat timing")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"),
                        help="corner name, its hand-off Liberty and its flat port table")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--group", action="append", required=True, metavar="NAME=PATTERN,PATTERN",
                        help="a port group and the patterns of its ports")
    parser.add_argument("--late-derate", type=float, required=True,
                        help="late cell derate of the constraints, which a timer puts on the view's delays")
    parser.add_argument("--early-derate", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True, help="allowed difference in ns")
    parser.add_argument("--table", type=Path, help="file for the comparison table")
    arguments = parser.parse_args()

    groups = []
    for entry in arguments.group:
        name, _, patterns = entry.partition("=")
        if not name or not patterns:
            parser.error(f"group '{entry}' is not NAME=PATTERN,PATTERN")
        groups.append((name, patterns.split(",")))

    log(f"clock-to-output of the views carries the derates, {arguments.late_derate} late "
        f"and {arguments.early_derate} early, as a timer puts them on the block's delays")
    all_rows, all_faults = [], []
    for corner, liberty, flat_path in arguments.corner:
        log(f"{corner}: {liberty} against {flat_path}")
        try:
            view = read_view(liberty, arguments.cell)
            flat = read_flat(flat_path)
        except (OSError, ValueError, KeyError, IndexError) as error:
            all_faults.append(f"{corner}: cannot read the inputs: {error}")
            continue
        rows, faults = compare(corner, view, flat, groups, arguments.late_derate, arguments.early_derate,
                               arguments.margin)
        all_rows += rows
        all_faults += faults

    lines = ["corner\tgroup\tarc\tclock\tports\tview_ns\tflat_ns\tworst_difference_ps\tat_port"]
    for corner, group, kind, entry in all_rows:
        lines.append(f"{corner}\t{group}\t{ARC_NAMES[kind]}\t{entry['clock']}\t{entry['ports']}\t{entry['view']:.4f}\t"
                     f"{entry['flat']:.4f}\t{entry['difference'] * 1000:+.1f}\t{entry['port']}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.table:
        arguments.table.write_text(text)
    for fault in all_faults[:30]:
        log(fault)
    if len(all_faults) > 30:
        log(f"and {len(all_faults) - 30} more")
    margin = f"{arguments.margin * 1000:.0f} ps"
    if all_faults:
        log(f"FAIL: {len(all_faults)} differences or gaps beyond {margin}")
        return 1
    log(f"PASS: every port arc within {margin} of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
