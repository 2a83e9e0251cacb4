#!/usr/bin/env python3
"""Proves each surviving mutant of tests/proofs/checks.json equal to the RTL.

eqcheck runs first, in the real folder of the check with its inputs in in/.
Where it gives no answer within its budget, the open-tool miter of
tests/proofs/miter.py (ABC's sequential equivalence engine) runs next. A
check that names its engines runs only those. Only a proof passes: a
difference, no answer or a failed step fails.
"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "tests" / "proofs"))
import miter  # noqa: E402
import units  # noqa: E402

JOB = Path(__file__).resolve().parent / "proof_job.yaml"
VERDICTS = {0: "proved", 1: "counterexample", 2: "no answer", 3: "netlist refused",
            4: "job refused", 5: "eqcheck could not run"}


def run_eqcheck(check, folder, libraries, threads, wall):
    job = JOB.read_text().format(
        top=check["top"],
        libraries="[" + ", ".join(f"'{Path(lib).resolve()}'" for lib in libraries) + "]",
        clocks="[" + ", ".join(f"'{clock}'" for clock in check["clocks"]) + "]",
        reset="{" + ", ".join(f"{name}: {value}" for name, value in check["reset"].items()) + "}",
        reset_cycles=check["reset_cycles"],
        constants="{" + ", ".join(f"{name}: {value}" for name, value in check.get("constants", {}).items()) + "}",
        threads=threads,
        wall=wall)
    (folder / "job.yaml").write_text(job)
    with open(folder / "run.log", "w") as log:
        run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    report = {}
    if (folder / "report.json").exists():
        report = json.loads((folder / "report.json").read_text())
    detail = report.get("why", "")
    differences = report.get("comparison", {}).get("differences", [])
    if differences:
        first = differences[0]
        detail += f" (output {first.get('golden')}, {first.get('frames')} frames, waves in difference.vcd)"
    return run.returncode, detail


def run_check(check, out, libraries, threads, eqcheck_wall, wall):
    started = time.monotonic()
    # eqcheck takes no path through a link and no input in its own folder
    folder = (out / check["name"]).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    result = {"name": check["name"], "survivor": check["survivor"], "unit": check["unit"], "steps": []}
    engine = "build"
    try:
        units.build(check, folder)
        result["steps"].append({"engine": "build", "seconds": round(time.monotonic() - started)})
        for engine in check.get("engines", ["eqcheck", "abc"]):
            begun = time.monotonic()
            if engine == "eqcheck":
                status, detail = run_eqcheck(check, folder, libraries, threads, eqcheck_wall)
            else:
                status, detail = miter.prove(check, folder, wall)
            result["steps"].append({"engine": engine, "exit": status, "verdict": VERDICTS.get(status, "unknown exit"),
                                    "detail": detail, "seconds": round(time.monotonic() - begun)})
            if status != 2:
                break
    except (ValueError, RuntimeError) as error:
        status, detail = 5, str(error)
    result.update(engine=engine, exit=status, verdict=VERDICTS.get(status, "unknown exit"), detail=detail,
                  seconds=round(time.monotonic() - started))
    (folder / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--eqcheck-wall", type=int, default=600)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    checks = units.load_checks()
    if args.only:
        checks = [check for check in checks if check["name"] in args.only]
    else:
        checks = [check for check in checks if not check.get("bad_input") and not check.get("optional")]
    if not checks:
        print("proofs: no check selected")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    results = []
    for check in checks:
        result = run_check(check, args.out, args.lib, args.threads, args.eqcheck_wall, args.wall)
        results.append(result)
        for step in result["steps"][1:]:
            print(f"proofs: {result['name']}: {step['engine']}: {step['verdict']} in {step['seconds']} s: {step['detail']}")
        print(f"proofs: {result['name']}: {result['verdict']} ({result['seconds']} s in all)")

    rows = [f"{r['name']:<28} {r['survivor']:<9} {r['verdict']:<15} by {r['engine']:<8} {r['seconds']:>6} s" for r in results]
    (args.out / "summary.txt").write_text("\n".join(rows) + "\n")
    failed = [r for r in results if r["exit"] != 0]
    print(f"proofs: {len(results) - len(failed)} proved, {len(failed)} not proved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
