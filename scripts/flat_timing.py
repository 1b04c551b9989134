#!/usr/bin/env python3
# Flat timing of the block

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Name the cell libraries and parasitics of each corner, then its SRAM libraries
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
}

# Name the kinds of region that the timer writes, in the order of the tables
REGIONS = ("partition ", "top tap ", "top ungated", "capture core_clk", "capture tmu_clk", "unplaced", "vernier", "block")


def log(message):
    print(f"flat timing: {message}", flush=True)


def session_inputs(arguments, mode, corner):
    """Files of one session, keyed by the variable that passes them."""
    cells, srams = CORNERS[corner]
    libraries = [arguments.cell_lib_dir / f"sg13g2_stdcell_{cells}.lib"]
    libraries += [arguments.sram_lib_dir / f"{sram}_{srams}.lib" for sram in arguments.sram]
    return {
        "FLAT_LIBS": libraries,
        "FLAT_PIN_NETLIST": [arguments.pin_netlist],
        "FLAT_TOP_NETLIST": [arguments.top_netlist],
        "FLAT_TOP_SPEF": [arguments.top_parasitics / f"{cells}.spef"],
        "FLAT_PIN_SPEF": [arguments.pin_parasitics / f"{cells}.spef"],
        "FLAT_SDC": [arguments.sdc[mode]],
    }


