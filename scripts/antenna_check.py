#!/usr/bin/env python3
# Strict antenna check of a merged GDS

import argparse
import csv
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

KIT_DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

METAL_STEPS = [
    ("Metal1", "m1_ratio"),
    ("Metal2", "sum_m1_m2"),
    ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"),
    ("Metal5", "sum_m1_m5"),
    ("TopMetal1", "sum_m1_tm1"),
    ("TopMetal2", "sum_m1_tm2"),
]
VIA_STEPS = [
    ("Via1", "sum_v1"),
    ("Via2", "sum_v1_v2"),
    ("Via3", "sum_v1_v3"),
    ("Via4", "sum_v1_v4"),
    ("TopVia1", "sum_v1_tv1"),
    ("TopVia2", "sum_v1_tv2"),
]
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
LAYER_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Edits that turn the kit's deck into the strict one
# Each must match exactly once. A kit whose deck no longer matches fails here,
# so that a silently unchanged (lenient) deck is never run.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
PROGRESS = re.compile(r"(Starting|Loading|Executing|Evaluating|Total no\.|Creating|Total area)")


class CheckError(Exception):
    pass


def say(message):
    print(f"antenna: {message}", flush=True)


# Derive the strict deck

def derive_deck(kit_dir, deck_path):
    source = (kit_dir / "antenna.drc").read_text()
    for old, new in DECK_EDITS:
        count = source.count(old)
        if count != 1:
            raise CheckError(f"kit deck: '{old}' found {count} times, expected once")
        source = source.replace(old, new)
    source, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_dir}'", source, flags=re.M)
    if count != 1:
        raise CheckError(f"kit deck: script_dir set {count} times, expected once")
    deck_path.parent.mkdir(parents=True, exist_ok=True)
    deck_path.write_text(source)
    return deck_path


def deck_limits(kit_dir):
    rules = json.loads((kit_dir / "sg13g2_tech_default.json").read_text())["drc_rules"]
    return float(rules["Ant_b"]), float(rules["Ant_d"])


# Write the deck's rule values with lower antenna ratios, so that it lists more gates
# The deck lets these values win over the kit's own, which stay as they are.
def lower_rules(kit_dir, rules_path, metal_floor, via_floor):
    rules = json.loads((kit_dir / "sg13g2_tech_default.json").read_text())
    rules["drc_rules"]["Ant_b"] = metal_floor
    rules["drc_rules"]["Ant_d"] = via_floor
    rules_path.parent.mkdir(parents=True, exist_ok=True)
    rules_path.write_text(json.dumps(rules, indent=1))
    return rules_path


# Run the deck in batch mode

def run_klayout(klayout, deck, gds, top, report, log_path, threads, timeout, defines):
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    for define in defines:
        command += ["-rd", define]
    say("running " + " ".join(command))
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise CheckError(f"cannot start klayout: {error}")
    expired = threading.Event()

    # Stop the whole group on time-out, since a wrapper's child keeps the output open
    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, stop)
    timer.start()
    errors = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            log.flush()
            text = line.rstrip()
            message = text.split(" : ", 1)[-1]
            if "ERROR" in text:
                errors.append(text)
            if PROGRESS.search(message):
                say(f"{time.monotonic() - start:7.0f} s  {message}")
    process.wait()
    timer.cancel()
    elapsed = time.monotonic() - start
    if expired.is_set():
        raise CheckError(f"klayout timed out after {timeout} s (log {log_path})")
    if process.returncode != 0:
        raise CheckError(f"klayout exited with {process.returncode} after {elapsed:.0f} s (log {log_path})")
    if errors:
        raise CheckError(f"klayout logged errors, first: {errors[0]}")
    say(f"klayout finished in {elapsed:.0f} s")
    return elapsed


# Read the report database

def unquote(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] == "'":
        text = text[1:-1]
    return text


def parse_points(text):
    points = []
    for pair in text.split(";"):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    return points


def parse_value(text, marker):
    text = text.strip()
    named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
    if named:
        marker["values"][named.group(1)] = float(named.group(2))
        return
    shape = re.fullmatch(r"(polygon|box): \((.*)\)", text)
    if shape:
        points = parse_points(shape.group(2).split("/")[0])
        if shape.group(1) == "box":
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
        marker["polygons"].append(points)
        return
    raise CheckError(f"unparsed report value: {text}")


