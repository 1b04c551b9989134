#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.|\\\n)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind):
        found = self.children(kind)
        return found[0] if found else None

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token


def unquote(token):
    if token.startswith('"'):
        return re.sub(r'\\\n', '', token[1:-1]).strip()
    return token


# Parse a Liberty file into nested groups
def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(stream):
            token = stream[position]
            if token == '}':
                position += 1
                return
            if token == ';':
                position += 1
                continue
            name = token
            position += 1
            if stream[position] == ':':
                position += 1
                value = []
                while stream[position] not in (';', '}') and not (
                        value and position + 1 < len(stream) and stream[position + 1] in (':', '(')):
                    value.append(unquote(stream[position]))
                    position += 1
                group.attributes[name] = ' '.join(value)
                continue
            if stream[position] == '(':
                position += 1
                args = []
                while stream[position] != ')':
                    if stream[position] != ',':
                        args.append(unquote(stream[position]))
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == '{':
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, args)
                continue
            raise ValueError(f'unexpected Liberty text near {name!r}')

    root = Group('root', [])
    parse_body(root)
    return root


# Turn a Liberty function into a Verilog expression
def verilog_expression(function, names):
    text = function.replace('\\', '')
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def operand():
        token = take()
        if token == '!':
            value = f'~{operand()}'
        elif token == '(':
            value = f'({either()})'
            take()
        elif token in ('0', '1'):
            value = f"1'b{token}"
        else:
            value = names.get(token, token)
        while peek() == "'":
            take()
            value = f'(~{value})'
        return value

    def exclusive():
        value = operand()
        while peek() == '^':
            take()
            value = f'({value} ^ {operand()})'
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')', '^'):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {exclusive()})'
        return value

    def either():
        value = both()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {both()})'
        return value

    result = either()
    if position != len(items):
        raise ValueError(f'cannot read function {function!r}')
    return result


def port_header(name, pins):
    lines = [f'module {name} ({", ".join(pin for pin, _ in pins)});']
    for pin, direction in pins:
        lines.append(f'  {direction} {pin};')
    return lines


# Write the package that sets and counts the start state of the storage cells
# Every start value is drawn from the seed and the instance name, so that a run
# is repeatable in any simulator.
def start_package(seed):
    return f"""package cell_start;
  localparam bit RANDOM = 1'b{1 if seed is not None else 0};
  localparam int unsigned SEED = {seed or 0};
  int registers;
  int unknown;

  function automatic logic draw(string name);
    int unsigned hash = 32'h811c9dc5 ^ SEED;
    for (int index = 0; index < name.len(); index++) begin
      hash = (hash ^ name[index]) * 32'h01000193;
    end
    hash = (hash ^ (hash >> 16)) * 32'h85ebca6b;
    hash = (hash ^ (hash >> 13)) * 32'hc2b2ae35;
    return hash[31];
  endfunction
endpackage
"""


# Draw the start value of one storage cell and count the registers that start unknown
# A random start leaves a transparent latch at its data, as the first event at
# the latch would. Nothing is assigned for an unknown start, so that a simulator
# that sets registers to 0 on its own is counted, not hidden.
def start_block(state, open_condition=None, data=None, counted=True):
    drawn = 'cell_start::draw($sformatf("%m"))'
    if open_condition:
        drawn = f'({open_condition}) ? {data} : {drawn}'
    lines = ['', '  initial begin', '    if (cell_start::RANDOM)', f'      {state} = {drawn};']
    if counted:
        lines += ['    cell_start::registers++;', f"    if ({state} === 1'bx)", '      cell_start::unknown++;']
    lines.append('  end')
    return lines


