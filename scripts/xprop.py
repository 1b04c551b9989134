#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import xprop_cells  # noqa: E402
from scan_shift import run_simulation  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / 'tests' / 'xprop' / 'xprop_tb.sv'
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1', 'tri'}


# Count the cells of each netlist and stop on any cell that has no model
def check_cells(netlists, liberty, sram_directory):
    cells = xprop_cells.cell_pins(liberty)
    defined = set()
    for source in [*netlists, *xprop_cells.sram_models(netlists, sram_directory)]:
        defined.update(re.findall(r'^\s*module\s+(\w+)', Path(source).read_text(), re.M))
    for netlist in netlists:
        counts = {}
        for cell, _ in INSTANCE.findall(Path(netlist).read_text()):
            if cell not in KEYWORDS:
                counts[cell] = counts.get(cell, 0) + 1
        missing = sorted(cell for cell in counts if cell not in cells and cell not in defined)
        if missing:
            raise SystemExit(f'xprop: {netlist} uses cells without a model: {" ".join(missing)}')

        # Report the cells without outputs, which run as empty models
        physical = {cell: count for cell, count in sorted(counts.items()) if cell in cells and not any(
            pin.get('direction', '').strip('"') == 'output' for pin in cells[cell][1].values())}
        listing = ', '.join(f'{count} {cell}' for cell, count in physical.items())
        print(f'xprop: {netlist}: {sum(counts.values())} instances of {len(counts)} cells, '
              f'{sum(physical.values())} of them physical only{f" ({listing})" if listing else ""}', flush=True)


# Check the start line of a run: every cell register unknown, or none for a random start
def check_start(log_path, start, gate_level):
    found = re.search(r'xprop: (\d+) of (\d+) cell registers start unknown', log_path.read_text())
    if not found:
        return 'no start line in the log'
    unknown, registers = int(found.group(1)), int(found.group(2))
    if gate_level and registers == 0:
        return 'no cell register was counted'
    if start == 'unknown' and unknown != registers:
        return f'{registers - unknown} of {registers} cell registers start known'
    if start != 'unknown' and unknown != 0:
        return f'{unknown} of {registers} cell registers start unknown in a random start'
    return None


def main():
    parser = argparse.ArgumentParser(description='Check that epc_top leaves reset with known control outputs')
    parser.add_argument('--rtl', help='folder of the RTL sources')
    parser.add_argument('--netlist', action='append', default=[],
                        help='gate-level netlist, epc_top first and then epc_pin')
    parser.add_argument('--liberty', action='append', required=True, help='standard cell Liberty')
    parser.add_argument('--sram-models', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                                                              'ihp-sg13g2/libs.ref/sg13g2_sram/verilog'))
    parser.add_argument('--simulator', required=True,
                        help='simulation command with {files} for the file list and {top} for the top module')
    parser.add_argument('--random-starts', type=int, default=0,
                        help='further runs of the netlists from random register values, seeds 1 to N')
    parser.add_argument('--work', default='build/verify/xprop')
    args = parser.parse_args()
    if not args.rtl and not args.netlist:
        parser.error('give --rtl, --netlist or both')

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # List the sources and the start of each run, the package first
    runs = []
    if args.rtl:
        sources = sorted(Path(args.rtl).glob('*.sv'), key=lambda path: (not path.name.endswith('_pkg.sv'), path.name))
        if not sources:
            raise SystemExit(f'xprop: no sources in {args.rtl}')
        runs.append(('rtl', sources, 'unknown'))
    if args.netlist:
        netlists = [Path(name) for name in args.netlist]
        for netlist in netlists:
            if not netlist.is_file():
                raise SystemExit(f'xprop: no netlist {netlist}')
        check_cells(netlists, args.liberty, args.sram_models)
        runs.append(('netlist', netlists, 'unknown'))
        for seed in range(1, args.random_starts + 1):
            runs.append((f'netlist_seed{seed}', netlists, seed))

    passed = 0
    failed = 0
    for name, sources, start in runs:
        began = time.time()
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        print(f'xprop: === {name}, {"unknown" if start == "unknown" else f"random start {start}"}, from '
              f'{", ".join(str(source) for source in sources[:2])}{" and more" if len(sources) > 2 else ""}',
              flush=True)

        # Write the cell models with this run's start
        cell_file = folder / 'cells.v'
        written, _ = xprop_cells.write_models(args.liberty, cell_file, start)
        print(f'xprop: {len(written)} cell models written to {cell_file}', flush=True)

        files = [cell_file, *xprop_cells.sram_models(sources, args.sram_models), *sources, TESTBENCH]
        status, summary, log_path = run_simulation(args.simulator, files, 'xprop_tb', folder, 'xprop:')
        if summary is None or status != 0:
            print(f'xprop: {name} simulation ended with status {status}, see {log_path}', flush=True)
            run_passed, run_failed = (summary[0], summary[1]) if summary else (0, 0)
            run_failed = max(run_failed, 1)
        else:
            run_passed, run_failed = summary

        # Count the start as one more check
        problem = check_start(log_path, start, name != 'rtl')
        if problem:
            print(f'xprop: {name} FAILED: start state, {problem}', flush=True)
            run_failed += 1
        else:
            run_passed += 1
        passed += run_passed
        failed += run_failed
        print(f'xprop: {name} {run_passed} passed, {run_failed} failed in {time.time() - began:.0f} s', flush=True)

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == '__main__':
    sys.exit(main())
