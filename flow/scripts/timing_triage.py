#!/usr/bin/env python3
# Worst path summary

import argparse
import re
from collections import defaultdict
from pathlib import Path


def register(name):
    """Strip bit indices and the synthesis suffix from a register or port name."""
    name = name.split("/")[0].replace("\\", "")
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def read_paths(path):
    text = Path(path).read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint:)", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        group = re.search(r"Path Group: (\S+)", block)
        if not (start and end and slack):
            continue
        cells = re.findall(r"\s[\^v]\s+(\S+)/\S+ \((\w+)\)", block)
        buffers = sum(1 for cell in cells if re.search(r"_(buf|inv|dlygate)_", cell[1]))
        data_cells = [cell for cell in cells
                      if not re.search(r"_(buf|inv|dlygate|s?df\w+|dl\w+)_\d|^RM_", cell[1])]
        paths.append({
            "start": start.group(1),
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "group": group.group(1) if group else "",
            "levels": len(data_cells),
            "buffers": buffers,
        })
    return paths


def read_endpoints(path):
    endpoints = []
    group = ""
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"max_delay/setup group (\S+)", line)
        if heading:
            group = heading.group(1)
        match = re.match(r"(\S+) \(\w+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)", line)
        if match:
            endpoints.append((group, match.group(1), float(match.group(2))))
    return endpoints


def main():
    parser = argparse.ArgumentParser(description="Summarize the worst setup paths of a timing run")
    parser.add_argument("report_dir")
    parser.add_argument("--count", type=int, default=15)
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()
    report_dir = Path(args.report_dir)

    summary = dict(line.split() for line in (report_dir / "summary.txt").read_text().splitlines())
    print(f"[triage] worst slack {summary['worst_slack_ns']} ns, TNS {summary['tns_ns']} ns, "
          f"hold {summary['hold_slack_ns']} ns")

    # Group the endpoints by register
    endpoints = read_endpoints(report_dir / "setup_endpoints.rpt")
    margin = 0.05 * args.period
    groups = defaultdict(list)
    for group, name, slack in endpoints:
        groups[(group, register(name))].append(slack)
    near = sum(1 for _, _, slack in endpoints if slack < margin)
    print(f"[triage] {len(endpoints)} endpoints read, {near} within {margin:.2f} ns (5% of the period) of failing")
    print(f"{'group':14s} {'endpoint register':56s} {'count':>5s} {'worst':>7s}")
    for (group, name), slacks in sorted(groups.items(), key=lambda item: min(item[1]))[:args.count]:
        print(f"{group[:14]:14s} {name[:56]:56s} {len(slacks):5d} {min(slacks):7.3f}")

    # List the worst paths with their depth
    paths = read_paths(report_dir / "setup_paths.rpt")
    for group in sorted({path["group"] for path in paths}):
        print()
        print(f"[triage] worst paths of group {group}")
        print(f"{'slack':>7s} {'levels':>6s} {'buffers':>7s}  {'start':44s} end")
        shown = [path for path in paths if path["group"] == group]
        for path in sorted(shown, key=lambda path: path["slack"])[:args.count]:
            print(f"{path['slack']:7.3f} {path['levels']:6d} {path['buffers']:7d}  "
                  f"{register(path['start'])[:44]:44s} {register(path['end'])}")

    # Add the router's breakdown where the run wrote one
    breakdown = report_dir / "failing_paths.tsv"
    if breakdown.exists():
        print_breakdown(breakdown, args.count)


def print_breakdown(path, count):
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if len(rows) < 2:
        return
    header = rows[0]
    records = [dict(zip(header, row)) for row in rows[1:]]
    print()
    print("[triage] where the time goes, worst path of each register (ns; distance in um)")
    print(f"{'slack':>7s} {'logic':>6s} {'buffer':>6s} {'wire':>6s} {'distance':>8s} {'gates':>5s}  {'start':36s} register")
    for check in ("setup", "recovery"):
        shown = sorted((record for record in records if record["check"] == check), key=lambda record: float(record["slack"]))
        for record in shown[:count]:
            print(f"{float(record['slack']) / 1000:7.3f} {float(record['logic']) / 1000:6.3f} "
                  f"{float(record['buffer']) / 1000:6.3f} {float(record['wire']) / 1000:6.3f} "
                  f"{float(record['distance']):8.0f} {record['gates']:>5s}  {record['start_register'][:36]:36s} {record['register']}")


if __name__ == "__main__":
    main()
