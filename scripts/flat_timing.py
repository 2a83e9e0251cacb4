#!/usr/bin/env python3
"""Flat timing of cse_top in every mode at the slow and fast corners."""

import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--shell", required=True, help="place-and-route shell that runs scripts/flat_timing.tcl")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--slice-spef", required=True)
parser.add_argument("--sdc-dir", default="constraints/cse_top")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
parser.add_argument("--slow-libs", nargs="+", required=True)
parser.add_argument("--fast-libs", nargs="+", required=True)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--threads", type=int, default=1, help="threads of each session")
args = parser.parse_args()

script = Path(__file__).with_name("flat_timing.tcl")
libraries = {"SS": args.slow_libs, "FF": args.fast_libs}


def run(mode, corner):
    reports = args.out / mode / corner
    reports.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, MODE=mode, CORNER=corner, REPORTS=str(reports.resolve()),
               LIB_FILES=" ".join(libraries[corner]), SDC=f"{args.sdc_dir}/{mode}.sdc",
               TOP_NETLIST=args.top_netlist, SLICE_NETLIST=args.slice_netlist,
               TOP_SPEF=args.top_spef, SLICE_SPEF=args.slice_spef)
    command = [*shlex.split(args.shell), "-no_init", "-threads", str(args.threads), "-exit", str(script)]
    with open(reports / "flat_timing.log", "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = (reports / "flat_timing.log").read_text(errors="replace").splitlines()
    found = [line for line in lines if line.startswith(f"flat_timing {mode} {corner} ")]
    # A session that stopped early leaves no summary, and its exit status decides
    if status != 0 and not any(line.endswith("result=FAIL") for line in found):
        found += [f"flat_timing {mode} {corner} problem: session ended with status {status}, see {reports}/flat_timing.log",
                  f"flat_timing {mode} {corner} result=FAIL"]
    return status == 0 and found and found[-1].endswith("result=PASS"), found


with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    runs = [pool.submit(run, mode, corner) for mode in args.modes for corner in libraries]
    results = [future.result() for future in runs]

for passed, lines in results:
    print("\n".join(lines))
failed = sum(not passed for passed, lines in results)
print(f"flat_timing: {len(results) - failed} of {len(results)} mode and corner runs pass")
sys.exit(1 if failed else 0)
