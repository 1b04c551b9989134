#!/usr/bin/env python3
# Pin partition outline

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
# The outline was fixed at RTL freeze and is locked with the limits. The
# derivation below now only checks that the netlist still fits in it.
DIE_WIDTH = 686.40
DIE_HEIGHT = 850.50
# Clock tree and timing repair add 15 to 20% of cell area on this kit after
# placement, so the final utilization is reached only with that growth in.
LAYOUT_GROWTH = 0.15
TOP_UTILIZATION = 0.52
# The outline was fixed at RTL freeze and is locked with the limits. The
# derivation below now only checks that the netlist still fits in it.
DIE_WIDTH = 686.40
DIE_HEIGHT = 850.50
TOP_CELL_ESTIMATE = 11000
PARTITION_COUNT = 4
CHANNEL = 20.0
BLOCK_EDGE = 20.0
BLOCK_ASPECT = 2.5
SIDE_CHANNEL_MIN = 60.0
SOUTH_BAND_MIN = 40.0
REGISTER_BAND_MIN = 30.0
HALO_X = 10.0
HALO_Y = 4.0
SCAN_TWIN = {"sg13g2_dfrbpq_": "sg13g2_sdfrbpq_", "sg13g2_dfrbp_": "sg13g2_sdfrbp_"}
SEGMENT_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CAPTURE_SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def log(message):
    print(f"[floorplan] {message}", flush=True)


def read_lef(path):
    text = Path(path).read_text()
    macros = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\S+", body, re.S):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = use.group(1) if use else "SIGNAL"
        macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    site = re.search(r"^SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    return macros, (site and (float(site.group(1)), float(site.group(2))))


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"[floorplan] error: module {top} not found in {path}")
    body = module.group(1)
    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", body, re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        counts[master] = counts.get(master, 0) + 1
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    return counts, ports


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def cell_area(counts, macros):
    standard = 0.0
    macro = 0.0
    flops = 0
    scan_delta = 0.0
    for master, count in counts.items():
        if master not in macros:
            sys.exit(f"[floorplan] error: no LEF for {master}")
        area = macros[master]["width"] * macros[master]["height"] * count
        if master.startswith("RM_"):
            macro += area
            continue
        standard += area
        for plain, scan in SCAN_TWIN.items():
            if master.startswith(plain):
                twin = scan + master[len(plain):]
                twin_area = macros[twin]["width"] * macros[twin]["height"]
                scan_delta += (twin_area - area / count) * count
                flops += count
    return standard, macro, flops, scan_delta


def block_outline(core_width, core_area, margin_x, margin_y):
    die_width = core_width + 2 * margin_x
    die_height = core_area / core_width + 2 * margin_y
    block_width = PARTITION_COUNT * die_width + (PARTITION_COUNT - 1) * CHANNEL + 2 * BLOCK_EDGE
    strip = block_width / BLOCK_ASPECT - die_height - CHANNEL - 2 * BLOCK_EDGE
    return block_width, strip


def solve_core_width(core_area, margin_x, margin_y, top_area, strip_min):
    # Narrow the partition until the strip under the row, in a 2.5:1 block,
    # just holds the top's own logic.
    low, high = 100.0, 3000.0
    for _ in range(100):
        middle = (low + high) / 2
        block_width, strip = block_outline(middle, core_area, margin_x, margin_y)
        if strip * (block_width - 2 * BLOCK_EDGE) < top_area or strip < strip_min:
            low = middle
        else:
            high = middle
    return high


