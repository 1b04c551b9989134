#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UNROTATED = {"N", "FS"}
UTILIZATION_TOLERANCE = 0.03


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, passed, message):
        print(f"[check] {'PASS' if passed else 'FAIL'} {message}", flush=True)
        if not passed:
            self.failures += 1


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y - 1, 0) * step_y) / units))
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": float(x) / units, "y": float(y) / units, "orient": orient})
    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        pins.append({"name": name.group(1), "net": name.group(2), "use": use.group(1) if use else "SIGNAL",
                     "layer": layer.group(1) if layer else None,
                     "x": float(place.group(1)) / units if place else None,
                     "y": float(place.group(2)) / units if place else None})
    nets = {}
    wire_layers = set()
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "wire_layers": wire_layers}


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def trace_chains(design, chain_count):
    # Index the pins of every net
    by_pin = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    masters = {component["name"]: component["master"] for component in design["components"]}

    # Find the next scan element behind a net, through repair buffers and
    # inverter pairs
    def next_element(net, chain):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in visited:
                continue
            visited.add((current, inverted))
            for instance, pin in loads.get(current, []):
                master = masters.get(instance, "")
                if instance == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("end", None, inverted))
                elif pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dl")):
                    found.append(("element", instance, inverted))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    output = by_pin.get((instance, "X"))
                    if output:
                        pending.append((output, inverted))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    output = by_pin.get((instance, "Y"))
                    if output:
                        pending.append((output, 1 - inverted))
        return found

    chains = []
    for chain in range(chain_count):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        members = []
        complete = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = next_element(net, chain)
            if len(found) != 1 or found[0][2]:
                break
            kind, instance, _ = found[0]
            if kind == "end":
                complete = True
                break
            if masters[instance].startswith("sg13g2_sdf"):
                members.append(instance)
            net = by_pin.get((instance, "Q"))
        chains.append((members, complete))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold a placed block to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="floorplan variables written by the outline script")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    parser.add_argument("--north", nargs="+", default=["vern_"], help="port prefixes on the north edge")
    parser.add_argument("--south", nargs="+", default=["in_", "out_", "scan_", "rst_n", "test_mode", "clk"],
                        help="port prefixes on the south edge")
    args = parser.parse_args()

    check = Check()
    settings = read_make_settings(args.settings)
    config = read_make_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    print(f"[check] {args.def_file}: {len(design['components'])} components, {len(design['pins'])} pins, stage {args.stage}")

    # Utilization of cells and macros over the core
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macros = []
    for component in design["components"]:
        width, height, kind = sizes[component["master"]]
        if re.search(r"fill|decap", component["master"]):
            continue
        cell_area += width * height
        if kind == "BLOCK":
            macros.append(component)
    utilization = cell_area / core_area
    target = float(settings["EPC_UTILIZATION_TARGET"])
    if args.stage == "final":
        low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    else:
        low, high = float(settings["EPC_UTILIZATION_SCAN"]) - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    check.result(low <= utilization <= high,
                 f"utilization {utilization:.1%} within {low:.1%} to {high:.1%} ({target:.0%} at the final layout)")

    # Macro orientation and place
    for macro in macros:
        check.result(macro["orient"] in UNROTATED and macro["status"] == "FIXED",
                     f"macro {macro['name']} is {macro['status']} in orientation {macro['orient']} (R0 or MX allowed)")
    expected = sorted(float(settings[name]) for name in ("EPC_SRAM_LOWER_Y", "EPC_SRAM_UPPER_Y") if name in settings)
    if expected:
        found = sorted(macro["y"] for macro in macros)
        same_x = all(abs(macro["x"] - float(settings["EPC_SRAM_X"])) < 0.01 for macro in macros)
        check.result(same_x and len(found) == len(expected) and all(abs(a - b) < 0.01 for a, b in zip(found, expected)),
                     f"macros at x {settings['EPC_SRAM_X']}, y {' and '.join(f'{value:g}' for value in expected)} as planned")

    # Keep-outs around the macros
    halo_x, halo_y = (float(value) for value in settings["EPC_SRAM_HALO"].split())
    keepouts = []
    for macro in macros:
        width, height, _ = sizes[macro["master"]]
        keepouts.append((macro["name"], (macro["x"] - halo_x, macro["y"] - halo_y,
                                         macro["x"] + width + halo_x, macro["y"] + height + halo_y)))
    intruders = 0
    for component in design["components"]:
        width, height, kind = sizes[component["master"]]
        if kind == "BLOCK":
            continue
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        intruders += sum(1 for _, keepout in keepouts if overlaps(box, keepout))
    rows_inside = sum(1 for row in design["rows"] for _, keepout in keepouts
                      if overlaps((row[0], row[1], row[2], row[1] + 0.01), keepout))
    check.result(intruders == 0 and rows_inside == 0,
                 f"keep-outs of {halo_x:g} x {halo_y:g} um around {len(keepouts)} macros: "
                 f"{intruders} cells and {rows_inside} rows inside")

    # Pin sides by port prefix
    die = design["die"]
    wrong = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["y"] is None:
            continue
        if pin["name"].startswith(tuple(args.north)):
            side_ok = abs(pin["y"] - die[3]) < 1.0
        elif pin["name"].startswith(tuple(args.south)):
            side_ok = abs(pin["y"] - die[1]) < 1.0
        else:
            continue
        if not side_ok:
            wrong.append(pin["name"])
    check.result(not wrong, f"pin sides: {' '.join(args.north)} on the north edge, {' '.join(args.south)} on the south edge"
                 + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))
    clock = [pin for pin in design["pins"] if pin["name"] == "clk"]
    if clock:
        middle = (die[0] + die[2]) / 2
        check.result(abs(clock[0]["x"] - middle) < 2.0 and abs(clock[0]["y"] - die[1]) < 1.0,
                     f"clk at x {clock[0]['x']:.2f}, middle of the south edge at {middle:.2f}")

    # Routing layers
    lowest = config.get("MIN_ROUTING_LAYER", "Metal2")
    highest = config.get("MAX_ROUTING_LAYER", "Metal5")
    signal_pin_layers = {pin["layer"] for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    layers_ok = (lowest in SIGNAL_LAYERS and highest in SIGNAL_LAYERS
                 and signal_pin_layers <= set(SIGNAL_LAYERS) and design["wire_layers"] <= set(SIGNAL_LAYERS))
    check.result(layers_ok, f"signal routing {lowest} to {highest}, pins on {', '.join(sorted(signal_pin_layers))}, "
                 f"wires on {', '.join(sorted(design['wire_layers'])) or 'none yet'} (Metal1 to Metal5 allowed)")

    # Scan chains
    chain_count = int(config["SCAN_CHAINS"])
    chain_limit = int(config["SCAN_CHAIN_LIMIT"])
    # Leave the spare flops out of the chains' count
    # They are kept out of every chain on purpose, and check_spares.py checks
    # that. One that is stitched in all the same still fails here, because the
    # chains then hold a flop that the count does not.
    scan_flops = {component["name"] for component in design["components"]
                  if component["master"].startswith("sg13g2_sdf") and not component["name"].startswith("spare_")}
    chains = trace_chains(design, chain_count)
    covered = set()
    for index, (members, complete) in enumerate(chains):
        covered.update(members)
        last = members[-1] if members else ""
        check.result(complete and 0 < len(members) <= chain_limit and "first_stage" not in last,
                     f"scan chain {index}: {len(members)} flops from scan_in[{index}] "
                     f"{'to' if complete else 'does not reach'} scan_out[{index}], at most {chain_limit}")
    check.result(len(chains) == chain_count and covered == scan_flops,
                 f"{len(chains)} chains of {chain_count} hold {len(covered)} of {len(scan_flops)} scan flops")
    plain = [component["name"] for component in design["components"] if re.match(r"sg13g2_dfrbp", component["master"])]
    check.result(not plain, f"{len(plain)} flops left without scan")

    print(f"[check] {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
