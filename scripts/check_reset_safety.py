#!/usr/bin/env python3
# Reset safety of SRAM inputs and clock-gate enables

import argparse
import re
import sys
from collections import defaultdict

SRAM_PREFIX = "RM_IHPSG13_"
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
CLEAR_PINS = ("RESET_B", "SET_B")
CLOCK_PINS = ("CLK", "GATE_N", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")


def read_liberty_directions(paths):
    """Return {cell: {pin: direction}} and the set of sequential cells."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    cell_depth = depth
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)", line)
                if match and cell:
                    pin = re.sub(r"\[.*", "", match.group(2))
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    sequential.add(cell)
                depth += line.count("{") - line.count("}")
                if cell is not None and cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return directions, sequential


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(body):
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def net_bits(expression, widths):
    """Expand a connection expression into single-bit net names."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char in "{["
            depth -= char in "}]"
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(net_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        return ["1'b" + bit for bit in constant.group(2).replace("_", "")]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    ranged = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    indexed = re.fullmatch(r"([\w$]+)\s*\[(\d+)\]", expression)
    if indexed:
        return [f"{indexed.group(1)}[{indexed.group(2)}]"]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


class Netlist:
    def __init__(self, path):
        text = strip_comments(open(path, encoding="utf-8").read())
        self.modules = {}
        for match in re.finditer(r"\bmodule\s+([\w$\\]+)\s*(.*?)\bendmodule\b", text, flags=re.S):
            self.modules[match.group(1)] = match.group(2)

    def parse(self, name):
        body = self.modules[name]
        widths = {}
        ports = {}
        instances = []
        assigns = []
        for statement in split_statements(body):
            declaration = re.match(r"(input|output|inout|wire)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            if declaration:
                for item in declaration.group(5).split(","):
                    item = item.strip()
                    if not item:
                        continue
                    if declaration.group(2):
                        widths[item] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        ports[item] = declaration.group(1)
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
            if assignment:
                assigns.append((assignment.group(1), assignment.group(2)))
                continue
            instance = re.match(r"([\w$\\]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if instance:
                connections = {}
                for pin, expression in re.findall(r"\.([\w$]+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    connections[pin] = expression
                instances.append((instance.group(1), instance.group(2), connections))
        return widths, ports, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-input", action="append", default=[],
                        help="CELL/PIN_PREFIX of a hardened block input that feeds its SRAMs")
    parser.add_argument("--cleared-macro", action="append", default=[],
                        help="SRAM cell whose contents every reset clears, so its pins need no protection")
    parser.add_argument("--ports-from", action="append", default=[],
                        help="Verilog file whose modules give the pin directions of hardened blocks")
    parser.add_argument("--macro-clock", action="append", default=[],
                        help="CELL/PIN of a hardened block clock that reaches its SRAMs")
    arguments = parser.parse_args()

    print(f"reading Liberty: {len(arguments.lib)} files")
    directions, sequential = read_liberty_directions(arguments.lib)
    for path in arguments.ports_from:
        blocks = Netlist(path)
        for module in blocks.modules:
            widths, ports, _, _ = blocks.parse(module)
            directions[module] = {re.sub(r"\[.*", "", name): direction for name, direction in ports.items()}
            print(f"pin directions of {module} from {path}: {len(ports)} ports")
    print(f"reading netlist {arguments.netlist}, top {arguments.top}")
    netlist = Netlist(arguments.netlist)
    if arguments.top not in netlist.modules:
        print(f"FAIL: module {arguments.top} not found")
        return 1
    widths, ports, instances, assigns = netlist.parse(arguments.top)
    print(f"{len(instances)} instances, {len(assigns)} assigns")

    # index drivers and loads by net bit
    driver = {}
    loads = defaultdict(list)
    inputs_of = {}
    cell_of = {}
    for cell, name, connections in instances:
        cell_of[name] = cell
        pins = directions.get(cell)
        if pins is None and cell in netlist.modules:
            print(f"FAIL: hierarchical instance {name} of {cell}; give a flat netlist")
            return 1
        if pins is None:
            print(f"FAIL: no Liberty for cell {cell} ({name})")
            return 1
        inputs_of[name] = {}
        for pin, expression in connections.items():
            bits = net_bits(expression, widths)
            direction = pins.get(pin)
            if direction is None:
                print(f"FAIL: pin {pin} of {cell} not in Liberty")
                return 1
            if direction == "output":
                for bit in bits:
                    driver[bit] = (name, pin)
            else:
                inputs_of[name][pin] = bits
                for bit in bits:
                    loads[bit].append((name, pin))
    alias = {}
    for left, right in assigns:
        for target, source in zip(net_bits(left, widths), net_bits(right, widths)):
            alias[target] = source

    def source_of(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    def is_register(name):
        return cell_of[name] in sequential and not cell_of[name].startswith(GATE_CELLS)

    def registers_reaching(bits):
        """Registers whose outputs reach these bits through combinational cells."""
        found = set()
        stack = [source_of(bit) for bit in bits]
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit not in driver:
                continue
            name, _ = driver[bit]
            if is_register(name) or cell_of[name].startswith(SRAM_PREFIX) or cell_of[name] in GATE_CELLS:
                if is_register(name):
                    found.add(name)
                continue
            if cell_of[name] not in directions or cell_of[name] in sequential:
                continue
            for pin_bits in inputs_of[name].values():
                stack.extend(source_of(bit) for bit in pin_bits)
        return found

    macro_clocks = {tuple(rule.split("/", 1)) for rule in arguments.macro_clock}

    def clocks_sram(gate):
        """Whether a gate's output reaches an SRAM clock through buffers or gates."""
        stack = list(inputs_of_output(gate))
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            for name, pin in loads[bit] + [load for target, source in alias.items() if source == bit for load in loads[target]]:
                cell = cell_of[name]
                if cell.startswith(SRAM_PREFIX) and pin in CLOCK_PINS and cell not in arguments.cleared_macro:
                    return True
                if (cell, pin) in macro_clocks:
                    return True
                if cell in GATE_CELLS and pin == "CLK" or re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|mux2)", cell):
                    stack.extend(inputs_of_output(name))
        return False

    def inputs_of_output(name):
        return [bit for bit, (driving, _) in driver.items() if driving == name]

    def data_bits(name):
        bits = []
        for pin, pin_bits in inputs_of[name].items():
            if pin in CLEAR_PINS or pin in CLOCK_PINS:
                continue
            bits.extend(pin_bits)
        return bits

    # collect the protected sinks
    sinks = []
    for cell, name, _ in instances:
        if cell.startswith(SRAM_PREFIX) and cell not in arguments.cleared_macro:
            for pin, bits in inputs_of[name].items():
                if pin in CLOCK_PINS:
                    continue
                sinks.append((f"{name}/{pin}", bits))
        elif cell in GATE_CELLS and clocks_sram(name):
            sinks.append((f"{name}/GATE", inputs_of[name].get("GATE", [])))
        for rule in arguments.macro_input:
            macro, prefix = rule.split("/", 1)
            if cell == macro:
                for pin, bits in inputs_of[name].items():
                    if pin.startswith(prefix):
                        sinks.append((f"{name}/{pin}", bits))
    if not sinks:
        print("FAIL: no SRAM input, clock-gate enable or listed macro input found")
        return 1
    print(f"{len(sinks)} protected pins")

    # A register that reaches a protected pin through logic is first-level, and one
    # that reaches a first-level register's data input is second-level. Neither may
    # have a live asynchronous clear, or a reset would move the pin between edges.
    first_level = set()
    for _, bits in sinks:
        first_level |= registers_reaching(bits)
    second_level = set()
    feeds = defaultdict(set)
    for name in first_level:
        for source in registers_reaching(data_bits(name)):
            second_level.add(source)
            feeds[source].add(name)
    print(f"{len(first_level)} first-level and {len(second_level - first_level)} second-level registers")

    failures = 0
    for name in sorted(first_level | second_level):
        for pin in CLEAR_PINS:
            bits = [source_of(bit) for bit in inputs_of[name].get(pin, [])]
            live = [bit for bit in bits if not bit.startswith("1'b") and not (bit in driver and cell_of[driver[bit][0]].startswith("sg13g2_tie"))]
            if live:
                level = "first" if name in first_level else "second"
                print(f"  asynchronous clear on {level}-level register {name} ({cell_of[name]}) pin {pin} <- {live[0]}")
                for target in sorted(feeds.get(name, ()))[:3]:
                    print(f"    which feeds {target}")
                failures += 1
    if failures:
        print(f"FAIL: {failures} registers with an asynchronous clear")
        return 1
    print("PASS: no asynchronous clear reaches an SRAM input or clock-gate enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
