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
