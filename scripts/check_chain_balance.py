#!/usr/bin/env python3
"""Scan chains of a placed level: each runs port to port, the longest at
most 3% over the shortest. The chains are traced as the floorplan check
traces them."""

import argparse
import sys

import check_floorplan
from check_floorplan import read_def, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    print(f"== {args.level}")
    try:
        check_floorplan.check_scan(read_def(args.layout), read_settings(args.config))
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL  {args.level}: the chains could not be traced: {error!r}")
        return 2
    return 1 if check_floorplan.failures else 0


if __name__ == "__main__":
    sys.exit(main())