# Write one storage element, clearing or presetting at once and clocking on an edge
# An edge or a clear that is unknown keeps the state only where every outcome
# agrees, as the kit's own primitives do, so a register behind an unknown clock
# stays unknown instead of loading its data.
def storage_model(cell, pins, storage, is_latch, start):
    state, state_inverted = storage.args[0], storage.args[1]
    names = {}
    lines = port_header(cell.args[0], pins)
    lines.append(f'  reg {state};')
    lines.append('  reg model_value;')
    lines.append(f'  wire {state_inverted} = ~{state};')
    clear = storage.get('clear')
    preset = storage.get('preset')
    clear_expression = verilog_expression(clear, names) if clear else "1'b0"
    preset_expression = verilog_expression(preset, names) if preset else "1'b0"
    lines.append(f'  wire model_clear = {clear_expression};')
    lines.append(f'  wire model_preset = {preset_expression};')
    both_value = {'L': "1'b0", 'H': "1'b1"}.get(storage.get('clear_preset_var1', ''), "1'bx")

    if is_latch:
        lines.append(f"  wire model_enable = {verilog_expression(storage.get('enable'), names)};")
        lines.append(f"  wire model_data = {verilog_expression(storage.get('data_in'), names)};")
        lines.append('')
        lines.append('  always @(model_enable or model_data or model_clear or model_preset) begin')
        lines.append("    if (model_enable === 1'b1)")
        lines.append('      model_value = model_data;')
        lines.append("    else if (model_enable === 1'b0)")
        lines.append(f'      model_value = {state};')
        lines.append('    else')
        lines.append(f"      model_value = ({state} === model_data) ? {state} : 1'bx;")
        assign = '='
    else:
        lines.append(f"  wire model_clock = {verilog_expression(storage.get('clocked_on'), names)};")
        lines.append(f"  wire model_next = {verilog_expression(storage.get('next_state'), names)};")
        lines.append('')
        lines.append('  always @(posedge model_clock or posedge model_clear or posedge model_preset) begin')
        lines.append("    if (model_clear === 1'b0 && model_preset === 1'b0 && model_clock === 1'b1)")
        lines.append('      model_value = model_next;')
        lines.append('    else')
        lines.append(f"      model_value = ({state} === model_next) ? {state} : 1'bx;")
        assign = '<='
    lines.append("    if (model_clear === 1'b1 && model_preset === 1'b1)")
    lines.append(f'      model_value = {both_value};')
    lines.append("    else if (model_clear === 1'b1)")
    lines.append("      model_value = 1'b0;")
    lines.append("    else if (model_preset === 1'b1)")
    lines.append("      model_value = 1'b1;")
    lines.append("    else if (model_clear !== 1'b0 && model_value !== 1'b0)")
    lines.append("      model_value = 1'bx;")
    lines.append("    else if (model_preset !== 1'b0 && model_value !== 1'b1)")
    lines.append("      model_value = 1'bx;")
    lines.append(f'    {state} {assign} model_value;')
    lines.append('  end')
    if start:
        lines += start_block(state, "model_enable === 1'b1", 'model_data', False) if is_latch else start_block(state)
    return lines


# Write an integrated clock gate, its enable latch open while the clock is low
def clock_gate_model(cell, pins, start):
    style = cell.get('clock_gating_integrated_cell', '')
    roles = {}
    for pin in cell.children('pin'):
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if pin.get(role, 'false').lower() == 'true':
                roles[role] = pin.args[0]
    if not style.startswith('latch_posedge') or 'clock_gate_out_pin' not in roles:
        return None
    clock = roles['clock_gate_clock_pin']
    enable = roles['clock_gate_enable_pin']
    test = roles.get('clock_gate_test_pin')
    lines = port_header(cell.args[0], pins)
    lines.append('  reg model_latch;')
    latched = f'{enable} | {test}' if test and 'precontrol' in style else enable
    opened = f'model_latch | {test}' if test and 'postcontrol' in style else 'model_latch'
    sensitivity = ' or '.join(name for name in (clock, enable, test) if name)
    lines.append('')
    lines.append(f'  always @({sensitivity}) begin')
    lines.append(f"    if ({clock} === 1'b0)")
    lines.append(f'      model_latch = {latched};')
    lines.append(f"    else if ({clock} !== 1'b1)")
    lines.append(f"      model_latch = (model_latch === ({latched})) ? model_latch : 1'bx;")
    lines.append('  end')
    lines.append('')
    lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & ({opened});")
    if start:
        lines += start_block('model_latch', f"{clock} === 1'b0", f'({latched})', False)
    return lines


