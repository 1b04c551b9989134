#!/usr/bin/env python3
# Gated share of clock flops

import argparse
import itertools
import re
import sys


def parse_liberty(path, cells):
    """Record each cell's kind, pins and output functions."""
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = group_body(text, match.end())
        cell = {"kind": "logic", "inputs": [], "outputs": {}, "clock": None, "gate_in": None, "gate_out": None}
        if re.search(r"\bff\s*\(", body):
            cell["kind"] = "flop"
        elif re.search(r"\blatch\s*\(", body):
            cell["kind"] = "latch"
        elif "clock_gating_integrated_cell" in body:
            cell["kind"] = "gate"
        elif "memory" in body or "is_macro_cell : true" in body:
            cell["kind"] = "macro"
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_name = pin.group(1)
            pin_body = group_body(body, pin.end())
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            direction = direction.group(1) if direction else ""
            if direction == "input":
                cell["inputs"].append(pin_name)
            elif direction == "output":
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                cell["outputs"][pin_name] = function.group(1) if function else None
            if re.search(r"\bclock\s*:\s*true", pin_body):
                cell["clock"] = pin_name
            if "clock_gate_clock_pin" in pin_body:
                cell["gate_in"] = pin_name
            if "clock_gate_out_pin" in pin_body:
                cell["gate_out"] = pin_name
        cells[name] = cell


def group_body(text, start):
    """Return the text of a brace group that opens just before start."""
    depth = 1
    at = start
    while depth and at < len(text):
        char = text[at]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        at += 1
    return text[start:at - 1]


def function_inputs(function, inputs, held):
    """Inputs that a Liberty function still depends on once held pins are fixed."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    names = [pin for pin in inputs if re.search(rf"\b{pin}\b", function)]
    free = [pin for pin in names if pin not in held]
    live = []
    for pin in free:
        others = [other for other in free if other != pin]
        for values in itertools.product([False, True], repeat=len(others)):
            scope = dict(zip(others, values))
            scope.update({name: bool(value) for name, value in held.items()})
            low = eval(expression, {}, dict(scope, **{pin: False}))
            high = eval(expression, {}, dict(scope, **{pin: True}))
            if bool(low) != bool(high):
                live.append(pin)
                break
    return live


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|\S")


def parse_netlist(path, modules):
    """Read the modules of a structural netlist: ports, instances and assigns."""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        module = {"ports": {}, "instances": [], "assigns": []}
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout"):
                for port in declared_names(statement[len(head):]):
                    module["ports"][port] = head
            elif head in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                target, _, source = statement[len(head):].partition("=")
                module["assigns"].append((net_name(target), net_name(source)))
            else:
                instance = parse_instance(statement)
                if instance:
                    module["instances"].append(instance)
        modules[name] = module


def split_statements(body):
    """Split a module body at semicolons outside escaped names."""
    statements = []
    current = []
    for token in TOKEN.findall(body):
        if token == ";":
            statements.append(" ".join(current))
            current = []
        else:
            current.append(token)
    return statements


def declared_names(text):
    text = re.sub(r"\[[^\]]*\]", " ", text)
    return [word.lstrip("\\") for word in re.split(r"[\s,]+", text) if word and word not in ("wire", "reg", "logic")]


def net_name(text):
    return re.sub(r"\s+", "", text.strip()).lstrip("\\").replace("\\", "")


def parse_instance(statement):
    match = re.match(r"(\\\S+|[\w$]+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match:
        return None
    master, name, body = match.group(1), match.group(3).lstrip("\\"), match.group(4)
    pins = {}
    for pin in re.finditer(r"\.\s*(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", body):
        pins[pin.group(1)] = net_name(pin.group(2))
    return {"master": master.lstrip("\\"), "name": name, "pins": pins}


class Module:
    """Net drivers of one module, for tracing clocks back to its ports."""

    def __init__(self, name, data, cells, modules, held):
        self.name = name
        self.cells = cells
        self.modules = modules
        self.held = held
        self.drivers = {}
        self.instances = data["instances"]
        self.ports = data["ports"]
        for target, source in data["assigns"]:
            self.drivers[target] = ("assign", source)
        for instance in self.instances:
            cell = cells.get(instance["master"])
            if cell:
                for pin in cell["outputs"]:
                    if pin in instance["pins"]:
                        self.drivers[instance["pins"][pin]] = ("cell", instance, pin)

    def constant(self, net):
        """The value of a net that ties or held ports fix, else None."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if re.fullmatch(r"1'b[01]", net):
                return int(net[-1])
            if self.ports.get(net) == "input":
                return self.held.get(net)
            driver = self.drivers.get(net)
            if not driver:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            function = self.cells[instance["master"]]["outputs"][pin]
            if function in ("0", "1"):
                return int(function)
            return None
        return None

    def trace(self, net):
        """Follow a clock net back to a port: (port or None, gated, through)."""
        gated = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.ports.get(net) == "input":
                return net, gated
            driver = self.drivers.get(net)
            if not driver:
                return None, gated
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = self.cells[instance["master"]]
            if cell["kind"] == "gate":
                gated = True
                net = instance["pins"][cell["gate_in"]]
                continue
            if cell["kind"] != "logic":
                return None, gated
            fixed = {name: self.constant(instance["pins"][name]) for name in cell["inputs"] if name in instance["pins"]}
            fixed = {name: value for name, value in fixed.items() if value is not None}
            live = function_inputs(cell["outputs"][pin] or "", cell["inputs"], fixed)
            if len(live) != 1:
                return None, gated
            net = instance["pins"][live[0]]
        return None, gated

    def flops(self, blocks=True):
        """Each flop of this module, and with blocks of the modules below it, as (clock port, gated)."""
        found = []
        for instance in self.instances:
            cell = self.cells.get(instance["master"])
            if cell and cell["kind"] == "flop":
                found.append(self.trace(instance["pins"].get(cell["clock"], "")))
            elif blocks and instance["master"] in self.modules:
                routes = {}
                for port, inner_gated in block_flops(instance["master"], self.cells, self.modules):
                    if port not in routes:
                        routes[port] = self.trace(instance["pins"].get(port, "")) if port else (None, False)
                    outer_port, outer_gated = routes[port]
                    found.append((outer_port, inner_gated or outer_gated))
        return found


