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

The routed top of run F2: the four slices along the south edge, the
write-buffer banks as two facing pairs in the central column with the
descriptor table below them, and the north band that carries the crossbar's
buses, the command bus, the register port and the TAP. The green columns
are the M9 supply straps, three of a net under each bump.

## Targets and results

Every figure comes from run F2, one `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit 5508f1a, unless another run is named
([runs/release_1.0.rst](runs/release_1.0.rst), [runs](runs/README.rst)).
Figures resting on the fakeram macros' typical-only views (timing, power,
IR) are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sign-off, cse_slice | SIGNOFF PASS | PASS, 28 checks | F2 |
| Sign-off, cse_top | SIGNOFF PASS | PASS, 29 checks | F2 |
| Release bars, both levels | SIGNOFF PASS with `--release` | PASS at both levels | R1, R2 |
| Setup and hold, every mode, SS and FF, cse_slice | met | setup +16.8 ps, hold +9.3 ps | F2 |
| Setup and hold, every mode, SS and FF, cse_top | met | setup +24.2 ps, hold +12.1 ps | F2 |
| Routed check on the flow's own extraction | met | slice +5.1 ps SS, +9.6 ps hold FF; top +19.9 ps, +13.5 ps | F2 |
| Flat timing of the top with the slices' netlists | met | every mode at SS and FF, setup +5.0 ps, hold +9.6 ps | F2 |
| Clock-pin slew at TT, registers | at most 60 ps | slice 27.6 ps, top 30.5 ps; three slice clock gates at 60 to 64 ps (listed below) | F2, `make clock-slew` |
| Static IR drop | slice 0.6%, top 1.8% | slice 0.463%; top 1.29% (VDD) and 1.42% (VSS) | F2 |
| Power in the peak-load window | estimate | slice 50.13 mW; top 242.0 mW with the four slices | F2 |
| Scan rate, 8-bit codes | at least 179.2 Gb/s | 179.27 Gb/s | F2, top bench |
| Codes a cycle | min(LANES, 128/w) | 16 for w = 1 to 8 with the ring near empty; 13.72 at w = 4 under peak load (open) | F2, slice bench |
| Beat to staging write | at most 5 cycles | 3 cycles | slice bench |
| Staging read to write-buffer write | at most 11 cycles | 9 for w of 8 or more, 11 at w = 3; 16 and 12 at w = 1 and 2 (open) | F2, `make latency` |
| Cells, cse_slice | 70,000 at most (planned 35,000) | 33,313 synthesized | F2 |
| Cells, cse_top own logic | 81,000 at most (planned 27,500) | 28,084 synthesized | F2 |
| Die area | slice 19,500 um2, top 121,000 um2 | 19,279 and 119,678 um2 | F2 |
| SLVT share | at most 35% | slice 8.4%, top 11.7% | F2 |
| Hold buffers | under 7% of cell area | slice 4.83%, top 4.65% | F2 |
| Longest chain over shortest | at most 3% | slice 473/472; top 1,892/1,888 through the slices, 848/847 own | F2 |
| Slice starting utilization | 63% | 62.1% | F2 |
| Top channels and gaps | at most 12 um | 10.0 to 10.4 um | F2 |
| Router DRC, DRC deck, LVS | clean | 0, pass, pass at both levels | F2 |
| Mutants | 85% of all, 70% of control | slice 28 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | F2 |
| Coverage | 90% of lines and branches | slice 100% and 99.5%; top 99.7% and 99.2% | F2 |
| Scan shift through every chain, final netlists | passes | 16 slice chains and 24 top chains pass | F2 |
| BIST through the TAP, final netlist | pass on all 21 macros | pass; a fault in write-buffer bank 2 or staging bank 3 of slice 1 shows its fail bit | F2 |
| Four-state simulation after reset | no unknown control output | 3,705 samples on the RTL and 3,705 on the final netlists, none unknown | F2, `make xcheck-gates` |

## Release 1.0

Release 1.0 is the design of commit 5508f1a, and its records are in the
commit that adds runs/release_1.0.rst. From a clean checkout of 5508f1a,
`make signoff` built both levels to GDS, signed off both
(`SIGNOFF PASS cse_slice`, `SIGNOFF PASS cse_top`), passed every own check
and wrote the hand-off views in 124 minutes (run F2). In the same checkout,
`signoff run --release`, under whose bars no sign-off item may stand open,
then gave `SIGNOFF PASS` on both levels (runs R1 and R2, 52 and 80 minutes
side by side).

Signed off: cse_slice, the hardened partition, and cse_top with the four
slices placed, at 1.4 GHz in every mode at SS and FF, with the checks that
the sign-off command makes (function, coverage, mutants, equivalence,
crossings, timing, slew, power, IR, routing, DRC and LVS) and the project's
own checks.

Open, outside the sign-off command's checks and listed in
[signoff/pending](signoff/pending):

- Codes of 1 and 2 bits take 16 and 12 cycles from staging read to
  write-buffer write against the 11 of the requirements. At 16 lanes a beat
  of 128 or 64 codes needs 8 or 4 evaluation steps, so both are at their
  floor for the plan's counting point; the customer must decide the
  counting point ([runs/latency.rst](runs/latency.rst)). Codes of 3 bits
  meet the bound at their floor of 11 cycles.
- At peak load a slice scans 13.72 codes a cycle at 4 bits, not 16, because
  a scan read that meets the rank's write in one staging bank waits for it.
  From 8 bits the rate is met. A fix needs a write slot ahead of the
  staging banks (design review R17).

The hand-off views are listed under [Hand-off views](#hand-off-views).

## What was closed

The outline was frozen at its RTL-freeze figures and taken as an input; the
unpacker's and packer's unreachable logic was taken out (design review
R16); a split step brings codes of 3 and 5 bits to their latency floor
(R13), with a committed latency check of every width; the slice's
clock-pin slew and its timing on both extractions were closed (the flow's
own extraction gives nets 14% more capacitance than sign-off's;
runs/slice_closure.rst); the top's boundary has one reference for the port
budgets in the block's own and flat timing (runs/top_closure.rst); power
and IR are judged over the peak-load window at both levels; the top's grid
meets its IR share with three M9 straps under each bump and denser M8 (run
I12, runs/final_signoff.rst); the scan inputs' hold at the top is mended by
an ECO round of its own; the levels check passes on the slice's passing
run; the mutants that the ports can show have better tests
(runs/mutant_survivors.rst); CI's function checks run side by side; and
`make handoff` writes the integration views.

## Listed weaknesses

These were found by a run, a probe or by reasoning and are left as they
are, each for the reason given.

- The staging wrapper's assertion that a bank takes one request a cycle
  (`no_bank_clash`) is disabled only by the BIST select, not until a reset
  has been seen, so in a four-state run from unknown registers it can fire
  before the first reset. The four-state check (`make xcheck`) starts with
  a reset, and sign-off's gate-level runs judge nothing before reset.
- A set and a clear of one DONE bit in one cycle leave it set ("Limequat-CSE
  interface", section "Done vector"), but the benches can't tell from the
  ports which of the two came first, so this rule is stated and not tested.
- The benches' macro models hold `rd_out` while `ce_in` is low, where the
  kit's model drives X. A read result used a cycle late would pass in the
  benches and fail on the real memory. The RTL takes read data in the cycle
  after the read; no bench checks that against an X.
- At peak load a slice scans 13.72 codes a cycle at 4 bits, not 16, because
  a scan read that meets the rank's write in one staging bank waits for it
  (design review R17, listed in signoff/pending).
- Clock gates on the slice's root clock net read up to 64 ps of clock-pin
  slew at TT by the flow's extraction (79 ps at SS), and the top's slice
  gates 59 ps; sign-off reads only register clock pins, which are at most
  28 ps at TT. Bounding tree wires at 40 um fixed the gates but broke the
  top's gate-enable timing (runs S11 and T6).
- `make clock-slew` reads register, gate and macro clock pins but not the
  inputs of the tree's own buffers. Flat timing reads those too, and finds
  up to 91.8 ps at SS and 80.9 ps at FF at the top (180 and 16 clock pins
  over 60 ps, run F2); there is no limit at those corners, and sign-off's
  limit at TT is met.
- Four surviving mutants change nothing at the ports (a staging write enable
  and chip enable in the slice, a range bound's clear, the packer's output
  term under contention and the restart settle count). The slice bench's
  sweep run puts a 1 and a 0 through every byte-shift term that a step
  reads, and it caught all 2,826 stuck-at mutants of those terms. The
  unpacker's survivor sat on one of 16 terms that no step reads, and those
  were taken out ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- The top's layout database and GDS carry as VDD and VSS pins only slivers
  where its M9 straps meet the die's edge, left by the grid generator; the
  hand-off abstract replaces them by the straps. `write_timing_model` leaves out
  exceptions with `-through` and `-to`, so the hand-off timing views may be
  tighter than the block.

## Hand-off views

`make handoff` (which `make signoff` ends with) writes these into
`build/handoff/`, from the final databases of the build; none is committed.
Run F2 made them, and the top's abstract was written again on F2's
databases at commit 56be3e9 with its supply pins on the M9 straps
([runs/release_1.0.rst](runs/release_1.0.rst)). `<level>` is `cse_slice` or `cse_top`.

| File | Content |
|---|---|
| `MANIFEST.txt` | SHA-256 and size of every file, the commit, and whether the tree was clean |
| `<level>/<level>.gds` | final GDS, the top with the four slices merged; the fakeram macros are empty cells |
| `<level>/<level>.lef` | abstract: signal pins, obstructions, VDD and VSS pins (M6 for the slice, M9 for the top) |
| `<level>/<level>_{ss,tt,ff}.lib` | timing model per corner from extracted parasitics, each written in a session of its own |
| `<level>/<level>_{ss,tt,ff}.spef` | parasitics per corner (the kit's rules hold one process corner, so the three agree) |
| `<level>/<level>.v` | final netlist without physical-only cells (taps, fill, decaps) |
| `<level>/<level>_physical.v` | final netlist with every cell and its supply connections |
| `<level>/<level>_{func,bist,shift,capture}.sdc` | each mode's constraints with the port budgets as numbers |
| `<level>/<level>_scan_chains.txt` | chains: ports, length, element order with inversion parity, lockup latches |
| `<level>/<level>_scan.stil` | STIL test protocol: chains, 100 MHz waveforms, shift and capture procedures, held pins |
| `cse_top/cse_top_tap.txt` | TAP instructions, IDCODE, status bits with each fail bit's macro, BIST run sequence |

The integration notes ([doc/integration.rst](doc/integration.rst)) give the
outline, pins, supply and bump plan, clock insertion, port budgets, resets,
scan and BIST protocols and latency that go with these views.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off, `signoff help`),
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`), Verilator and Python 3.

