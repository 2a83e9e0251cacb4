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

The routed top (run T2b in [runs](runs/README.rst)): the four slices along
the south edge, the write-buffer banks as two facing pairs in the central
column with the descriptor table below them, and the north band that
carries the crossbar's buses, the command bus, the register port and the
TAP.

The design is **not signed off**. Both levels reach routed GDS at full size
with all 21 macros, 0 router violations and no unrouted net. The slice's
whole sign-off run S3 passes setup and hold in every mode and corner and
every check but clock-pin slew (63.5 ps at TT against 60). The top's whole
run T3 passes DRC, LVS, IR drop, equivalence, crossings, mutants and
coverage, and misses setup by 7.0 ps on the rank data into slice 0, hold by
0.3 ps on one scan input, and clock-pin slew (84.5 ps) on the write-buffer
banks' gated clocks ([runs/top_signoff.rst](runs/top_signoff.rst)). Its
gate-level simulation failed from unknown start states and passed 24 of 24
on the same layout once the slice's assertions waited for a reset. Every
miss stands in [signoff/pending](signoff/pending) with its figure.

RTL freeze is declared at commit 5ed1d14 ("Let result_ready select the
packer's queue writes last and register the slice's BIST fail flags"). From
there on CI runs coverage, and an RTL change needs a reason from a report,
a review finding or a failing test, written in its commit. The one change
since, in code outside synthesis, is commit 99624a7, for the failing
gate-level simulation of run T3.

## Targets and results

Figures come from the runs named, whose records are in [runs](runs/README.rst).
S2g, S3, T2b and T3 ran on the RTL of the freeze commit; the flow figures of
S2g and T2b are the routed check's, which a clean checkout of commit 95b5362
reproduced byte for byte in the final DEFs. Figures resting on the fakeram
macros' typical-only views (timing, power, IR) are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup and hold, every mode, SS and FF, cse_slice | met | setup +8.1 ps, hold +6.3 ps | S3 |
| Setup and hold, cse_top (flow's routed check) | met | setup -0.0 ps at SS (between -0.05 and 0), hold +12.8 ps | T2b |
| Setup and hold, cse_top (sign-off) | met | setup -7.0 ps at SS (58 endpoints), hold -0.3 ps in shift at FF | T3 |
| Flat timing of the top with the slices' netlists | met | hold met in every mode; setup met in shift and capture, -29.0 ps at SS in func and bist | T2b, `make flat-timing` |
| Clock-pin slew at TT | at most 60 ps | slice 63.5 ps on one leaf net (22 pins), top 84.5 ps (23 pins) | S3, T3 |
| Scan rate, 8-bit codes | at least 179.2 Gb/s | 179.27 Gb/s | top bench, `+test=workload` |
| Codes a cycle | min(LANES, 128/w) | 16 for w = 1 to 8, 14.222 at w = 9, 128/w above | slice bench |
| Beat to staging write | at most 5 cycles | 3 cycles (RTL assertion) | slice bench |
| Staging read to write-buffer write | at most 11 cycles | 10 for w of 8 or more; 17, 13, 13, 12 for w = 1, 2, 3, 5 (open) | plan, "Latency of narrow codes" |
| Cells, cse_slice | about 72,000 (LANES 8 to 16) | 34,832 synthesized at LANES = 16, 44,774 routed | S3 |
| Cells, cse_top own logic | about 27,000 | 27,561 synthesized (P8), 36,986 routed | T2b |
| SLVT share | at most 35% | slice 8.1%, top 10.0% | S2g, T2b |
| Hold buffers | under 7% of cell area | slice 3.1%, top 3.6% | S2g, T2b |
| Longest chain over shortest | at most 3% | slice 474/473; top 1,896/1,892 through the slices, 848/847 own | S2g, T2b |
| Static IR drop | slice 0.6%, top 1.8% | slice 0.43%, top 1.63% | S3, T3 |
| Outline | 2:1 | 491.40 x 245.70 um | P8 |
| Slice starting utilization | 63% | 62.8% | S2g |
| Top channels and gaps | at most 12 um | 10.0 to 10.4 um | T2b |
| Router DRC, DRC deck, LVS | clean | slice 0, pass, pass; top 0, pass, pass | S3, T3 |
| Mutants | 85% of all, 70% of control | slice 28 of 30 and 18 of 20; top 29 of 30 and 16 of 20 | S3, T3 |
| Coverage | 90% of lines and branches | slice 99.1% and 99.0%; top 99.4% and 99.0% | S3, T3 |
| Scan shift through every chain, final netlists | passes | 16 slice chains and 24 top chains pass | T2b, `make scan-shift` |
| BIST through the TAP, final netlist | pass on all 21 macros | pass; a fault in write-buffer bank 2 or staging bank 3 of slice 1 shows its fail bit | T2b, `make tap-bist` |

## What is closed and open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)),
the RTL of both levels (frozen), the reference model and both self-checking
benches with mutants and coverage, constraints by mode, the flow from
synthesis to routed GDS with an ECO round at both levels, equivalence of the
final netlists with the RTL, the chain definitions, the scan shift and TAP
BIST simulations of the final netlists, flat timing, and the project's own
checks.

Open, each with its figure in [signoff/pending](signoff/pending):

- clock-pin slew on long leaves of the clock trees, in the slice (one leaf
  net) and at the top (the write-buffer banks' gated clocks);
- the top's setup (-7.0 ps) and hold (-0.3 ps) misses at the slice
  boundary, and the levels check, which needs a passing slice run;
- flat timing of func and bist at SS, whose port budgets count from the
  mean clock arrival over the flat design's registers;
- the routed check's own slack readings (slice -4.6 ps, top -0.0 ps), which
  its extraction after metal fill reads below sign-off's;
- the 11-cycle latency bound for codes of 1, 2, 3 and 5 bits, which 16 lanes
  can't meet and which needs the customer's decision.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off, `signoff help`),
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`), Verilator and Python 3.

The test command, which CI runs (`.ci/run`):

```
make ci-flow &
signoff run signoff/cse_slice.toml --only lock,design,bench,coverage,mutants
signoff run signoff/cse_top.toml --only lock,design,bench,coverage,mutants
wait
make equiv own-checks xcheck
```

`make ci-flow` synthesizes both levels, builds the floorplans, swaps in scan
flops, stitches the chains, places both levels at full size, writes the
slice's abstract and timing views, runs `signoff run --early` on each placed
DEF, checks the floorplan and scan targets (`scripts/check_floorplan.py`),
and goes on through the clock trees, detailed routing, the ECO rounds, fill
and GDS of both levels. The routed checks then fail on a router DRC
violation, an unrouted net or negative slack that signoff/pending doesn't
list. CI then proves each final netlist equal to its RTL under `scan_en` = 0,
runs the targets that sign-off doesn't measure on the final DEFs, and a
four-state simulation in which no control output is unknown after reset.
The flow runs beside the benches; on 15 cores the flow takes about 35
minutes and the benches with their mutants about 75.

`make signoff` rebuilds both levels to GDS, runs `signoff` whole on the
slice and then on the top, and then the project's own checks: the routed
checks, own checks, the four-state simulation, flat timing (`make
flat-timing`), the chain definitions (`make scan-chains`, one file a level
under `build/LEVEL/final/`), the scan shift through every chain and BIST
through the TAP on the final netlists (`make gate-checks`). It runs outside
CI and takes about two and a half hours; each whole sign-off run needs
about 30 GB. `SIGNOFF_ARGS=--record` renews runs/signoff.csv. Its parts
have each been run (S3, T3 and the own checks on T2b), but not yet as one
`make signoff` from a clean checkout.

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
