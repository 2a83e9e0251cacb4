Repair of the restart at a full ring (F10)
=========================================

Release 1.3 had a defect in the slice's stream reader. A restart that
transferred with no overflow held, while the ring was full and a beat
arrived in the same cycle, raised ``overflow`` for one cycle, and that pulse
aborted a job that "Limequat-CSE interface", section "Staging overflow",
says goes on. The RTL was repaired in commit 4938107, both levels were laid
out again from RTL, and run F10 signed them off from a clean clone.

Cause
-----

Slice control registers each command at its port, so its ``restart``
output is 1 in the cycle after the restart transfers. The stream reader
used only that registered restart. In the transfer cycle itself a beat at
a full ring therefore set ``overflow``, although the interface drops every
beat up to and including that cycle. The registered restart cleared the
flag a cycle later, after the scheduler had taken it and started the
overflow abort. In the slice bench the job ended after 5 of its 101 words,
the fifth marked last, with ``error`` 1.

The same lag had a second effect, found while checking every use of the
registered restart. In the cycle after the transfer the reader still
granted the scheduler a read, from the ring that the restart empties. An
active job then took one beat from before the restart ahead of the beats
that follow it, so its words from there on were shifted by one beat.

Fix
---

Slice control now also gives the reader the transfer itself
(``restart_transfer``). The reader sets no overflow in the transfer cycle,
and grants no read while the registered restart is 1. The other uses of the
registered restart were read and left as they are. They take the beat of
the cycle after the transfer as the first of the new ring, drop the write
slot of that cycle and reset the pointers and counts. The top's RTL is
unchanged.

Tests
-----

The slice bench's overflow run has two new phases. The first is the case
that release 1.3 listed as a weakness, at the slice's 16 lanes: a range
job at w = 19 with 12,833 codes and ``result_ready`` held at 0, one beat sent in each cycle
with ``stage_free`` at 1 or more, until ``stage_free`` reads 0 after 1,100
beats (76 of them read). After 10 quiet cycles a restart transfers with a
beat in its cycle, and the rank sends the job's beats again from the first
one that the restart dropped. The job must give all 101 words of its whole
stream without error, and ``overflow`` must stay 0. The second phase
restarts a w = 8 job while it reads one beat a cycle from a ring of about
400 beats. ``stage_free`` before and after the transfer gives the beats
read up to the transfer, the rank goes on from the next one, and the job
must again give every word of its stream.

Both phases were run on the RTL of release 1.3 (commit eba7ba0), on that
RTL with only the overflow guard added, and on the repaired RTL, in
scratch copies with the new bench:

==============================  ================================================================
RTL                             Overflow run of the slice bench
==============================  ================================================================
release 1.3                     ``BENCH FAIL cycle 8813 test overflow: overflow without a full ring``, in the cycle after the transfer
release 1.3, first phase off    ``BENCH FAIL cycle 8245 test overflow: word 15 of job 56 (w 8 kind 0 count 19200): d57ad650...85dc, expected 4633d57a...464e``
overflow guard only             first phase passes (101 words), second fails as above at cycle 11202
repaired                        ``BENCH PASS``, 101 and 150 words
==============================  ================================================================

The bench's message for the first phase is its general check of a flag
that rises where no test lets the ring overflow. Here the ring was full,
and the flag rose in the cycle after the restart transferred. With the
bench's error limit raised in a scratch copy, the phase ends with
``restart at a full ring: job 55 gave 5 words (aborted 1, error 1),
expected 101 without error``. In the
failing line of the second phase the expected word is the seen one shifted
by 16 codes, one beat at w = 8.

No ECO script or metal patch was written for the repair. Both levels were
laid out again from RTL, with the flow's own ECO rounds as before, so
nothing of that kind waits in the tree.

Run F10
-------

