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

The routed top of run F10: the four slices along the south edge, the
write-buffer banks as two facing pairs in the central column with the
descriptor table below them, and the north band that carries the crossbar's
buses, the command bus, the register port and the TAP. The green columns
are the M9 supply straps, three of a net under each bump.

## Targets and results

Every figure comes from run F10, one `make signoff SIGNOFF_ARGS=--record`
from a clean clone of commit 4938107, the design of release 1.4 (both
levels built to GDS, signed off, the project's own checks and the hand-off
views), unless another run is named
([runs/restart_repair.rst](runs/restart_repair.rst), [runs](runs/README.rst)).
Figures resting on the fakeram macros' typical-only views (timing, power,
IR) are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sign-off, cse_slice | SIGNOFF PASS | PASS, 28 checks, `lock` included | F10 |
| Sign-off, cse_top | SIGNOFF PASS | PASS, 29 checks, `lock` included, `levels` on the slice's run of the same make | F10 |
| Release bars, both levels | SIGNOFF PASS with `--release` | PASS at both levels, figures within the record of F10, `lock` passing | R9, R10 |
| Setup and hold, every mode, SS and FF, cse_slice | met | setup +10.0 ps, hold +9.7 ps | F10 |
| Setup and hold, every mode, SS and FF, cse_top | met | setup +10.1 ps, hold +10.0 ps | F10 |
| Routed check on the flow's own extraction | met | slice +3.9 ps SS, +10.7 ps hold FF; top +6.6 ps, +10.4 ps | F10 |
| Flat timing of the top with the slices' netlists | met | every mode at SS and FF, setup +3.2 ps, hold +10.4 ps | F10 |
| Clock-pin slew at TT, registers | at most 60 ps | slice 32.4 ps, top 33.3 ps; every clock pin, gates included, at most 54.6 ps | F10, `make clock-slew` |
| Static IR drop | slice 0.6%, top 1.8% | slice 0.467% (VDD) and 0.466% (VSS); top 1.339% and 1.472% | F10 |
| Power in the peak-load window | estimate | slice 52.0 mW; top 252.1 mW, its own cells and macros with the four slices at 52.0 mW each | F10 |
| Power at 1-bit codes | estimate, beside the peak load | slice 40.7 mW at the rate that the result credits allow, 0.44 words a cycle | F10 layout, the power check of `make power-w1` in F10's clone |
| Scan rate, 8-bit codes | at least 179.2 Gb/s | 179.27 Gb/s | F10, top bench |
| Codes a cycle | min(LANES, 128/w) | 16 for w = 3 to 8 with the ring near empty; 15.93 at w = 4 under peak load; 56.9 at w = 1 and 51.2 at w = 2 by the table path, as specified | F10, slice bench |
| Beat to staging write | at most 5 cycles | 3 cycles, 4 when the scan reads the beat's bank in that cycle | slice bench assertions |
| Staging read to write-buffer write | at most 11 cycles | 9 for w = 1, 2 and 8 or more, 10 for w = 4 to 7, 11 at w = 3 | F10, `make latency` |
| Cells, cse_slice | 70,000 at most (planned 35,000) | 36,610 synthesized | F10 |
| Cells, cse_top own logic | 81,000 at most (planned 27,500) | 27,385 synthesized | F10 |
| Die area | slice 19,500 um2, top 121,000 um2 | 19,279 and 119,678 um2 | F10 |
| SLVT share | at most 35% | slice 6.7%, top 10.6% | F10 |
| Hold buffers | under 7% of cell area | slice 4.45%, top 6.57% | F10 |
| Longest chain over shortest | at most 3% | slice 483/482; top 1,932/1,928 through the slices, 848/847 own | F10 |
| Slice starting utilization | 63% | 63.7% | F10 |
| Top channels and gaps | at most 12 um | 10.0 to 10.4 um | F10 |
| Router DRC, DRC deck, LVS | clean | 0, pass, pass at both levels | F10 |
| Mutants | 85% of all, 70% of control | slice 28 of 30 and 20 of 20; top 29 of 30 and 18 of 20 | F10 |
| Coverage | 90% of lines and branches | slice 100% and 99.6%; top 99.76% and 99.1% | F10 |
| Scan shift through every chain, final netlists | passes | 16 slice chains and 24 top chains pass | F10 |
| BIST through the TAP, final netlist | pass on all 21 macros | pass; a fault in write-buffer bank 2 or staging bank 3 of slice 1 shows its fail bit | F10 |
| Four-state simulation after reset | no unknown control output | 3,705 samples on the RTL and 3,705 on the final netlists, none unknown | F10, `make xcheck-gates` |

