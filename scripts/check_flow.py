#!/usr/bin/env python3
"""Router DRC, unrouted nets and slack of a routed level, against signoff/pending.

A miss is listed under routed_LEVEL, or for DRC under LEVEL:routing."""

import argparse
import os
import re
import sys

LINE = re.compile(r"^routed (\S+) (\S+): setup_ps (\S+) tns_ps (\S+) hold_ps (\S+) unrouted (\d+)$")


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.add(fields[0])
    return keys


def drc_count(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type"):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", nargs="+", required=True, help="routed_report logs, one a corner")
    parser.add_argument("--drc", nargs="+", required=True, help="router DRC reports in flow order; the last that exists applies")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    misses = []

    reports = [path for path in args.drc if os.path.exists(path)]
    if not reports:
        print(f"FAIL {args.level}: no router DRC report among {' '.join(args.drc)}")
        return 1
    violations = drc_count(reports[-1])
    print(f"{args.level}: {violations} router DRC violations ({reports[-1]})")
    if violations and f"{args.level}:routing" not in pending:
        misses.append(f"{violations} router DRC violations")

    for log in args.log:
        found = None
        with open(log) as handle:
            for line in handle:
                match = LINE.match(line.strip())
                if match and match.group(1) == args.level:
                    found = match
        if found is None:
            misses.append(f"no routed timing line in {log}")
            continue
        corner = found.group(2)
        setup, tns, hold = (float(found.group(i)) for i in (3, 4, 5))
        unrouted = int(found.group(6))
        print(f"{args.level} {corner}: setup {setup:+.1f} ps (TNS {tns:.1f}), hold {hold:+.1f} ps, {unrouted} unrouted nets")
        if unrouted:
            misses.append(f"{unrouted} unrouted nets")
        if (setup < 0 or hold < 0) and f"routed_{args.level}" not in pending:
            misses.append(f"negative slack at {corner} (setup {setup:+.1f} ps, hold {hold:+.1f} ps) not in pending")
        elif setup < 0 or hold < 0:
            print(f"{args.level} {corner}: negative slack, listed in pending as routed_{args.level}")

    for miss in misses:
        print(f"FAIL {args.level}: {miss}")
    if misses:
        return 1
    print(f"PASS {args.level}: routed flow results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