def parse_report(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"report missing: {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report unreadable: {path}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"not a report database: {path}")

    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[unquote(name)] = category.findtext("description") or ""
    expected = [f"Ant.b_{layer}" for layer, _ in METAL_STEPS] + [f"Ant.d_{via}" for via, _ in VIA_STEPS]
    missing = [name for name in expected if name not in categories]
    if missing:
        raise CheckError(f"report lacks the categories {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        raise CheckError("report has no item list")

    markers = []
    for item in items.findall("item"):
        marker = {"category": unquote(item.findtext("category")), "cell": unquote(item.findtext("cell")),
                  "multiplicity": int(item.findtext("multiplicity") or 1), "values": {}, "polygons": []}
        if marker["category"] not in categories:
            raise CheckError(f"marker in an unknown category: {marker['category']}")
        values = item.find("values")
        for value in (values if values is not None else []):
            parse_value(value.text or "", marker)
        if not marker["polygons"]:
            raise CheckError(f"marker without a shape in {marker['category']}")
        markers.append(marker)
    return categories, markers


def category_limit(description):
    found = re.search(r"[=:] *([0-9.]+)\.?$", description.strip())
    return float(found.group(1).rstrip(".")) if found else None


# Judge the markers

def judge(markers, metal_limit, via_limit):
    metal_keys = {f"Ant.b_{layer}": (layer, key) for layer, key in METAL_STEPS}
    metal_keys.update({f"Ant.e_{layer}": (layer, key) for layer, key in METAL_STEPS})
    via_keys = {f"Ant.d_{via}": (via, key) for via, key in VIA_STEPS}
    via_keys.update({f"Ant.f_{via}": (via, key) for via, key in VIA_STEPS})

    gates = {}
    for marker in markers:
        points = marker["polygons"][0]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        key = (marker["cell"], round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3))
        gate = gates.setdefault(key, {
            "cell": marker["cell"], "multiplicity": marker["multiplicity"],
            "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2, "values": {},
            "metal_ratio": None, "metal_first": "", "via_ratio": None, "via_first": "", "other": []})
        gate["values"].update(marker["values"])
        category = marker["category"]
        if category in metal_keys:
            layer, name = metal_keys[category]
            ratio = marker["values"].get(name)
            if ratio is None:
                raise CheckError(f"marker in {category} lacks its ratio {name}")
            if gate["metal_ratio"] is None or ratio > gate["metal_ratio"]:
                gate["metal_ratio"] = ratio
            if ratio > metal_limit and not gate["metal_first"]:
                gate["metal_first"] = layer
        elif category in via_keys:
            via, name = via_keys[category]
            ratio = marker["values"].get(name)
            if ratio is None:
                raise CheckError(f"marker in {category} lacks its ratio {name}")
            if gate["via_ratio"] is None or ratio > gate["via_ratio"]:
                gate["via_ratio"] = ratio
            if ratio > via_limit and not gate["via_first"]:
                gate["via_first"] = via
        else:
            gate["other"].append(category)

    rows = [gate for gate in gates.values() if gate["metal_first"] or gate["via_first"] or gate["other"]]
    rows.sort(key=lambda gate: -(gate["metal_ratio"] or 0))
    return list(gates.values()), rows


# Map markers to instances, pins and nets

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components_section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components_section and nets_section):
        raise CheckError(f"{path}: no units, components or nets")
    units = float(units.group(1))
    components = {}
    for entry in components_section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)

    # Take each net's connections, which come before its first '+'
    nets = {}
    pins = {}
    for entry in nets_section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        nets[net] = []
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            nets[net].append((words[index + 1], words[index + 2]))
            pins[(words[index + 1], words[index + 2])] = net
            index += 4
    return {"components": components, "nets": nets, "pins": pins}


def unescape(name):
    return name.replace("\\", "")


