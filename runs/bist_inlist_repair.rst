Repair of the BIST start request and of dropped in-list words (S26, T15, F9)
============================================================================

Release 1.2 had four RTL defects, two in the BIST start request and two in
the way in-list words reach a slice. Three of them gave wrong data or
destroyed state in functional use. The RTL was repaired in commits 49946c1
and fccf28d, both levels were laid out again from RTL, and run F9 signed
them off from a clean checkout.

The defects
-----------

1. A BIST start request that still stood at a core reset started March C-
   by itself after the reset. The request is a level handshake from the
   TAP's tck domain, and the clk side reset its acknowledge and the
   request's synchronizer with ``rst_n``. A request that the TAP had not
   yet seen acknowledged (a refused or finished start with tck stopped, or
   a core reset within about three tck cycles of the update) was taken as
   new two cycles after the reset. The run overwrote the descriptor table,
   the write-buffer banks and the staging rings.
2. An MBIST_CTRL update with 1 took effect only at the rising tck edge
   that leaves Update-DR, so a tck stopped at 0 after the update's falling
   edge started nothing.
3. The dispatcher forwards in-list entries to the slice's next context as
   they reach the queue head, and an illegal descriptor sent nothing to the
   slice. Its in-list words became the next legal job's vector.
4. In-list words that had reached the slice before an overflow survived
   the restart, since neither the overflow nor the restart cleared the
   slice's next in-list bank.

The fix
-------

The MBIST_CTRL update stage now sets the request on the falling tck edge
in Update-DR. The clk side's request synchronizer has no core reset, and
the acknowledge follows the synchronized request while the core is in
reset, so a request that stands at a reset, or comes during one, is taken
as answered and is dropped once the TAP sees the acknowledge. The register
port has the same kind of handshake, but there a repeat after a core reset
is the specified behaviour (an access in flight is carried out after the
reset ends), so it stays as it was.

For the in-list words, the dispatcher sends a discard command (0x23) in
place of an illegal job. The slice clears its next in-list bank on a
discard and on a restart that transfers while its overflow is held, and it
holds ``cmd_ready`` at 0 in the cycle after either, so no word sent later
can meet the clear. A start refused during an overflow already cleared the
bank. The interface states the new command and the rule that an overflow
drops every in-list word that no started job has taken.

Tests
-----

Each test was run on the RTL of commit 7380ce9 (release 1.2 and its later
records) and on the repaired RTL. Each fails on the first and passes on the
second.

===================================================  ===============  =====================================================
Check                                                Bench, run       Failure on the RTL of 7380ce9
===================================================  ===============  =====================================================
Refused start standing at a core reset, tck stopped  top, bist        ``descriptor 40 word 7 reads 00000000 after a core reset with a refused request standing``
Finished run's request at a core reset, tck stopped  top, bist        ``first read after the core reset held 1846.4 ns``
Update with tck stopped in Update-DR                 top, bist        ``BIST read answered in 18.9 ns ... no run started``
Illegal in-list job (codes 1, 2, 3), then Y          top, registers   ``tag 21 word 0: data ffff...ffff, expected 0000...0000``
Entries at the slice, overflow, restart, then Y      top, overflow    ``tag 23 word 0: data ffff...ffff, expected 0000...0000``
Discard, restart in overflow, restart without one    slice, overflow  ``cmd_ready in the cycle after a command that clears the next vector``
===================================================  ===============  =====================================================

The slice bench's phase also checks a discard while the job ahead still
holds its vector in the other bank, and words sent at once after a discard
or a restart. Five hand-made variants of the slice control (the clear a
cycle late, both banks cleared, ``cmd_ready`` not held, every restart
clearing, no restart clearing) were each caught by it, in scratch copies
only. The TAP reset during a run and the start refused while the core is
busy were already in the bist run.

Layout runs
-----------

Runs S26 and T15 are the layouts of the repaired RTL in the working tree,
and F9 rebuilt the same layouts from a clean clone of commit eba7ba0 (their
final DEFs are identical). Whole sign-off runs of S26 and T15, each with its
own ``--out``, passed every check but two that could not pass there: the
record check, against F8's figures, and at the top ``levels``, which did not
find a passing slice run under ``build/signoff``::

    fail power_mw: 52.976, recorded as 51.289 (within 1.03)
    fail wire_length_um: 5.3766e+05, recorded as 4.6961e+05 (within 9.39e+03)
    fail power_mw: 256.41, recorded as 249.09 (within 4.98)
    fail synth_cells: 27385, recorded as 28094 (within 562)

The slice's synthesis gave 391 more cells than in F8 for a change of a few
gates, and its placement 14% more wire. Its power rose by 3% and its static
drop from 0.361% to 0.532% of VDD, inside the limit of 0.6%. The top's
synthesis gave 709 cells fewer. The cause of these shifts in synthesis and
placement was not traced.

T15's mutant draw left a new survivor, 14, the TAP's request register with
its reset lost. The core reset's new rule hides it at power-up, because a
request that stands at the reset is dropped. The bist runs now make a
second request during a run and reset the TAP before the run ends, and the
register read after the run must be answered at once. With the reset
removed in a scratch copy, all three bist runs fail (``register read after
BIST held 1852.0 ns: a run started from a request that a TAP reset
cleared``), commit eba7ba0.

Run F9
------