def run_session(arguments, mode, corner):
    """Time one mode at one corner; returns the rows of its table, or None."""
    folder = arguments.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "table.tsv"
    table.unlink(missing_ok=True)
    inputs = session_inputs(arguments, mode, corner)
    missing = [str(path) for paths in inputs.values() for path in paths if not Path(path).is_file()]
    if missing:
        for path in missing:
            log(f"{mode} {corner}: missing input {path}")
        return None

    environment = dict(os.environ)
    environment.update({name: " ".join(str(Path(path).resolve()) for path in paths) for name, paths in inputs.items()})
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP": arguments.top,
        "FLAT_PARTITIONS": " ".join(arguments.partition),
        "FLAT_VERNIER_PORTS": arguments.vernier_ports,
        "FLAT_THREADS": str(arguments.threads),
        "FLAT_REPORTS": str(folder.resolve()),
        "FLAT_TABLE": str(table.resolve()),
    })
    log(f"{mode} {corner}: timing in {folder}")
    with open(folder / "timing.log", "w") as output:
        process = subprocess.Popen(arguments.timer.split() + ["-exit", str(HERE / "flat_timing.tcl")],
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if (line.startswith("Flat:") and ", insertion " not in line) or "Error" in line:
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    if process.returncode != 0 or not table.is_file():
        log(f"{mode} {corner}: the timer failed (exit {process.returncode}), see {folder / 'timing.log'}")
        return None
    with open(table) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def region_order(row):
    """Sort key that lists partitions, top regions, capture paths, then the vernier and block rows."""
    item = row["item"]
    rank = next(rank for rank, prefix in enumerate(REGIONS + ("",)) if item.startswith(prefix))
    return (rank, row["clock"], item)


def is_region(row):
    return row["item"].startswith(REGIONS)


def judge(arguments, mode, rows):
    """Add the bound and verdict to each row; returns the number of misses."""
    misses = 0
    found = set()
    clocks = []
    for row in rows:
        item = row["item"]
        bound = "-"
        verdict = None
        if item == "annotation":
            bound = "0 loaded drivers"
            passed = int(row["pins"]) == 0
        elif item == "period":
            clocks.append(row["clock"])
            expected = arguments.period.get(row["clock"])
            passed = True
            if expected is not None:
                bound = f"{expected:g}"
                passed = abs(float(row["least_ns"]) - expected) < 1e-4
        elif item in ("setup_slack", "hold_slack"):
            # A slack printed as -0.000000 is still a violation
            bound = ">= 0"
            passed = not row["least_ns"].strip().startswith("-") and float(row["least_ns"]) >= 0.0
        elif item == "not a sink":
            bound = "reason given"
            passed = bool(row["note"].strip("- "))
            verdict = "noted" if passed else None
        elif item in ("unclocked", "unhandled"):
            bound = "0 pins"
            passed = int(row["pins"]) == 0
        elif is_region(row):
            found.add((item, row["clock"]))
            spread = float(row["greatest_ns"]) - float(row["least_ns"])
            row["spread_ns"] = f"{spread:.4f}"
            bounds = [f"insertion <= {arguments.insertion_limit:g}"]
            passed = float(row["greatest_ns"]) <= arguments.insertion_limit
            if mode == arguments.skew_mode and item == "block":
                bounds.append(f"skew <= {arguments.skew_limit:g}")
                passed = passed and spread <= arguments.skew_limit
            if mode == arguments.skew_mode and item == "vernier" and row["clock"] == arguments.vernier_clock:
                bounds.append(f"spread <= {arguments.vernier_limit:g}")
                passed = passed and spread <= arguments.vernier_limit
            if item.startswith("unplaced"):
                bounds.append("sinks in a region of the tree")
                passed = False
            bound = ", ".join(bounds)
        else:
            bound = "an item of the table"
            passed = False
        row.setdefault("spread_ns", "-")
        row["bound"] = bound
        row["verdict"] = verdict or ("pass" if passed else "MISS")
        misses += not passed

    # Hold the functional mode to every clock's block and to the regions that the limits name
    if mode == arguments.skew_mode:
        needed = [("block", clock) for clock in clocks]
        needed.append(("vernier", arguments.vernier_clock))
        needed += [(f"partition {partition}", arguments.vernier_clock) for partition in arguments.partition]
        for item, clock in needed:
            if (item, clock) not in found:
                log(f"{mode}: no {item} sinks on {clock}")
                misses += 1
    return misses


def write_regions(arguments, rows):
    """Write and print the functional mode's insertion and skew by region, clock and corner."""
    regions = sorted((row for row in rows if row["mode"] == arguments.skew_mode and is_region(row)),
                     key=lambda row: (arguments.corner.index(row["corner"]),) + region_order(row))
    columns = ["mode", "corner", "region", "clock", "sinks", "sram_pins", "min_ns", "max_ns", "mean_ns", "skew_ns",
               "earliest_sink", "latest_sink", "bound", "verdict"]
    table = [dict(zip(columns, (row["mode"], row["corner"], row["item"], row["clock"], row["pins"], row["srams"],
                                row["least_ns"], row["greatest_ns"], row["mean_ns"], row["spread_ns"],
                                row["earliest"], row["latest"], row["bound"], row["verdict"])))
             for row in regions]
    arguments.regions.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.regions, "w", newline="") as file:
        writer = csv.DictWriter(file, columns, delimiter="\t")
        writer.writeheader()
        writer.writerows(table)
    log(f"wrote {arguments.regions}")

    # Print the table without the sink names, which follow for the missed rows
    log(f"insertion and skew by region, {arguments.skew_mode} mode, late arrival in ns")
    print(f"  {'corner':6} {'region':20} {'clock':9} {'sinks':>6} {'SRAM':>5} {'min':>7} {'max':>7} "
          f"{'mean':>7} {'skew':>7}  verdict", flush=True)
    for row in table:
        print(f"  {row['corner']:6} {row['region']:20} {row['clock']:9} {row['sinks']:>6} {row['sram_pins']:>5} "
              f"{float(row['min_ns']):7.3f} {float(row['max_ns']):7.3f} {float(row['mean_ns']):7.3f} "
              f"{float(row['skew_ns']):7.3f}  {row['verdict']}", flush=True)


def summarise(arguments, mode, corner, rows):
    """Print one session's slack, insertion, skew per clock and the clock pins left out."""
    session = {(row["item"], row["clock"]): row for row in rows if row["mode"] == mode and row["corner"] == corner}
    if not session:
        return
    regions = [row for row in session.values() if is_region(row) and row["item"] not in ("block", "vernier")]
    latest = max(regions, key=lambda row: float(row["greatest_ns"]), default=None)
    words = [f"setup {float(session[('setup_slack', '-')]['least_ns']):+.3f} ns",
             f"hold {float(session[('hold_slack', '-')]['least_ns']):+.3f} ns"]
    if latest:
        words.append(f"insertion up to {float(latest['greatest_ns']):.3f} ns ({latest['item']}, {latest['clock']})")
    log(f"{mode} {corner}: " + ", ".join(words))
    for (item, clock), row in sorted(session.items()):
        srams = int(row["srams"]) if item in ("block", "vernier") else 0
        pins = "SRAM clock pin" if srams == 1 else "SRAM clock pins"
        if item == "block" and mode == arguments.skew_mode:
            log(f"{mode} {corner}: {clock} skew {float(row['spread_ns']):.3f} ns over {row['pins']} sinks, "
                f"of which {srams} {pins} ({row['verdict']})")
        elif item == "block":
            log(f"{mode} {corner}: {clock} spread {float(row['spread_ns']):.3f} ns over {row['pins']} sinks, "
                f"of which {srams} {pins}, no skew limit in this mode")
        elif item == "vernier":
            log(f"{mode} {corner}: {clock} vernier spread {float(row['spread_ns']):.3f} ns over {row['pins']} "
                f"registers ({row['verdict']})")
    for (item, clock), row in sorted(session.items()):
        if item == "not a sink":
            log(f"{mode} {corner}: not counted as sinks: {row['pins']} {clock}, because {row['note']}")


