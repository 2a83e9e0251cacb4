#!/usr/bin/env python3
"""Stuck-at mutants of the unpacker's byte-shift terms against the slice bench's runs."""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import step_reach

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LANES = 16
NEW_RUN = "+test=sweep +seed=7"
NEW_LABEL = "sweep"
REPLACED_RUN = "+test=shifts +seed=7"
STDCELL_SEQ = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODEL = "tb/models/fakeram_256x128.sv"

# One build serves every mutant: the copy of the unpacker takes the term and
# its stuck value from plusargs, and with none given it is the RTL as written.
TERM = "          bit_value = bit_value | (shift_coarse_hot[q] & window[8 * q + i]);\n"
MUTANT_TERM = """`ifdef SHIFT_MUTANT
          if (q == mutant_position && i == mutant_bit)
            bit_value = bit_value | (mutant_value == 1 ? shift_coarse_hot[q] : 1'b0);
          else
`endif
""" + TERM
BYTE_SHIFT = "  // byte shift\n"
MUTANT_SELECT = """`ifdef SHIFT_MUTANT
  int mutant_position = -1;
  int mutant_bit = -1;
  int mutant_value = 0;

  initial begin
    void'($value$plusargs("shift_mutant_position=%d", mutant_position));
    void'($value$plusargs("shift_mutant_bit=%d", mutant_bit));
    void'($value$plusargs("shift_mutant_value=%d", mutant_value));
  end
`endif

""" + BYTE_SHIFT

VALUE_TEXT = {0: "term at 0", 1: "window bit at 1"}


class SetupError(Exception):
    pass


def mutant_copy(source, target):
    text = open(source).read()
    for old, new in [(TERM, MUTANT_TERM), (BYTE_SHIFT, MUTANT_SELECT)]:
        if text.count(old) != 1:
            raise SetupError(f"{source}: expected one line {old.strip()!r}, found {text.count(old)}")
        text = text.replace(old, new)
    with open(target, "w") as handle:
        handle.write(text)


def bench_files(design, unpacker):
    files = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    return [unpacker if name.endswith("/cse_unpacker.sv") else name for name in files]


def build(folder, files, platform, defines, threads):
    """A Verilator binary of the slice bench, with its log beside it."""
    os.makedirs(folder, exist_ok=True)
    command = (["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-TIMESCALEMOD", "--top-module", "cse_slice_tb", "-j", str(threads), "-O2"]
               + [f"+define+{name}" for name in defines]
               + ["-v", os.path.join(platform, STDCELL_SEQ), os.path.join(ROOT, MACRO_MODEL)]
               + files + ["-Mdir", os.path.join(folder, "obj")])
    start = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "Vcse_slice_tb")
    if result.returncode != 0 or not os.path.exists(binary):
        raise SetupError(f"build in {folder} failed, see build.log")
    return binary, time.time() - start


def run(binary, plusargs, mutant, timeout):
    """Pass, caught or error, and the first failing line."""
    command = [binary] + plusargs.split()
    if mutant is not None:
        command += [f"+shift_mutant_position={mutant['position']}", f"+shift_mutant_bit={mutant['bit']}",
                    f"+shift_mutant_value={mutant['value']}"]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                cwd=os.path.dirname(binary))
    except subprocess.TimeoutExpired:
        return dict(outcome="error", line=f"no end in {timeout} s", seconds=timeout)
    seconds = time.time() - start
    output = result.stdout + result.stderr
    failing = [line for line in output.splitlines() if line.startswith("BENCH FAIL") or "%Error" in line]
    if "BENCH PASS" in output and not failing and result.returncode == 0:
        return dict(outcome="pass", line="", seconds=seconds)
    if failing:
        return dict(outcome="caught", line=failing[0], seconds=seconds)
    return dict(outcome="error", line=f"exit {result.returncode} without a verdict", seconds=seconds)


def run_label(plusargs):
    fields = dict(item[1:].split("=", 1) for item in plusargs.split() if "=" in item)
    label = fields.get("test", "widths")
    if "mem_fault" in fields:
        bank = fields["mem_fault"].split(".")[-1].replace("u_", "")
        label += " " + (bank if bank[-1].isdigit() else "every bank")
    return label


