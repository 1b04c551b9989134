#!/usr/bin/env python3
# Abstract gate areas against the partition's own gates

import argparse
import re
import sys
from pathlib import Path


def log(message):
    print(f"abstract antenna: {message}", flush=True)


def macros(text):
    return {match.group(1): match.group(2)
            for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)}


def pins(body):
    return {match.group(1): match.group(2)
            for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)}


def gate_area(body):
    return sum(float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", body))


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract's input gate areas with the gates behind each pin")
    parser.add_argument("--abstract", type=Path, required=True, help="LEF abstract of the partition")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the partition")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells inside the partition")
    arguments = parser.parse_args()

    # Read the abstract's input pins and the cells' gate areas
    try:
        abstract = macros(arguments.abstract.read_text()).get(arguments.macro)
        if abstract is None:
            raise ValueError(f"no MACRO {arguments.macro} in {arguments.abstract}")
        inputs = {name: gate_area(body) for name, body in pins(abstract).items() if "DIRECTION INPUT" in body}
        gates = {}
        for path in arguments.lef:
            for cell, body in macros(Path(path).read_text()).items():
                for pin, pin_body in pins(body).items():
                    gates[(cell, pin)] = gate_area(pin_body)
        text = arguments.def_file.read_text()
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except (OSError, ValueError) as error:
        log(f"FAIL, {error}")
        return 1
    if not inputs:
        log(f"FAIL, {arguments.macro} has no input pin")
        return 1

    # Sum the gates on each input's net and compare
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.S | re.M):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        ports = [pin for instance, pin in connections if instance == "PIN" and pin in inputs]
        if not ports:
            continue
        total = 0.0
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in masters or (masters[instance], pin) not in gates:
                log(f"FAIL, no gate area for {instance}/{pin} on {ports[0]}")
                return 1
            total += gates[(masters[instance], pin)]
        for port in ports:
            found[port] = total
    missing = sorted(set(inputs) - set(found))
    if missing:
        log(f"FAIL, {len(missing)} input pins have no net in the DEF, first {missing[0]}")
        return 1
    under = [(port, inputs[port], found[port]) for port in sorted(found) if inputs[port] < 0.99 * found[port]]
    for port, stated, actual in under[:10]:
        log(f"understated: {port} gives {stated:.4f} um2, its net reaches {actual:.4f} um2 of gate")
    if under:
        log(f"FAIL, {len(under)} of {len(found)} input pins understate their gate area")
        return 1
    log(f"PASS, all {len(found)} input pins of {arguments.macro} give at least the gate area behind them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
