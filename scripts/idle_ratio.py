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
    log(f"the dump {source} ends at {last} steps, before the window end {end}")
    return False


def measure_power(arguments, run, dump, folder):
    """Power of one run by group, in watts; None when the timer fails."""
    cells = arguments.cell_lib_dir / f"sg13g2_stdcell_{arguments.corner}.lib"
    srams = [arguments.sram_lib_dir / f"{sram}_{arguments.corner}.lib" for sram in arguments.sram]
    inputs = {
        "POWER_LIBS": [cells] + srams,
        "POWER_PIN_NETLIST": [arguments.pin_netlist],
        "POWER_TOP_NETLIST": [arguments.top_netlist],
        "POWER_TOP_SPEF": [arguments.top_parasitics / f"{arguments.corner}.spef"],
        "POWER_PIN_SPEF": [arguments.pin_parasitics / f"{arguments.corner}.spef"],
        "POWER_SDC": [arguments.sdc],
        "POWER_VCD": [dump],
    }
    environment = dict(os.environ)
    environment.update({name: " ".join(str(Path(path).resolve()) for path in paths) for name, paths in inputs.items()})
    result = folder / "power.txt"
    result.unlink(missing_ok=True)
    environment.update({
        "POWER_TOP": arguments.top,
        "POWER_PARTITIONS": " ".join(arguments.partition),
        "POWER_SCOPE": arguments.scope,
        "POWER_THREADS": str(arguments.threads),
        "POWER_RESULT": str(result.resolve()),
    })
    log(f"{run}: power at {arguments.corner}, log in {folder / 'power.log'}")
    with open(folder / "power.log", "w") as output:
        process = subprocess.Popen(shlex.split(arguments.timer) + ["-exit", str(HERE / "idle_ratio.tcl")],
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith(("Power:", "Annotated", "Error")):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    if process.returncode != 0 or not result.is_file():
        log(f"{run}: the timer failed (exit {process.returncode})")
        return None
    groups = {}
    for line in result.read_text().splitlines():
        words = line.split()
        if words[0] == "unannotated":
            groups["unannotated"] = int(words[1])
        else:
            groups[words[0]] = float(words[4])
    return groups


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
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--sdc", type=Path, required=True, help="functional constraints of the block")
    parser.add_argument("--limit", type=float, required=True, help="largest idle ratio in percent")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()
    given_dumps = dict(word.split("=", 1) for word in arguments.vcd)
    given_windows = {run: tuple(float(value) for value in span.split(":"))
                     for run, span in (word.split("=", 1) for word in arguments.window)}

    # Check the inputs before anything runs
    needed = [arguments.top_netlist, arguments.pin_netlist, arguments.sdc]
    needed += [arguments.top_parasitics / f"{arguments.corner}.spef", arguments.pin_parasitics / f"{arguments.corner}.spef"]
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
    powers = {}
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

        # Compute the power of the window
        groups = measure_power(arguments, run, trimmed, folder)
        if groups is None:
            log("FAIL, no power for every run")
            return 1
        if groups.get("unannotated", 0):
            log(f"{run}: {groups['unannotated']} pins have no activity from the dump")
            log("FAIL, the activity does not cover the design")
            return 1
        groups["Standard"] = sum(groups[group] for group in STANDARD_GROUPS)
        powers[run] = groups
        log(f"{run}: standard cells {groups['Standard'] * 1e3:.3f} mW, SRAMs {groups['Macro'] * 1e3:.3f} mW")

    # Write the table and judge the ratio
    ratio = 100.0 * powers["idle"]["Standard"] / powers["workload"]["Standard"]
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.table, "w") as table:
        columns = ["Sequential", "Combinational", "Clock", "Standard", "Macro", "Total"]
        table.write("\t".join(["run", "start_ns", "end_ns"] + [f"{column.lower()}_mw" for column in columns]) + "\n")
        for run in RUNS:
            values = [f"{powers[run][column] * 1e3:.4f}" for column in columns]
            table.write("\t".join([run, f"{windows[run][0]:.2f}", f"{windows[run][1]:.2f}"] + values) + "\n")
        table.write(f"ratio_pct\t-\t-\t-\t-\t-\t{ratio:.2f}\t-\t-\n")
    log(f"wrote {arguments.table}")
    log(f"workload {powers['workload']['Standard'] * 1e3:.3f} mW, idle {powers['idle']['Standard'] * 1e3:.3f} mW "
        f"(standard cells, {arguments.corner}), ratio {ratio:.2f}%")
    if ratio > arguments.limit:
        log(f"FAIL, above {arguments.limit:g}%")
        return 1
    log(f"PASS, at most {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
