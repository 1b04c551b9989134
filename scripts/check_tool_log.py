#!/usr/bin/env python3
# Errors and warnings in a tool log

import argparse
import re
import sys
from pathlib import Path

# Lines that the timer, the router and OpenROAD start their errors and warnings with
FINDING = re.compile(r"^\s*(\[?(ERROR|Error|WARNING|Warning)\b|.*\b(ERROR|Error):)")


def findings(lines, allowed):
    """(line number, text) of every error or warning that no allowed pattern matches."""
    found = []
    for number, line in enumerate(lines, 1):
        if FINDING.match(line) and not any(pattern.search(line) for pattern in allowed):
            found.append((number, line.rstrip()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail on errors and warnings in tool logs")
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--allow", action="append", default=[], metavar="REGEX",
                        help="a warning that does not bear on the views")
    parser.add_argument("--expect", action="append", default=[], metavar="REGEX",
                        help="a line that each log must hold, such as the session's closing line")
    arguments = parser.parse_args()

    allowed = [re.compile(pattern) for pattern in arguments.allow]
    failed = 0
    for log in arguments.logs:
        try:
            lines = log.read_text(errors="replace").splitlines()
        except OSError as error:
            print(f"check log: cannot read {log}: {error}")
            failed += 1
            continue
        found = findings(lines, allowed)
        for number, line in found[:20]:
            print(f"check log: {log.name}:{number}: {line}")
        missing = [pattern for pattern in arguments.expect if not any(re.search(pattern, line) for line in lines)]
        for pattern in missing:
            print(f"check log: {log.name} has no line matching '{pattern}'")
        if found or missing:
            failed += 1
            print(f"check log: {log.name}: {len(found)} errors or warnings, {len(missing)} expected lines missing")
        else:
            print(f"check log: {log.name}: clean, {len(lines)} lines")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
