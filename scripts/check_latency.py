#!/usr/bin/env python3
"""Staging read to write-buffer bank latency at every code width, against signoff/pending.

A width over the bound is a miss unless latency_narrow_codes is listed."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE latency_w(\d+) (\d+)$")
DONE = "LATENCY DONE"
PENDING_KEY = "latency_narrow_codes"
WIDTHS = range(1, 33)


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the latency testbench")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--limit", type=int, default=11, help="bound in cycles")
    args = parser.parse_args()

    try:
        pending = pending_keys(args.pending)
        with open(args.log) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        print(f"FAIL latency: {error}")
        return 1

    misses = []
    cycles = {}
    done = False
    for line in lines:
        if line == DONE:
            done = True
        elif line.startswith("LATENCY FAIL"):
            misses.append(f"testbench error: {line}")
        elif line.startswith("FIGURE latency_"):
            match = FIGURE.match(line)
            if match is None:
                misses.append(f"unparsed line: {line}")
                continue
            width, value = int(match.group(1)), int(match.group(2))
            if width not in WIDTHS:
                misses.append(f"width {width} out of range: {line}")
            elif width in cycles:
                misses.append(f"second figure for w={width}: {line}")
            else:
                cycles[width] = value
    if not done:
        misses.append(f"no '{DONE}' line in {args.log}")

    print(f"{'w':>3}  {'cycles':>6}  result")
    for width in WIDTHS:
        if width not in cycles:
            print(f"{width:>3}  {'-':>6}  missing")
            misses.append(f"no figure for w={width}")
        elif cycles[width] <= args.limit:
            print(f"{width:>3}  {cycles[width]:>6}  within {args.limit}")
        elif PENDING_KEY in pending:
            print(f"{width:>3}  {cycles[width]:>6}  over {args.limit}, open, listed in pending")
        else:
            print(f"{width:>3}  {cycles[width]:>6}  over {args.limit}")
            misses.append(f"w={width} takes {cycles[width]} cycles, over {args.limit}, and {PENDING_KEY} is not in pending")

    for miss in misses:
        print(f"FAIL latency: {miss}")
    if misses:
        return 1
    over = [width for width in cycles if cycles[width] > args.limit]
    if over:
        print(f"PASS latency: w = {', '.join(str(width) for width in over)} over {args.limit} cycles, listed in pending as {PENDING_KEY}")
    else:
        print(f"PASS latency: every width within {args.limit} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
