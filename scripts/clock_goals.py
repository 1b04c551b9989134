#!/usr/bin/env python3
# Clock tree goals from flat timing

import argparse
import csv
import sys
from pathlib import Path

GOALS = (
    ("skew", "core_clk skew over the block", "ns"),
    ("insertion", "latest core_clk sink", "ns"),
    ("top_late", "latest top sink after the partition registers' mean", "ns"),
    ("vernier", "vernier register spread", "ns"),
)


class RegionError(Exception):
    pass


def log(message):
    print(f"clock goals: {message}", flush=True)


def read_regions(path, mode):
    """{corner: {(region, clock): row}} of a flat timing region table, one mode."""
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise RegionError(f"cannot read {path}: {error}") from None
    if not rows:
        raise RegionError(f"{path} holds no region")
    corners = {}
    for number, row in enumerate(rows, start=2):
        try:
            for key in ("min_ns", "max_ns", "mean_ns", "skew_ns"):
                float(row[key])
        except (KeyError, TypeError, ValueError):
            raise RegionError(f"{path} line {number}: cannot read the figures") from None
        if row["mode"] == mode:
            corners.setdefault(row["corner"], {})[(row["region"], row["clock"])] = row
    return corners


def figures(regions, clock):
    """The goal figures of one corner."""
    block = regions.get(("block", clock))
    vernier = regions.get(("vernier", clock))
    partitions = [row for (name, row_clock), row in regions.items()
                  if name.startswith("partition ") and row_clock == clock]
    top = [row for (name, row_clock), row in regions.items()
           if row_clock == clock and (name.startswith("top ") or name == "capture core_clk")]
    if block is None or vernier is None or not partitions or not top:
        raise RegionError("the table lacks the block, vernier, partition or top regions of " + clock)
    partition_mean = sum(float(row["mean_ns"]) for row in partitions) / len(partitions)
    latest = max(top, key=lambda row: float(row["max_ns"]))
    return {
        "skew": (float(block["skew_ns"]), f"{block['earliest_sink']} to {block['latest_sink']}"),
        "insertion": (float(block["max_ns"]), block["latest_sink"]),
        "top_late": (float(latest["max_ns"]) - partition_mean,
                     f"{latest['latest_sink']} at {float(latest['max_ns']):.3f} ns, partitions' mean "
                     f"{partition_mean:.3f} ns"),
        "vernier": (float(vernier["skew_ns"]), f"{vernier['earliest_sink']} to {vernier['latest_sink']}"),
    }


def main():
    parser = argparse.ArgumentParser(description="Compare the clock tree with its goals, from flat timing's regions")
    parser.add_argument("regions", type=Path, help="region table written by flat timing")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--judged-corner", default="slow")
    parser.add_argument("--goal", action="append", required=True, help="NAME=BOUND in ns, NAME one of "
                        + ", ".join(name for name, _, _ in GOALS))
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    # Read the bounds and the regions
    bounds = {}
    for word in arguments.goal:
        name, _, value = word.partition("=")
        if name not in {goal[0] for goal in GOALS}:
            log(f"FAIL, unknown goal {name}")
            return 1
        bounds[name] = float(value)
    try:
        corners = read_regions(arguments.regions, arguments.mode)
        if arguments.judged_corner not in corners:
            raise RegionError(f"{arguments.regions} has no {arguments.mode} rows at the {arguments.judged_corner} corner")
        measured = {corner: figures(regions, arguments.clock) for corner, regions in corners.items()}
    except RegionError as error:
        log(f"FAIL, {error}")
        return 1

    # Report each goal at the judged corner, with the other corners beside it
    rows = []
    missed = 0
    for name, text, unit in GOALS:
        if name not in bounds:
            continue
        value, where = measured[arguments.judged_corner][name]
        met = value <= bounds[name]
        missed += not met
        others = ", ".join(f"{corner} {measured[corner][name][0]:.3f}" for corner in sorted(measured)
                           if corner != arguments.judged_corner)
        log(f"{'met' if met else 'MISSED'}: {text} {value:.3f} {unit} at the {arguments.judged_corner} corner, "
            f"goal at most {bounds[name]:.3f} ({others}); {where}")
        rows.append({"goal": name, "corner": arguments.judged_corner, "value_ns": f"{value:.4f}",
                     "bound_ns": f"{bounds[name]:.4f}", "met": "yes" if met else "no", "where": where,
                     "other_corners": others})
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.table, "w", newline="") as file:
        writer = csv.DictWriter(file, list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    log(f"{len(rows) - missed} of {len(rows)} goals met, table in {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
