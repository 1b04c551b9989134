#!/usr/bin/env python3
"""Sign-off report excerpt"""

import argparse
import json
import re
import sys
from pathlib import Path

DETAILED = ("mutants", "faults")


def say(message):
    print(f"report_excerpt: {message}", file=sys.stderr, flush=True)


def item_count(check):
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    return f"{passed} of {len(items)} items passed"


def without_path(text):
    return re.sub(r";? ?see /\S+", "", text).rstrip()


def excerpt(report, title):
    lines = [f"# {title} (written by scripts/report_excerpt.py from report.json)"]
    for name, check in report["checks"].items():
        status = check["status"].upper()
        if status == "N/A":
            notes = check.get("notes") or [""]
            lines.append(f"{status:<5} {name:<12} {notes[0]}")
            continue
        lines.append(f"{status:<5} {name:<12} {item_count(check)}")
        if name == "mutants":
            lines += [f"        {item['name']}: {without_path(item['text'])}" for item in check["items"]]
            lines += [f"        note: {note}" for note in check.get("notes", [])]
        elif name == "faults":
            lines += [f"        {item['status']} {item['name']}: {without_path(item['text'])}" for item in check["items"]]
        elif status != "PASS":
            lines += [f"        {item['status']} {item['name']}: {without_path(item['text'])}"
                      for item in check["items"] if item.get("status") != "pass"]
    figures = " ".join(f"{key}={value}" for key, value in report.get("figures", {}).items())
    lines.append(f"figures: {figures}")
    lines.append(f"SIGNOFF {report['verdict']} {report['name']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a short excerpt of a sign-off report")
    parser.add_argument("report", type=Path, help="report.json of one sign-off run")
    parser.add_argument("--title", required=True, help="first line: the command and the run name")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # read the report
    say(f"reading {args.report}")
    report = json.loads(args.report.read_text())
    if "checks" not in report or "verdict" not in report:
        say(f"{args.report} has no checks or verdict")
        return 1

    # write the excerpt
    args.out.write_text(excerpt(report, args.title))
    say(f"wrote {args.out}, {len(report['checks'])} checks, verdict {report['verdict']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
