#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import xprop_cells  # noqa: E402
from scan_shift import run_simulation  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / 'tests' / 'xprop' / 'xprop_tb.sv'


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
    parser.add_argument('--work', default='build/verify/xprop')
    args = parser.parse_args()
    if not args.rtl and not args.netlist:
        parser.error('give --rtl, --netlist or both')

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the cell models
    cell_file = work / 'cells.v'
    written, _ = xprop_cells.write_models(args.liberty, cell_file)
    print(f'xprop: {len(written)} cell models written to {cell_file}', flush=True)

    # List the sources of each run, the package first
    runs = []
    if args.rtl:
        sources = sorted(Path(args.rtl).glob('*.sv'), key=lambda path: (not path.name.endswith('_pkg.sv'), path.name))
        runs.append(('rtl', sources))
    if args.netlist:
        runs.append(('netlist', [Path(name) for name in args.netlist]))

    passed = 0
    failed = 0
    for name, sources in runs:
        start = time.time()
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        print(f'xprop: === {name} from {", ".join(str(source) for source in sources[:2])}'
              f'{" and more" if len(sources) > 2 else ""}', flush=True)
        files = [cell_file, *xprop_cells.sram_models(sources, args.sram_models), *sources, TESTBENCH]
        status, summary, log_path = run_simulation(args.simulator, files, 'xprop_tb', folder, 'xprop:')
        if summary is None or status != 0:
            print(f'xprop: {name} simulation ended with status {status}, see {log_path}', flush=True)
            run_passed, run_failed = (summary[0], summary[1]) if summary else (0, 0)
            run_failed = max(run_failed, 1)
        else:
            run_passed, run_failed = summary
        passed += run_passed
        failed += run_failed
        print(f'xprop: {name} {run_passed} passed, {run_failed} failed in {time.time() - start:.0f} s', flush=True)

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == '__main__':
    sys.exit(main())