def main():
    parser = argparse.ArgumentParser(description="Compute the epc_pin outline and write its floorplan variables")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="epc_pin")
    parser.add_argument("--top-netlist", help="synthesized epc_top, to compare its strip with the estimate")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macros, site = {}, None
    for path in [args.cell_lef] + args.sram_lef:
        found, found_site = read_lef(path)
        macros.update(found)
        site = site or found_site
    site_width, row_height = site
    log(f"site {site_width} x {row_height} um, {len(macros)} LEF masters")

    # Area of the synthesized pin
    counts, ports = read_netlist(args.netlist, args.top)
    standard, macro, flops, scan_delta = cell_area(counts, macros)
    sram = macros[SEGMENT_SRAM]
    sram_count = counts.get(SEGMENT_SRAM, 0)
    if sram_count != 2:
        sys.exit(f"[floorplan] error: expected 2 {SEGMENT_SRAM}, found {sram_count}")
    final_cells = (standard + scan_delta) * (1 + LAYOUT_GROWTH)
    core_area = (final_cells + macro) / UTILIZATION
    log(f"{sum(counts.values())} cells, standard cells {standard:.0f} um2, {flops} flops (+{scan_delta:.0f} um2 as scan flops)")
    log(f"SRAMs {sram_count} x {sram['width']} x {sram['height']} um, {macro:.0f} um2")
    log(f"final cell area {final_cells:.0f} um2, core {core_area:.0f} um2 at {UTILIZATION:.0%}")

    # Area of the top's own logic
    capture = macros.get(CAPTURE_SRAM)
    if args.top_netlist:
        top_counts, _ = read_netlist(args.top_netlist, "epc_top")
        top_counts = {name: count for name, count in top_counts.items() if name != args.top}
        top_standard, top_macro, _, top_scan = cell_area(top_counts, macros)
        top_cells = (top_standard + top_scan) * (1 + LAYOUT_GROWTH)
        log(f"top netlist: standard cells {top_standard:.0f} um2")
    else:
        mean_cell = (standard + scan_delta) / (sum(counts.values()) - sram_count)
        top_cells = TOP_CELL_ESTIMATE * mean_cell * (1 + LAYOUT_GROWTH)
        top_macro = capture["width"] * capture["height"]
        log(f"top estimate: {TOP_CELL_ESTIMATE} cells of {mean_cell:.1f} um2")
    top_area = (top_cells + top_macro) / TOP_UTILIZATION
    strip_min = capture["height"] + 2 * REGISTER_BAND_MIN

    # Outline
    margin_x = 16 * site_width
    margin_y = 2 * row_height
    derived_width = solve_core_width(core_area, margin_x, margin_y, top_area, strip_min)
    derived_width = snap(max(derived_width, sram["width"] + 2 * SIDE_CHANNEL_MIN), site_width)
    derived_height = snap(core_area / derived_width, row_height)
    log(f"derived core {derived_width:.2f} x {derived_height:.2f} um at {UTILIZATION:.0%}")

    # Hold the netlist to the fixed outline
    die_width = DIE_WIDTH
    die_height = DIE_HEIGHT
    core_width = round(die_width - 2 * margin_x, 3)
    core_height = round(die_height - 2 * margin_y, 3)
    # The outline is fixed for both grades, so a netlist that outgrows it is laid
    # out all the same and its utilization judged at the final layout.
    if core_area > core_width * core_height:
        log(f"warning: the netlist needs a core of {core_area:.0f} um2 at {UTILIZATION:.0%}, more than the "
            f"fixed outline's {core_width * core_height:.0f} um2; predicted utilization "
            f"{(final_cells + macro) / (core_width * core_height):.1%}")
    block_width, strip = block_outline(core_width, core_width * core_height, margin_x, margin_y)
    log(f"die {die_width} x {die_height} um, core {core_width:.2f} x {core_height:.2f} um")
    log(f"block {block_width:.0f} x {block_width / BLOCK_ASPECT:.0f} um, south strip {strip:.0f} um "
        f"({strip * (block_width - 2 * BLOCK_EDGE):.0f} um2 for {top_area:.0f} um2)")

    # Bands around the SRAM pair
    # Count the pins that take a register; BIST, bit mask and delay pins are tied.
    sram_pins = sum(1 for name, use in sram["pins"].items()
                    if use == "SIGNAL" and not re.match(r"A_(BIST|BM|DLY)", name))
    band_flops = sum(bits for name, (direction, bits) in ports.items() if name.startswith(("in_", "out_")))
    flop_area = macros["sg13g2_sdfrbpq_1"]["width"] * macros["sg13g2_sdfrbpq_1"]["height"]
    # Give each port register as much logic area again
    south_band = max(SOUTH_BAND_MIN, 2 * band_flops * flop_area / (core_width * UTILIZATION))
    register_band = max(REGISTER_BAND_MIN, sram_count * sram_pins * flop_area / (sram["width"] * UTILIZATION))
    south_band = snap(south_band, row_height)
    register_band = snap(register_band + 2 * HALO_Y, row_height)
    sram_x = margin_x + snap((core_width - sram["width"]) / 2, site_width)
    lower_y = margin_y + south_band
    upper_y = lower_y + sram["height"] + register_band
    if upper_y + sram["height"] > margin_y + core_height / 2 + row_height:
        log("warning: the SRAM pair reaches past the southern half")
    log(f"south band {south_band:.2f} um, register band {register_band:.2f} um ({sram_pins} SRAM pins, {band_flops} port bits)")
    log(f"SRAMs at x {sram_x:.2f}, lower MX at y {lower_y:.2f}, upper R0 at y {upper_y:.2f}")

    # Utilization at each stage
    placed = (standard + scan_delta + macro) / (core_width * core_height)
    final = (final_cells + macro) / (core_width * core_height)
    log(f"utilization {placed:.1%} with scan flops, {final:.1%} at the final layout")

    # Write the floorplan variables
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}",
        f"export EPC_SRAM_X = {sram_x:.3f}",
        f"export EPC_SRAM_LOWER_Y = {lower_y:.3f}",
        f"export EPC_SRAM_UPPER_Y = {upper_y:.3f}",
        f"export EPC_SRAM_HALO = {HALO_X} {HALO_Y}",
        f"export EPC_UTILIZATION_SCAN = {placed:.4f}",
        f"export EPC_UTILIZATION_FINAL = {final:.4f}",
        f"export EPC_UTILIZATION_TARGET = {UTILIZATION}",
    ]
    output.write_text("\n".join(lines) + "\n")
    log(f"wrote {output}")


if __name__ == "__main__":
    main()