The test command, which CI runs (`.ci/run`), runs the flow through detailed
routing (`make ci-flow`) on 8 threads beside the bench, coverage and mutant
checks of both levels (`signoff run signoff/cse_slice.toml --only
lock,design,bench,coverage,mutants` on 3 threads and the same for the top on
5), then `make equiv own-checks xcheck latency`. `make ci-flow` synthesizes
both levels, builds the floorplans inside the frozen outlines, swaps in scan
flops, stitches the chains, places both levels, runs `signoff run --early`
on each placed DEF, checks the floorplan and scan targets, and goes on
through the clock trees, detailed routing, the two ECO rounds and GDS of
both levels. The routed checks then fail on a router DRC violation, an
unrouted net or negative slack that signoff/pending doesn't list.

`make signoff` rebuilds both levels to GDS, runs `signoff` whole on the
slice and then on the top, then the project's own checks (the routed
checks, the clock-pin slew of every clock pin at each corner, the own
targets, the four-state simulation, the latency of every code width, flat
timing, the chain definitions, the scan shift through every chain and BIST
through the TAP and the four-state simulation on the final netlists) and
the hand-off views. Run F2 took 124 minutes on 15 cores; each whole sign-off run needs about 30 GB.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | transaction-level reference model that the benches import |
| `tb/` | self-checking benches of `cse_slice` and `cse_top`, macro models |
| `tests/` | the latency bench and the gate-level scan, BIST and four-state benches |
| `constraints/` | SDC per level and mode (func, shift, capture, bist) |
| `flow/`, `scripts/` | flow settings, hooks, floorplan, scan swap and stitch, ECO, hand-off views, checks |
| `tools/` | everything that names the team's four tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
