Sign-off of the design with the staging change (runs F3 and F4)
===============================================================

The design of this record differs from release 1.0 (commit 5508f1a, runs
F2, R1 and R2 in release_1.0.rst) in the slice's staging, where a scan read
now wins its bank and a beat that meets it is written a cycle later from
its own beat register (design review R17, scan_rate.rst), in result credits
that come back a cycle after the word leaves, in 16 byte-shift terms that no
step reads and that are gone (R16, mutant_survivors.rst), and in the ECO
round, which repairs functional setup last.

F3
--

Run F3 was one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit 0224df4, with an empty ``build/``, on 8 threads. A first start with
``--record --release`` together stopped at the sign-off step, since the
command writes a record only in a run of its own (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``);
``build/`` was emptied and F3 started again. It built both levels from
synthesis to GDS in 10 minutes, and the slice signed off in 57 minutes::

    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run failed its gate-level simulation in all 24 items, each at
2 ns::

    FAIL  gatesim      0 of 24 items passed, 962 s
        fail synth/test=workload: fails from seed3, ones: %Error: cse_staging.sv:106:
          Assertion failed in cse_top_tb.dut.u_u_slice0.u_staging: 'assert' failed.

Those runs hold the top's netlist and the slices' RTL and start from random
register states. The staging wrapper's check that the slot's bank is free
of the read had no reset to wait for, and with every register at 1 the slot
and a read met before the first reset. Release 1.0's form of the check could
not fire there, because its read grant excluded the written bank. The
listed weakness on that check had said that sign-off's gate-level runs judge
nothing before reset, which F3 proved wrong. Every other check of the top
that had finished passed (21 of them, setup, hold, IR and power among
them); the run was stopped there.

Commit 102954e drops the wrapper's check, since the stream reader's
``slot_empties`` checks the same bank and waits for a reset, and makes the
slice's own beat and read checks wait for a reset too. The change is inside
``ifndef SYNTHESIS``, and synthesis of both levels gave the same netlists:
``make`` redid the two synthesis stages and no later stage.

F4
--

Run F4 is ``signoff run --record`` on each level at commit 102954e, side by
side in F3's checkout on F3's layouts (the slice on 5 threads, the top on
9), followed by ``make own-signoff-checks handoff``. It is not one ``make
signoff`` from a clean checkout, and ``signoff run --release`` was not run
on this design for lack of time.

======================================  ==========  ==========================================
Step                                    Time        Result
======================================  ==========  ==========================================
F3, both levels, synthesis to GDS       10 min
F3, ``signoff``, cse_slice              57 min      SIGNOFF PASS
F3, ``signoff``, cse_top                stopped     gatesim failed, 21 other checks passed
F4, synthesis again (no later stage)    1 min       the same netlists
F4, ``signoff --record``, cse_slice     68 min      SIGNOFF PASS, beside the top
F4, ``signoff --record``, cse_top       69 min      levels failed, 28 other checks passed
F4, own checks and hand-off views       8 min       pass, 33 files
F5, ``signoff --record``, cse_top       not ended   stopped with the session
======================================  ==========  ==========================================

F4's two levels ran side by side to save an hour, and that cost the top
its ``levels`` check, which looks for the slice's passing run on the same
GDS when the top's run starts::

    FAIL  levels       0 of 1 items passed, 0 s
        fail cse_slice: no run of its own has judged this GDS; see 'signoff help levels'

Every other check of the top passed. F5 started the top's sign-off again,
alone on 14 threads, after the slice's run had passed, and had not ended
when this was written.

Verdicts
--------

The whole reports are in f4_cse_slice_signoff.txt and
f4_cse_top_signoff.txt, and the figures of F4 (the slice) and F5 (the top)
in signoff.csv::

    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cse_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ==================  ==================
