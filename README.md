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

![cse_top after placement](runs/cse_top_placed.png)

The placed top (run P7 in [runs](runs/README.rst)): the four slices along the
south edge, the write-buffer banks as two facing pairs in the central column
with the descriptor table below them, and the north band.

The design is **not signed off**. Both levels are placed at full size with all
21 macros and meet slow-corner timing at placement; clock trees, routing, GDS
and the whole sign-off run are open.

## Targets and results

Figures come from the runs named, on the RTL of this commit unless the run
record says otherwise. Figures resting on the fakeram macros' typical-only
views are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Placed SS setup slack, cse_slice | no worse than -36 ps at placement; 0 at sign-off | +29.4 ps, TNS 0 | P7 |
| Placed SS setup slack, cse_top | no worse than -36 ps at placement; 0 at sign-off | +13.7 ps, TNS 0 | P7 |
| Cells, cse_slice | about 72,000 (LANES 8 to 16) | 34,501 synthesized at LANES = 16, 40,465 placed | P7 |
| Cells, cse_top own logic | about 27,000 | 27,561 synthesized, 32,558 placed | P7 |
| Scan rate, 8-bit codes | at least 179.2 Gb/s | see the bench record | top bench, `+test=workload` |
| Codes a cycle | min(LANES, 128/w) | reached for every w from 1 to 32 (16.0 at w = 3 to 8, 14.22 at w = 9) | slice smoke simulation, see the plan |
| Beat to staging write | at most 5 cycles | 3 cycles (RTL assertion) | slice bench |
| Staging read to write-buffer write | at most 11 cycles | 10 for w of 8 or more; 17, 13, 13, 12 for w = 1, 2, 3, 5 (open) | the plan, "Latency of narrow codes" |
| Outline | 2:1 | 491.40 x 245.70 um | P7 |
| Slice starting utilization | 63% | 62.4% (91.58 x 211.68 um) | P7 |
| Top channels and gaps | at most 12 um | 10.0 to 10.4 um | P7 |
| SLVT share | at most 35% | 5.8% slice, 10.2% top (placed) | P7 |
| Scan chains | 16 a slice, 8 top, within 3% | 16 of 473-474 flops a slice, 8 of 847-848 at the top (placed) | P7 |
| Hold, SLVT, IR, chain balance after routing | requirements, item 9 | not run | open |

## What is closed and open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)),
the RTL of both levels, the reference model and both self-checking benches,
constraints by mode, the floorplan and the flow through placement at both
levels, the early sign-off of both levels, and the CI check of the floorplan
and scan targets.

Open, with their reasons in [signoff/pending](signoff/pending) and the plan's
"Open items":

- clock trees, routing, GDS and a whole sign-off run of each level;
- equivalence of the final netlists with the RTL, gate-level simulation,
  coverage, flat timing across the hierarchy, IR drop;
- the 11-cycle latency bound for codes of 1, 2, 3 and 5 bits, which 16 lanes
  can't meet and which needs the customer's decision;
- the locked planned cell counts, which are twice the requirements' estimates.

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
```

`make ci-flow` synthesizes both levels, builds the floorplans, swaps in scan
flops, stitches the chains, places both levels at full size, writes the
slice's abstract and timing views for the top, runs `signoff run --early` on
each placed DEF and checks the floorplan and scan targets
(`scripts/check_floorplan.py`). Results go to `build/`.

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
