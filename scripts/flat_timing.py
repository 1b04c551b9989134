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
            if (line.startswith("Flat:") and " pins, insertion " not in line) or "Error" in line:
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    if process.returncode != 0 or not table.is_file():
        log(f"{mode} {corner}: the timer failed (exit {process.returncode}), see {folder / 'timing.log'}")
        return None
    with open(table) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def judge(arguments, mode, rows):
    """Add the bound and verdict to each row; returns the number of misses."""
    misses = 0
    found = set()
    for row in rows:
        item = row["item"]
        bound = "-"
        passed = True
        if item == "annotation":
            bound = "0 loaded drivers"
            passed = int(row["pins"]) == 0
        elif item == "period":
            expected = arguments.period.get(row["clock"])
            if expected is not None:
                bound = f"{expected:g}"
                passed = abs(float(row["least_ns"]) - expected) < 1e-4
        elif item in ("setup_slack", "hold_slack"):
            bound = ">= 0"
            passed = float(row["least_ns"]) >= 0.0
        else:
            found.add((item, row["clock"]))
            spread = float(row["greatest_ns"]) - float(row["least_ns"])
            row["spread_ns"] = f"{spread:.4f}"
            bounds = [f"insertion <= {arguments.insertion_limit:g}"]
            passed = float(row["greatest_ns"]) <= arguments.insertion_limit
            if row["clock"] == arguments.skew_clock and item == "block":
                bounds.append(f"skew <= {arguments.skew_limit:g}")
                passed = passed and spread <= arguments.skew_limit
            if row["clock"] == arguments.skew_clock and item == "vernier":
                bounds.append(f"spread <= {arguments.vernier_limit:g}")
                passed = passed and spread <= arguments.vernier_limit
            bound = ", ".join(bounds)
        row.setdefault("spread_ns", "-")
        row["bound"] = bound
        row["verdict"] = "pass" if passed else "MISS"
        misses += not passed

    # Hold the functional mode to the regions that the limits name
    if mode == arguments.skew_mode:
        needed = [("block", arguments.skew_clock), ("vernier", arguments.skew_clock)]
        needed += [(f"partition {partition}", arguments.skew_clock) for partition in arguments.partition]
        for item, clock in needed:
            if (item, clock) not in found:
                log(f"{mode}: no {item} pins on {clock}")
                misses += 1
    return misses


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
    parser.add_argument("--skew-limit", type=float, required=True, help="block-wide skew on the skew clock")
    parser.add_argument("--vernier-limit", type=float, required=True, help="spread of the vernier registers")
    parser.add_argument("--skew-clock", default="core_clk")
    parser.add_argument("--skew-mode", default="func", help="mode in which the regions must all be found")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True, help="folder of the sessions")
    parser.add_argument("--table", type=Path, required=True)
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
    columns = ["mode", "corner", "item", "clock", "pins", "least_ns", "greatest_ns", "spread_ns", "bound", "verdict"]
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.table, "w", newline="") as file:
        writer = csv.DictWriter(file, columns, delimiter="\t", extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    log(f"wrote {arguments.table}")

    # Print the summary, one line a session and every missed row
    for mode in arguments.sdc:
        for corner in arguments.corner:
            session = {row["item"] + "|" + row["clock"]: row for row in rows
                       if row["mode"] == mode and row["corner"] == corner}
            if not session:
                continue
            regions = [row for row in session.values()
                       if row["greatest_ns"] not in ("", "-") and row["item"] != "block" and not row["item"].startswith("tap ")]
            latest = max(regions, key=lambda row: float(row["greatest_ns"]), default=None)
            words = [f"setup {float(session['setup_slack|-']['least_ns']):+.3f} ns",
                     f"hold {float(session['hold_slack|-']['least_ns']):+.3f} ns"]
            if latest:
                words.append(f"insertion up to {float(latest['greatest_ns']):.3f} ns ({latest['item']})")
            for key, label in ((f"block|{arguments.skew_clock}", "block skew"),
                               (f"vernier|{arguments.skew_clock}", "vernier spread")):
                if key in session:
                    words.append(f"{label} {float(session[key]['spread_ns']):.3f} ns")
            log(f"{mode} {corner}: " + ", ".join(words))
    for row in rows:
        if row["verdict"] != "pass":
            log(f"MISS {row['mode']} {row['corner']} {row['item']} {row['clock']}: least {row['least_ns']}, "
                f"greatest {row['greatest_ns']}, spread {row['spread_ns']} ns, bound {row['bound']}")
    if misses:
        log(f"FAIL, targets missed or inputs missing: {misses}")
        return 1
    log("PASS, every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