Run F9 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` from a
fresh clone of commit eba7ba0, with ``build/`` pointing to an empty folder
under /var/cache. The flows ran on the Makefile's 8 threads and the sign-off
command on 12 jobs. The clone had no locked limits beside it, so its
``lock`` check had nothing to compare and stood as not applicable; the
release runs R7 and R8 (release_1.3.rst) ran on F9's build from a checkout
that has them, and their ``lock`` checks passed.

==========================================  ==========  ===================
Step                                        Time        Result
==========================================  ==========  ===================
Both levels, synthesis to GDS               6 min
``signoff --record``, cse_slice             24 min      SIGNOFF PASS
``signoff --record``, cse_top               32 min      SIGNOFF PASS
Own checks and hand-off views               5 min       pass, 33 files
Whole run                                   66 min      exit status 0
==========================================  ==========  ===================

The reports are in f9_cse_slice_signoff.txt and f9_cse_top_signoff.txt
(their first lines give the log folder, where ``build/`` pointed), less the
line of the ``lock`` check, which names where the locked limits were looked
for; the figures are in signoff.csv::

    SIGNOFF PASS cse_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=============================================  ====================  ====================
Figure, F8 then F9                             cse_slice             cse_top
=============================================  ====================  ====================
Setup slack, SS, every mode                    +18.0, +18.8 ps       +29.8, +16.5 ps
Hold slack, FF, every mode                     +8.2, +10.0 ps        +11.3, +10.1 ps
Static drop, VDD                               0.361%, 0.532%        1.321%, 1.362%
Power in the peak-load window                  51.3, 53.0 mW         249.1, 256.4 mW
Synthesized cells                              36,853, 37,244        28,094, 27,385 own
Wire length                                    469,608, 537,658 um   586,141, 596,082 um
Mutants caught, all                            28/30, 28/30          29/30, 29/30
Mutants caught, control                        20/20, 20/20          18/20, 18/20
Router violations, DRC deck, LVS               0, pass, pass         0, pass, pass
=============================================  ====================  ====================

The draws left the survivors of release 1.2 (slice 9 and 10, top 0, 92 and
96, mutant_survivors.rst) and caught T15's survivor 14.

Own checks
----------

``make own-signoff-checks handoff`` passed. Excerpts::

    cse_slice slow: setup +7.3 ps (TNS 0.0), hold +20.9 ps, 0 unrouted nets
    cse_slice fast: setup +128.4 ps (TNS 0.0), hold +10.2 ps, 0 unrouted nets
    cse_top slow: setup +14.2 ps (TNS 0.0), hold +27.5 ps, 0 unrouted nets
    cse_top fast: setup +164.1 ps (TNS 0.0), hold +10.2 ps, 0 unrouted nets
    clock slew cse_slice typical: worst 51.2 ps at u_reader.g_beat[1].u_beat_gate.u_icg/CLK, worst register clock pin 29.4 ps, 0 of 7818 clock pins over 60 ps
    clock slew cse_top typical: worst 49.7 ps at g_slice[0].u_gate.u_icg/CLK, worst register clock pin 29.9 ps, 0 of 6907 clock pins over 60 ps
    clock slew cse_slice slow: worst 63.0 ps at u_reader.g_beat[1].u_beat_gate.u_icg/CLK, worst register clock pin 44.6 ps, 1 of 7818 clock pins over 60 ps
    clock slew cse_top slow: worst 64.8 ps at g_slice[0].u_gate.u_icg/CLK, worst register clock pin 44.9 ps, 1 of 6907 clock pins over 60 ps
    ok    cse_slice: 3884 hold buffers, 312.4 of 7112.2 um2 cell area, 4.39% (under 7%)
    ok    cse_top: 3814 hold buffers, 302.9 of 5384.2 um2 cell area, 5.63% (under 7%)
    ok    cse_slice: SLVT 3669 of 48413 cells, 7.6% (at most 35%)
    ok    cse_top: SLVT 4249 of 36714 cells, 11.6% (at most 35%)
    ok    cse_slice: starting utilization 63.9% (11783.6 um2 over a core of 89.86 x 205.20 um; 63% within 1 point)
    PASS latency: every width within 11 cycles
    step_reach: the RTL matches the steps at every lane count, and the bench's cover jobs read every term
    flat_timing func SS setup_ps=9.3 hold_ps=27.5 setup_fails=0 hold_fails=0 clock_slew_ps=87.1 clock_pins_over_60ps=396 result=PASS
    flat_timing func FF setup_ps=164.2 hold_ps=10.2 setup_fails=0 hold_fails=0 clock_slew_ps=69.7 clock_pins_over_60ps=25 result=PASS
    flat_timing: 8 of 8 mode and corner runs pass
    SCAN SHIFT PASS: 16 chains
    SCAN SHIFT PASS: 24 chains
    TAP BIST PASS: done after 3 polls, fail bits 000000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 040000 as expected
    TAP BIST PASS: done after 3 polls, fail bits 000080 as expected
    x check: 3705 samples of control outputs, 0 unknown
    handoff: 33 files in build/handoff

Flat timing's setup at SS fell from +13.7 to +9.3 ps, and its clock slew
at SS rose from 81.4 to 87.1 ps, with 396 clock pins over 60 ps against
160 in F8; there is no limit at that corner. The hand-off manifest names
commit eba7ba0 with the tree modified: the record that F9 had just written
into runs/signoff.csv. The routed pictures in runs/ are F9's.