## Releases 1.0 to 1.4

Release 1.0 is the design of commit 5508f1a, and its records are in
[runs/release_1.0.rst](runs/release_1.0.rst). From a clean checkout of
5508f1a, `make signoff` built both levels to GDS, signed off both, passed
every own check and wrote the hand-off views in 124 minutes (run F2), and
`signoff run --release` then gave `SIGNOFF PASS` on both levels (runs R1
and R2).

Since release 1.0 a scan read wins its staging bank, so a slice keeps up
with its rank at peak load (design review R17), and 16 byte-shift terms
that no step reads are gone (R16). Run F3, a `make signoff` from a clean
checkout of commit 0224df4, built both levels and signed off the slice, but
the top's gate-level runs tripped a staging assertion before the first
reset. Commit 102954e moves that check to the stream reader, which waits
for a reset, and leaves both netlists as they were. Runs F4 and F5 signed
off the slice and passed every check of the top on F3's layouts, but not
in one run ([runs/f4_signoff.rst](runs/f4_signoff.rst)). The top bench's
mix run then gained the byte shift's cover jobs, which catch the top's one
mutant survivor on a term that steps read
([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).

Run F6, one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit da012b4, built both levels to GDS (the same layouts as F3), gave
`SIGNOFF PASS` on cse_slice and then on cse_top, passed every own check
and wrote the hand-off views in 118 minutes
([runs/f6_signoff.rst](runs/f6_signoff.rst)). `signoff run --release`
then gave `SIGNOFF PASS` on both levels in the same checkout (runs R3 and
R4). The design of commit da012b4 is release 1.1
([runs/release_1.1.rst](runs/release_1.1.rst)).

Release 1.2 scans codes of 1 and 2 bits by truth table: a job's predicate
is held as a table of 2 or 4 bits and every code of a beat is looked up in
one step, so a word takes 9 cycles from the read of its last beat, as at 8
bits or more (design review R18 to R22, [runs/latency.rst](runs/latency.rst)).
Every width is now within the 11 cycles of the requirements, and
latency_narrow_codes has left signoff/pending. The scheduler also keeps an
overflowed job stopped until its abort step, where a restart that came
while the step waited for result credits had let the job read the next
segment. Both levels were rebuilt from RTL, and the ECO rounds now end with
setup passes on their own routed wires
([runs/table_path_layout.rst](runs/table_path_layout.rst)). Run F8, one
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit
5808d23, built both levels to GDS, gave `SIGNOFF PASS` on cse_slice and
then on cse_top, passed every own check and wrote the hand-off views in 83
minutes ([runs/f8_signoff.rst](runs/f8_signoff.rst)), and `signoff run --release` then gave
`SIGNOFF PASS` on both levels in the same checkout (runs R5 and R6). The design of commit 5808d23 is release
1.2 ([runs/release_1.2.rst](runs/release_1.2.rst)).

Release 1.3 repairs four defects of release 1.2
([runs/bist_inlist_repair.rst](runs/bist_inlist_repair.rst)). A BIST start
request that still stood at a core reset, with tck stopped or within a few
tck cycles of the update, started March C- by itself after the reset and
overwrote the descriptor table; the core now takes such a request as
answered. MBIST_CTRL's update now takes effect on the falling tck edge in
Update-DR, so a tck stopped after that edge still starts the run. The
in-list words sent for an illegal job became the next job's vector, and
words that had reached a slice before an overflow survived the restart;
the top now sends a discard command in place of an illegal job, and the
slice clears its next in-list vector on a discard and on a restart that
ends an overflow. Each defect has a check in the top bench, and the slice
bench checks the discard and both kinds of restart; each check fails on
the RTL of release 1.2. Both levels were laid out again from RTL. Run F9,
one `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` from a clean
clone of commit eba7ba0, built both levels to GDS, gave `SIGNOFF PASS` on
cse_slice and then on cse_top, passed every own check and wrote the
hand-off views in 66 minutes. The clone stood where no locked limits lay
beside it, so F9's `lock` check had nothing to compare. The release runs
R7 and R8, `signoff run --release` on F9's layouts from a checkout that has
the locked limits beside it, gave `SIGNOFF PASS` on both levels with
`lock` passing. The design of commit eba7ba0 is release 1.3
([runs/release_1.3.rst](runs/release_1.3.rst)).

Release 1.4 repairs a defect of the slice's stream reader
([runs/restart_repair.rst](runs/restart_repair.rst)). A restart that
transferred with no overflow held, while the ring was full and a beat
arrived in the same cycle, raised `overflow` for one cycle, and the pulse
aborted a job that the interface lets go on. In the cycle after a restart
transferred, the reader also still let the scheduler read a beat from the
ring that the restart empties. The reader now takes the restart from its
transfer cycle and grants no read in the next one. Two new phases of the
slice bench's overflow run check both cases, and each fails on the RTL of
release 1.3. No ECO or metal patch was made for the repair, and both levels
were laid out again from RTL. Run F10, one `make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` from a clean clone of commit
4938107, built both levels to GDS, gave `SIGNOFF PASS` on cse_slice and
then on cse_top with their `lock` checks passing, passed every own check
and wrote the hand-off views in 79 minutes. The release runs R9 and R10,
`signoff run --release` on F10's layouts, then gave `SIGNOFF PASS` on both
levels with every figure within F10's record. The design of commit 4938107
is release 1.4
([runs/release_1.4.rst](runs/release_1.4.rst)).

Signed off on this design (run F10): cse_slice, the hardened partition, and
cse_top with the four slices placed, both at 1.4 GHz in every mode at SS
and FF, with the checks that the sign-off command makes (function,
coverage, mutants, equivalence, crossings, timing, slew, power, IR,
routing, DRC, LVS and levels) and the project's own checks.

Nothing is open: signoff/pending is empty.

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
run; the mutants of release 1.0 that the ports can show have better tests
(runs/mutant_survivors.rst); CI's function checks run side by side; and
`make handoff` writes the integration views. After release 1.0, a scan read
wins its staging bank and a beat that meets it is written a cycle later
from its own beat register, which took the peak-load scan rate from 13.72
to 15.93 codes a cycle (R17, runs/scan_rate.rst); the ECO round repairs
functional setup last, since a repair in the BIST mode had slowed
functional paths that the mode leaves untimed; the byte-shift terms that
no step reads are gone and scripts/step_reach.py checks both ends of each
shift (R16); the slice's staging checks wait for a reset, after the
top's gate-level runs from random states tripped one in run F3; and the
top bench sends ten cover jobs that read every byte-shift term on every
rank, which catch the top's survivor on a read term, with
scripts/step_reach.py checking the jobs against the terms that the RTL
builds. For release 1.2 the table path takes codes of 1 and 2
bits to 9 cycles (R18 to R22); its 22 hand mutants are caught by the slice
bench ([runs/table_mutants.rst](runs/table_mutants.rst)); the benches
restart a slice while its abort waits for result credits, which found the
scheduler's missing stop; and the top's ECO gained a third round and setup
passes on routed wires after rerouting had left it 25.9 and 18.3 ps short
(runs T12 and F7). For release 1.3 the BIST start request and the in-list
words of jobs that never start at their slice were repaired, each with a
bench check that fails on the RTL of release 1.2, and a mutant survivor of
the new TAP register got a check of its own
(runs/bist_inlist_repair.rst). For release 1.4 a restart counts from its
transfer cycle in the slice's stream reader, with two bench phases that
fail on the RTL of release 1.3 (runs/restart_repair.rst).

## Listed weaknesses

These were found by a run, a probe or by reasoning and are left as they
are, each for the reason given.

- A set and a clear of one DONE bit in one cycle leave it set ("Limequat-CSE
  interface", section "Done vector"), but the benches can't tell from the
  ports which of the two came first, so this rule is stated and not tested.
- The benches' macro models hold `rd_out` while `ce_in` is low, where the
  kit's model drives X. A read result used a cycle late would pass in the
  benches and fail on the real memory. The RTL takes read data in the cycle
  after the read; no bench checks that against an X.
- `make clock-slew` reads register, gate and macro clock pins but not the
  inputs of the tree's own buffers. At SS it finds one clock-gate pin over
  60 ps at the top (67.8 ps) and none in the slice (59.7 ps at most), run
  F10. Flat timing reads the tree's buffers too, and finds up to 110.8 ps
  at SS and 94.4 ps at FF at the top (51 and 24 clock pins over 60 ps, run
  F10).
  There is no limit at those corners, and sign-off's limit at TT is met.
- Of the survivors of runs F6, F8, F9 and F10, slice 9, top 0 and top 96 are proved
  to change nothing at their units' ports (run E1,
  [runs/mutant_survivors.rst](runs/mutant_survivors.rst)). Top 92 changes
  the slice's result port, where `result_valid` waited for `result_ready`,
  and the slice bench's stall run now fails on it; whether it shows at the
  top's ports is undecided, so the top bench may still let it pass. Slice
  10, bank 0's write enable stuck at 1, is undecided formally, and no test
  catches it: the check that would (a staging macro written only after a
  write request of its own) needs the macro's pins, which the sign-off
  command's design check does not let a bench reach, so it would be an
  assertion in the staging wrapper, a change of the RTL that was not made.
  F9's and F10's draws left these five again, so the stall run's check does not
  catch top 92 at the top's ports. `make proofs` fails while top 92 and slice 10 stay
  unproved, and is not part of `make signoff`.
- At w of 1 and 2 a slice takes 44% and 80% of its rank's beat rate, which
  the five result credits set, and the four slices share one word a cycle
  on the result stream. The FIFO was not deepened, because the slice has
  no area for it; the host must pace such segments by `stage_free`. That
  pacing rule is stated and not exercised by a bench.
- The latency bound is met at the built 16 lanes only. At 8 lanes the
  step model gives 14, 12 and 12 cycles at w = 3, 4 and 5, and no bench
  runs the table path at 8 lanes.
- The slice's table path added about 230 um2 of cells against a budget of
  150 um2; its starting utilization is 63.8%, within the floorplan check's
  point around 63%, so the outline stayed frozen.
- The benches' restart-during-abort phases end the aborted job on a full
  word, so an overflow abort of a table job that ends inside a word is not
  exercised.
- The power at 1-bit codes is the slice's alone, from the rate run's
  window; no top workload streams 1-bit codes on all four ranks for power.
- The top bench's cover jobs come from the step model in
  scripts/step_reach.py, not from the RTL's own behaviour; a scheduler that
  left the model would make the list miss terms without the script seeing
  it. The slice bench's sweep run, which sends every job length of each
  width's step period, does not rest on the model.
- The RTL refuses an odd `INLIST_K` write during an overflow with code 6,
  which the error table names for jobs only, and the top bench's model
  leaves that refusal out. The model also records code 7 for an even write
  to a disabled rank, which the RTL never refuses. No bench phase makes
  either write.
- A BIST start request made while a run goes on waits for its end and then
  starts a second run, unless a TAP reset clears it first. The interface
  does not state this, and the top bench's check of the TAP register's
  reset relies on it. By a reading of the RTL, not by a run, a request
  repeated while the synchronized acknowledge is still 1 is dropped
  without a flag, and at 50 MHz tck and 1.4 GHz the fastest repeat, four
  tck cycles after the update, just clears it.
- Two bounds in the interface come from reading the RTL and are not
  measured by a bench: a CTRL restart's arrival at its slice after
  `reg_ack`, and the latency from the rank pins to the result port (15,
  16 and 17 cycles). `make latency` measures the staging read to the
  write-buffer bank only.
- The slice's synthesis and placement shift by a few percent between
  releases for RTL changes of a few gates: 36,853, 37,244 and 36,610
  cells, 469,608, 537,658 and 493,193 um of wire, and a static drop of
  0.361%, 0.532% and 0.467% of VDD in releases 1.2, 1.3 and 1.4 (runs F8,
  F9 and F10). The cause was not traced.
- The top's layout database and GDS carry as VDD and VSS pins only slivers
  where its M9 straps meet the die's edge, left by the grid generator; the
  hand-off abstract replaces them by the straps. `write_timing_model` leaves out
  exceptions with `-through` and `-to`, so the hand-off timing views may be
  tighter than the block.

## Hand-off views

`make handoff` (which `make signoff` ends with) writes these into
`build/handoff/`, from the final databases of the build; none is committed.
Run F10 made them at commit 4938107, 33 files and MANIFEST.txt
([runs/restart_repair.rst](runs/restart_repair.rst)). `<level>` is `cse_slice` or `cse_top`.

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
5) and the check of the unpacker's terms against the reachable steps
(`make step-reach`), then `make equiv own-checks xcheck latency`. `make ci-flow` synthesizes
both levels, builds the floorplans inside the frozen outlines, swaps in scan
flops, stitches the chains, places both levels, runs `signoff run --early`
on each placed DEF, checks the floorplan and scan targets, and goes on
through the clock trees, detailed routing, the ECO rounds (two at the
slice, three and a scan-input round at the top, each ending with up to
three setup passes on its routed wires) and GDS of both levels. The routed checks then fail on a router DRC violation, an
unrouted net or negative slack that signoff/pending doesn't list.

