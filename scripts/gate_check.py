#!/usr/bin/env python3
# Regional clock gate check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import xprop_cells  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = [REPOSITORY / 'tb' / 'epc_tb_pkg.sv', REPOSITORY / 'tb' / 'epc_tb.sv']
PROBES = REPOSITORY / 'tb' / 'epc_tb_gates.sv'
COVER = REPOSITORY / 'tb' / 'epc_tb_window_cover.sv'
COVER_LINE = re.compile(r'^window cover (\S+): (\d+) of (\d+) pairs \S+, (\d+) of (\d+) picks')
TREE_SHARE = re.compile(r' picks \S+, (\d+) of (\d+) pair nodes \S+, (\d+) of (\d+) any nodes')
PINS = 4
SUMMARY = re.compile(r'^(\w+): (\d+) passed, (\d+) failed$')
GATE_SUMMARY = re.compile(r'^gate check: edges judged (.*)$')


def say(message):
    print(f'gates: {message}', flush=True)


def fail(message):
    print(f'GATES FAIL {message}', flush=True)
    return 1


# Run one bench run and judge its log
def run_one(command, log_path, timeout, cover):
    began = time.time()
    with open(log_path, 'w') as log:
        process = subprocess.Popen(command, shell=True, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return {'verdict': f'stopped after {timeout} s', 'seconds': time.time() - began, 'mismatches': []}
    lines = Path(log_path).read_text(errors='replace').splitlines()
    summary = None
    gates = None
    mismatches = [line for line in lines if line.startswith('MISMATCH')]
    for line in lines:
        found = SUMMARY.match(line)
        if found:
            summary = (int(found.group(2)), int(found.group(3)))
        found = GATE_SUMMARY.match(line)
        if found:
            gates = found.group(1)
    last = next((line for line in reversed(lines) if line.startswith('BENCH ')), None)
    shares = []
    for line in lines:
        found = COVER_LINE.match(line)
        if found:
            tree = TREE_SHARE.search(line)
            shares.append(found.groups() + (tree.groups() if tree else (None,) * 4))
    no_tree = [share for share in shares if share[5] is None]
    short = [share for share in shares if share[1] != share[2] or share[3] != share[4]
             or share[5] != share[6] or share[7] != share[8]]
    if status != 0:
        verdict = f'ended with status {status}'
    elif summary is None:
        verdict = 'no summary line'
    elif gates is None:
        verdict = 'no gate check summary'
    elif last != 'BENCH PASS' or any(line.startswith('BENCH FAIL') for line in lines):
        verdict = f'{summary[1]} of {summary[0] + summary[1]} checks failed'
    elif summary[1] or not summary[0]:
        verdict = f'{summary[1]} of {summary[0] + summary[1]} checks failed'
    elif cover and len(shares) != PINS:
        verdict = f'{len(shares)} window coverage reports, expected {PINS}'
    elif no_tree:
        verdict = f'no tree share in the window coverage report of {len(no_tree)} pins'
    elif short:
        verdict = f'window coverage below 100% on {len(short)} pins'
    else:
        verdict = 'pass'
    return {'verdict': verdict, 'seconds': time.time() - began, 'summary': summary, 'gates': gates,
            'mismatches': mismatches, 'shares': shares}


def main():
    parser = argparse.ArgumentParser(description='Run every bench run with the regional gate probes bound')
    parser.add_argument('--name', default='rtl', help='name of this variant in the report')
    parser.add_argument('--rtl', help='folder of the RTL sources, named as in design.json')
    parser.add_argument('--netlist', action='append', default=[], help='gate-level netlist, epc_top and then epc_pin')
    parser.add_argument('--liberty', action='append', required=True, help='standard cell Liberty')
    parser.add_argument('--sram-models', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                                                              'ihp-sg13g2/libs.ref/sg13g2_sram/verilog'))
    parser.add_argument('--design', default=str(REPOSITORY / 'design.json'))
    parser.add_argument('--period', action='append', type=float, help='core_clk period in ns, once per period')
    parser.add_argument('--simulator', required=True,
                        help='simulation command with {files} for the file list and {top} for the top module')
    parser.add_argument('--jobs', type=int, default=4, help='runs at a time')
    parser.add_argument('--timeout', type=int, default=600, help='seconds before a run is stopped')
    parser.add_argument('--work', default='build/verify/gates')
    args = parser.parse_args()

    began = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    periods = args.period or [7.27]

    # List the design's sources, or the netlists
    design = json.loads(Path(args.design).read_text())
    plusargs = design['bench']['plusargs']
    if not plusargs:
        return fail(f'no bench runs in {args.design}')
    if args.netlist and args.rtl:
        return fail('give --rtl or --netlist, not both')
    if args.netlist:
        sources = [Path(name) for name in args.netlist]
    else:
        sources = [Path(args.rtl or 'rtl') / Path(name).name for name in design['files']]
    # Bind the window coverage monitor in the RTL only, where the window is a module of its own
    monitors = [] if args.netlist else [COVER]
    for path in [*sources, *BENCH, PROBES, *monitors, *map(Path, args.liberty)]:
        if not path.is_file():
            return fail(f'{args.name}: no file {path}')

    # Write the cell models and the file list
    cell_file = work / 'cells.v'
    written, _ = xprop_cells.write_models(args.liberty, cell_file)
    try:
        models = xprop_cells.sram_models(sources, args.sram_models)
    except SystemExit as error:
        return fail(f'{args.name}: {error}')
    files = [cell_file, *models, *sources, *BENCH, PROBES, *monitors]
    listing = work / 'files.f'
    listing.write_text(''.join(f'{Path(name).resolve()}\n' for name in files))
    say(f'{args.name}: {len(written)} cell models, {len(sources)} sources from '
        f'{", ".join(str(source) for source in sources[:2])}{" and more" if len(sources) > 2 else ""}')

    # Run every bench run at every period, a few at a time
    base = args.simulator.format(files=shlex.quote(str(listing)), top=design['bench']['top'])
    jobs = []
    for period in periods:
        for words in plusargs:
            run = words.lstrip('+').replace('+', '').replace(' ', ',')
            log_path = work / f'{run}.{period:g}.log'
            command = f'{base} {words} +gate_check +period_ns={period:g}'
            jobs.append((f'{run} at {period:g} ns', command, log_path, bool(monitors) and run == 'test=window'))
    say(f'{args.name}: {len(jobs)} runs, {args.jobs} at a time, logs in {work}')
    failed = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, command, log_path, args.timeout, cover): (name, log_path)
                   for name, command, log_path, cover in jobs}
        for future in as_completed(futures):
            name, log_path = futures[future]
            result = future.result()
            if result['verdict'] == 'pass':
                say(f'{args.name} {name}: BENCH PASS, {result["summary"][0]} checks in {result["seconds"]:.1f} s')
                for place, pairs, all_pairs, picks, all_picks, nodes, all_nodes, anys, all_anys in result['shares']:
                    say(f'{args.name} {name}: window coverage {place}: {pairs} of {all_pairs} pairs, '
                        f'{picks} of {all_picks} picks, {nodes} of {all_nodes} pair nodes, '
                        f'{anys} of {all_anys} any nodes')
            else:
                failed.append(name)
                print(f'GATES FAIL {args.name} {name}: {result["verdict"]}, see {log_path}', flush=True)
                for line in result['mismatches'][:8]:
                    print(f'  {line}', flush=True)

    elapsed = time.time() - began
    if failed:
        return fail(f'{args.name}: {len(failed)} of {len(jobs)} runs failed in {elapsed:.0f} s')
    say(f'{args.name}: {len(jobs)} runs passed in {elapsed:.1f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
