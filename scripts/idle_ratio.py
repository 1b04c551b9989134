#!/usr/bin/env python3
# Idle power ratio of the block

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUNS = ("workload", "idle")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")
# Parts of each level, as the timer script sorts the cells; antenna diodes are apart from the logic
PARTS = ("registers", "clock_tree", "logic", "diodes")
LEVELS = ("partition", "top")
# Largest difference between the parts of both levels and the standard-cell total
SPLIT_TOLERANCE_MW = 0.01

# Name the cell libraries and parasitics of each corner, then its SRAM libraries
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}


def log(message):
    print(f"idle ratio: {message}", flush=True)


def simulate(arguments, run, folder):
    """Run the bench on the final netlists; returns the full dump and the run's window in ns."""
    files = folder / "files.f"
    files.write_text("".join(f"{Path(path).resolve()}\n" for path in arguments.sources))
    dump = folder / "run.vcd"
    command = arguments.simulate.format(files=files.resolve(), vcd=dump.resolve())
    command = shlex.split(command) + [f"+test={run}"] + arguments.plusarg
    log(f"{run}: simulating, log in {folder / 'simulation.log'}")
    with open(folder / "simulation.log", "w") as output:
        process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    text = (folder / "simulation.log").read_text()
    verdict = re.findall(r"^BENCH (\w+)", text, re.M)
    if process.returncode != 0 or verdict != ["PASS"]:
        log(f"{run}: the bench did not pass (exit {process.returncode}, verdict {' '.join(verdict) or 'none'})")
        return None, None
    window = [re.search(rf"^FIGURE {run}_{edge}_ns\s+(\S+)", text, re.M) for edge in ("start", "end")]
    if not all(window):
        log(f"{run}: the bench printed no FIGURE {run}_start_ns and {run}_end_ns")
        return None, None
    return dump, tuple(float(match.group(1)) for match in window)


def timescale_ps(header):
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", header)
    if not match:
        raise ValueError("no $timescale in the dump")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale


