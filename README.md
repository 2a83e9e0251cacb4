# Limequat-CSE

Limequat-CSE is the column-scan engine of a DIMM buffer chip for in-memory
databases, built in ASAP7 for 1.4 GHz. Four DDR5 ranks stream dictionary-coded
column segments into four scan slices (`cse_slice`, one hardened block placed
four times), which unpack codes of 1 to 32 bits, test them against two ID
ranges or a 1,024-bit in-list vector, and pack one result bit per code into
128-bit bitmap words. The top level (`cse_top`) dispatches jobs from a 64-entry
descriptor table, collects the words through a 4x4 crossbar into one write
buffer per destination rank, and sends them north on one valid/ready result
stream. Test access is full scan and memory BIST through an IEEE 1149.1 TAP.

![cse_top after routing](runs/cse_top_routed.png)

The routed top (run T1 in [runs](runs/README.rst)): the four slices along the
south edge, the write-buffer banks as two facing pairs in the central column
with the descriptor table below them, and the north band that carries the
crossbar's buses, the command bus, the register port and the TAP.

The design is **not signed off**. Both levels reach routed GDS at full size
with all 21 macros. The slice's whole sign-off run fails only on setup slack
(-7.3 ps at 5 endpoints) and its missing record row; the top's first whole run
was stopped before its end and fails setup, hold and crossing checks that are
listed in [signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs named, whose records are in [runs](runs/README.rst).
P8 is the CI rehearsal on clean clones at commit 167efb4 (flow) and 7334fd2
(top bench and mutants). S1 ran on the slice RTL of commit bfb5588, which
later commits change only in simulation-only assertions. T1 ran on the top
RTL of about commit 2a549a2, before two lines were rewritten with the same
function for the mutant flow. The bench figures are from commit 58d6aca. Figures resting on the fakeram macros' typical-only views
(timing, power, IR) are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup and hold, every mode, SS and FF, cse_slice | met | setup -7.3 ps func SS, -3.4 ps bist SS; hold +10.0 ps; every other mode met | S1 |
| Setup and hold, cse_top | met | setup -228 ps (scan input path), hold -290 ps in shift | T1, partial |
| Placed SS setup slack (trial netlist) | no worse than -36 ps | slice +33.6 ps, top +25.9 ps | P8 |
| Scan rate, 8-bit codes | at least 179.2 Gb/s | 179.27 Gb/s | top bench, `+test=workload` |
| Codes a cycle | min(LANES, 128/w) | 16 for w = 1 to 8, 14.222 at w = 9, 128/w above | slice bench |
| Beat to staging write | at most 5 cycles | 3 cycles (RTL assertion) | slice bench |
| Staging read to write-buffer write | at most 11 cycles | 10 for w of 8 or more; 17, 13, 13, 12 for w = 1, 2, 3, 5 (open) | plan, "Latency of narrow codes" |
| Cells, cse_slice | about 72,000 (LANES 8 to 16) | 35,117 synthesized at LANES = 16, 48,205 routed | S1 |
| Cells, cse_top own logic | about 27,000 | 27,561 synthesized, 45,929 routed | T1 |
| SLVT share | at most 35% | 7.2% slice, 8.3% top (placed) | P8 |
| Hold buffers | under 7% of cell area | slice 0.04%, top 0.00% at placement; not yet measured after routing | P8 |
| Longest chain over shortest | at most 3% | slice 474/473, top 848/847 | P8 |
| Static IR drop | slice 0.6%, top 1.8% | slice 0.52% | S1 |
| Outline | 2:1 | 491.40 x 245.70 um | P8 |
| Slice starting utilization | 63% | 63.0% | P8 |
| Top channels and gaps | at most 12 um | 10.0 to 10.4 um | P8 |
| Router DRC, DRC deck, LVS | clean | slice 0, 0, pass; top router 0, deck not reached | S1, T1 |
| Mutants | 26 of 30, 14 of 20 control | slice 28 of 30 and 17 of 20; top 22 of 30 (open) and 14 of 20 | P8 |
| Coverage | 90% of lines and branches | slice 99.1% and 99.5%; top 98.6% and 98.6% | bench runs |

## What is closed and open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)),
the RTL of both levels, the reference model and both self-checking benches
with mutants and coverage, constraints by mode, the flow from synthesis to
routed GDS with an ECO stage at both levels, equivalence of the placed
netlists with the RTL, the project's own checks, and the CI check of the
floorplan and scan targets.

Open, each with its figure in [signoff/pending](signoff/pending):

- the top bench's mutants: 22 of 30 caught over all modules against 26;
- slice setup slack of a few picoseconds after the ECO round;
- the top's scan-input timing in the functional SDC, the register-port
  synchronizers in shift and capture, two unlisted reset crossings, and a
  whole top run to the end;
- the 11-cycle latency bound for codes of 1, 2, 3 and 5 bits, which 16 lanes
  can't meet and which needs the customer's decision;
- the locked planned cell counts, which are twice the requirements' estimates;
- `make signoff` as one target that rebuilds both levels and runs every
  check, flat timing across the hierarchy, the scan shift simulation through
  every chain and BIST through the TAP on the final netlists; RTL freeze is
  not declared.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off, `signoff help`),
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`), Verilator and Python 3.

The test command, which CI runs (`.ci/run`):

```
signoff run signoff/cse_slice.toml --only lock,design,bench,mutants
signoff run signoff/cse_top.toml --only lock,design,bench,mutants
make ci-flow
make equiv own-checks xcheck
```

`make ci-flow` synthesizes both levels, builds the floorplans, swaps in scan
flops, stitches the chains, places both levels at full size, writes the
slice's abstract and timing views for the top, runs `signoff run --early` on
each placed DEF and checks the floorplan and scan targets
(`scripts/check_floorplan.py`). CI then runs `make equiv own-checks xcheck`:
equivalence of each placed netlist with its RTL under `scan_en` = 0, the
targets that sign-off doesn't measure, and a four-state simulation in which
no control output is unknown after reset. Results go to `build/`.

The stages after placement are `make slice-final slice-views top-final` and
`make signoff-slice signoff-top` for the whole sign-off runs, which take
about 45 minutes and 30 GB each and run outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | transaction-level reference model that the benches import |
| `tb/` | self-checking benches of `cse_slice` and `cse_top`, macro models |
| `constraints/` | SDC per level and mode (func, shift, capture, bist) |
| `flow/`, `scripts/` | flow settings, hooks, floorplan generation, scan swap and stitch, checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, design review, integration notes |
| `runs/` | table of runs and their records |
