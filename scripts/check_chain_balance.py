#!/usr/bin/env python3
"""Scan chains of a level, each port to port, the longest at most 3% over the shortest."""

import argparse
import sys

import check_floorplan
from check_floorplan import read_def, read_settings

LIMIT = 1.03


def check_definitions(path, level):
    """Chain lengths from the chain definition file of a final netlist."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[4])
    # The slice has chains 0 to 15; the top adds its own 16 to 23, balanced
    # apart from those that pass through the slices
    groups = [range(16)] if level == "cse_slice" else [range(16), range(16, 24)]
    failed = False
    for group in groups:
        missing = [index for index in group if index not in lengths]
        if missing:
            print(f"FAIL  {level}: chains {missing} missing from {path}")
            failed = True
            continue
        shortest = min(lengths[index] for index in group)
        longest = max(lengths[index] for index in group)
        verdict = "ok  " if shortest > 0 and longest <= LIMIT * shortest else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {level}: chains {group.start} to {group.stop - 1}, {shortest} to {longest} flops "
              f"({100.0 * (longest / max(shortest, 1) - 1):.2f}% over, at most 3%)")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="a placed DEF, traced as the floorplan check traces it")
    parser.add_argument("--chains", help="the chain definitions of a final netlist")
    parser.add_argument("--config", help="the level's flow settings, with --def")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    print(f"== {args.level}")
    try:
        if args.chains:
            return 1 if check_definitions(args.chains, args.level) else 0
        check_floorplan.check_scan(read_def(args.layout), read_settings(args.config))
    except (OSError, ValueError, KeyError, IndexError, AttributeError, TypeError) as error:
        print(f"FAIL  {args.level}: the chains could not be read: {error!r}")
        return 2
    return 1 if check_floorplan.failures else 0


if __name__ == "__main__":
    sys.exit(main())
