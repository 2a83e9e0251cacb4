Sign-off of both levels from a clean checkout (run F6)
======================================================

Run F6 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit da012b4, with an empty ``build/``, on 8 threads (the Makefile's
pinned count). The design is that of runs F3 and F4 (f4_signoff.rst) with
two changes since: the top bench's mix run ends with the byte shift's cover
jobs, which catch top mutant survivor 29 (mutant_survivors.rst, section
"A better test for top survivor 29"), and a comment in the stream reader
names the top run T10. Neither reaches a netlist: the final DEFs of both
levels are byte for byte those of F3.

==========================================  ==========  ===================
Step                                        Time        Result
==========================================  ==========  ===================
Both levels, synthesis to GDS               7 min
``signoff --record``, cse_slice             37 min      SIGNOFF PASS
``signoff --record``, cse_top               66 min      SIGNOFF PASS
Own checks and hand-off views               8 min       pass, 33 files
Whole run                                   118 min     exit status 0
==========================================  ==========  ===================

The whole reports are in f6_cse_slice_signoff.txt and
f6_cse_top_signoff.txt, and the figures in signoff.csv::

    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check passed on the slice's run of the same make::

    PASS  levels       1 of 1 items passed, 0 s

=============================================  ==================  ==================
Figure (F6)                                    cse_slice           cse_top
=============================================  ==================  ==================
Setup slack, SS, every mode                    +22.0 ps            +18.9 ps
Hold slack, FF, every mode                     +4.8 ps             +14.5 ps
Static drop, VDD and VSS                       0.498%, 0.486%      1.358%, 1.447%
Power in the peak-load window                  51.1 mW             249.8 mW
Synthesized cells                              33,912              28,094 own
Die area                                       19,279 um2          119,678 um2
Mutants caught, all and control                28/30, 20/20        29/30, 18/20
Lines and branches covered                     100%, 99.5%         99.75%, 99.2%
Router violations, DRC deck, LVS               0, pass, pass       0, pass, pass
=============================================  ==================  ==================

The top's power is now the sum of its own cells and macros and the four
slices at the 51.1 mW of the slice's run (the report's note: "each
cse_slice counts with the 51.1 mW of its own run"); runs/signoff.csv held
45.4 mW from F4's top run, whose ``levels`` check had failed. The top's
VSS drop reads 1.447% at u_slice3, against 0.573% in F4's top run and the
same 1.45% in F5's (f4_signoff.rst), which both ran after a passing
slice run; VDD reads 1.358% (F4: 1.355%). Both are under the 1.8% of the
specification.

The top's draw is that of F4 and F5. Survivor 29 is caught now; survivors
0, 92 and 96 stay, the three that change nothing at the ports by the
reasoning in mutant_survivors.rst. The slice's survivors 9 and 10 are
those of F4.

Own checks
----------

``make own-signoff-checks handoff`` passed, with the same figures as F4
on the same layouts. Excerpts::

    cse_slice slow: setup +6.0 ps (TNS 0.0), hold +23.8 ps, 0 unrouted nets
    cse_slice fast: setup +134.5 ps (TNS 0.0), hold +9.3 ps, 0 unrouted nets
    cse_top slow: setup +15.2 ps (TNS 0.0), hold +33.0 ps, 0 unrouted nets
    cse_top fast: setup +176.0 ps (TNS 0.0), hold +15.0 ps, 0 unrouted nets
    clock slew cse_slice typical: worst 41.5 ps at g_lane[2].u_lane.u_compare_gate.u_icg/CLK, worst register clock pin 30.6 ps, 0 of 7793 clock pins over 60 ps
    clock slew cse_top typical: worst 53.9 ps at u_write_buffer.u_gate1.u_icg/CLK, worst register clock pin 30.2 ps, 0 of 6907 clock pins over 60 ps
    clock slew cse_top slow: worst 61.6 ps at u_write_buffer.u_gate1.u_icg/CLK, worst register clock pin 45.7 ps, 1 of 6907 clock pins over 60 ps
    ok    cse_slice: 3866 hold buffers, 307.8 of 6837.0 um2 cell area, 4.50% (under 7%)
    ok    cse_top: 4605 hold buffers, 378.1 of 5498.0 um2 cell area, 6.88% (under 7%)
    ok    cse_slice: SLVT 3383 of 44478 cells, 7.6% (at most 35%)
    ok    cse_top: SLVT 4003 of 38365 cells, 10.4% (at most 35%)
    ok    cse_slice: starting utilization 62.5% (11529.4 um2 over a core of 89.86 x 205.20 um; 63% within 1 point)
    PASS latency: w = 1, 2 over 11 cycles, listed in pending as latency_narrow_codes
    step_reach: the RTL matches the steps at every lane count, and the bench's cover jobs read every term
    flat_timing: 8 of 8 mode and corner runs pass
    SCAN SHIFT PASS: 16 chains
    SCAN SHIFT PASS: 24 chains
    TAP BIST PASS: done after 3 polls, fail bits 000000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 040000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 000080 as expected
    x check: 3705 samples of control outputs, 0 unknown
    handoff: 33 files in /work/rel/build/handoff

The hand-off manifest names commit da012b4 with the tree modified: the
record that F6 had just written into runs/signoff.csv. The routed pictures
in runs/ come from F3's layouts, which are F6's.

What stays open
---------------

Codes of 1 and 2 bits take 16 and 12 cycles from staging read to
write-buffer write against 11, at the floor of the design's counting
point, which needs the customer's decision (latency.rst); the item stays in
signoff/pending. The top's hold buffers take 6.88% of its cell area against
7%, the closest of the own targets.
