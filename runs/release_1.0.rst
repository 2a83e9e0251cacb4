Release 1.0
===========

Release 1.0 is built from commit 5508f1a. Run F2 is one ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of that commit, with an empty
``build/`` and an empty home folder, on 8 threads. It rebuilt both levels
from synthesis to GDS with their ECO rounds, ran ``signoff`` whole on the
slice and then on the top, then the project's own checks and the hand-off
views, and exited 0. The release runs R1 and R2 then ran ``signoff run
--release`` on each level in the same checkout, on the layouts of F2.

=====================================  ==========  ============================
Step                                   Time        Result
=====================================  ==========  ============================
Both levels, synthesis to GDS          9 min
``signoff``, cse_slice                 41 min      SIGNOFF PASS
``signoff``, cse_top                   69 min      SIGNOFF PASS
Own checks and hand-off views          5 min       pass, 33 files
F2 in all                              124 min     exit 0
R1, ``signoff run --release`` slice    52 min      SIGNOFF PASS, release bars
R2, ``signoff run --release`` top      80 min      SIGNOFF PASS, release bars
=====================================  ==========  ============================

R1 and R2 ran side by side on 6 and 7 threads, which made each slower than
its part of F2. Both compared their figures with F2's in runs/signoff.csv
(the record check, 31 and 25 figures within 2%).

Verdicts
--------

::

    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, whose reports are in r1_cse_slice_release.txt and
r2_cse_top_release.txt::

    SIGNOFF PASS cse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole reports of F2 are in f2_cse_slice_signoff.txt and
f2_cse_top_signoff.txt, and F2's figures in signoff.csv.

=============================================  ==================  ==================
Figure (F2)                                    cse_slice           cse_top
=============================================  ==================  ==================
Setup slack, SS, every mode                    +16.8 ps            +24.2 ps
Hold slack, FF, every mode                     +9.3 ps             +12.1 ps
Clock-pin slew at TT (registers)               27.6 ps             30.5 ps
Port-register skew, func at SS (35.7 at most)  22.7 ps             17.0 ps
Static drop, VDD and VSS                       0.463%, 0.459%      1.288%, 1.418%
Power in the peak-load window                  50.13 mW            242.0 mW
Synthesized cells                              33,313              28,084 own
Die area                                       19,279 um2          119,678 um2
Mutants caught, all and control                28/30, 19/20        29/30, 18/20
Lines and branches covered                     100%, 99.5%         99.7%, 99.2%
Router violations, DRC deck, LVS               0, pass, pass       0, pass, pass
=============================================  ==================  ==================

The slice's layout and figures equal run F1's, since its inputs did not
change. The top differs from F1 by its grid (run I12) and the scan-input ECO
round, and its power and IR count each slice at the 50.13 mW of the slice's
own run.

Own checks
----------

The routed checks on the flow's own extraction, the clock-pin slew at each
corner, the own targets, the latency of every code width, flat timing and
the chain definitions all passed in F2. Excerpts of their logs::

    cse_slice slow: setup +5.1 ps (TNS 0.0), hold +32.6 ps, 0 unrouted nets
    cse_slice fast: setup +134.7 ps (TNS 0.0), hold +9.6 ps, 0 unrouted nets
    cse_top slow: setup +19.9 ps (TNS 0.0), hold +26.2 ps, 0 unrouted nets
    cse_top fast: setup +172.2 ps (TNS 0.0), hold +13.5 ps, 0 unrouted nets
    clock slew cse_slice typical: worst 64.0 ps at u_unpacker.u_window_gate.u_icg/CLK, worst register clock pin 29.6 ps, 3 of 7652 clock pins over 60 ps
    clock slew cse_top typical: worst 39.3 ps at g_slice[0].u_gate.u_icg/CLK, worst register clock pin 32.3 ps, 0 of 6906 clock pins over 60 ps
    PASS latency: w = 1, 2 over 11 cycles, listed in pending as latency_narrow_codes
    flat_timing func SS setup_ps=5.0 hold_ps=25.6 setup_fails=0 hold_fails=0 clock_slew_ps=91.8 clock_pins_over_60ps=180 result=PASS
    flat_timing func FF setup_ps=172.2 hold_ps=9.6 setup_fails=0 hold_fails=0 clock_slew_ps=80.9 clock_pins_over_60ps=16 result=PASS
    flat_timing: 8 of 8 mode and corner runs pass
    ok    cse_top: chains 0 to 15, 1888 to 1892 flops (0.21% over, at most 3%)
    ok    cse_top: chains 16 to 23, 847 to 848 flops (0.12% over, at most 3%)

