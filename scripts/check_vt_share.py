#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed level."""

import argparse
import re
import sys

from check_floorplan import read_def

LIMIT = 0.35
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    try:
        masters = [c[0] for c in read_def(args.layout)["components"].values()]
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  {args.level}: SLVT share could not be measured: {error!r}")
        return 2
    cells = [m for m in masters if FLAVOUR.search(m) and not PHYSICAL.match(m)]
    if not cells:
        print(f"FAIL  {args.level}: no standard cells in {args.layout}")
        return 2
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = slvt / len(cells)
    ok = share <= LIMIT
    print(f"{'ok  ' if ok else 'FAIL'}  {args.level}: SLVT {slvt} of {len(cells)} cells, {100 * share:.1f}% (at most 35%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
