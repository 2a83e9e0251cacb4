#!/usr/bin/env python3
"""Channels of the top: between neighbouring slices and between the slices
and the central column of memories, each at most 12 um wide."""

import argparse
import sys

from check_floorplan import BANK, CHANNEL_MAX, SLICE, TABLE, box, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        sizes, _, _ = read_lef(args.lef)
        components = read_def(args.layout)["components"].values()
        slices = sorted(box(c, sizes) for c in components if c[0] == SLICE)
        column = [box(c, sizes) for c in components if c[0] in (BANK, TABLE)]
        if len(slices) != 4 or not column:
            raise ValueError(f"{len(slices)} slices and {len(column)} memories placed")
        left = min(b[0] for b in column)
        right = max(b[2] for b in column)
        west = [s for s in slices if s[2] <= left]
        east = [s for s in slices if s[0] >= right]
        if len(west) != 2 or len(east) != 2:
            raise ValueError(f"{len(west)} slices west and {len(east)} east of the column")
        gaps = [("slices 0 and 1", west[1][0] - west[0][2]), ("slice 1 and the column", left - west[1][2]),
                ("the column and slice 2", east[0][0] - right), ("slices 2 and 3", east[1][0] - east[0][2])]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  cse_top: the channels could not be measured: {error!r}")
        return 2
    missed = 0
    for label, gap in gaps:
        ok = 0 <= gap <= CHANNEL_MAX
        missed += not ok
        print(f"{'ok  ' if ok else 'FAIL'}  cse_top: channel between {label} {gap:.2f} um (at most 12)")
    print(f"widest channel {max(g for _, g in gaps):.2f} um")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
