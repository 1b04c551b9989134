#!/usr/bin/env python3
# Cross-tap data delays against the period

import argparse
import math
import re
import sys
from pathlib import Path

COLUMNS = ["launch_tap", "capture_tap", "startpoint", "endpoint", "data_delay_ns", "slack_ns"]
TAP = re.compile(r"^clock_tap_\w+$")
SETTING = re.compile(r"^(\w+)=(\S+)$")


class TableError(Exception):
    pass


def log(message):
    print(f"Cross-tap: {message}", flush=True)


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def settings(words, line_number):
    """{key: value} of the key=value words of a comment line."""
    found = {}
    for word in words:
        match = SETTING.match(word)
        if not match:
            raise TableError(f"line {line_number}: cannot read '{word}' as key=value")
        found[match.group(1)] = match.group(2)
    return found


def count(found, key, line_number):
    value = found.get(key)
    if value is None or not value.isdigit():
        raise TableError(f"line {line_number}: no count {key}")
    return int(value)


def number(text, name, line_number):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"line {line_number}: {name} '{text}' is not a number") from None
    if not math.isfinite(value):
        raise TableError(f"line {line_number}: {name} is {text}")
    return value


def read_table(path):
    """The period, enumeration counts, per-pair counts and rows of a cross-tap table."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}") from None
    if not any(line.strip() for line in lines):
        raise TableError(f"{path} is empty")

    # Read the comment lines above the column header
    period = None
    enumerated = None
    stated_pairs = {}
    header = None
    for index, line in enumerate(lines):
        line_number = index + 1
        if not line.startswith("#"):
            header = index
            break
        words = line[1:].split()
        if words[:1] == ["constraints"]:
            found = settings(words[1:], line_number)
            period = number(found.get("period_ns", ""), "period_ns", line_number)
        elif words[:1] == ["enumerated"]:
            found = settings(words[1:], line_number)
            enumerated = {key: count(found, key, line_number) for key in ("launch_pins", "rows")}
        elif words[:1] == ["pair"]:
            if len(words) != 4 or not TAP.match(words[1]) or not TAP.match(words[2]):
                raise TableError(f"line {line_number}: cannot read the pair line '{line}'")
            stated_pairs[(words[1], words[2])] = count(settings(words[3:], line_number), "rows", line_number)
    if header is None or lines[header].split("\t") != COLUMNS:
        raise TableError(f"{path} has no column header ({' '.join(COLUMNS)})")
    if enumerated is None:
        raise TableError(f"{path} has no enumeration line (# enumerated launch_pins=N ... rows=N)")
    if period is None:
        raise TableError(f"{path} states no period (# constraints ... period_ns=N)")
    if enumerated["launch_pins"] == 0:
        raise TableError(f"{path} enumerated no launching clock pin")

    # Read the rows
    rows = []
    for index in range(header + 1, len(lines)):
        line_number = index + 1
        fields = lines[index].split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"line {line_number}: {len(fields)} fields, expected {len(COLUMNS)}")
        launch, capture, start, end = fields[:4]
        if not TAP.match(launch) or not TAP.match(capture):
            raise TableError(f"line {line_number}: '{launch}' and '{capture}' are not both clock taps")
        if launch == capture:
            raise TableError(f"line {line_number}: both ends hang from {launch}")
        if not start or not end:
            raise TableError(f"line {line_number}: no startpoint or endpoint")
        delay = number(fields[4], "data_delay_ns", line_number)
        slack = number(fields[5], "slack_ns", line_number)
        rows.append((launch, capture, start, end, delay, slack))

    # Compare the stated counts with the rows
    if enumerated["rows"] != len(rows):
        raise TableError(f"{path} states {enumerated['rows']} rows and holds {len(rows)}")
    pairs = {}
    for row in rows:
        pairs[row[:2]] = pairs.get(row[:2], 0) + 1
    if pairs != stated_pairs:
        raise TableError(f"{path}: the pair lines do not match the rows")
    return period, enumerated, rows


def main():
    parser = argparse.ArgumentParser(description="Judge the data delay of every path between clock taps")
    parser.add_argument("table", help="cross_tap.tsv written by flow/scripts/cross_tap.tcl")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--limit-fraction", type=float, default=0.6, help="share of the period that a path may take")
    parser.add_argument("--enforce", action="store_true",
                        help="fail on a path over the limit; without it such paths are reported as missed")
    parser.add_argument("--port-block", action="append", default=[],
                        help="instance whose pins end port paths, which are reported and not judged")
    arguments = parser.parse_args()

    # Read and check the table
    log(f"reading {arguments.table}")
    try:
        period, enumerated, rows = read_table(arguments.table)
    except TableError as error:
        log(f"FAIL, {error}")
        return 1
    if abs(period - arguments.period) > 5e-4:
        log(f"FAIL, the table was timed at {period:g} ns and the check is at {arguments.period:g} ns")
        return 1
    limit = arguments.limit_fraction * arguments.period
    log(f"{len(rows)} cross-tap endpoints from {enumerated['launch_pins']} launching clock pins, "
        f"limit {limit:.3f} ns ({arguments.limit_fraction:g} of {arguments.period:g} ns)")

    # Set the partitions' port paths apart
    # Their data delay holds the partition's own clock tree and inside path,
    # which the partition's port budgets bound, so they are only reported.
    def on_block(pin):
        return any(pin.startswith(block + "/") for block in arguments.port_block)

    ports = [row for row in rows if on_block(row[2]) or on_block(row[3])]
    rows = [row for row in rows if not (on_block(row[2]) or on_block(row[3]))]
    if ports:
        longest = max(ports, key=lambda row: row[4])
        log(f"{plural(len(ports), 'port path')} of {', '.join(arguments.port_block)} reported, not judged: longest "
            f"{longest[4]:.3f} ns from {longest[2]} to {longest[3]} (slack {longest[5]:.3f} ns)")

    # Report each pair and judge each row
    misses = []
    for pair in sorted({row[:2] for row in rows}):
        members = [row for row in rows if row[:2] == pair]
        longest = max(members, key=lambda row: row[4])
        over = [row for row in members if row[4] > limit]
        misses += over
        verdict = (f"{'FAIL' if arguments.enforce else 'MISSED'}, {len(over)} over the limit") if over else "PASS"
        log(f"{pair[0]} to {pair[1]}: {plural(len(members), 'endpoint')}, longest {longest[4]:.3f} ns "
            f"from {longest[2]} to {longest[3]} (slack {longest[5]:.3f} ns), {verdict}")

    if misses and arguments.enforce:
        log(f"FAIL, {len(misses)} of {len(rows)} cross-tap paths take more than {limit:.3f} ns")
        return 1
    if misses:
        log(f"MISSED, {len(misses)} of {len(rows)} cross-tap paths take more than {limit:.3f} ns "
            f"(reported, not enforced)")
        return 0
    if not rows:
        log(f"PASS, no setup path crosses taps among {enumerated['launch_pins']} launching clock pins")
        return 0
    log(f"PASS, all {len(rows)} cross-tap paths within {limit:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
