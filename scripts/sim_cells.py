#!/usr/bin/env python3
"""Cell models for gate-level simulation, made at run time from the kit's
Verilog."""

import argparse
import pathlib
import re
import sys

THRESHOLDS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--clock-to-output", default="0.01", help="ns, on every flop and latch output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"sim cells: FAIL: no cell models in {args.kit}")
        return 1

    # The kit has RVT models only. The LVT and SLVT cells have the same
    # function, so each model is written again under their names.
    text = []
    delayed = 0
    for source in sources:
        body = source.read_text()

        # The clock trees run with no delay, so a flop on a deeper branch
        # could take its neighbour's new output in the same time step,
        # depending on the simulator's event order. A small delay on every
        # flop and latch output keeps each capture on the old value.
        body, count = re.subn(r"^([ \t]*)buf \((QN?|Q), (int_fwire_IQN?)\);",
                              rf"\1buf #({args.clock_to_output}) (\2, \3);", body, flags=re.M)
        delayed += count
        for threshold in THRESHOLDS:
            text.append(f"// {source.name}, {threshold} cells\n")
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", body))
    if delayed == 0:
        print("sim cells: FAIL: no flop or latch output found to delay")
        return 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(text))
    print(f"sim cells: {len(sources)} kit files, {delayed} flop and latch models delayed, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