def sweep_lengths(width):
    """Job lengths of the bench's sweep run at a width, by its own rule."""
    period = 128
    value = width
    while value % 2 == 0:
        value //= 2
        period //= 2
    return range(1, period + 1) if LANES * width <= 128 else [period]


def step_terms(step, width):
    low = step["offset"] & 7
    return {(step["offset"] >> 3, i) for i in range(low, low + step["count"] * width)}


def term_reach():
    """Built terms, terms that a lane reads in some reachable step, the jobs of 1 to 128 codes
    reaching each, and the terms that the sweep's jobs reach."""
    rows = step_reach.summarize(LANES, True)
    built = step_reach.needed(rows, LANES)["coarse_terms"]
    read = set()
    for row in rows:
        for step in row["steps"]:
            read |= step_terms(step, row["width"])
    jobs = {}
    swept = set()
    for width in step_reach.WIDTHS:
        lengths = set(sweep_lengths(width))
        for count in range(1, 129):
            steps, _ = step_reach.run_job(LANES, width, count, True)
            terms = set()
            for step in steps:
                terms |= step_terms(step, width)
            for term in terms:
                jobs[term] = jobs.get(term, 0) + 1
            if count in lengths:
                swept |= terms
    return built, read, jobs, swept


def sample(built, read, jobs):
    """For each position: its lowest, middle and highest read bit and its rarest term at 0,
    its highest bit with the window bit at 1, and two terms that no step reads."""
    mutants = []
    for position in sorted({q for q, _ in built}):
        bits = sorted(i for q, i in read if q == position)
        if not bits:
            continue
        rarest = min(bits, key=lambda i: (jobs.get((position, i), 0), i))
        for bit in sorted({bits[0], bits[len(bits) // 2], bits[-1], rarest}):
            mutants.append(dict(position=position, bit=bit, value=0))
        mutants.append(dict(position=position, bit=bits[-1], value=1))
    unread = sorted(built - read)
    for term in unread[:1] + unread[-1:]:
        mutants.append(dict(position=term[0], bit=term[1], value=0))
    for number, mutant in enumerate(mutants):
        mutant["name"] = f"M{number + 1}"
        mutant["read"] = (mutant["position"], mutant["bit"]) in read
        mutant["jobs"] = jobs.get((mutant["position"], mutant["bit"]), 0)
    return mutants


def table(mutants, labels):
    lines = ["mutant  position  bit  window bit  change           read  jobs  earlier runs catching  sweep   verdict"]
    for mutant in mutants:
        old = [label for label in labels[:-1] if mutant["results"][label]["outcome"] == "caught"]
        new = mutant["results"][labels[-1]]["outcome"]
        lines.append(f"{mutant['name']:6}  {mutant['position']:8}  {mutant['bit']:3}  "
                     f"{8 * mutant['position'] + mutant['bit']:10}  {VALUE_TEXT[mutant['value']]:15}  "
                     f"{'yes' if mutant['read'] else 'no':4}  {mutant['jobs']:4}  "
                     f"{', '.join(old) if old else '-':21}  {new:6}  {mutant['verdict']}")
    return "\n".join(lines)


def verdict(mutant):
    outcomes = [result["outcome"] for result in mutant["results"].values()]
    if "error" in outcomes:
        return "ERROR"
    if mutant["results"][NEW_LABEL]["outcome"] == "caught":
        return "caught"
    if not mutant["read"] and "caught" not in outcomes:
        return "equivalent"
    return "MISS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "shift_mutants"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--jobs", type=int, default=6, help="bench runs at once")
    parser.add_argument("--build-threads", type=int, default=2, help="threads of each of the two builds")
    parser.add_argument("--reuse", action="store_true", help="keep binaries built by an earlier call")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for one run")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="sampled mutants to run, by name")
    parser.add_argument("--all", action="store_true",
                        help="also every built term at 0 and with its window bit at 1, on the sweep run alone")
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "designs", "cse_slice.json")))
    runs = design["bench"]["plusargs"]
    if NEW_RUN not in runs:
        raise SetupError(f"{NEW_RUN} is not in the bench's run list")
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    # the runs before the sweep came in, then the sweep
    runs = [item if item != NEW_RUN else REPLACED_RUN for item in runs] + [NEW_RUN]
    labels = [run_label(item) for item in runs[:-1]]
    labels = [label if labels.count(label) == 1 else f"{label} {n}" for n, label in enumerate(labels)]
    labels.append(NEW_LABEL)

    # the bench on the RTL as committed, and on the mutant copy
    os.makedirs(args.work, exist_ok=True)
    unpacker = os.path.join(args.work, "cse_unpacker.sv")
    mutant_copy(os.path.join(ROOT, "rtl", "cse_unpacker.sv"), unpacker)
    plain_files = bench_files(design, os.path.join(ROOT, "rtl", "cse_unpacker.sv"))
    mutant_files = bench_files(design, unpacker)
    builds = [(os.path.join(args.work, "plain"), plain_files, []),
              (os.path.join(args.work, "mutant"), mutant_files, ["SHIFT_MUTANT"])]
    if args.reuse and all(os.path.exists(os.path.join(folder, "obj", "Vcse_slice_tb")) for folder, _, _ in builds):
        binaries = [os.path.join(folder, "obj", "Vcse_slice_tb") for folder, _, _ in builds]
    else:
        with ThreadPoolExecutor(2) as pool:
            done = list(pool.map(lambda item: build(item[0], item[1], args.platform, item[2], args.build_threads),
                                 builds))
        binaries = [binary for binary, _ in done]
        for (folder, _, _), (_, seconds) in zip(builds, done):
            print(f"built {folder} in {seconds:.0f} s")
    plain, mutated = binaries

    built, read, jobs, swept = term_reach()
    mutants = sample(built, read, jobs)
    if args.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
    print(f"{len(built)} terms built, {len(read)} read by reachable steps, {len(read & swept)} of them "
          f"by the sweep's jobs, {len(mutants)} sampled mutants")
    failed = read != swept

    # unmutated runs first
    work = [(plain, plusargs, None) for plusargs in runs] + [(mutated, plusargs, None) for plusargs in runs]
    work += [(mutated, plusargs, mutant) for mutant in mutants for plusargs in runs]
    every = []
    if args.all:
        every = [dict(position=q, bit=i, value=value, read=(q, i) in read)
                 for q, i in sorted(built) for value in (0, 1)]
        work += [(mutated, NEW_RUN, mutant) for mutant in every]
    start = time.time()
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: run(item[0], f"{item[1]} {period}", item[2], args.timeout), work))
    print(f"{len(work)} runs in {time.time() - start:.0f} s")

    print("\nunmutated runs")
    for n, result in enumerate(results[:2 * len(runs)]):
        label = labels[n % len(runs)] + (", mutant copy" if n >= len(runs) else "")
        print(f"  {label:24} {result['outcome']:6} {result['seconds']:6.2f} s  {result['line']}")
        failed = failed or result["outcome"] != "pass"
    position = 2 * len(runs)
    for mutant in mutants:
        mutant["results"] = dict(zip(labels, results[position:position + len(runs)]))
        position += len(runs)
        mutant["verdict"] = verdict(mutant)
        failed = failed or mutant["verdict"] in ("ERROR", "MISS")

    print()
    print(table(mutants, labels))
    for mutant in mutants:
        line = mutant["results"][NEW_LABEL]["line"]
        if line:
            print(f"{mutant['name']} sweep: {line}")

    if args.all:
        counts = {}
        for mutant, result in zip(every, results[position:]):
            mutant["results"] = {NEW_LABEL: result}
            mutant["verdict"] = verdict(mutant)
            counts[mutant["verdict"]] = counts.get(mutant["verdict"], 0) + 1
            if mutant["verdict"] in ("ERROR", "MISS"):
                failed = True
                print(f"every term: position {mutant['position']} bit {mutant['bit']} "
                      f"{VALUE_TEXT[mutant['value']]}: {mutant['verdict']}")
        print(f"\nevery term on the sweep run: {len(every)} mutants, "
              + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))

    with open(os.path.join(args.work, "mutants.json"), "w") as handle:
        json.dump(dict(labels=labels, mutants=mutants, every=every), handle, indent=1)
    print(f"\nshift_mutants: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SetupError, step_reach.PlanError, RuntimeError, OSError) as error:
        print(f"shift_mutants: {error}")
        sys.exit(1)