# Write the model of one cell, or None where its kind is not handled
def cell_model(cell, start=False):
    pins = []
    outputs = []
    for pin in cell.children('pin'):
        direction = pin.get('direction', '').strip('"')
        if direction == 'internal':
            continue
        pins.append((pin.args[0], direction))
        if direction == 'output':
            outputs.append(pin)
    if cell.children('bus'):
        return None

    if cell.get('clock_gating_integrated_cell'):
        lines = clock_gate_model(cell, pins, start)
    else:
        storage = cell.child('ff') or cell.child('latch')
        if cell.child('statetable') or cell.child('ff_bank') or cell.child('latch_bank'):
            return None
        if storage:
            lines = storage_model(cell, pins, storage, storage.kind == 'latch', start)
        else:
            lines = port_header(cell.args[0], pins)
        for pin in outputs:
            function = pin.get('function')
            if function is None:
                continue
            expression = verilog_expression(function, {})
            disable = pin.get('three_state')
            if disable:
                expression = f"({verilog_expression(disable, {})}) ? 1'bz : {expression}"
            lines.append(f'  assign {pin.args[0]} = {expression};')
    if lines is None:
        return None
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# Write the models of every cell, with the start package where a start is given
# The start is 'unknown' or the seed of a random start.
def write_models(liberty_files, output, start=None):
    written = []
    skipped = []
    parts = ['// Cell models written from Liberty\n`timescale 1ns/1ps\n']
    if start is not None:
        parts.append(start_package(None if start == 'unknown' else int(start)))
    for liberty in liberty_files:
        root = parse_liberty(Path(liberty).read_text())
        for library in root.children('library'):
            for cell in library.children('cell'):
                model = cell_model(cell, start is not None)
                if model is None:
                    skipped.append(cell.args[0])
                    continue
                parts.append(model)
                written.append(cell.args[0])
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text('\n'.join(parts))
    return written, skipped


# Read the pin directions of every cell
def cell_pins(liberty_files):
    cells = {}
    for liberty in liberty_files:
        root = parse_liberty(Path(liberty).read_text())
        for library in root.children('library'):
            for cell in library.children('cell'):
                pins = {}
                for pin in cell.children('pin'):
                    pins[pin.args[0]] = pin
                cells[cell.args[0]] = (cell, pins)
    return cells


# Find the kit's behavioural models of the SRAM macros named in some sources
def sram_models(sources, directory):
    names = set()
    for source in sources:
        names.update(re.findall(r'\b(RM_IHPSG13_\w+)\s+\\?[\w.$\[\]]+\s*\(', Path(source).read_text()))
    files = []
    for name in sorted(names):
        wrapper = Path(directory) / f'{name}.v'
        if not wrapper.exists():
            raise SystemExit(f'models: no model {wrapper} for macro {name}')
        for core in sorted(set(re.findall(r'^\s*(SRAM_\w+)\s', wrapper.read_text(), re.M))):
            for candidate in sorted(Path(directory).glob('*.v')):
                if re.search(rf'^\s*module\s+{core}\b', candidate.read_text(), re.M):
                    if candidate not in files:
                        files.append(candidate)
                    break
        files.append(wrapper)
    return files


def main():
    parser = argparse.ArgumentParser(description='Write Verilog cell models that carry unknown values from Liberty')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--output', required=True)
    parser.add_argument('--start', help="'unknown', or the seed of a random start, to add the start package")
    args = parser.parse_args()
    written, skipped = write_models(args.liberty, args.output, args.start)
    print(f'cells: {len(written)} models written to {args.output}, {len(skipped)} cells left out: {" ".join(skipped)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