The three slice clock gates over 60 ps at TT and the flat run's tree
buffers are listed weaknesses (README). Sign-off's clock check reads
register clock pins, which are at most 30.5 ps at TT.

Test work on the final netlists
-------------------------------

The scan shift simulation ran through every chain of both final netlists,
and BIST was driven through the TAP on the top's final netlist with the
slices' netlists in place: once on good memories and once each with a fault
injected in write-buffer bank 2 and in staging bank 3 of slice 1::

    scan shift: chain 15: 473 flops, inverted 1, 489 bits compared, 0 mismatches
    SCAN SHIFT PASS: 16 chains
    scan shift: chain 23: 848 flops, inverted 0, 2952 bits compared, 0 mismatches
    SCAN SHIFT PASS: 24 chains
    tap bist: IDCODE 10ce5001
    tap bist: status 000002 after 3 polls at 5010000: running 0, done 1, refused 0, fail 000000
    TAP BIST PASS: done after 3 polls, fail bits 000000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 040000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 000080 as expected

The four-state simulation of F2 ran on the RTL with the kit's sequential
cell models::

    x check: 3705 samples of control outputs, 0 unknown
    1 passed, 0 failed

The same bench on the final netlists, from unknown registers, was added
after F2 as ``make xcheck-gates`` and run on netlists whose SHA-256 equals
that of F2's final netlists (the top's rebuild of run I12 in another
folder). It passes, and with the core reset cut to one cycle it fails, so
the check is seen to work::

    x check: 3705 samples of control outputs, 0 unknown
    1 passed, 0 failed

    (+core_reset_cycles=1)
    ERROR: tests/x_check_tb.sv:152: slice cmd_ready is xxxx at 2737 ps
    x check: 3750 samples of control outputs, 4 unknown
    0 passed, 1 failed

Hand-off
--------

F2's ``make handoff`` wrote 33 files and MANIFEST.txt into
``build/handoff/``. Reading them after the run showed that the top's
abstract carried as VDD and VSS pins only the slivers, 0.04 um tall, that
the grid generator leaves where the M9 straps meet the die's edge, not the
straps under the bumps. The hand-off script now replaces those slivers
with the straps (28 for VDD and 30 for VSS), and ``make handoff`` ran again
in F2's checkout at commit 56be3e9, on F2's databases, in under two
minutes. The new manifest names commit 56be3e9 with a clean tree; of the
33 files only ``cse_top/cse_top.lef`` differs from F2's first set::

    handoff: supply pin VDD made from 28 straps on M9
    handoff: supply pin VSS made from 30 straps on M9
    handoff: abstract pin VDD, 28 shapes on M9
    handoff: abstract pin VSS, 30 shapes on M9
    handoff: 33 files in build/handoff

The same slivers made the floorplan check of CI fail on the new grid
("every pin on M7 or below"), which it now judges on signal pins alone.

What stays open
---------------

Two items of the requirements are not met and are listed in
signoff/pending, outside the sign-off command's checks. Codes of 1 and 2
bits take 16 and 12 cycles from staging read to write-buffer write against
11, at the floor of the design's counting point, which needs the customer's
decision (latency.rst). At peak load a slice scans 13.72 codes a cycle at 4
bits, not 16 (design review R17).