Figure (F4)                                    cse_slice           cse_top
=============================================  ==================  ==================
Setup slack, SS, every mode                    +22.0 ps            +18.9 ps
Hold slack, FF, every mode                     +4.8 ps             +14.5 ps
Clock-pin slew at TT (registers)               29.2 ps             28.2 ps
Port-register skew, func at SS (35.7 at most)  23.1 ps             8.4 ps
Static drop, VDD and VSS                       0.498%, 0.486%      1.355%, 0.573%
Power in the peak-load window                  51.1 mW             45.4 mW own
Synthesized cells                              33,912              28,094 own
Die area                                       19,279 um2          119,678 um2
Mutants caught, all and control                28/30, 20/20        28/30, 18/20
Lines and branches covered                     100%, 99.5%         99.7%, 99.2%
Router violations, DRC deck, LVS               0, pass, pass       0, pass, pass
=============================================  ==================  ==================

The slice's hold slack of +4.8 ps is on scan-chain links into the range
registers at FF (F2: +9.3 ps). The top's power figure is
its own cells and macros; the IR analysis counts each slice at the 51.1 mW
of the slice's own run.

Own checks
----------

``make own-signoff-checks handoff`` ran in 8 minutes and passed. Excerpts::

    cse_slice slow: setup +6.0 ps (TNS 0.0), hold +23.8 ps, 0 unrouted nets
    cse_slice fast: setup +134.5 ps (TNS 0.0), hold +9.3 ps, 0 unrouted nets
    cse_top slow: setup +15.2 ps (TNS 0.0), hold +33.0 ps, 0 unrouted nets
    cse_top fast: setup +176.0 ps (TNS 0.0), hold +15.0 ps, 0 unrouted nets
    clock slew cse_slice typical: worst 41.5 ps at g_lane[2].u_lane.u_compare_gate.u_icg/CLK, worst register clock pin 30.6 ps, 0 of 7793 clock pins over 60 ps
    clock slew cse_top typical: worst 53.9 ps at u_write_buffer.u_gate1.u_icg/CLK, worst register clock pin 30.2 ps, 0 of 6907 clock pins over 60 ps
    clock slew cse_top slow: worst 61.6 ps at u_write_buffer.u_gate1.u_icg/CLK, worst register clock pin 45.7 ps, 1 of 6907 clock pins over 60 ps
    ok    cse_top: 4605 hold buffers, 378.1 of 5498.0 um2 cell area, 6.88% (under 7%)
    ok    cse_slice: starting utilization 62.5% (11529.4 um2 over a core of 89.86 x 205.20 um; 63% within 1 point)
    PASS latency: w = 1, 2 over 11 cycles, listed in pending as latency_narrow_codes
    step_reach: the RTL matches the steps at every lane count
    flat_timing func SS setup_ps=6.0 hold_ps=23.8 setup_fails=0 hold_fails=0 clock_slew_ps=119.0 clock_pins_over_60ps=253 result=PASS
    flat_timing func FF setup_ps=160.8 hold_ps=9.3 setup_fails=0 hold_fails=0 clock_slew_ps=105.6 clock_pins_over_60ps=42 result=PASS
    flat_timing: 8 of 8 mode and corner runs pass
    SCAN SHIFT PASS: 16 chains
    SCAN SHIFT PASS: 24 chains
    TAP BIST PASS: done after 3 polls, fail bits 000000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 040000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 000080 as expected
    x check: 3705 samples of control outputs, 0 unknown
    handoff: 33 files in build/handoff

The top's hold buffers take 6.88% of its cell area against the limit of
7% (4.65% in F2), the closest of the own targets. The clock gate of
write-buffer bank 1 reads 61.6 ps at SS, which has no limit; at TT every
clock pin is under 60 ps. The hand-off manifest names commit 102954e with
``runs/signoff.csv`` modified, the record that F4 had just written.

What stays open
---------------

Codes of 1 and 2 bits take 16 and 12 cycles from staging read to
write-buffer write against 11, at the floor of the design's counting
point, which needs the customer's decision (latency.rst). The release bars
(``signoff run --release``) were not run on this design. CI was not
rehearsed on a clean clone of this commit; its pieces (the floorplan check,
the early sign-off runs, step_reach.py and the function checks inside F4)
ran here.