class Mapper:
    def __init__(self, gds, defs, lefs):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.read(str(gds))
        self.dbu = self.layout.dbu
        self.sizes = read_lef_sizes(lefs)
        self.designs = {}
        for cell, path in defs.items():
            say(f"reading {path} for cell {cell}")
            design = read_def(path)
            design["grid"] = self.index(design["components"])
            self.designs[cell] = design
        # Take the layers from GatPoly up to Metal4 and the pin labels of the metals
        names = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
        numbers = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]
        self.stack = [(name, self.layout.layer(*number)) for name, number in zip(names, numbers)]
        self.labels = [(2, self.layout.layer(8, 25)), (4, self.layout.layer(10, 25)), (6, self.layout.layer(30, 25)),
                       (8, self.layout.layer(50, 25))]
        self.cells = {}

    def index(self, components):
        grid = defaultdict(list)
        for name, (master, x, y, orient) in components.items():
            width, height = self.sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            for gx in range(int(box[0] // 20), int(box[2] // 20) + 1):
                for gy in range(int(box[1] // 20), int(box[3] // 20) + 1):
                    grid[(gx, gy)].append((name, master, box))
        return grid

    def component_at(self, cell, point, master):
        x, y = point.x * self.dbu, point.y * self.dbu
        for name, found_master, (x1, y1, x2, y2) in self.designs[cell]["grid"].get((int(x // 20), int(y // 20)), []):
            if found_master == master and x1 <= x <= x2 and y1 <= y <= y2:
                return name
        return None

    def pin_of_gate(self, cell_index, point):
        # Extract the cell or macro alone and name the gate's net by its pin label
        db = self.db
        if cell_index not in self.cells:
            extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(self.layout, self.layout.cell(cell_index), []))
            stack = [extraction.make_layer(layer, name) for name, layer in self.stack]
            for layer in stack:
                extraction.connect(layer)
            for lower, upper in zip(stack, stack[1:]):
                extraction.connect(lower, upper)
            for metal, layer in self.labels:
                extraction.connect(stack[metal], extraction.make_text_layer(layer, f"label{metal}"))
            extraction.extract_netlist()
            self.cells[cell_index] = (extraction, stack[0])
        extraction, poly = self.cells[cell_index]
        net = extraction.probe_net(poly, point)
        name = net.expanded_name() if net else ""
        if not name or name.startswith("$"):
            return None
        return name.replace("<", "[").replace(">", "]")

    def diodes_on(self, cell, net):
        design = self.designs[cell]
        return sum(1 for owner, _ in design["nets"].get(net, [])
                   if design["components"].get(owner, ("",))[0] == "sg13g2_antennanp")

    def edge_pins(self, cell, net):
        design = self.designs[cell]
        return [f"{owner}/{pin}" for owner, pin in design["nets"].get(net, [])
                if design["components"].get(owner, ("",))[0] in self.designs]

    def map(self, gate):
        db = self.db
        top = gate["cell"]
        if self.layout.cell(top) is None or top not in self.designs:
            return {"note": f"no layout or DEF for cell {top}"}
        centre = db.Point(round(gate["x"] / self.dbu), round(gate["y"] / self.dbu))
        shapes = db.RecursiveShapeIterator(self.layout, self.layout.cell(top), self.stack[0][1],
                                           db.Box(centre.x - 1, centre.y - 1, centre.x + 1, centre.y + 1))
        if shapes.at_end() or not shapes.path():
            return {"note": "no gate poly under the marker"}
        path = list(shapes.path())
        result = {}

        # Step into a partition, whose cells its own DEF names
        level, point = top, centre
        child = self.layout.cell(path[0].inst().cell_index).name
        if len(path) > 1 and child in self.designs:
            partition = self.component_at(top, centre, child)
            if partition is None:
                return {"note": f"no {child} in the {top} DEF at the marker"}
            result["partition"] = partition
            point = path[0].specific_cplx_trans().inverted() * centre
            level, path = child, path[1:]

        leaf = path[0]
        master = self.layout.cell(leaf.inst().cell_index).name
        instance = self.component_at(level, point, master)
        result.update({"level": level, "master": master, "instance": unescape(instance or "?")})
        if instance is None:
            result["note"] = f"no {master} in the {level} DEF at the marker"
            return result
        pin = self.pin_of_gate(leaf.inst().cell_index, leaf.specific_cplx_trans().inverted() * point)
        if pin is None:
            result["note"] = f"gate reaches no pin label of {master}"
            return result
        result["pin"] = pin
        net = self.designs[level]["pins"].get((instance, pin))
        if net is None:
            result["note"] = f"pin {pin} of {instance} on no net"
            return result
        result["net"] = unescape(net)
        result["diodes"] = self.diodes_on(level, net)
        result["edge"] = " ".join(unescape(name) for name in self.edge_pins(level, net))
        if level != top:
            ports = [pin_name for owner, pin_name in self.designs[level]["nets"][net] if owner == "PIN"]
            if ports:
                result["port"] = unescape(ports[0])
                top_net = self.designs[top]["pins"].get((result["partition"], ports[0]))
                if top_net:
                    result["top_net"] = unescape(top_net)
                    result["top_diodes"] = self.diodes_on(top, top_net)
                    result["edge"] = " ".join(unescape(name) for name in self.edge_pins(top, top_net))
        result["note"] = "mapped"
        return result


# Write the table

COLUMNS = ["status", "metal_ratio", "first_metal_over", "via_ratio", "other_rules", "cell", "x_um", "y_um",
           "gates", "copies", "level", "instance", "master", "pin", "net", "net_diodes", "partition", "port", "top_net",
           "top_net_diodes", "edge_pins", "layer_ratios", "mapping"]


def layer_breakdown(values):
    parts = [f"{name}={values[key]:.1f}" for name, key in zip(LAYER_NAMES, LAYER_RATIOS) if values.get(key)]
    return " ".join(parts)


def table_rows(rows, allowance):
    table = []
    for gate in rows:
        mapping = gate.get("mapping", {})
        ratio = gate["metal_ratio"]
        if not (gate["metal_first"] or gate["via_first"] or gate["other"]):
            status = "below"
        elif gate["other"] or gate["via_first"] or ratio is None or ratio > allowance:
            status = "over"
        else:
            status = "allowance"
        table.append({
            "status": status,
            "metal_ratio": f"{ratio:.2f}" if ratio is not None else "",
            "first_metal_over": gate["metal_first"],
            "via_ratio": f"{gate['via_ratio']:.2f}" if gate["via_ratio"] is not None else "",
            "other_rules": ",".join(sorted(set(gate["other"]))),
            "cell": gate["cell"], "x_um": f"{gate['x']:.3f}", "y_um": f"{gate['y']:.3f}",
            "gates": 1, "copies": gate["multiplicity"],
            "level": mapping.get("level", ""), "instance": mapping.get("instance", ""),
            "master": mapping.get("master", ""), "pin": mapping.get("pin", ""), "net": mapping.get("net", ""),
            "net_diodes": mapping.get("diodes", ""), "partition": mapping.get("partition", ""),
            "port": mapping.get("port", ""), "top_net": mapping.get("top_net", ""),
            "top_net_diodes": mapping.get("top_diodes", ""),
            "edge_pins": mapping.get("edge", ""),
            "layer_ratios": layer_breakdown(gate["values"]),
            "mapping": mapping.get("note", "not mapped"),
        })

    # Join the gates behind one cell pin, which share their net and ratio
    joined = {}
    for row in table:
        if row["mapping"] == "mapped":
            key = (row["cell"], row["partition"], row["instance"], row["pin"])
        else:
            key = (row["cell"], row["x_um"], row["y_um"])
        if key in joined:
            joined[key]["gates"] += 1
        else:
            joined[key] = row
    return list(joined.values())


def write_table(path, table):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)


def print_table(table):
    shown = ["status", "metal_ratio", "first_metal_over", "via_ratio", "cell", "x_um", "y_um", "instance", "pin",
             "net", "top_net", "mapping"]
    widths = {column: max([len(column)] + [len(str(row[column])) for row in table]) for column in shown}
    print("  ".join(column.ljust(widths[column]) for column in shown))
    for row in table:
        print("  ".join(str(row[column]).ljust(widths[column]) for column in shown))


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Strict antenna check of a merged GDS with KLayout")
    parser.add_argument("gds", nargs="?", help="merged GDS to check")
    parser.add_argument("--top", help="top cell name")
    parser.add_argument("--out", default="build/antenna", help="output folder")
    parser.add_argument("--report-only", metavar="LYRDB", help="judge an existing report without running klayout")
    parser.add_argument("--limit", type=float, help="metal ratio limit (default: the deck's Ant.b)")
    parser.add_argument("--via-limit", type=float, help="via ratio limit (default: the deck's Ant.d)")
    parser.add_argument("--allowance", type=float, default=220.0,
                        help="metal ratio up to which a marker is listed as within the allowance")
    parser.add_argument("--floor", type=float,
                        help="let the deck list metal ratios from this value up, vias in proportion")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="CELL=DEF",
                        help="routed DEF of a GDS cell, for net names")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macro sizes")
    parser.add_argument("--kit-decks", default=str(KIT_DECK_DIR), help="the kit's rule deck folder")
    parser.add_argument("--klayout", default=os.environ.get("KLAYOUT", "klayout"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3 * 3600, help="seconds before klayout is stopped")
    arguments = parser.parse_args(argv)
    if not arguments.report_only and not (arguments.gds and arguments.top):
        parser.error("a GDS and --top are needed unless --report-only is given")
    return arguments


def main(argv=None):
    arguments = parse_arguments(argv)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    kit_dir = Path(arguments.kit_decks)

    # Settle the limits
    deck_metal, deck_via = deck_limits(kit_dir)
    metal_limit = deck_metal if arguments.limit is None else arguments.limit
    via_limit = deck_via if arguments.via_limit is None else arguments.via_limit
    listed_metal = deck_metal if arguments.floor is None else arguments.floor
    listed_via = deck_via * listed_metal / deck_metal
    if metal_limit < listed_metal or via_limit < listed_via:
        raise CheckError(f"the deck lists only ratios from {listed_metal:g} (metal) and {listed_via:g} (via) up")
    say(f"limits: metal {metal_limit:g}, via {via_limit:g}, allowance to {arguments.allowance:g}")

    # Run the strict deck
    if arguments.report_only:
        report = Path(arguments.report_only)
    else:
        deck = derive_deck(kit_dir, out / "deck" / "antenna_strict.drc")
        say(f"derived {deck} from {kit_dir / 'antenna.drc'}")
        defines = []
        if arguments.floor is not None:
            rules = lower_rules(kit_dir, out / "deck" / "antenna_rules.json", listed_metal, listed_via)
            defines.append(f"drc_json_default={rules.resolve()}")
            say(f"listing metal ratios from {listed_metal:g} and via ratios from {listed_via:g}")
        report = out / "antenna.lyrdb"
        if report.exists():
            report.unlink()
        elapsed = run_klayout(arguments.klayout, deck, Path(arguments.gds).resolve(), arguments.top,
                              report.resolve(), out / "klayout.log", arguments.threads, arguments.timeout, defines)
        (out / "elapsed.txt").write_text(f"{elapsed:.0f}\n")

    # Judge the report
    categories, markers = parse_report(report)
    say(f"read {len(markers)} markers from {report}")
    for name, description in categories.items():
        limit = category_limit(description)
        for prefix, listed in (("Ant.b_", listed_metal), ("Ant.d_", listed_via)):
            if name.startswith(prefix) and (limit is None or abs(limit - listed) > 1e-6):
                raise CheckError(f"{name} lists ratios from {limit}, expected {listed:g}")
    gates, rows = judge(markers, metal_limit, via_limit)
    listed = sorted(gates, key=lambda gate: -(gate["metal_ratio"] or 0))

    # Name the nets
    named = listed if arguments.floor is not None else rows
    if named and arguments.defs and arguments.gds:
        defs = dict(entry.split("=", 1) for entry in arguments.defs)
        try:
            mapper = Mapper(arguments.gds, defs, arguments.lef)
        except ImportError as error:
            say(f"nets not mapped: {error}")
            mapper = None
        if mapper:
            for gate in named:
                gate["mapping"] = mapper.map(gate)
            say(f"mapped {sum(1 for gate in named if gate['mapping'].get('net'))} of {len(named)} markers to nets")

    table = table_rows(rows, arguments.allowance)
    write_table(out / "antenna.tsv", table)
    if arguments.floor is not None:
        write_table(out / "antenna_listed.tsv", table_rows(listed, arguments.allowance))
    if table:
        print_table(table)

    # Summarize
    ratios = [gate["metal_ratio"] for gate in gates if gate["metal_ratio"] is not None]
    vias = [gate["via_ratio"] for gate in gates if gate["via_ratio"] is not None]
    within = [row for row in table if row["status"] == "allowance"]
    if ratios:
        say(f"worst ratio: {max(ratios):.2f} (limit {metal_limit:g})")
    else:
        say(f"worst ratio: no marker, every metal ratio is below {listed_metal:g}")
    if vias:
        say(f"worst via ratio: {max(vias):.2f} (limit {via_limit:g})")
    say(f"{len(table)} gate pins over the limit, {len(within)} of them within the allowance of {arguments.allowance:g}")
    say(f"table written to {out / 'antenna.tsv'}")
    if table:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(2)
