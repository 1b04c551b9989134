#!/usr/bin/env python3
# Slack tables of two constraint sets on one block

import argparse
import csv
import sys
from pathlib import Path


def read_table(path):
    """{(kind, name): (setup, hold)} with None for a side that nothing constrains."""
    table = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != ["kind", "name", "setup_ns", "hold_ns"]:
            raise ValueError(f"{path} is no slack table (columns {reader.fieldnames})")
        for row in reader:
            table[(row["kind"], row["name"])] = tuple(
                None if row[side].upper() == "INF" else float(row[side]) for side in ("setup_ns", "hold_ns"))
    if not any(kind == "group" for kind, _ in table) or not any(kind == "port" for kind, _ in table):
        raise ValueError(f"{path} lacks path groups or ports")
    return table


def differences(reference, other):
    """Rows (kind, name, side, reference, other, difference) and the names that only one table has."""
    rows = []
    for key in sorted(reference.keys() & other.keys()):
        for side, first, second in zip(("setup", "hold"), reference[key], other[key]):
            if first is None and second is None:
                continue
            if first is None or second is None:
                rows.append((*key, side, first, second, None))
            else:
                rows.append((*key, side, first, second, second - first))
    unmatched = sorted(reference.keys() ^ other.keys())
    return rows, unmatched


def main():
    parser = argparse.ArgumentParser(description="Compare the slacks of a block under two constraint sets")
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "REFERENCE", "OTHER"),
                        help="a mode and corner, the reference table and the table to compare")
    parser.add_argument("--tolerance", type=float, required=True, help="largest allowed difference in ns")
    parser.add_argument("--table", type=Path, help="file for the summary")
    arguments = parser.parse_args()

    lines = ["case\tgroups\tports\tworst_setup_ns\tworst_hold_ns\tlargest_group_difference_ns\t"
             "largest_port_difference_ns\tat"]
    failed = 0
    for name, first, second in arguments.case:
        try:
            reference, other = read_table(first), read_table(second)
        except (OSError, ValueError) as error:
            print(f"compare slacks: {name}: {error}")
            failed += 1
            continue
        rows, unmatched = differences(reference, other)
        faults = [f"{kind} {key} only in one table" for kind, key in unmatched]
        faults += [f"{kind} {key} {side}: constrained in one table only" for kind, key, side, _, _, change in rows
                   if change is None]
        measured = [row for row in rows if row[5] is not None]
        faults += [f"{kind} {key} {side}: {first:.6f} against {second:.6f} ns"
                   for kind, key, side, first, second, change in measured if abs(change) > arguments.tolerance]
        largest = {}
        for kind in ("group", "port"):
            found = [row for row in measured if row[0] == kind]
            largest[kind] = max(found, key=lambda row: abs(row[5])) if found else None
        setups = [row[3] for row in measured if row[0] == "group" and row[2] == "setup"]
        holds = [row[3] for row in measured if row[0] == "group" and row[2] == "hold"]
        port = largest["port"]
        lines.append("\t".join([
            name,
            str(sum(1 for kind, _ in reference if kind == "group")),
            str(sum(1 for kind, _ in reference if kind == "port")),
            f"{min(setups):.4f}" if setups else "-",
            f"{min(holds):.4f}" if holds else "-",
            f"{abs(largest['group'][5]):.6f}" if largest["group"] else "-",
            f"{abs(port[5]):.6f}" if port else "-",
            f"{port[1]} {port[2]}" if port else "-"]))
        for fault in faults[:20]:
            print(f"compare slacks: {name}: {fault}")
        if faults:
            failed += 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.table:
        arguments.table.write_text(text)
    if failed:
        print(f"compare slacks: FAIL: {failed} cases differ by more than {arguments.tolerance} ns or do not compare")
        return 1
    print(f"compare slacks: PASS: every path group and port within {arguments.tolerance} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
