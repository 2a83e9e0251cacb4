First whole sign-off of the slice
=================================

Run S1 took ``cse_slice`` from placement through clock tree, global and
detailed routing, an ECO round, fill and GDS, and ran ``signoff`` whole on
it (about 45 minutes with 8 cores). The RTL is that of commit "Start slice
BIST once every gate is open". The verdict was SIGNOFF FAIL on two checks:
setup slack and the missing record.

::

    slack fail setup/func/SS | -0.007304 ns (at least 0), u_sched.carry$_DFFE_PP_/QN to u_sched.remain[3]$_DFFE_PP_/D; 5 of 15616 endpoints miss, by 0.02282 ns in all
    slack fail setup/bist/SS | -0.003353 ns (at least 0), result_ready to u_packer.queue_count[2]$_SDFF_PP0_/D; 1 of 15605 endpoints miss
    record error run | runs/signoff.csv has no row for cse_slice: run once with --record, and commit it
    ir pass drop/VSS | 0.52471 % (at most 0.6), 3.67 mV at clkbuf_0__08090_ (20.52, 149.04)
    clocks pass slew/func/TT | 59.726 ps (at most 60), u_staging.u_bank0.wdata_q[125]$_DFF_P_/CLK
    mutants pass all | 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
    coverage pass lines | 99.06 % (at least 90), 632 of 638 covered

Everything else passed: bench, coverage, mutants, gate-level simulation on
the synthesized and final netlists from random starts, equivalence with the
synthesized netlist and the RTL (7,577 registers), structure, crossings,
placement, macros, grid, routing (0 violations, 0 opens, 0 shorts), power,
IR drop, DRC, LVS, corners, parasitics, clocks, electrical, constraints and
exceptions.

==========================  ===================
Figure                      S1
==========================  ===================
setup slack, func SS        -7.3 ps (5 endpoints)
setup slack, bist SS        -3.4 ps (1 endpoint)
hold slack, worst corner    +10.0 ps (func FF)
placed cells                48,205
cell area                   7,118 um2
router violations           0
DRC violations              0
power (workload)            47.2 mW, 28.1 mW of it in the macros
IR drop, worst rail         0.52% (limit 0.6%)
clock-pin slew at TT        59.7 ps (limit 60)
==========================  ===================

The five setup misses are the scheduler's remaining-code count after the
clock tree, and ``result_ready`` into the packer's queue count in bist mode.
Both are a few picoseconds, left for the ECO stage with extracted
parasitics. The clock-pin slew is 0.3 ps inside its limit, which leaves no
margin for the tree. Not yet done: the record row, which needs a whole run
with ``--record``.

Whole run S3
------------

Run S3 ran ``signoff`` whole with ``--record`` on the layout of run S2g
(RTL of commit "Let result_ready select the packer's queue writes last and
register the slice's BIST fail flags", about 41 minutes with 8 cores). It
wrote the slice's row of runs/signoff.csv. The verdict was SIGNOFF FAIL on
three checks, two of them only because the pending list still held rows
for checks that now pass (both rows are gone)::

    slack pass setup/func/SS | 0.008117 ns (at least 0), cmd_data[28] to u_ctrl.command_data[28]$_DFF_P_/D
    slack pass hold/func/FF | 0.006279 ns (at least 0), u_staging.u_bank0.wdata_q[51]$_DFF_P_/QN to u_staging.u_bank0.u_macro/wd_in[51]
    slack fail pending/* | nothing fails under the pending row cse_slice:slack: remove the row
    clocks fail slew/func/TT | 63.516 ps (at most 60), u_ctrl.arrive_select[9]$_DFFE_PP_/CLK; 22 of 7597 pins over
    record fail pending/* | nothing fails under the pending row cse_slice:record: remove the row
    mutants pass all | 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 2 set aside)
    coverage pass lines | 99.104 % (at least 90), 664 of 670 covered
    ir pass drop/VSS | 0.42743 % (at most 0.6), 2.99 mV at clkbuf_leaf_6_clk (36.504, 52.38)

All other checks passed: lock, placement, size, grid, design, structure,
LVS, equivalence, macros, bench, coverage, crossings, parasitics,
electrical, corners, routing, rtl, gatesim, DRC, power, IR, mutants,
exceptions, constrained and sdc. The setup misses of S1 are gone in every
mode and corner.

The 22 pins over the clock-slew limit share one leaf net,
``clknet_leaf_75_clk``, a BUFx8 whose sinks span 96 um of the slice's
height. The tree builder's cluster is that long because those registers
stand apart; a tree of shorter leaves is the next fix, and the row
``cse_slice:clocks`` holds the figure until then.

==========================  ===================  ===================
Figure                      S1                   S3
==========================  ===================  ===================
setup slack, func SS        -7.3 ps              +8.1 ps
setup slack, bist SS        -3.4 ps              +8.1 ps
hold slack, worst corner    +10.0 ps             +6.3 ps (func FF)
clock-pin slew at TT        59.7 ps              63.5 ps (limit 60)
cells (sign-off count)      48,205               44,774 (routed DEF)
cell area                   7,118 um2            6,766 um2
router violations           0                    0
power (workload)            47.2 mW              46.6 mW
IR drop, worst rail         0.52%                0.43% (limit 0.6%)
mutants, all and control    27 of 30, 17 of 20   28 of 30, 18 of 20
==========================  ===================  ===================

During S3 the flow rebuilt the slice from synthesis, because the synthesis
key holds tools/tools.mk, which had changed. The rebuilt final DEF equals
the one that a clean checkout of the same commit builds, byte for byte, so
the layout that S3 read did not change; the GDS files differ in their
bytes and were not compared shape by shape.