def trim_dump(source, target, start_ns, end_ns):
    """Copy the part of a VCD dump between two times, shifted to start at 0."""
    header = []
    with open(source) as dump, open(target, "w") as out:
        for line in dump:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        out.writelines(header)
        step = timescale_ps("".join(header))
        start = round(start_ns * 1000 / step)
        end = round(end_ns * 1000 / step)
        values = {}
        inside = False
        last = None
        for line in dump:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                last = time
                if not inside:
                    if time <= start:
                        continue
                    out.write("#0\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    inside = True
                if time > end:
                    out.write(f"#{end - start}\n")
                    return True
                out.write(f"#{time - start}\n")
            elif head == "$":
                continue
            elif inside:
                out.write(line)
            elif head in "bBrR":
                values[line.split()[1]] = line
            elif line.strip():
                values[line[1:].strip()] = line
    # A dump that stops at the window's end covers it, as a dump trimmed before does
    if inside and last == end:
        return True
    log(f"the dump {source} ends at {last} steps, before the window end {end}")
    return False


def corner_inputs(arguments, corner):
    """Libraries and parasitics of one corner, keyed by the variable that passes them."""
    cells, srams = CORNERS[corner]
    libraries = [arguments.cell_lib_dir / f"sg13g2_stdcell_{cells}.lib"]
    libraries += [arguments.sram_lib_dir / f"{sram}_{srams}.lib" for sram in arguments.sram]
    return {
        "POWER_LIBS": libraries,
        "POWER_TOP_SPEF": [arguments.top_parasitics / f"{cells}.spef"],
        "POWER_PIN_SPEF": [arguments.pin_parasitics / f"{cells}.spef"],
    }


def measure_power(arguments, run, corner, dump, folder):
    """Power of one run at one corner by group, in watts, as (total, leakage); None when the timer fails."""
    inputs = corner_inputs(arguments, corner)
    inputs.update({
        "POWER_PIN_NETLIST": [arguments.pin_netlist],
        "POWER_TOP_NETLIST": [arguments.top_netlist],
        "POWER_SDC": [arguments.sdc],
        "POWER_VCD": [dump],
    })
    environment = dict(os.environ)
    environment.update({name: " ".join(str(Path(path).resolve()) for path in paths) for name, paths in inputs.items()})
    result = folder / f"power_{corner}.txt"
    result.unlink(missing_ok=True)
    environment.update({
        "POWER_TOP": arguments.top,
        "POWER_PARTITIONS": " ".join(arguments.partition),
        "POWER_SCOPE": arguments.scope,
        "POWER_THREADS": str(arguments.threads),
        "POWER_RESULT": str(result.resolve()),
    })
    if arguments.split_table:
        # The timer splits the cells by level and part, and takes each group's
        # comma-separated patterns, when this is set, even with no group
        environment["POWER_SPLIT"] = " ".join(word.replace("=", " ", 1) for word in arguments.split)
    log(f"{run}: power at the {corner} corner ({CORNERS[corner][0]}), log in {folder / f'power_{corner}.log'}")
    with open(folder / f"power_{corner}.log", "w") as output:
        process = subprocess.Popen(shlex.split(arguments.timer) + ["-exit", str(HERE / "idle_ratio.tcl")],
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith(("Power:", "Annotated", "Error")):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    if process.returncode != 0 or not result.is_file():
        log(f"{run} {corner}: the timer failed (exit {process.returncode})")
        return None
    return parse_power_result(result.read_text())


def parse_power_result(text):
    """Read the timer script's result: power by group in watts as (totals, leakages).

    totals holds each report group's total, "unannotated" (a pin count), and
    when the split was asked "levels" {level: {part: (cells, W)}}, "instances"
    {partition: {part: (cells, W)}}, "macro" (cells, W) and "split"
    {label: (cells, W, partition cells, partition W, top cells, top W)}.
    """
    totals, leakages = {}, {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "unannotated":
            totals["unannotated"] = int(words[1])
        elif words[0] == "level":
            totals.setdefault("levels", {}).setdefault(words[1], {})[words[2]] = (int(words[3]), float(words[4]))
        elif words[0] == "instance":
            totals.setdefault("instances", {}).setdefault(words[1], {})[words[2]] = (int(words[3]), float(words[4]))
        elif words[0] == "macro":
            totals["macro"] = (int(words[1]), float(words[2]))
        elif words[0] == "split":
            count, power = int(words[2]), float(words[3])
            if len(words) >= 8:
                where = (int(words[4]), float(words[5]), int(words[6]), float(words[7]))
            else:
                where = (0, 0.0, count, power)
            totals.setdefault("split", {})[words[1]] = (count, power) + where
        else:
            totals[words[0]] = float(words[4])
            leakages[words[0]] = float(words[3])
    return totals, leakages


def split_rows(groups, partitions):
    """Rows of the split table for one run at one corner, from the parsed timer result.

    Each row is (level, group, kind, cells, power in mW, share in percent of the
    standard cells, per-partition cells, per-partition mW); the per-partition
    figures are the means over the partitions, for partition rows only.
    """
    standard = groups["Standard"] * 1e3
    count = len(partitions)
    levels = groups.get("levels", {})
    rows = []

    def row(level, group, kind, cells, power, mean):
        share = f"{100 * power / standard:.2f}" if standard else "-"
        if mean:
            rows.append((level, group, kind, cells, power, share, cells / count, power / count))
        else:
            rows.append((level, group, kind, cells, power, share, None, None))

    for level in LEVELS:
        parts = levels.get(level, {})
        for part in PARTS:
            cells, watts = parts.get(part, (0, 0.0))
            row(level, part, "part", cells, watts * 1e3, level == "partition")
        row(level, "total", "total", sum(cells for cells, _ in parts.values()),
            sum(watts for _, watts in parts.values()) * 1e3, level == "partition")
    for partition in partitions:
        parts = groups.get("instances", {}).get(partition, {})
        for part in PARTS:
            cells, watts = parts.get(part, (0, 0.0))
            row(partition, part, "part", cells, watts * 1e3, False)
    cells = sum(cells for parts in levels.values() for cells, _ in parts.values())
    row("block", "standard", "total", cells, split_sum(groups) * 1e3, False)
    macro_cells, macro_watts = groups.get("macro", (0, groups.get("Macro", 0.0)))
    rows.append(("block", "sram", "macro", macro_cells, macro_watts * 1e3, "-", None, None))
    for label, (cells, watts, pin_cells, pin_watts, top_cells, top_watts) in groups.get("split", {}).items():
        level = "both" if pin_cells and top_cells else ("partition" if pin_cells else "top")
        row(level, label, "measure", cells, watts * 1e3, level == "partition")
    return rows


def split_sum(groups):
    """Power in watts of every part of both levels, which should be the standard cells' total."""
    return sum(watts for parts in groups.get("levels", {}).values() for _, watts in parts.values())


def check_split(groups, tolerance_mw=SPLIT_TOLERANCE_MW):
    """Whether the parts of both levels add up to the standard-cell total; returns (passed, parts mW, total mW)."""
    if set(groups.get("levels", {})) != set(LEVELS):
        return False, None, groups["Standard"] * 1e3
    parts = split_sum(groups) * 1e3
    standard = groups["Standard"] * 1e3
    return abs(parts - standard) <= tolerance_mw, parts, standard


def judge_bounds(figures, bounds, corner, srams=None):
    """Hold each run's standard-cell power (mW) to its bound (mW) at the judged corner.

    figures and bounds are keyed by run; a run without a bound is not judged, and
    a bound without a figure fails. The figure is compared as the table writes it,
    to 0.1 uW, so that a figure equal to its bound passes. Returns (lines, passed).
    """
    lines, passed = [], True
    for run in RUNS:
        bound = bounds.get(run)
        if bound is None:
            continue
        figure = figures.get(run)
        beside = f" (SRAMs {srams[run]:.3f} mW, outside the bound)" if srams and run in srams else ""
        if figure is None or figure != figure:
            lines.append(f"FAIL, no {run} standard-cell power at the {corner} corner for the bound {bound:g} mW")
            passed = False
        elif round(figure, 4) > bound:
            lines.append(f"FAIL, {run} standard-cell power {figure:.4f} mW at the {corner} corner "
                         f"is above the bound {bound:g} mW{beside}")
            passed = False
        else:
            lines.append(f"PASS, {run} standard-cell power {figure:.4f} mW at the {corner} corner "
                         f"is within the bound {bound:g} mW{beside}")
    return lines, passed


def format_split(corner, run, rows, partitions=()):
    """The split of one run at one corner as a printed table; each partition's parts on one line each."""
    lines = [f"split of the {run} run at the {corner} corner (mW; share of the standard cells; "
             "partition: sum over the partitions and mean per partition)",
             f"  {'level':<10} {'group':<16} {'kind':<8} {'cells':>7} {'mW':>9} {'share%':>7} "
             f"{'mean cells':>10} {'mean mW':>8}"]
    spread = {}
    for level, group, kind, cells, power, share, mean_cells, mean_power in rows:
        if level in partitions:
            spread.setdefault(group, []).append(f"{power:.4f}")
            continue
        means = (f"{mean_cells:>10g} {mean_power:>8.4f}" if mean_cells is not None else f"{'':>10} {'':>8}")
        lines.append(f"  {level:<10} {group:<16} {kind:<8} {cells:>7} {power:>9.4f} {share:>7} {means}")
    for group, powers in spread.items():
        lines.append(f"  {'/'.join(partitions)} {group}: {' / '.join(powers)} mW")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run over the workload run")
    parser.add_argument("--timer", required=True, help="timer command that takes OpenROAD scripts and links without LEF")
    parser.add_argument("--simulate", default="",
                        help="simulator command that dumps every net, with {files} for the file list and {vcd}")
    parser.add_argument("--source", dest="sources", action="append", default=[],
                        help="bench, netlist or model file of the simulation, in order")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--vcd", action="append", default=[],
                        help="RUN=FILE: take this dump instead of simulating (needs --window)")
    parser.add_argument("--window", action="append", default=[], help="RUN=START:END in ns, for a given dump")
    parser.add_argument("--scope", default="epc_tb/dut", help="instance of the block in the dump")
    parser.add_argument("--top", default="epc_top")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--pin-netlist", type=Path, required=True)
    parser.add_argument("--top-parasitics", type=Path, required=True)
    parser.add_argument("--pin-parasitics", type=Path, required=True)
    parser.add_argument("--partition", action="append", required=True)
    parser.add_argument("--cell-lib-dir", type=Path, required=True)
    parser.add_argument("--sram-lib-dir", type=Path, required=True)
    parser.add_argument("--sram", action="append", required=True)
    parser.add_argument("--corner", action="append", choices=list(CORNERS), required=True,
                        help="corner to measure; the dumps are shared by every corner")
    parser.add_argument("--judge", choices=list(CORNERS), required=True, help="corner that the limit binds")
    parser.add_argument("--sdc", type=Path, required=True, help="functional constraints of the block")
    parser.add_argument("--limit", type=float, required=True, help="largest idle ratio in percent")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--workload-bound", type=float,
                        help="largest standard-cell power of the workload run at the judged corner, in mW")
    parser.add_argument("--idle-bound", type=float,
                        help="largest standard-cell power of the idle run at the judged corner, in mW")
    parser.add_argument("--split", action="append", default=[],
                        help="LABEL=PATTERN[,PATTERN...]: report the power of the standard cells that match any "
                             "pattern apart, in the split table; every pattern must match a cell")
    parser.add_argument("--split-table", type=Path,
                        help="table of each level's registers, clock tree and logic and of the split groups")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()
    corners = list(dict.fromkeys(arguments.corner))
    if arguments.split and arguments.split_table is None:
        parser.error("--split needs --split-table")
    for word in arguments.split:
        label, _, patterns = word.partition("=")
        if not re.fullmatch(r"\w+", label) or not patterns or any(not part or re.search(r"[\s{}\\\"]", part)
                                                                  for part in patterns.split(",")):
            parser.error(f"--split {word}: give LABEL=PATTERN[,PATTERN...], patterns without blanks, braces, "
                         "backslashes or quotes")
    if arguments.judge not in corners:
        parser.error(f"the judged corner {arguments.judge} is not among the measured corners")
    given_dumps = dict(word.split("=", 1) for word in arguments.vcd)
    given_windows = {run: tuple(float(value) for value in span.split(":"))
                     for run, span in (word.split("=", 1) for word in arguments.window)}

    # Check the inputs before anything runs
    needed = [arguments.top_netlist, arguments.pin_netlist, arguments.sdc]
    for corner in corners:
        needed += [path for paths in corner_inputs(arguments, corner).values() for path in paths]
    needed += [Path(path) for path in arguments.sources if not set(RUNS) <= set(given_dumps)]
    needed += [Path(path) for path in given_dumps.values()]
    missing = [str(path) for path in needed if not path.is_file()]
    for path in missing:
        log(f"missing input {path}")
    if not arguments.simulate and not set(RUNS) <= set(given_dumps):
        log("no simulator command given, and no dump for every run")
        missing.append("simulator")
    if missing:
        log("FAIL, inputs missing")
        return 1

    # Simulate each run, or take its dump, and keep its window alone
    powers = {corner: {} for corner in corners}
    windows = {}
    for run in RUNS:
        folder = arguments.out / run
        folder.mkdir(parents=True, exist_ok=True)
        if run in given_dumps:
            if run not in given_windows:
                log(f"{run}: a given dump needs --window {run}=START:END")
                return 1
            dump, window = Path(given_dumps[run]), given_windows[run]
            log(f"{run}: taking the dump {dump}")
        else:
            dump, window = simulate(arguments, run, folder)
            if dump is None:
                log("FAIL, no activity for every run")
                return 1
        windows[run] = window
        trimmed = folder / "window.vcd"
        log(f"{run}: keeping {window[0]:.2f} to {window[1]:.2f} ns of the dump")
        if not trim_dump(dump, trimmed, *window):
            log("FAIL, the dump does not cover the window")
            return 1
        if run not in given_dumps:
            dump.unlink()

        # Compute the power of the window at each corner
        for corner in corners:
            measured = measure_power(arguments, run, corner, trimmed, folder)
            if measured is None:
                log("FAIL, no power for every run and corner")
                return 1
            groups, leakages = measured
            if groups.get("unannotated", 0):
                log(f"{run} {corner}: {groups['unannotated']} pins have no activity from the dump")
                log("FAIL, the activity does not cover the design")
                return 1
            groups["Standard"] = sum(groups[group] for group in STANDARD_GROUPS)
            groups["Leakage"] = sum(leakages[group] for group in STANDARD_GROUPS)
            powers[corner][run] = groups
            log(f"{run} {corner}: standard cells {groups['Standard'] * 1e3:.3f} mW "
                f"(leakage {groups['Leakage'] * 1e3:.3f} mW), SRAMs {groups['Macro'] * 1e3:.3f} mW")

    # Write the table
    ratios = {corner: 100.0 * powers[corner]["idle"]["Standard"] / powers[corner]["workload"]["Standard"]
              for corner in corners}
    columns = ["Sequential", "Combinational", "Clock", "Standard", "Leakage", "Macro", "Total"]
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.table, "w") as table:
        table.write("\t".join(["corner", "run", "start_ns", "end_ns"] + [f"{column.lower()}_mw" for column in columns])
                    + "\n")
        for corner in corners:
            for run in RUNS:
                values = [f"{powers[corner][run][column] * 1e3:.4f}" for column in columns]
                table.write("\t".join([corner, run, f"{windows[run][0]:.2f}", f"{windows[run][1]:.2f}"] + values)
                            + "\n")
            blanks = ["-"] * len(columns)
            blanks[columns.index("Standard")] = f"{ratios[corner]:.2f}"
            table.write("\t".join([corner, "ratio_pct", "-", "-"] + blanks) + "\n")
    log(f"wrote {arguments.table}")

    # Write each level's parts and the split groups, and check that the parts add up
    passed = True
    if arguments.split_table is not None:
        arguments.split_table.parent.mkdir(parents=True, exist_ok=True)
        checks = []
        with open(arguments.split_table, "w") as table:
            table.write("corner\trun\tlevel\tgroup\tkind\tcells\tpower_mw\tshare_pct"
                        "\tper_partition_cells\tper_partition_mw\n")
            for corner in corners:
                for run in RUNS:
                    groups = powers[corner][run]
                    measured = groups.get("split", {})
                    if len(measured) != len(arguments.split):
                        log(f"FAIL, {run} {corner}: {len(measured)} of {len(arguments.split)} groups measured")
                        return 1
                    rows = split_rows(groups, arguments.partition)
                    for level, group, kind, cells, power, share, mean_cells, mean_power in rows:
                        means = ([f"{mean_cells:g}", f"{mean_power:.4f}"] if mean_cells is not None else ["-", "-"])
                        table.write("\t".join([corner, run, level, group, kind, str(cells), f"{power:.4f}", share]
                                               + means) + "\n")
                    for line in format_split(corner, run, rows, arguments.partition):
                        log(line)
                    checks.append((corner, run, check_split(groups)))
        log(f"wrote {arguments.split_table}")
        for corner, run, (good, parts, standard) in checks:
            if parts is None:
                log(f"FAIL, {run} {corner}: the timer gave no split by level")
            else:
                log(f"{'PASS' if good else 'FAIL'}, {run} {corner}: registers + clock tree + logic + diodes of both "
                    f"levels {parts:.4f} mW, standard cells {standard:.4f} mW, difference {parts - standard:+.4f} mW "
                    f"(at most {SPLIT_TOLERANCE_MW:g} mW)")
            passed = passed and good

    # Judge the ratio and the bounds at one corner and report the others
    for corner in corners:
        role = "judged" if corner == arguments.judge else "reported"
        log(f"{corner} ({CORNERS[corner][0]}, {role}): workload {powers[corner]['workload']['Standard'] * 1e3:.3f} mW, "
            f"idle {powers[corner]['idle']['Standard'] * 1e3:.3f} mW (standard cells), ratio {ratios[corner]:.2f}%")
    if ratios[arguments.judge] > arguments.limit:
        log(f"FAIL, {ratios[arguments.judge]:.2f}% at the {arguments.judge} corner is above {arguments.limit:g}%")
        passed = False
    else:
        log(f"PASS, {ratios[arguments.judge]:.2f}% at the {arguments.judge} corner is at most {arguments.limit:g}%")
    judged = powers[arguments.judge]
    bounds = {run: bound for run, bound in (("workload", arguments.workload_bound), ("idle", arguments.idle_bound))
              if bound is not None}
    lines, within = judge_bounds({run: judged[run]["Standard"] * 1e3 for run in RUNS if run in judged}, bounds,
                                 arguments.judge, {run: judged[run]["Macro"] * 1e3 for run in RUNS if run in judged})
    for line in lines:
        log(line)
    return 0 if passed and within else 1


if __name__ == "__main__":
    sys.exit(main())
