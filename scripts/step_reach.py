#!/usr/bin/env python3
"""Reachable unpacker steps of the scan scheduler, checked against the RTL; and the top
bench's cover jobs, checked to read every byte-shift term that the RTL builds."""

import argparse
import json
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile

MASK24 = (1 << 24) - 1
LANE_RANGE = range(8, 17)
WIDTHS = range(1, 33)
COARSE_STEPS = 17
SHIFTED_WIDTH = 160

# The top builds its slices at this lane count, and its bench sends jobs that
# between them must read every term of the byte shift there
BENCH_LANES = 16

# Above this many codes left, no comparison in the step plan depends on the
# count (the furthest looks 128 + 2 * 129 codes ahead), so such states are
# merged by the count modulo the lane count, which sets the job's last step
EXACT_LIMIT = 600


class PlanError(Exception):
    pass


def table_job(lanes, width):
    """Jobs of 1- and 2-bit codes go by the truth-table path where the lanes' fields tile a beat."""
    return 128 % lanes == 0 and width <= 2


def job_state(lanes, width, count):
    state = dict(remain=count, near_end=count <= 2 * lanes, want=count & 31 if count < lanes else lanes,
                 last=count <= lanes, avail=0, need_read=True, offset=128, rest=0, carry=False, fill=0,
                 tail=((count - 1) & MASK24) % lanes + 1, split_due=False)
    if table_job(lanes, width):
        state["table_last"] = count <= 128 // width
    return state


def plan(state, lanes, width, split, abort=False):
    """One step of cse_scan_sched from a state, bit for bit: returns the step and the next state."""
    s = state
    table = "table_last" in s
    per_beat = 128 // width
    beat_rest = 128 % width
    lane_span = lanes * width

    # next beat
    beat_codes = per_beat + 1 if s["carry"] else per_beat
    rest_plus = s["rest"] + beat_rest
    rest_next = (rest_plus - width) & 31 if s["carry"] else rest_plus & 31
    rest_twice = s["rest"] + 2 * beat_rest
    carry_next = rest_twice >= 2 * width if s["carry"] else rest_twice >= width
    beat_codes_next = per_beat + 1 if carry_next else per_beat

    # read step plan
    read_sum = s["avail"] + beat_codes
    read_short = read_sum < s["want"]
    read_count = read_sum & 31 if read_short else s["want"]
    read_avail = 0 if read_short else (read_sum - s["want"]) & 255
    span_end = s["offset"] + lane_span
    read_offset = (128 - rest_next) & 255 if read_short else (span_end - 128) & 255

    # codes left after a step
    less_want = (s["remain"] - s["want"]) & MASK24
    less_sum = (s["remain"] - s["avail"] - beat_codes) & MASK24
    less_avail = (s["remain"] - (s["avail"] & 31)) & MASK24
    read_left = (less_sum if read_short else less_want) & 63
    hold_left = less_want & 63
    split_left = less_avail & 63
    read_last_next = s["near_end"] and read_left <= lanes
    hold_last_next = s["near_end"] and hold_left <= lanes
    split_last_next = s["near_end"] and split_left <= lanes
    read_want_next = read_left & 31 if read_last_next else lanes
    hold_want_next = hold_left & 31 if hold_last_next else lanes
    split_want_next = split_left & 31 if split_last_next else lanes
    hold_avail = (s["avail"] - s["want"]) & 255
    read_need_next = read_avail < read_want_next
    hold_need_next = hold_avail < hold_want_next

    # split step due after the step
    want_tail = s["want"] + s["tail"]
    read_end_beat = (less_sum >> 8) == 0 and (less_sum & 255) <= beat_codes_next
    read_split_due = split and read_end_beat and read_sum >= want_tail
    hold_split_due = split and s["split_due"] and s["avail"] >= want_tail

    # step choice
    hold_step = not s["need_read"]
    abort_step = s["need_read"] and abort
    split_step = s["need_read"] and not abort and s["split_due"]
    read_step = s["need_read"] and not abort and not s["split_due"]
    if table:
        job_end = (read_step and s["table_last"]) or abort_step
    else:
        job_end = (hold_step and s["last"]) or (read_step and s["last"] and not read_short) or abort_step
    if read_step and table:
        count = s["remain"] & 255 if s["table_last"] else per_beat
    elif read_step:
        count = read_count
    elif s["need_read"]:
        count = s["avail"] & 31
    else:
        count = s["want"]
    if read_step and (read_short or table):
        remain_next = less_sum
    elif not read_step and s["need_read"]:
        remain_next = less_avail
    else:
        remain_next = less_want
    fill_sum = s["fill"] + count
    words = (fill_sum >> 7) + int(job_end and ((fill_sum & 127) != 0 or not fill_sum >> 7))

    # scheduler assertions
    if not (s["offset"] + count * width <= (256 if read_step else 128)
            and (s["offset"] & 7) + count * width <= SHIFTED_WIDTH):
        raise PlanError(f"step outside the window: offset {s['offset']}, {count} codes")
    if not ((table or count <= s["want"]) and count <= s["remain"]
            and (not job_end or abort_step or count == s["remain"])):
        raise PlanError(f"step of {count} codes with want {s['want']} and {s['remain']} left")

    # The packer places a table step's bits as a whole word at w = 1 and as
    # the half word that fill selects at w = 2
    table_step = table and read_step
    if table_step and s["fill"] % per_beat:
        raise PlanError(f"table step at word position {s['fill']}")

    # A table step takes its beat through byte shift 16 as the fields of
    # every lane at 128 / LANES bits, however many of its codes count
    kind = "read" if read_step else "abort" if abort_step else "split" if split_step else "hold"
    cross = fill_sum >> 7 == 1 and (fill_sum & 127) != 0
    step = dict(kind=kind, offset=s["offset"], count=count, job_end=job_end, fill=s["fill"], words=words,
                cross=cross, spill=job_end and cross, table=table_step,
                bits=128 if table_step else count * width,
                field=128 // lanes if table_step else width,
                fields=lanes if table_step else count)
    if job_end:
        return step, None

    n = dict(s, remain=remain_next, near_end=remain_next <= 2 * lanes, fill=fill_sum & 127)
    if table:
        n["table_last"] = read_end_beat
    if table_step:
        n.update(need_read=True, offset=128, split_due=False)
    elif read_step:
        n.update(want=read_want_next, last=read_last_next, avail=read_avail, need_read=read_need_next,
                 offset=read_offset, rest=rest_next, carry=carry_next, split_due=read_split_due)
    elif s["need_read"]:
        n.update(want=split_want_next, last=split_last_next, avail=0, need_read=True,
                 offset=(128 - s["rest"]) & 255, split_due=False)
    else:
        n.update(want=hold_want_next, last=hold_last_next, avail=hold_avail, need_read=hold_need_next,
                 offset=span_end & 255, split_due=hold_split_due)
    return step, n


