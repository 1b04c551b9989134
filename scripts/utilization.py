#!/usr/bin/env python3
# Partition utilization and gated share of the final layouts

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gated_share  # noqa: E402

PHYSICAL_CELLS = re.compile(r"fill|decap")
SPARE_PREFIX = "spare_"


def log(message):
    print(f"utilization: {message}", flush=True)


def read_lef_sizes(paths):
    """Width and height of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(path):
    """Rows and placed components of a DEF file, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                             text, re.M):
        x, y, count_x, _, step_x, _ = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    components = []
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            components.append((match.group(1), match.group(2)))
    return rows, components


def core_area(rows):
    """Area covered by the rows: their span across, and from the lowest to one row above the highest."""
    heights = sorted({round(y, 4) for _, y, _ in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    by_height = {}
    for x_low, y, x_high in rows:
        low, high = by_height.get(round(y, 4), (x_low, x_high))
        by_height[round(y, 4)] = (min(low, x_low), max(high, x_high))
    return sum((high - low) * pitch for low, high in by_height.values())


def cell_areas(components, sizes):
    """Count and area of the cells and macros, and of the spare cells among them."""
    counted = [(name, master) for name, master in components if not PHYSICAL_CELLS.search(master)]
    spares = [master for name, master in counted if name.startswith(SPARE_PREFIX)]
    return {"count": len(counted), "area": sum(sizes[master][0] * sizes[master][1] for _, master in counted),
            "spare_count": len(spares), "spare_area": sum(sizes[master][0] * sizes[master][1] for master in spares)}


class LayoutModule(gated_share.Module):
    """A module whose held ports may reach a cell through the repair's buffers and inverters."""

    def constant(self, net):
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if re.fullmatch(r"1'b[01]", net):
                return int(net[-1]) ^ inverted
            if self.ports.get(net) == "input":
                value = self.held.get(net)
                return None if value is None else value ^ inverted
            driver = self.drivers.get(net)
            if not driver:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = self.cells[instance["master"]]
            function = (cell["outputs"][pin] or "").replace(" ", "")
            if function in ("0", "1"):
                return int(function) ^ inverted
            inputs = [name for name in cell["inputs"] if name in instance["pins"]]
            if len(inputs) != 1:
                return None
            if function == inputs[0]:
                net = instance["pins"][inputs[0]]
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                inverted ^= 1
                net = instance["pins"][inputs[0]]
            else:
                return None
        return None


def gated_count(liberty, netlists, top, clock, held):
    """Flops of a clock in the whole block, and those behind a clock gate."""
    cells = {}
    for path in liberty:
        log(f"reading {path}")
        gated_share.parse_liberty(path, cells)
    modules = {}
    for path in netlists:
        log(f"reading {path}")
        gated_share.parse_netlist(path, modules)
    if top not in modules:
        return None
    flops = LayoutModule(top, modules[top], cells, modules, held).flops()
    lost = sum(1 for port, _ in flops if port is None)
    if lost:
        log(f"{lost} flops trace to no port")
    return gated_share.share(flops, clock)


def main():
    parser = argparse.ArgumentParser(description="Utilization of the partition and gated share of the block")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the partition")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization-target", type=float, required=True, help="percent")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="percentage points")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlist, one per level")
    parser.add_argument("--top", default="epc_top")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the mode")
    parser.add_argument("--gated-min", type=float, required=True, help="least gated share in percent")
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    # Stop on a missing input
    missing = [str(path) for path in [arguments.def_file, *arguments.lef, *arguments.liberty, *arguments.netlist]
               if not Path(path).is_file()]
    for path in missing:
        log(f"missing input {path}")
    if missing:
        log("FAIL, inputs missing")
        return 1
    failures = 0

    # Add up the cells and macros over the core
    log(f"reading {arguments.def_file}")
    sizes = read_lef_sizes(arguments.lef)
    rows, components = read_layout(arguments.def_file)
    if not rows or not components:
        log(f"{arguments.def_file} has no rows or no components")
        return 1
    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        log(f"no LEF size for {', '.join(unknown)}")
        return 1
    areas = cell_areas(components, sizes)
    cell_count, cell_area = areas["count"], areas["area"]
    core = core_area(rows)
    utilization = 100.0 * cell_area / core
    low = arguments.utilization_target - arguments.utilization_tolerance
    high = arguments.utilization_target + arguments.utilization_tolerance
    within = low <= utilization <= high
    failures += not within
    log(f"partition: {cell_count} cells and macros, {cell_area:.0f} um2 over a core of {core:.0f} um2, "
        f"{utilization:.1f}% ({'within' if within else 'outside'} {low:g} to {high:g}%)")

    # Report the figure without the spare cells, which is not judged
    bare_count = cell_count - areas["spare_count"]
    bare_area = cell_area - areas["spare_area"]
    bare_utilization = 100.0 * bare_area / core
    log(f"partition without spares: {bare_count} cells and macros, {bare_area:.0f} um2, {bare_utilization:.1f}% "
        f"({areas['spare_count']} spare cells of {areas['spare_area']:.0f} um2 left out, reported only)")

    # Count the gated share of the final netlists, each partition once an instance
    held = {port: int(value) for port, _, value in (word.partition("=") for word in arguments.hold)}
    counts = gated_count(arguments.liberty, arguments.netlist, arguments.top, arguments.clock, held)
    if counts is None or not counts[0]:
        log(f"no {arguments.clock} flops found under {arguments.top}")
        return 1
    count, gated = counts
    share = 100.0 * gated / count
    enough = share >= arguments.gated_min
    failures += not enough
    log(f"gated share: {gated} of {count} {arguments.clock} flops behind a clock gate, {share:.1f}% "
        f"({'at least' if enough else 'below'} {arguments.gated_min:g}%)")

    # Write the table
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.table, "w") as table:
        table.write("figure\tvalue\tcount\tbound\tverdict\n")
        table.write(f"partition_utilization_pct\t{utilization:.2f}\t{cell_count} cells, {cell_area:.0f} of {core:.0f} um2"
                    f"\t{low:g} to {high:g}\t{'pass' if within else 'MISS'}\n")
        table.write(f"partition_utilization_without_spares_pct\t{bare_utilization:.2f}\t{bare_count} cells, "
                    f"{bare_area:.0f} of {core:.0f} um2\t-\treported\n")
        table.write(f"gated_share_pct\t{share:.2f}\t{gated} of {count}\t>= {arguments.gated_min:g}"
                    f"\t{'pass' if enough else 'MISS'}\n")
    log(f"wrote {arguments.table}")
    if failures:
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
