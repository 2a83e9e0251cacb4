#!/usr/bin/env python3
"""Area of the hold repair's buffers against all standard-cell area."""

import argparse
import re
import sys

from check_floorplan import read_def, read_lef

LIMIT = 0.07
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Hold repair names its buffers hold<N>
HOLD = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    try:
        sizes, _, _ = read_lef(args.lef)
        components = read_def(args.layout)["components"]
        total = 0.0
        hold = 0.0
        buffers = 0
        for name, (master, *_rest) in components.items():
            if not FLAVOUR.search(master) or PHYSICAL.match(master):
                continue
            width, height = sizes[master]
            total += width * height
            if HOLD.match(name):
                buffers += 1
                hold += width * height
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  {args.level}: hold-buffer area could not be measured: {error!r}")
        return 2
    if total == 0:
        print(f"FAIL  {args.level}: no standard cells in {args.layout}")
        return 2
    share = hold / total
    ok = share < LIMIT
    print(f"{'ok  ' if ok else 'FAIL'}  {args.level}: {buffers} hold buffers, {hold:.1f} of {total:.1f} um2 cell area, "
          f"{100 * share:.2f}% (under 7%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
