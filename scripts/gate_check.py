#!/usr/bin/env python3
# Regional clock gate check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import xprop_cells  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / 'tests' / 'gates' / 'gates_tb.sv'
SUMMARY = re.compile(r'^gates: (\d+) passed, (\d+) failed')


def fail(message):
    print(f'GATES FAIL {message}', flush=True)
    return 1


def main():
    parser = argparse.ArgumentParser(description='Check when the regional clock gates of epc_top open and close')
    parser.add_argument('--rtl', default='rtl', help='folder of the RTL sources')
    parser.add_argument('--liberty', action='append', required=True, help='standard cell Liberty')
    parser.add_argument('--sram-models', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                                                              'ihp-sg13g2/libs.ref/sg13g2_sram/verilog'))
    parser.add_argument('--simulator', required=True,
                        help='simulation command with {files} for the file list and {top} for the top module')
    parser.add_argument('--timeout', type=int, default=300, help='seconds before the simulation is stopped')
    parser.add_argument('--work', default='build/verify/gates')
    args = parser.parse_args()

    began = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # List the sources, the package first
    sources = sorted(Path(args.rtl).glob('*.sv'), key=lambda path: (not path.name.endswith('_pkg.sv'), path.name))
    if not sources:
        return fail(f'no sources in {args.rtl}')
    for liberty in args.liberty:
        if not Path(liberty).is_file():
            return fail(f'no Liberty {liberty}')

    # Write the cell models and the file list
    cell_file = work / 'cells.v'
    written, _ = xprop_cells.write_models(args.liberty, cell_file)
    print(f'gates: {len(written)} cell models written to {cell_file}', flush=True)
    files = [cell_file, *xprop_cells.sram_models(sources, args.sram_models), *sources, TESTBENCH]
    listing = work / 'files.f'
    listing.write_text(''.join(f'{Path(name).resolve()}\n' for name in files))
    print(f'gates: simulating {len(sources)} sources from {args.rtl} with {TESTBENCH.relative_to(REPOSITORY)}',
          flush=True)

    # Run the testbench and echo its report
    command = args.simulator.format(files=shlex.quote(str(listing)), top='gates_tb')
    log_path = work / 'simulation.log'
    summary = None
    verdict = None
    failures = 0
    with open(log_path, 'w') as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        try:
            output, _ = process.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            output, _ = process.communicate()
            log.write(output)
            return fail(f'simulation stopped after {args.timeout} s, see {log_path}')
        log.write(output)
    for line in output.splitlines():
        if line.startswith(('gates:', 'GATES')):
            print(f'  {line}', flush=True)
        found = SUMMARY.match(line)
        if found:
            summary = (int(found.group(1)), int(found.group(2)))
        if line.startswith('GATES PASS'):
            verdict = line
        if line.startswith('GATES FAIL'):
            failures += 1

    # Pass only on a clean exit with a summary, a pass line and no failure
    elapsed = time.time() - began
    if process.returncode != 0:
        return fail(f'simulation ended with status {process.returncode}, see {log_path}')
    if summary is None:
        return fail(f'no summary line in {log_path}')
    if failures or summary[1] or not summary[0] or verdict is None:
        return fail(f'{summary[1]} of {summary[0] + summary[1]} checks failed in {elapsed:.0f} s, see {log_path}')
    print(f'gates: {summary[0]} checks passed in {elapsed:.0f} s', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