def run_job(lanes, width, count, split):
    """A whole job with no stop: its steps, checked against the code positions, and each word's latency,
    9 cycles from the read of the beat that holds its last code plus one for each step after that read
    up to the step that takes the code."""
    state = job_state(lanes, width, count)
    steps = []
    taken = 0
    beats = 0
    read_step_of_beat = {}
    step_of_code = {}
    while state is not None:
        step, state = plan(state, lanes, width, split)
        is_read = step["kind"] == "read"
        expect = taken * width - 128 * (beats - 1)
        if step["offset"] != expect:
            raise PlanError(f"w {width} count {count}: step {len(steps)} at offset {step['offset']}, code at {expect}")
        if is_read:
            read_step_of_beat[beats] = len(steps)
            beats += 1
        end = (taken + step["count"]) * width
        if end > 128 * beats:
            raise PlanError(f"w {width} count {count}: step {len(steps)} takes a code of a beat not read")
        if is_read and end <= 128 * (beats - 1):
            raise PlanError(f"w {width} count {count}: step {len(steps)} reads a beat that it does not use")
        for code in range(taken, taken + step["count"]):
            step_of_code[code] = len(steps)
        taken += step["count"]
        steps.append(step)
    if taken != count:
        raise PlanError(f"w {width} count {count}: {taken} codes taken")
    if count and beats != -(-count * width // 128):
        raise PlanError(f"w {width} count {count}: {beats} beats read")
    latency = []
    for word_end in range(128, count + 128, 128):
        code = min(word_end, count) - 1
        beat = ((code + 1) * width - 1) // 128
        latency.append(9 + step_of_code[code] - read_step_of_beat[beat])
    return steps, latency


def key(state):
    return tuple(state[name] for name in sorted(state))


def reach(lanes, width, split):
    """Every step of every job of 0 to 2**24 - 1 codes, with or without a stop, found to a fixed point."""
    big = lanes << 16
    start = [job_state(lanes, width, count) for count in range(EXACT_LIMIT + 1)]
    for residue in range(lanes):
        state = job_state(lanes, width, big + residue)
        state["tail"] = (residue - 1) % lanes + 1
        start.append(state)
    seen = set()
    todo = []
    for state in start:
        if key(state) not in seen:
            seen.add(key(state))
            todo.append(state)
    steps = set()
    while todo:
        state = todo.pop()
        stops = [False, True] if state["need_read"] else [False]
        for abort in stops:
            step, after = plan(state, lanes, width, split, abort)
            steps.add(tuple(sorted(step.items())))
            if after is None:
                continue
            following = []
            if state["remain"] > EXACT_LIMIT:
                residue = after["remain"] % lanes
                following.append(dict(after, remain=big + residue))
                for left in range(EXACT_LIMIT + 1 - step["count"], EXACT_LIMIT + 1):
                    if left % lanes == residue:
                        following.append(dict(after, remain=left))
            else:
                following.append(after)
            for state_next in following:
                if key(state_next) not in seen:
                    seen.add(key(state_next))
                    todo.append(state_next)
    return [dict(step) for step in steps], len(seen)


def summarize(lanes, split):
    rows = []
    for width in WIDTHS:
        steps, states = reach(lanes, width, split)
        offsets = sorted({s["offset"] for s in steps})
        rows.append(dict(
            width=width, states=states, steps=steps, offsets=offsets,
            path="table" if any(s["table"] for s in steps) else "lanes",
            coarse=sorted({o >> 3 for o in offsets}),
            fine=sorted({o & 7 for o in offsets}),
            most=max(s["count"] for s in steps),
            reach=max((s["offset"] & 7) + s["bits"] for s in steps),
            cross=any(s["cross"] for s in steps),
            spill_end=any(s["spill"] and s["kind"] != "abort" for s in steps),
            spill_abort=any(s["spill"] and s["kind"] == "abort" for s in steps),
            splits=sum(1 for s in steps if s["kind"] == "split")))
    return rows


def mask_text(positions):
    return "".join("1" if q in positions else "." for q in range(COARSE_STEPS))


def elaborate(rtl, module, lanes, workdir):
    """A module of the RTL at a lane count, elaborated by yosys down to single-bit gates."""
    netlist = os.path.join(workdir, f"{module}_{lanes}.json")
    clock_gate = os.path.join(workdir, "clock_gate.sv")
    with open(clock_gate, "w") as stub:
        stub.write("module cse_clock_gate (input clk, input enable, input scan_en, output gclk);\n"
                   "  assign gclk = clk;\nendmodule\n")
    source = os.path.join(rtl, f"{module}.sv")
    script = (f"read_slang -G LANES={lanes} --top {module} --unroll-limit=1000000 {source} {clock_gate}; "
              f"proc; opt_clean; techmap; opt_clean; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed on {module} at LANES={lanes}:\n{result.stdout}{result.stderr}")
    return json.load(open(netlist))["modules"][module]


class Cones:
    """The flops in the input cone of each flop of a gate-level module."""

    def __init__(self, module):
        self.nets = module["netnames"]
        self.driver = {}
        self.flop_of = {}
        for cell in module["cells"].values():
            ports = cell["connections"]
            if "Q" in ports:
                self.flop_of[ports["Q"][0]] = ports["D"][0]
                continue
            inputs = [bit for port, bits in ports.items()
                      if cell["port_directions"][port] == "input" for bit in bits]
            for port, bits in ports.items():
                if cell["port_directions"][port] == "output":
                    for bit in bits:
                        self.driver[bit] = inputs

    def bits(self, name):
        return self.nets[name]["bits"]

    def flops(self, name):
        return [bit in self.flop_of for bit in self.bits(name)]

    def sources(self, bit):
        found = set()
        seen = set()
        todo = [self.flop_of[bit]]
        while todo:
            net = todo.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            if net in self.flop_of:
                found.add(net)
            else:
                todo.extend(self.driver.get(net, []))
        return found


def rtl_built(rtl, lanes, workdir):
    """Coarse positions, coarse terms, lane field terms and the second-word path that the RTL builds."""
    unpacker = Cones(elaborate(rtl, "cse_unpacker", lanes, workdir))
    hot = unpacker.bits("shift_coarse_hot")
    coarse = set(q for q, flop in enumerate(unpacker.flops("shift_coarse_hot")) if flop)
    coarse_terms = set()
    for i, bit in enumerate(unpacker.bits("field_coarse")):
        sources = unpacker.sources(bit)
        coarse_terms.update((q, i) for q in range(COARSE_STEPS) if hot[q] in sources)
    width_hot = unpacker.bits("field_width_hot")
    lane_terms = set()
    for index, bit in enumerate(unpacker.bits("lane_code")):
        lane, position = divmod(index, 32)
        sources = unpacker.sources(bit)
        group = width_hot[32 * (lane // 4):32 * (lane // 4) + 32]
        lane_terms.update((lane, position, width) for width in WIDTHS if group[width - 1] in sources)
    packer = Cones(elaborate(rtl, "cse_packer", lanes, workdir))
    second = any(packer.flops("select_spill"))
    return dict(coarse=coarse, coarse_terms=coarse_terms, lane_terms=lane_terms, second=second)


def needed(rows, lanes):
    """The same, as the enumerated steps need them."""
    extent = {}
    lowest = {}
    fields = {}
    for row in rows:
        for step in row["steps"]:
            if not step["count"]:
                continue
            q = step["offset"] >> 3
            extent[q] = max(extent.get(q, 0), (step["offset"] & 7) + step["bits"])
            lowest[q] = min(lowest.get(q, 7), step["offset"] & 7)
            fields[step["field"]] = max(fields.get(step["field"], 0), step["fields"])
    coarse = {q for q, top in extent.items() if top}
    coarse_terms = {(q, i) for q, top in extent.items() for i in range(lowest[q], min(top, 256 - 8 * q))}
    lane_terms = {(lane, position, field) for field, used in fields.items()
                  for lane in range(min(lanes, used)) for position in range(field)}
    second = any(row["cross"] for row in rows)
    return dict(coarse=coarse, coarse_terms=coarse_terms, lane_terms=lane_terms, second=second)


def bench_cover(bench):
    """The top bench's byte-shift cover jobs, as (width, count), from its source."""
    text = open(bench).read()
    lists = {}
    for name in ("COVER_WIDTH", "COVER_COUNT"):
        match = re.search(rf"{name}\s*\[COVER_JOBS\]\s*=\s*'\{{([^}}]*)\}}", text)
        if not match:
            raise RuntimeError(f"{bench}: no {name} list")
        lists[name] = [int(value) for value in match.group(1).split(",")]
    if len(lists["COVER_WIDTH"]) != len(lists["COVER_COUNT"]) or not lists["COVER_WIDTH"]:
        raise RuntimeError(f"{bench}: the cover lists differ in length or are empty")
    return list(zip(lists["COVER_WIDTH"], lists["COVER_COUNT"]))


def cover_terms(lanes, jobs, split):
    """The byte-shift terms that the steps of the given jobs read."""
    terms = set()
    for width, count in jobs:
        steps, _ = run_job(lanes, width, count, split)
        for step in steps:
            first = step["offset"] & 7
            terms.update((step["offset"] >> 3, i) for i in range(first, first + step["bits"]))
    return terms


def parse_expect(items):
    expect = {}
    for item in items:
        lanes, mask = item.split("=")
        expect[int(lanes)] = {q for q in range(COARSE_STEPS) if int(mask, 0) >> q & 1}
    return expect


def first_spill(lanes, width, split, limit=1024):
    for count in range(1, limit + 1):
        if run_job(lanes, width, count, split)[0][-1]["spill"]:
            return count
    return None


def lane_report(lanes, split, latency_limit, expect, rtl, workdir, bench=None):
    rows = summarize(lanes, split)
    lines = [f"LANES {lanes}",
             " w  path   states  coarse q 0..16     fine      most  reach  split  cross  spill at"
             + ("  latency" if latency_limit else "")]
    for row in rows:
        spill = "-"
        if row["spill_end"]:
            spill = str(first_spill(lanes, row["width"], split) or "over 1024")
        if row["spill_abort"]:
            spill += ", stop"
        line = (f"{row['width']:2}  {row['path']:5}  {row['states']:6}  {mask_text(row['coarse'])}  "
                f"{''.join(str(f) for f in row['fine']):8}  {row['most']:4}  {row['reach']:5}  "
                f"{'yes' if row['splits'] else 'no':5}  {'yes' if row['cross'] else 'no':5}  {spill:8}")
        if latency_limit:
            worst = max(max(run_job(lanes, row["width"], count, split)[1])
                        for count in range(1, latency_limit + 1))
            line += f"  {worst:7}"
        lines.append(line)

    want = needed(rows, lanes)
    if lanes in expect:
        want["coarse"] = expect[lanes]
    built = rtl_built(rtl, lanes, workdir)
    failed = False
    for name, item in [("coarse positions", "coarse"), ("coarse terms", "coarse_terms"),
                       ("lane field terms", "lane_terms"), ("second word", "second")]:
        if item == "coarse":
            shown = (mask_text(want[item]), mask_text(built[item]))
        elif item == "second":
            shown = ("yes" if want[item] else "no", "yes" if built[item] else "no")
        else:
            shown = (len(want[item]), len(built[item]))
        verdict = "match" if want[item] == built[item] else "MISMATCH"
        failed = failed or verdict != "match"
        lines.append(f"{name}: expected {shown[0]}, built {shown[1]}: {verdict}")
        if item in ("coarse_terms", "lane_terms") and verdict != "match":
            lines.append(f"  built, not expected: {sorted(built[item] - want[item])[:4]}"
                         f"  expected, not built: {sorted(want[item] - built[item])[:4]}")
    if bench and lanes == BENCH_LANES:
        jobs = bench_cover(bench)
        read = cover_terms(lanes, jobs, split)
        verdict = "match" if read == built["coarse_terms"] else "MISMATCH"
        failed = failed or verdict != "match"
        lines.append(f"bench cover: {len(jobs)} jobs read {len(read & built['coarse_terms'])} "
                     f"of {len(built['coarse_terms'])} built terms: {verdict}")
        if verdict != "match":
            lines.append(f"  built, not read: {sorted(built['coarse_terms'] - read)[:4]}"
                         f"  read, not built: {sorted(read - built['coarse_terms'])[:4]}")
    return "\n".join(lines) + "\n", failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=list(LANE_RANGE))
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"),
                        help="folder of cse_unpacker.sv and cse_packer.sv")
    parser.add_argument("--expect", nargs="+", default=[], metavar="LANES=MASK",
                        help="coarse positions to hold the RTL to instead of the enumerated ones")
    parser.add_argument("--no-split", action="store_true", help="plan without split steps")
    parser.add_argument("--latency", type=int, default=400, metavar="COUNT",
                        help="run every job of 1 to COUNT codes, check each step's codes against the stream "
                             "and give the worst word latency (0 leaves this out)")
    parser.add_argument("--jobs", type=int, default=1, help="lane counts enumerated at once")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb",
                                                        "cse_top_tb.sv"),
                        help=f"top bench whose cover jobs must read every byte-shift term at {BENCH_LANES} lanes")
    args = parser.parse_args()
    expect = parse_expect(args.expect)

    with tempfile.TemporaryDirectory() as workdir:
        work = [(lanes, not args.no_split, args.latency, expect, args.rtl, workdir, args.bench)
                for lanes in args.lanes]
        if args.jobs > 1:
            with multiprocessing.Pool(args.jobs) as pool:
                results = pool.starmap(lane_report, work)
        else:
            results = [lane_report(*item) for item in work]
    for text, _ in results:
        print(text)

    if any(failed for _, failed in results):
        print("step_reach: the RTL builds other positions or terms than the steps reach, "
              "or the bench's cover jobs miss a term")
        return 1
    print("step_reach: the RTL matches the steps at every lane count, and the bench's cover jobs read every term")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PlanError, RuntimeError) as error:
        print(f"step_reach: {error}")
        sys.exit(1)
