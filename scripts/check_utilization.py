#!/usr/bin/env python3
"""Starting utilization of the slice: the synthesized netlist's cells, with
the scan flops that replace its flops, and macros over the placed core."""

import argparse
import sys

from check_floorplan import (BANK, UTILIZATION, UTILIZATION_TOLERANCE, core_box, netlist_area, read_def,
                             read_lef)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        sizes, _, _ = read_lef(args.lef)
        x0, y0, x1, y1 = core_box(read_def(args.layout))
        area = netlist_area(args.netlist, sizes, {BANK})
        utilization = area / ((x1 - x0) * (y1 - y0))
    except (OSError, ValueError, KeyError, AttributeError, ZeroDivisionError) as error:
        print(f"FAIL  cse_slice: starting utilization could not be measured: {error!r}")
        return 2
    ok = area > 0 and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    print(f"{'ok  ' if ok else 'FAIL'}  cse_slice: starting utilization {100 * utilization:.1f}% "
          f"({area:.1f} um2 over a core of {x1 - x0:.2f} x {y1 - y0:.2f} um; 63% within 1 point)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