Run F10 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` from
a fresh clone of commit 4938107 under the project's parent folder, with
``build/`` pointing to an empty folder under /var/cache. The flows ran on
the Makefile's 8 threads and the sign-off command on 12 jobs. The slice's
release run R9 ran on 3 jobs beside the top's sign-off (release_1.4.rst).

==========================================  ==========  ===================
Step                                        Time        Result
==========================================  ==========  ===================
Both levels, synthesis to GDS               7 min
``signoff --record``, cse_slice             28 min      SIGNOFF PASS
``signoff --record``, cse_top               38 min      SIGNOFF PASS
Own checks and hand-off views               6 min       pass, 33 files
Whole run                                   79 min      exit status 0
==========================================  ==========  ===================

The reports are in f10_cse_slice_signoff.txt and f10_cse_top_signoff.txt,
and the figures in signoff.csv::

    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ====================  ====================
Figure, F9 then F10                            cse_slice             cse_top
=============================================  ====================  ====================
Setup slack, SS, every mode                    +18.8, +10.0 ps       +16.5, +10.1 ps
Hold slack, FF, every mode                     +10.0, +9.7 ps        +10.1, +10.0 ps
Static drop, VDD                               0.532%, 0.467%        1.362%, 1.339%
Power in the peak-load window                  53.0, 52.0 mW         256.4, 252.1 mW
Synthesized cells                              37,244, 36,610        27,385, 27,385 own
Wire length                                    537,658, 493,193 um   596,082, 601,510 um
Hold buffers, share of cell area               4.39%, 4.45%          5.63%, 6.57%
Mutants caught, all                            28/30, 28/30          29/30, 29/30
Mutants caught, control                        20/20, 20/20          18/20, 18/20
Router violations, DRC deck, LVS               0, pass, pass         0, pass, pass
=============================================  ====================  ====================

The slice's worst setup path is ``rank_valid`` to the enable of the odd
beat register's clock gate (+10.0 ps), a path that the repair did not
change. The paths through the new terms were not looked at one by one.
The draws left the survivors of release 1.3 (slice 9 and
10, top 0, 92 and 96, mutant_survivors.rst).

The top's hold buffers rose to 6.57% of its cell area, against 7%, with
its own RTL unchanged. The slice's new layout and views are the top's only
changed inputs, and the cause was not traced further.

Own checks
----------

``make own-signoff-checks handoff`` passed inside F10. Excerpts::

    cse_slice slow: setup +3.9 ps (TNS 0.0), hold +29.5 ps, 0 unrouted nets
    cse_slice fast: setup +104.4 ps (TNS 0.0), hold +10.7 ps, 0 unrouted nets
    cse_top slow: setup +6.6 ps (TNS 0.0), hold +26.5 ps, 0 unrouted nets
    cse_top fast: setup +168.9 ps (TNS 0.0), hold +10.4 ps, 0 unrouted nets
    clock slew cse_slice typical: worst 50.4 ps at u_ctrl.g_bound_bank[0].u_range_a_gate.u_icg/CLK, worst register clock pin 32.4 ps, 0 of 7818 clock pins over 60 ps
    clock slew cse_top typical: worst 54.6 ps at g_slice[1].u_gate.u_icg/CLK, worst register clock pin 33.3 ps, 0 of 6906 clock pins over 60 ps
    clock slew cse_slice slow: worst 59.7 ps at u_ctrl.g_bound_bank[0].u_range_a_gate.u_icg/CLK, worst register clock pin 49.8 ps, 0 of 7818 clock pins over 60 ps
    clock slew cse_top slow: worst 67.8 ps at g_slice[1].u_gate.u_icg/CLK, worst register clock pin 50.8 ps, 1 of 6906 clock pins over 60 ps
    ok    cse_slice: 3893 hold buffers, 311.2 of 6993.5 um2 cell area, 4.45% (under 7%)
    ok    cse_top: 4443 hold buffers, 355.9 of 5419.6 um2 cell area, 6.57% (under 7%)
    ok    cse_slice: SLVT 3151 of 46724 cells, 6.7% (at most 35%)
    ok    cse_top: SLVT 3982 of 37707 cells, 10.6% (at most 35%)
    ok    cse_slice: starting utilization 63.7% (11748.0 um2 over a core of 89.86 x 205.20 um; 63% within 1 point)
    PASS latency: every width within 11 cycles
    step_reach: the RTL matches the steps at every lane count, and the bench's cover jobs read every term
    flat_timing func SS setup_ps=3.2 hold_ps=26.5 setup_fails=0 hold_fails=0 clock_slew_ps=110.8 clock_pins_over_60ps=51 result=PASS
    flat_timing func FF setup_ps=168.6 hold_ps=10.4 setup_fails=0 hold_fails=0 clock_slew_ps=94.4 clock_pins_over_60ps=24 result=PASS
    flat_timing: 8 of 8 mode and corner runs pass
    SCAN SHIFT PASS: 16 chains
    SCAN SHIFT PASS: 24 chains
    TAP BIST PASS: done after 3 polls, fail bits 000000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 040000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 000080 as expected
    x check: 3705 samples of control outputs, 0 unknown
    handoff: 33 files in build/handoff

Flat timing's setup at SS fell from +9.3 to +3.2 ps, and its clock slew at
SS rose from 87.1 to 110.8 ps, with 51 clock pins over 60 ps against 396
in F9; there is no limit at that corner. The hand-off manifest names commit
4938107 with the tree modified, by the record that F10 had just written
into runs/signoff.csv. The routed pictures in runs/ are F10's.

Not checked
-----------

No bench measures which beats a job takes when a restart meets a ring
that is neither full nor being read. The top bench has no phase of its
own for the case, since the top sends a CTRL restart to the slice
unchanged. The placed picture of the top in runs/ is older than F10,
because ``make signoff`` draws only the final levels.
