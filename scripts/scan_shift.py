#!/usr/bin/env python3
# Scan shift simulation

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
TESTS = REPOSITORY / 'tests' / 'scan'
PIN_CHAINS = 4
TOP_OWN_CHAINS = 6
PIN_COUNT = 4

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|.", re.S)
SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*\Z')


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def netlist_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith('//') or token.startswith('/*') or token.startswith('(*'):
            continue
        if token.startswith('\\'):
            body = token[1:]
            token = body if SIMPLE_NAME.match(body) else token
        yield token


# Read the modules of a structural netlist
def parse_netlist(path, modules):
    stream = list(netlist_tokens(Path(path).read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError(f'{path}: expected {expected!r}, found {token!r}')
        position += 1
        return token

    def peek(offset=0):
        return stream[position + offset] if position + offset < len(stream) else None

    def read_range():
        take('[')
        msb = int(take())
        take(':')
        lsb = int(take())
        take(']')
        return msb, lsb

    def read_expression():
        if peek() == '{':
            take('{')
            if peek(1) == '{':
                count = int(take())
                take('{')
                inner = read_expression()
                take('}')
                take('}')
                return inner * count
            bits = []
            while True:
                bits.extend(read_expression())
                if take() == '}':
                    return bits
        token = take()
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in 'sS' else value[1].lower()
            digits = value[1:] if value[0] not in 'sS' else value[2:]
            digits = digits.replace('_', '').lower()
            size = int(width) if width else 32
            if base == 'b':
                text = digits
            elif base == 'h':
                text = ''.join(format(int(d, 16), '04b') if d not in 'xz?' else d * 4 for d in digits)
            elif base == 'o':
                text = ''.join(format(int(d, 8), '03b') if d not in 'xz?' else d * 3 for d in digits)
            else:
                text = format(int(digits), 'b')
            text = text.rjust(size, '0')[-size:]
            return [f"'{bit}" for bit in text]
        if token.isdigit():
            return [f"'{bit}" for bit in format(int(token), '032b')]
        name = token
        if peek() == '[':
            take('[')
            first = int(take())
            if peek() == ':':
                take(':')
                second = int(take())
                take(']')
                step = -1 if first >= second else 1
                return [f'{name}[{index}]' for index in range(first, second + step, step)]
            take(']')
            return [f'{name}[{first}]']
        return expand(module, name)

    while position < len(stream):
        if take() != 'module':
            continue
        module = Module(take())
        modules[module.name] = module
        header_direction = None
        if peek() == '(':
            take('(')
            while peek() != ')':
                token = take()
                if token in ('input', 'output', 'inout'):
                    header_direction = token
                    if peek() in ('wire', 'logic', 'reg'):
                        take()
                    bus = read_range() if peek() == '[' else None
                    name = take()
                    module.ports[name] = header_direction
                    if bus:
                        module.ranges[name] = bus
                elif token != ',':
                    if header_direction:
                        module.ports[token] = header_direction
                    else:
                        module.ports.setdefault(token, None)
            take(')')
        take(';')
        while peek() != 'endmodule':
            keyword = take()
            if keyword in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                if peek() in ('wire', 'reg'):
                    take()
                bus = read_range() if peek() == '[' else None
                while True:
                    name = take()
                    if keyword in ('input', 'output', 'inout'):
                        module.ports[name] = keyword
                    if bus:
                        module.ranges[name] = bus
                    if peek() == '=':
                        take('=')
                        module.assigns.append((expand(module, name), read_expression()))
                    if take() == ';':
                        break
            elif keyword == 'assign':
                while True:
                    left = read_expression()
                    take('=')
                    right = read_expression()
                    module.assigns.append((left, right))
                    if take() == ';':
                        break
            else:
                if peek() == '#':
                    depth = 0
                    while True:
                        token = take()
                        depth += token == '('
                        depth -= token == ')'
                        if token == ')' and depth == 0:
                            break
                instance = Instance(keyword, take())
                take('(')
                index = 0
                while peek() != ')':
                    if peek() == '.':
                        take('.')
                        pin = take()
                        take('(')
                        instance.pins[pin] = read_expression() if peek() != ')' else []
                        take(')')
                    else:
                        instance.pins[index] = read_expression()
                    index += 1
                    if peek() == ',':
                        take(',')
                take(')')
                take(';')
                module.instances.append(instance)
        take('endmodule')
    return modules


def expand(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
    return [name]


class Connectivity:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.alias[target] = source
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(instance.cell, pin, len(bits)), bits):
                    if self.direction(instance.cell, pin) == 'output':
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
        self.instances = {instance.name: instance for instance in module.instances}

    def pin_bits(self, cell, pin, width):
        if cell in self.modules and pin in self.modules[cell].ranges:
            return expand(self.modules[cell], pin)
        return [pin] if width == 1 else [f'{pin}[{index}]' for index in range(width - 1, -1, -1)]

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        if cell in self.cells:
            liberty_pin = self.cells[cell][1].get(pin)
            return liberty_pin.get('direction', '').strip('"') if liberty_pin else None
        return None

    def net_of(self, instance, pin_bit):
        base = pin_bit.split('[')[0]
        bits = instance.pins.get(base)
        if bits is None:
            return None
        names = self.pin_bits(instance.cell, base, len(bits))
        return bits[names.index(pin_bit)] if pin_bit in names else None

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# Sort a Liberty cell into how a chain passes it
def cell_role(cell, output_pin):
    group, pins = cell
    function = pins[output_pin].get('function', '') if output_pin in pins else ''
    function = function.replace(' ', '')
    inverted = function in ('IQN', '!IQ')
    storage = group.child('ff')
    if storage is not None:
        scan_pin = next((name for name, pin in pins.items() if pin.get('nextstate_type', '').strip('"') == 'scan_in'),
                        None)
        if scan_pin and function in ('IQ', 'IQN', '!IQ', '!IQN'):
            return 'flop', scan_pin, inverted
        return None, None, False
    latch = group.child('latch')
    if latch is not None:
        data = latch.get('data_in', '').strip()
        if data in pins and function in ('IQ', 'IQN', '!IQ', '!IQN'):
            return 'latch', data, inverted
        return None, None, False
    inputs = [name for name, pin in pins.items() if pin.get('direction', '').strip('"') == 'input']
    if len(inputs) == 1 and function:
        expression = re.sub(r'[()\s]', '', xprop_cells.verilog_expression(function, {}))
        if expression == inputs[0]:
            return 'buffer', inputs[0], False
        if expression == f'~{inputs[0]}':
            return 'buffer', inputs[0], True
    return None, None, False


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.connectivity = {}
        self.cache = {}

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules, self.cells)
        return self.connectivity[name]

    # Walk a chain back from an output port bit to the input port bit that feeds it
    def trace(self, module_name, port_bit):
        key = (module_name, port_bit)
        if key in self.cache:
            return self.cache[key]
        graph = self.connect(module_name)
        net = graph.resolve(port_bit)
        flops = []
        latches = 0
        inverted = False
        passes = []
        for _ in range(200000):
            if net.startswith("'"):
                raise TraceError(f'{module_name}: the chain to {port_bit} is tied to a constant {len(flops)} flops back')
            if graph.module.ports.get(net.split('[')[0]) == 'input':
                break
            drivers = graph.drivers.get(net, [])
            if len(drivers) != 1:
                where = flops[-1] if flops else port_bit
                state = 'no driver' if not drivers else f'{len(drivers)} drivers'
                raise TraceError(f'{module_name}: net {net} before {where} has {state}')
            instance, pin_bit = drivers[0]
            if instance.cell in self.modules:
                head, inner_flops, inner_latches, inner_inverted, _ = self.trace(instance.cell, pin_bit)
                passes.append((instance.name, pin_bit, head, len(inner_flops)))
                flops.extend(f'{instance.name}/{flop}' for flop in inner_flops)
                latches += inner_latches
                inverted ^= inner_inverted
                net = graph.net_of(instance, head)
            elif instance.cell in self.cells:
                role, follow, flips = cell_role(self.cells[instance.cell], pin_bit)
                if role is None:
                    raise TraceError(f'{module_name}: the chain to {port_bit} meets {instance.name} '
                                     f'({instance.cell}) at pin {pin_bit} after {len(flops)} flops')
                if role == 'flop':
                    flops.append(instance.name)
                elif role == 'latch':
                    latches += 1
                inverted ^= flips
                net = graph.net_of(instance, follow)
            else:
                raise TraceError(f'{module_name}: the chain to {port_bit} meets {instance.name} ({instance.cell}), '
                                 f'which has no model')
            if net is None:
                raise TraceError(f'{module_name}: {instance.name} ({instance.cell}) has no net on its chain input, '
                                 f'{len(flops)} flops back from {port_bit}')
            net = graph.resolve(net)
        else:
            raise TraceError(f'{module_name}: the chain to {port_bit} does not end')
        result = (net, list(reversed(flops)), latches, inverted, list(reversed(passes)))
        self.cache[key] = result
        return result


# Trace every chain of a level and check the partition chain numbering at the top
def trace_chains(tracer, level):
    chains = []
    count = PIN_CHAINS if level == 'epc_pin' else TOP_OWN_CHAINS + PIN_COUNT * PIN_CHAINS
    for chain in range(count):
        record = {'chain': chain, 'length': -1, 'inverted': False, 'error': None}
        try:
            head, flops, latches, inverted, passes = tracer.trace(level, f'scan_out[{chain}]')
            if head != f'scan_in[{chain}]':
                raise TraceError(f'scan_out[{chain}] is fed from {head}')
            if level == 'epc_top':
                expected = []
                if chain >= TOP_OWN_CHAINS:
                    pin, pin_chain = divmod(chain - TOP_OWN_CHAINS, PIN_CHAINS)
                    expected = [(f'u_pin{pin}', f'scan_out[{pin_chain}]', f'scan_in[{pin_chain}]')]
                found = [(name, out_bit, in_bit) for name, out_bit, in_bit, _ in passes]
                if found != expected:
                    raise TraceError(f'chain {chain} passes {found or "no partition"}, expected {expected or "none"}')
            record.update(length=len(flops), inverted=inverted, latches=latches, flops=flops, passes=passes)
        except TraceError as error:
            record['error'] = str(error)
        chains.append(record)
    return chains


def is_scan_flop(tracer, cell):
    if cell not in tracer.cells:
        return False
    group, pins = tracer.cells[cell]
    return group.child('ff') is not None and any(
        pin.get('nextstate_type', '').strip('"') == 'scan_in' for pin in pins.values())


# Count the scan flops of a module and of the modules it places, and the spare flops apart
# Spare flops are scan cells kept off the chains, so that a metal-only change never
# breaks one; a spare flop found on a chain still fails the count. A used spare flop
# of the module itself that the ECO stitched into a chain counts as a chain flop.
def scan_flops(tracer, module_name, stitched=()):
    count = 0
    spares = 0
    for instance in tracer.modules[module_name].instances:
        if instance.cell in tracer.modules:
            below, below_spares = scan_flops(tracer, instance.cell)
            count += below
            spares += below_spares
        elif is_scan_flop(tracer, instance.cell):
            name = instance.name.lstrip('\\')
            if name.startswith('spare_') and name not in stitched:
                spares += 1
            else:
                count += 1
    return count, spares


# Hold the used list against the top and the spare flops found on the chains
def used_problems(tracer, level, chains, used):
    stitched = {row['cell']: row['chain'] for row in used if row['chain'] != '-'}
    instances = {instance.name.lstrip('\\'): instance for instance in tracer.modules[level].instances}
    problems = []
    for row in used:
        instance = instances.get(row['cell'])
        if instance is None:
            problems.append(f"used cell {row['cell']} is not in {level}")
        elif not row['cell'].startswith('spare_'):
            problems.append(f"used cell {row['cell']} is no spare cell")
        elif row['cell'] in stitched and not is_scan_flop(tracer, instance.cell):
            problems.append(f"used cell {row['cell']} ({instance.cell}) is listed on {row['chain']} "
                            "but is no scan flop")
    found = {flop: f"scan_out[{chain['chain']}]" for chain in chains if not chain['error'] for flop in chain['flops']}
    for flop, port in sorted(found.items()):
        if flop.split('/')[-1].startswith('spare_') and stitched.get(flop) != port:
            listed = f'listed on {stitched[flop]}' if flop in stitched else 'not listed as stitched'
            problems.append(f'spare flop {flop} is on the chain to {port}, {listed}')
    for flop, port in sorted(stitched.items()):
        if flop not in found:
            problems.append(f'used spare flop {flop} is listed on {port} but is on no chain')
    return stitched, problems


# Check that every scan flop sits on exactly one chain
def coverage(tracer, level, chains, used=None):
    on_chains = [flop for chain in chains if not chain['error'] for flop in chain['flops']]
    untraced = sum(1 for chain in chains if chain['error'])
    stitched, problems = used_problems(tracer, level, chains, used or [])
    total, spares = scan_flops(tracer, level, stitched)
    covered = len(on_chains) == total and len(set(on_chains)) == total and not untraced and not problems
    summary = (f"scan: {len(set(on_chains))} of {total} scan flops on the chains, "
               f"{len(on_chains) - len(set(on_chains))} twice, {spares} spare flops left off"
               + (f", {len(stitched)} used spare flops stitched" if used is not None else '')
               + f": {'passed' if covered else 'FAILED'}")
    return covered, [f'scan: {problem}' for problem in problems] + [summary]


def write_package(path, chains):
    lengths = ', '.join(str(chain['length']) for chain in chains)
    inverted = ', '.join("1'b1" if chain['inverted'] else "1'b0" for chain in chains)
    longest = max([chain['length'] for chain in chains] + [0])
    path.write_text(
        '// Traced scan chains\n'
        'package scan_chains_pkg;\n\n'
        f'  localparam int CHAIN_COUNT = {len(chains)};\n'
        f'  localparam int LONGEST_CHAIN = {longest};\n'
        f'  localparam int CHAIN_LENGTH [CHAIN_COUNT] = \'{{{lengths}}};\n'
        f'  localparam bit CHAIN_INVERTED [CHAIN_COUNT] = \'{{{inverted}}};\n\n'
        'endpackage\n')


# Run the simulator on a file list, echoing the testbench's own lines
def run_simulation(command, files, top, folder, prefix):
    listing = folder / 'files.f'
    listing.write_text(''.join(f'{Path(name).resolve()}\n' for name in files))
    shell_command = command.format(files=shlex.quote(str(listing)), top=top)
    log_path = folder / 'simulation.log'
    summary = None
    with open(log_path, 'w') as log:
        process = subprocess.Popen(shell_command, shell=True, cwd=folder, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(prefix):
                print(f'  {line.rstrip()}', flush=True)
                found = re.search(r'(\d+) passed, (\d+) failed', line)
                if found:
                    summary = (int(found.group(1)), int(found.group(2)))
        status = process.wait()
    return status, summary, log_path


def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a gate-level netlist')
    parser.add_argument('--pin', required=True, help='epc_pin netlist, placed or routed')
    parser.add_argument('--top', help='epc_top netlist, simulated with the --pin netlist as its partitions')
    parser.add_argument('--liberty', action='append', required=True, help='standard cell Liberty')
    parser.add_argument('--sram-models', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                                                              'ihp-sg13g2/libs.ref/sg13g2_sram/verilog'))
    parser.add_argument('--simulator', required=True,
                        help='simulation command with {files} for the file list and {top} for the top module')
    parser.add_argument('--work', default='build/verify/scan')
    parser.add_argument('--levels', default='epc_pin,epc_top')
    parser.add_argument('--used', type=Path,
                        help="the ECO's list of used spare cells of epc_top (cell, master, group, use, chain); a used "
                             'spare flop listed on a chain is then a chain flop')
    args = parser.parse_args()

    # Read the used list, which names cells of the top alone
    # The reader is imported here, so that the scripts that import this one
    # do not depend on the spare check.
    used = None
    if args.used:
        from check_spares import read_used
        if 'epc_top' not in args.levels.split(','):
            raise SystemExit('scan: --used names cells of epc_top, so give the epc_top level')
        if not args.used.is_file():
            raise SystemExit(f'scan: no used list {args.used}')
        used, problems = read_used(args.used)
        names = [row['cell'] for row in used]
        problems += [f'{name} listed twice' for name in sorted({name for name in names if names.count(name) > 1})]
        if problems:
            raise SystemExit(f"scan: used list {args.used}: {'; '.join(problems)}")
        print(f"scan: used list {args.used}: {len(used)} cells, "
              f"{sum(row['chain'] != '-' for row in used)} listed on a chain", flush=True)

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    # Write the cell models
    cell_file = work / 'cells.v'
    written, _ = xprop_cells.write_models(args.liberty, cell_file)
    print(f'scan: {len(written)} cell models written to {cell_file}', flush=True)
    cells = xprop_cells.cell_pins(args.liberty)

    # Read the netlists
    modules = {}
    parse_netlist(args.pin, modules)
    if 'epc_pin' not in modules:
        raise SystemExit(f'scan: {args.pin} holds no module epc_pin')
    levels = [level for level in args.levels.split(',') if level]
    if 'epc_top' in levels:
        if not args.top:
            raise SystemExit('scan: give --top for the epc_top run')
        parse_netlist(args.top, modules)
    tracer = Tracer(modules, cells)

    for level in levels:
        start = time.time()
        folder = work / level
        folder.mkdir(parents=True, exist_ok=True)
        netlists = [args.pin] if level == 'epc_pin' else [args.top, args.pin]
        print(f'scan: === {level} from {", ".join(netlists)}', flush=True)

        # Trace the chains in the netlist
        chains = trace_chains(tracer, level)
        for chain in chains:
            if chain['error']:
                print(f"scan: chain {chain['chain']} not traced: {chain['error']}", flush=True)
            else:
                through = ''.join(f", {count} in {name}" for name, _, _, count in chain['passes'])
                print(f"scan: chain {chain['chain']} traced, {chain['length']} flops{through}, "
                      f"{chain['latches']} lockup latches, {'inverting' if chain['inverted'] else 'not inverting'}",
                      flush=True)
        untraced = sum(1 for chain in chains if chain['error'])

        # Check that every scan flop sits on exactly one chain
        covered, lines = coverage(tracer, level, chains, used if args.used and level == 'epc_top' else None)
        for line in lines:
            print(line, flush=True)

        # Simulate the shift
        package = folder / 'scan_chains_pkg.sv'
        write_package(package, chains)
        top_module = 'scan_pin_tb' if level == 'epc_pin' else 'scan_top_tb'
        files = [cell_file, *xprop_cells.sram_models(netlists, args.sram_models), *netlists, package,
                 TESTS / 'scan_shifter.sv', TESTS / f'{top_module}.sv']
        status, summary, log_path = run_simulation(args.simulator, files, top_module, folder, 'scan:')
        if summary is None or status != 0:
            print(f'scan: {level} simulation ended with status {status} and no result, see {log_path}', flush=True)
            level_passed, level_failed = 0, len(chains)
        else:
            level_passed, level_failed = summary[0], summary[1] + untraced
        level_passed += covered
        level_failed += not covered
        passed += level_passed
        failed += level_failed
        print(f'scan: {level} {level_passed} passed, {level_failed} failed in {time.time() - start:.0f} s', flush=True)

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == '__main__':
    sys.exit(main())
