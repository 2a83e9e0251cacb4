Sign-off of release 1.2 from a clean checkout (runs F7 and F8)
=============================================================

Run F8 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` from a
fresh clone of commit 5808d23, with an empty ``build/``. The flows ran on
the Makefile's 8 threads, which fix the layouts, and the sign-off command
on 12 jobs. The design is that of release 1.2: the truth-table path for
codes of 1 and 2 bits (design review R18 to R22), the scheduler's stop
register, and the ECO rounds with setup passes on their routed wires.

==========================================  ==========  ===================
Step                                        Time        Result
==========================================  ==========  ===================
Both levels, synthesis to GDS               6 min 
``signoff --record``, cse_slice             27 min      SIGNOFF PASS
``signoff --record``, cse_top               44 min      SIGNOFF PASS
Own checks and hand-off views               6 min       pass, 33 files
Whole run                                   83 min      exit status 0
==========================================  ==========  ===================

The whole reports are in f8_cse_slice_signoff.txt and
f8_cse_top_signoff.txt (their first lines give the log folder relative
to the checkout, where ``build/`` pointed), and the figures in signoff.csv::

    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ==================  ==================
Figure (F8)                                    cse_slice           cse_top
=============================================  ==================  ==================
Setup slack, SS, every mode                    +18.0 ps            +29.8 ps
Hold slack, FF, every mode                     +8.2 ps             +11.3 ps
Static drop, VDD and VSS                       0.361%, 0.407%      1.321%, 1.452%
Power in the peak-load window                  51.3 mW             249.1 mW
Synthesized cells                              36,853              28,094 own
Die area                                       19,279 um2          119,678 um2
Mutants caught, all and control                28/30, 20/20        29/30, 18/20
Lines and branches covered                     100%, 99.6%         99.76%, 99.23%
Router violations, DRC deck, LVS               0, pass, pass       0, pass, pass
=============================================  ==================  ==================

The slice's draw left survivors 9 and 10, the staging chip enable and bank
0's write enable of release 1.1. The top's draw left 0, 92 and 96, those
of release 1.1 (mutant_survivors.rst). The slice's draw caught the
mutant that keeps the scheduler's stop register at 0, which had survived
a working run before the slice bench restarted a slice while its abort
waited for credits.

Own checks
----------

``make own-signoff-checks handoff`` passed. Excerpts::

    cse_slice slow: setup +13.7 ps (TNS 0.0), hold +21.9 ps, 0 unrouted nets
    cse_slice fast: setup +132.1 ps (TNS 0.0), hold +9.4 ps, 0 unrouted nets
    cse_top slow: setup +23.9 ps (TNS 0.0), hold +30.3 ps, 0 unrouted nets
    cse_top fast: setup +174.3 ps (TNS 0.0), hold +11.6 ps, 0 unrouted nets
    clock slew cse_slice typical: worst 33.8 ps at g_lane[10].u_lane.u_compare_gate.u_icg/CLK, worst register clock pin 29.9 ps, 0 of 7818 clock pins over 60 ps
    clock slew cse_top typical: worst 38.4 ps at g_slice[3].u_gate.u_icg/CLK, worst register clock pin 32.9 ps, 0 of 6907 clock pins over 60 ps
    clock slew cse_top slow: worst 49.6 ps at u_crossbar.main_dest[5]$_DFFE_PP_/CLK, worst register clock pin 49.6 ps, 0 of 6907 clock pins over 60 ps
    ok    cse_slice: 3903 hold buffers, 305.6 of 6999.4 um2 cell area, 4.37% (under 7%)
    ok    cse_top: 3552 hold buffers, 281.9 of 5388.7 um2 cell area, 5.23% (under 7%)
    ok    cse_slice: SLVT 2739 of 46801 cells, 5.9% (at most 35%)
    ok    cse_top: SLVT 3884 of 37466 cells, 10.4% (at most 35%)
    ok    cse_slice: starting utilization 63.8% (11759.6 um2 over a core of 89.86 x 205.20 um; 63% within 1 point)
    PASS latency: every width within 11 cycles
    step_reach: the RTL matches the steps at every lane count, and the bench's cover jobs read every term
    flat_timing func SS setup_ps=13.7 hold_ps=29.6 setup_fails=0 hold_fails=0 clock_slew_ps=81.4 clock_pins_over_60ps=160 result=PASS
    flat_timing func FF setup_ps=174.0 hold_ps=9.4 setup_fails=0 hold_fails=0 clock_slew_ps=57.5 clock_pins_over_60ps=0 result=PASS
    flat_timing: 8 of 8 mode and corner runs pass
    SCAN SHIFT PASS: 16 chains
    SCAN SHIFT PASS: 24 chains
    TAP BIST PASS: done after 3 polls, fail bits 000000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 040000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 000080 as expected
    x check: 3705 samples of control outputs, 0 unknown
    handoff: 33 files in build/handoff

The top's hold buffers fell from 6.88% of its cell area in release 1.1 to
5.23%, so no repair had to be moved. The hand-off manifest names commit
5808d23 with the tree modified: the record that F8 had just written into
runs/signoff.csv. The routed pictures in runs/ are F8's.

Run F7
------

Run F7 was the same command from a fresh clone of commit 41210a0, which
had the third ECO round at the top but no setup passes. Its flows ended
with the top's third round at -18.3 ps (TNS -401.6 ps) on the round's own
extraction: the round's slew repair had put two buffers on
``done_tag_q[17]``'s fan-out into the register file, which read 33 ps
slower once routed (table_path_layout.rst). F7 was stopped during the
slice's sign-off, since its top could not pass. The setup passes that
followed (commit 5808d23) took the same database to +23.9 ps, and F8 gives
those layouts: its flows reproduce F7's up to the top's second round.
