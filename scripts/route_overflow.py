#!/usr/bin/env python3
# ============================================================================
# route_overflow.py    Global-route overflow against zero edges
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KEY = "global_route_overflow"

HEADER = re.compile(r"Max H / Max V / Total Overflow")
ROW = re.compile(r"^\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
RULE = re.compile(r"^\s*-+\s*$")


def last_report(lines):
    """Layer rows and total of the last congestion report in the log."""
    starts = [number for number, line in enumerate(lines) if HEADER.search(line)]
    if not starts:
        raise ValueError("no congestion report in the log")

    layers = {}
    for line in lines[starts[-1] + 1:]:
        if RULE.match(line):
            continue
        match = ROW.match(line)
        if not match:
            raise ValueError(f"unparsed line in the congestion report: {line.rstrip()}")
        name = match.group(1)
        overflow = int(match.group(7))
        if name == "Total":
            return layers, overflow
        layers[name] = overflow
    raise ValueError("the congestion report has no Total row")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="global route stage log")
    parser.add_argument("--pending", required=True, help="list of open items")
    args = parser.parse_args()

    try:
        lines = Path(args.log).read_text().splitlines()
        layers, total = last_report(lines)
        listed = KEY in pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"{KEY}: FAIL, {error}")
        return 1

    if sum(layers.values()) != total:
        print(f"{KEY}: FAIL, layer rows add up to {sum(layers.values())}, Total row reads {total}")
        return 1

    split = ", ".join(f"{name} {count}" for name, count in layers.items())
    print(f"{KEY}: {total} overflowed edges ({split}) in {args.log}")

    # An open item is still reported, and a listed row that no longer fails
    # must be removed, as for the sign-off command's own rows
    if total > 0 and listed:
        print(f"{KEY}: OPEN, listed in {args.pending}")
        return 0
    if total > 0:
        print(f"{KEY}: FAIL, zero overflowed edges are required")
        return 1
    if listed:
        print(f"{KEY}: FAIL, nothing overflows but {args.pending} still lists it")
        return 1
    print(f"{KEY}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