BLOCKS = {}


def block_flops(name, cells, modules):
    """The flops of a block below the top, traced once to its own ports."""
    if name not in BLOCKS:
        BLOCKS[name] = Module(name, modules[name], cells, modules, {}).flops()
    return BLOCKS[name]


def share(flops, clock):
    mine = [gated for port, gated in flops if port == clock]
    return len(mine), sum(mine)


def main():
    parser = argparse.ArgumentParser(description="Share of a clock's flops that a clock gate drives")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--netlist", action="append", required=True, help="structural netlist, one per level")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--clock", required=True, help="clock port of the top")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the mode")
    parser.add_argument("--min", type=float, default=90.0, help="least share in percent")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        print(f"gated share: reading {path}", flush=True)
        parse_liberty(path, cells)
    modules = {}
    for path in arguments.netlist:
        print(f"gated share: reading {path}", flush=True)
        parse_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"gated share: no module {arguments.top} in the netlists")
    held = {}
    for word in arguments.hold:
        port, _, value = word.partition("=")
        held[port] = int(value)

    top = Module(arguments.top, modules[arguments.top], cells, modules, held)
    for master in sorted({instance["master"] for instance in top.instances if instance["master"] in modules}):
        inner = block_flops(master, cells, modules)
        for port in sorted({port for port, _ in inner if port}):
            count, gated = share(inner, port)
            print(f"gated share: {master} alone, {port}: {gated} of {count} flops behind a gate")

    count, gated = share(top.flops(blocks=False), arguments.clock)
    print(f"gated share: {arguments.top} own flops, {arguments.clock}: {gated} of {count} behind a gate")
    flops = top.flops()
    count, gated = share(flops, arguments.clock)
    if not count:
        sys.exit(f"gated share: no flop is clocked by {arguments.clock}")
    percent = 100.0 * gated / count
    lost = sum(1 for port, _ in flops if port is None)
    if lost:
        print(f"gated share: {lost} flops trace to no port")
    print(f"gated share: {arguments.top} whole, {arguments.clock}: {gated} of {count} = {percent:.1f}%")
    if percent < arguments.min:
        print(f"gated share: FAIL, below {arguments.min:.0f}%")
        return 1
    print(f"gated share: PASS, at least {arguments.min:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