def parse_pairs(words, convert):
    pairs = {}
    for word in words:
        key, _, value = word.partition("=")
        pairs[key] = convert(value)
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Time the block flat across its levels, by mode and corner")
    parser.add_argument("--timer", required=True, help="timer command that takes OpenROAD scripts and links without LEF")
    parser.add_argument("--top", default="epc_top")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--pin-netlist", type=Path, required=True, help="netlist of the partition")
    parser.add_argument("--top-parasitics", type=Path, required=True, help="folder of the top's CORNER.spef")
    parser.add_argument("--pin-parasitics", type=Path, required=True, help="folder of the partition's CORNER.spef")
    parser.add_argument("--partition", action="append", required=True, help="instance of the partition")
    parser.add_argument("--cell-lib-dir", type=Path, required=True)
    parser.add_argument("--sram-lib-dir", type=Path, required=True)
    parser.add_argument("--sram", action="append", required=True, help="SRAM master")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), required=True)
    parser.add_argument("--period", action="append", default=[], help="CLOCK=NS that the constraints must set")
    parser.add_argument("--vernier-ports", default="vern*")
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True, help="block-wide skew of every clock of the skew mode")
    parser.add_argument("--vernier-limit", type=float, required=True, help="spread of the vernier registers")
    parser.add_argument("--vernier-clock", default="core_clk")
    parser.add_argument("--skew-mode", default="func", help="functional mode, whose clocks the skew limit binds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True, help="folder of the sessions")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--regions", type=Path, required=True, help="table of the skew mode's regions")
    arguments = parser.parse_args()
    arguments.sdc = parse_pairs(arguments.sdc, Path)
    arguments.period = parse_pairs(arguments.period, float)

    # Time each mode at each corner, one corner a session
    misses = 0
    rows = []
    for mode in arguments.sdc:
        for corner in arguments.corner:
            session = run_session(arguments, mode, corner)
            if session is None:
                misses += 1
                continue
            misses += judge(arguments, mode, session)
            rows += session

    # Write the table
    columns = ["mode", "corner", "item", "clock", "pins", "srams", "least_ns", "greatest_ns", "mean_ns", "spread_ns",
               "earliest", "latest", "bound", "verdict", "note"]
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.table, "w", newline="") as file:
        writer = csv.DictWriter(file, columns, delimiter="\t", extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    log(f"wrote {arguments.table}")
    write_regions(arguments, rows)

    # Print the summary of each session and every missed row with the sinks at both ends
    for mode in arguments.sdc:
        for corner in arguments.corner:
            summarise(arguments, mode, corner, rows)
    for row in rows:
        if row["verdict"] in ("pass", "noted"):
            continue
        if not is_region(row):
            log(f"MISS {row['mode']} {row['corner']} {row['item']} {row['clock']}: pins {row['pins']}, "
                f"value {row['least_ns']}, bound {row['bound']}")
        else:
            log(f"MISS {row['mode']} {row['corner']} {row['item']} {row['clock']}: {row['pins']} pins, "
                f"least {row['least_ns']}, greatest {row['greatest_ns']}, spread {row['spread_ns']} ns, "
                f"bound {row['bound']}")
        if row["earliest"] not in ("", "-"):
            log(f"  earliest {row['earliest']} at {row['least_ns']} ns, latest {row['latest']} at "
                f"{row['greatest_ns']} ns")
        elif row["note"] not in ("", "-"):
            log(f"  {row['note']}")
    if misses:
        log(f"FAIL, targets missed or inputs missing: {misses}")
        return 1
    log("PASS, every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
