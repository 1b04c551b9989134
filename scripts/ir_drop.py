#!/usr/bin/env python3
# Static IR drop per rail and level

import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (\S+)")


def log(message):
    print(f"ir drop: {message}", flush=True)


def read_drops(path, rails):
    """{rail: (percent, level limit, millivolts, where)} of one level's sign-off report, and its list of faults."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return {}, [f"cannot read {path}: {error}"]
    check = report.get("checks", {}).get("ir")
    if not check:
        return {}, [f"{path} has no IR-drop check"]
    faults = []
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            faults.append(f"{path} gives no drop on {rail}")
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            faults.append(f"{path}: cannot read the drop on {rail} from '{item.get('text', '')}'")
            continue
        drops[rail] = (float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4))

    # Check the worst rail against the report's own figure
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        faults.append(f"{path} has no ir_drop_pct figure")
    elif len(drops) == len(rails) and abs(max(drop[0] for drop in drops.values()) - figure) > 1e-4:
        faults.append(f"{path}: the worst rail, {max(drop[0] for drop in drops.values())}%, "
                      f"differs from the figure ir_drop_pct, {figure}%")
    return drops, faults


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each rail at each level, and their sum")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"),
                        help="level name and the report.json of its whole sign-off run")
    parser.add_argument("--rail", action="append", required=True, help="supply net, such as VDD or VSS")
    parser.add_argument("--limit", type=float, required=True, help="largest drop of the levels together in percent")
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    # Read each level's drops
    levels = [name for name, _ in arguments.level]
    drops = {}
    faults = []
    for name, report in arguments.level:
        log(f"{name}: reading {report}")
        drops[name], found = read_drops(report, arguments.rail)
        faults += [f"{name}: {fault}" for fault in found]
    if faults:
        for fault in faults:
            log(fault)
        log("FAIL, a rail has no figure")
        return 1

    # Write the table with each rail's sum over the levels, and judge the sums
    # Each level's own drop is judged by its sign-off run, against its share.
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    lines = ["\t".join(["rail"] + [f"{name}_pct" for name in levels] + ["sum_pct", "limit_pct"]
                       + [f"{name}_at" for name in levels])]
    misses = []
    for rail in arguments.rail:
        for name in levels:
            percent, share, millivolts, where = drops[name][rail]
            log(f"{rail} {name}: {percent:.4f}% ({millivolts:.2f} mV at {where}), its share {share:g}%")
        total = sum(drops[name][rail][0] for name in levels)
        verdict = "pass" if total <= arguments.limit else "MISS"
        log(f"{rail} sum of the levels: {total:.4f}%, at most {arguments.limit:g}% ({verdict})")
        if verdict != "pass":
            misses.append(rail)
        lines.append("\t".join([rail] + [f"{drops[name][rail][0]:.4f}" for name in levels]
                               + [f"{total:.4f}", f"{arguments.limit:g}"]
                               + [drops[name][rail][3] for name in levels]))
    arguments.table.write_text("\n".join(lines) + "\n")
    log(f"wrote {arguments.table}")
    if misses:
        log(f"FAIL, the sum of the levels is above {arguments.limit:g}% on {', '.join(misses)}")
        return 1
    log(f"PASS, every rail's sum within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