CI took 3305 s at commit a7734e0, and 49.6 minutes in a rehearsal from a
clean clone of commit a5c7e07 with an empty home folder, with the top's
function checks on 7 threads. Its longest branch is the top's mutant check:
in the rehearsal, building the mutated netlist's simulator took 29 minutes
in one process and compiling it 9, and the mutant runs 6. That branch took
48 minutes there, against 51 on five threads in a rehearsal of the older
commit 56be3e9, so CI keeps five: 16 threads on the 15 cores while the flow
runs, against 18 with seven. The aim of 30 minutes is not met; only
leaving out checks would meet it. A rehearsal from a clean clone of commit
4938107, the checks of release 1.4, passed in 35.2 minutes with an empty
home folder.

`make signoff` rebuilds both levels to GDS, runs `signoff` whole on the
slice and then on the top, then the project's own checks (the routed
checks, the clock-pin slew of every clock pin at each corner, the own
targets, the four-state simulation, the latency of every code width, the
unpacker's terms against the reachable steps, flat timing, the chain definitions, the scan shift through every chain and BIST
through the TAP and the four-state simulation on the final netlists) and
the hand-off views. Run F10 took 79 minutes on 15 cores, with the flows
on 8 threads and the sign-off command on 12 jobs (`SIGNOFF_JOBS=12`), and
with the slice's release run on 3 jobs beside its top sign-off; each whole
sign-off run needs about 30 GB,
so the two levels' runs go one after the other: the top's `levels` check
reads the slice's passing run when it starts.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv. `make power-w1` runs the power
check on the slice bench's rate run at 1-bit codes, and `make proofs` runs
the equivalence proofs of the mutant survivors (tools/proofs.mk); neither
is part of `make signoff`.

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
