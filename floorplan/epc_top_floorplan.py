#!/usr/bin/env python3
# Top level outline and placement numbers
import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
ASPECT = 2.5
# The outline was fixed at RTL freeze and is locked with the limits. The
# derivation below now only checks that the row of partitions still fits.
DIE_WIDTH = 2826.24
DIE_HEIGHT = 1130.22
CHANNEL = 20.0
SIDE_MARGIN = 10.08
SOUTH_MARGIN = 7.56
NORTH_GAP = 3.78
# Rows above the partitions hold the vernier port buffers, next to their pins.
NORTH_ROWS = 2
PARTITION_HALO = 2.0
SRAM_HALO = 5.0
SRAM_BAND = 30.0
# Trees, repairs and legalization add about a fifth to the synthesized area.
GROWTH = 1.20
STRIP_UTILIZATION = 0.60
SEGMENT = 400.0
STRAP_PITCH = 75.6
STRAP_WIDTH = 2.2
STRAP_SPACING = 6.0
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_macro(lef_path):
    text = Path(lef_path).read_text()
    name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))
        if rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            pins[match.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return name, width, height, pins


def read_cell_areas(liberty_paths):
    areas = {}
    for path in liberty_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*\n?\s*area\s*:\s*([\d.]+)", text, re.M):
            areas[match.group(1)] = float(match.group(2))
    return areas


def read_netlist_masters(netlist_path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(Path(netlist_path).read_text()):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Compute the epc_top outline and placement numbers")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--output-dir", required=True)
    arguments = parser.parse_args()
    output = Path(arguments.output_dir)
    output.mkdir(parents=True, exist_ok=True)

    # Read the views
    print(f"Floorplan: partition view {arguments.partition_lef}")
    partition, partition_width, partition_height, partition_pins = read_macro(arguments.partition_lef)
    sram, sram_width, sram_height, sram_pins = read_macro(arguments.sram_lef)
    clk_offset = partition_pins["clk"][0]
    areas = read_cell_areas(arguments.liberty)
    masters = read_netlist_masters(arguments.netlist)
    print(f"Floorplan: {partition} {partition_width} x {partition_height} um, "
          f"{sram} {sram_width} x {sram_height} um")

    # Measure the top's own cells
    cell_count = sum(count for master, count in masters.items() if master in areas)
    cell_area = sum(areas[master] * count for master, count in masters.items() if master in areas)
    flop_count = sum(count for master, count in masters.items() if master in SCAN_TWINS)
    scan_area = sum((areas[SCAN_TWINS[master]] - areas[master]) * count
                    for master, count in masters.items() if master in SCAN_TWINS)
    partition_count = masters.get(partition, 0)
    unknown = sorted(master for master in masters if master not in areas and master not in (partition, sram))
    if partition_count != 4 or masters.get(sram, 0) != 1 or unknown:
        sys.exit(f"Floorplan: expected 4 x {partition} and 1 x {sram}, found {partition_count} and "
                 f"{masters.get(sram, 0)}; masters without area: {unknown}")
    placed_area = (cell_area + scan_area) * GROWTH
    print(f"Floorplan: {cell_count} cells, {flop_count} flops, {cell_area:.0f} um2, "
          f"{placed_area:.0f} um2 with scan and growth")

    # Derive the outline from the row of partitions
    channel = up(CHANNEL, SITE_WIDTH)
    row_width = up(4 * partition_width + 3 * channel + 2 * SIDE_MARGIN, SITE_WIDTH)
    if row_width > DIE_WIDTH + 1e-6:
        sys.exit(f"Floorplan: the row of partitions needs {row_width:.2f} um, wider than the fixed "
                 f"outline's {DIE_WIDTH:.2f} um")
    die_width = DIE_WIDTH
    die_height = DIE_HEIGHT
    core_left = SIDE_MARGIN
    core_bottom = SOUTH_MARGIN
    core_right = die_width - SIDE_MARGIN
    core_top = down(die_height - NORTH_GAP, ROW_HEIGHT)
    partition_y = down(core_top - NORTH_ROWS * ROW_HEIGHT - PARTITION_HALO - partition_height, ROW_HEIGHT)
    partition_top = partition_y + partition_height
    partition_x = [up(core_left + index * (partition_width + channel), SITE_WIDTH) for index in range(4)]
    strip_height = partition_y - PARTITION_HALO - core_bottom
    if strip_height < sram_height + SRAM_HALO + SRAM_BAND:
        sys.exit(f"Floorplan: south strip of {strip_height:.1f} um cannot hold the capture SRAM and its band")

    # Put the capture SRAM at the east end, pins facing north
    sram_x = down(core_right - sram_width, SITE_WIDTH)
    sram_y = core_bottom
    sram_top = sram_y + sram_height
    clock_pins = [sram_pins[name][0] for name in ("A_CLK", "B_CLK") if name in sram_pins]
    band_middle = sram_x + sum(clock_pins) / len(clock_pins)

    # Compute the utilization
    core_width = core_right - core_left
    sram_block = (sram_width + 2 * SRAM_HALO) * (sram_height + SRAM_HALO)
    strip_free = core_width * strip_height - sram_block
    strip_utilization = placed_area / strip_free
    core_area = core_width * (core_top - core_bottom)
    macro_area = 4 * partition_width * partition_height + sram_width * sram_height
    block_utilization = (placed_area + macro_area) / core_area
    needed_strip = (placed_area / STRIP_UTILIZATION + sram_block) / core_width

    # Lay out the clock trunk and H
    taps = [x + clk_offset for x in partition_x]
    centre = (taps[1] + taps[2]) / 2
    nodes = [(taps[0] + taps[1]) / 2, (taps[2] + taps[3]) / 2]
    leaf_y = partition_y - PARTITION_HALO - 18.0
    arm_y = leaf_y - 20.0
    trunk_y = arm_y - 20.0
    gate_y = down(partition_y - PARTITION_HALO - ROW_HEIGHT, ROW_HEIGHT) + core_bottom % ROW_HEIGHT
    root = (core_left + 12.0, core_bottom + 8.0)
    trunk_length = (trunk_y - root[1]) + (centre - root[0])
    repeaters = max(0, math.ceil(trunk_length / SEGMENT) - 1)
    arm_length = (centre - nodes[0]) + (trunk_y - arm_y)
    leaf_length = (nodes[0] - taps[0]) + (arm_y - leaf_y) + (leaf_y - gate_y)
    capture_tap = (band_middle, sram_top + SRAM_HALO + 12.0)

    # Centre a TopMetal1 strap pair in each channel
    period = partition_width + channel
    strap_pitch = round(period / round(period / STRAP_PITCH), 2)
    pair_centre = partition_x[1] - channel / 2 - core_left
    strap_offset = round((pair_centre - STRAP_WIDTH - STRAP_SPACING / 2) % strap_pitch, 2)

    # Keep the south pin zones apart
    zone_pitch = 4.8
    zone_width = 40 * zone_pitch
    request_zones = [(tap - zone_width / 2, tap + zone_width / 2) for tap in taps[:3]]
    request_zones.append((sram_x - SRAM_HALO - zone_width, sram_x - SRAM_HALO))
    centre_zone = (centre - 80.0, centre + 80.0)
    southwest_zone = (root[0] + 19.2, request_zones[0][0] - 4.8)
    zones = sorted(request_zones + [centre_zone, southwest_zone])
    for first, second in zip(zones, zones[1:]):
        if first[1] > second[0]:
            sys.exit(f"Floorplan: south pin zones {first} and {second} overlap")

    # Write the make settings
    scan_utilization = (cell_area + scan_area + macro_area) / core_area
    (output / "epc_top_floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n"
        f"export CORE_AREA = {core_left:.2f} {core_bottom:.2f} {core_right:.2f} {core_top:.2f}\n"
        f"export EPC_UTILIZATION_TARGET = {block_utilization:.3f}\n"
        f"export EPC_UTILIZATION_SCAN = {scan_utilization:.3f}\n"
        f"export EPC_SRAM_HALO = {PARTITION_HALO:.2f} {PARTITION_HALO:.2f}\n")

    # Write the numbers for the hooks
    values = {
        "die": f"0 0 {die_width:.2f} {die_height:.2f}",
        "core": f"{core_left:.2f} {core_bottom:.2f} {core_right:.2f} {core_top:.2f}",
        "partition_master": partition,
        "partition_x": " ".join(f"{x:.2f}" for x in partition_x),
        "partition_y": f"{partition_y:.2f}",
        "partition_size": f"{partition_width:.2f} {partition_height:.2f}",
        "partition_halo": f"{PARTITION_HALO:.2f}",
        "partition_top": f"{partition_top:.2f}",
        "sram_master": sram,
        "sram_origin": f"{sram_x:.2f} {sram_y:.2f}",
        "sram_orient": "MX",
        "sram_size": f"{sram_width:.2f} {sram_height:.2f}",
        "sram_halo": f"{SRAM_HALO:.2f}",
        "band_middle": f"{band_middle:.2f}",
        "root": f"{root[0]:.2f} {root[1]:.2f}",
        "trunk_y": f"{trunk_y:.2f}",
        "arm_y": f"{arm_y:.2f}",
        "leaf_y": f"{leaf_y:.2f}",
        "gate_y": f"{gate_y:.2f}",
        "centre": f"{centre:.2f}",
        "nodes": " ".join(f"{x:.2f}" for x in nodes),
        "taps": " ".join(f"{x:.2f}" for x in taps),
        "capture_tap": f"{capture_tap[0]:.2f} {capture_tap[1]:.2f}",
        "trunk_repeaters": str(repeaters),
        "request_zones": " ".join(f"{{{low:.2f} {high:.2f}}}" for low, high in request_zones),
        "centre_zone": f"{centre_zone[0]:.2f} {centre_zone[1]:.2f}",
        "southwest_zone": f"{southwest_zone[0]:.2f} {southwest_zone[1]:.2f}",
        "east_zone_bottom": f"{sram_top + SRAM_HALO + 4.0:.2f}",
        "strap": f"{STRAP_WIDTH:.2f} {STRAP_SPACING:.2f} {strap_pitch:.3f} {strap_offset:.3f}",
    }
    lines = ["# Generated by floorplan/epc_top_floorplan.py"]
    lines += [f"set ::floorplan({key}) {{{value}}}" for key, value in values.items()]
    (output / "epc_top_floorplan.tcl").write_text("\n".join(lines) + "\n")

    # Write the derivation
    report = [
        "epc_top floorplan",
        "",
        f"partition        {partition} {partition_width:.2f} x {partition_height:.2f} um, 4 in a row",
        f"channel          {channel:.2f} um",
        f"die              {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.3f}",
        f"core             {core_left:.2f} {core_bottom:.2f} {core_right:.2f} {core_top:.2f}",
        f"partition x      {' '.join(f'{x:.2f}' for x in partition_x)} at y {partition_y:.2f} to {partition_top:.2f}",
        f"north rows       {NORTH_ROWS} rows from y {partition_top + PARTITION_HALO:.2f} to {core_top:.2f} for the vernier port buffers",
        f"south strip      {strip_height:.2f} um ({needed_strip:.1f} um needed at {STRIP_UTILIZATION:.0%})",
        f"capture SRAM     {sram} at {sram_x:.2f} {sram_y:.2f} MX, band middle x {band_middle:.2f}",
        f"top cells        {cell_count} cells, {flop_count} flops, {cell_area:.0f} um2 synthesized",
        f"top placed area  {placed_area:.0f} um2 (scan {scan_area:.0f} um2, growth {GROWTH:.2f})",
        f"strip util       {100 * strip_utilization:.1f}% of {strip_free:.0f} um2",
        f"block util       {100 * block_utilization:.1f}% (cells and macros over core)",
        f"trunk            root {root[0]:.1f} {root[1]:.1f}, y {trunk_y:.2f}, {trunk_length:.0f} um, {repeaters} repeaters",
        f"H                centre {centre:.2f}, nodes {nodes[0]:.2f} {nodes[1]:.2f} "
        f"(W/4 {die_width / 4:.2f}, 3W/4 {3 * die_width / 4:.2f}), arm {arm_length:.0f} um, leaf {leaf_length:.0f} um",
        f"taps             {' '.join(f'{x:.2f}' for x in taps)} at y {gate_y:.2f}; capture {capture_tap[0]:.2f} {capture_tap[1]:.2f}",
        f"TopMetal1 pairs  pitch {strap_pitch:.3f} um, offset {strap_offset:.3f} um, one pair centred in each channel",
    ]
    (output / "epc_top_floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
