#!/usr/bin/env python3
"""Proves one level's laid-out netlist equal to its RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

JOB = Path(__file__).resolve().parent / "equiv_job.yaml"


def drop_outputs(text, top, ports):
    """The netlist with the given outputs of its top module turned into wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"the netlist has no port {missing}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path, help="the laid-out netlist")
    parser.add_argument("--stages", required=True, type=Path, help="the synthesis stages")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--scan-out", nargs="+", default=["scan_out"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck takes no path through a link and no input in its own folder
    folder = args.out.resolve()
    inputs = folder / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    for name in ("report.json", "eqcheck.log", "job.yaml"):
        (folder / name).unlink(missing_ok=True)

    # Reference without the scan outputs
    reference = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads),
                 "-o", str(inputs / "ref.v"), "--findings", str(folder / "findings.txt")]
    for library in args.lib:
        reference += ["--lib", library]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    for port in args.scan_out:
        reference += ["--remove-port", port]
    reference += [str(Path(f).resolve()) for f in args.rtl]
    with open(folder / "ref.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"equiv {args.top}: the reference could not be written (see {folder}/ref.log)")
            return 4

    # Netlist without the scan outputs, and the stages beside it
    text = args.netlist.resolve().read_text()
    (inputs / "net.v").write_text(drop_outputs(text, args.top, args.scan_out))
    shutil.copytree(args.stages.resolve(), inputs / "stages")

    multiple = len(args.clock) > 1
    job = JOB.read_text().format(
        top=args.top,
        libraries="[" + ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib) + "]",
        clocks="[" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        threads=args.threads,
        wall=args.wall,
        extra="control_rule: off" if multiple else "")
    (folder / "job.yaml").write_text(job)

    with open(folder / "run.log", "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    summary = [line for line in (folder / "run.log").read_text().splitlines() if line.strip()]
    for line in summary[-6:]:
        print(f"equiv {args.top}: {line}")
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "eqcheck could not run"}
    print(f"equiv {args.top}: exit {result.returncode}, {verdict.get(result.returncode, 'unknown exit')}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
