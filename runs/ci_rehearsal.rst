CI rehearsal from a clean checkout
==================================

Run P8 ran the CI script's steps on fresh clones of the repository with an
empty home folder and an empty ``build/``, at the commits that added the
flow through routing and the top's early-run views. It decided that the CI
fits its time and that the placed figures of both levels repeat.

===========================================  ===========  =========
Step                                         Time         Result
===========================================  ===========  =========
slice bench and mutants (-j 4)               19 min       see below
``make ci-flow`` (8 threads)                 14 min       pass
``make equiv own-checks xcheck``             1 min        pass
===========================================  ===========  =========

The first slice mutant draw on the clean clone caught 25 of 30 over all
modules (26 needed), before the bench gained the exact BIST time and the
all-ones scan of every width; the same command on the later bench caught 28
of 30 and 17 of 20 in control logic. The first top early run failed because
the top's configuration named the routed slice's views, which CI doesn't
build::

    ERROR placement  openroad exited with 1: netlist component-pin (u_slice0, VDD) is not defined

The configuration now takes the views' folder as a variable, and CI gives it
the placed slice's abstract. Both early runs then gave SIGNOFF PARTIAL with
lock (not applicable outside the project's folder), placement, sdc,
constrained and exceptions passing, and the floorplan check printed
"floorplan and scan targets met". Equivalence proved both placed netlists
equal to their RTL under ``scan_en`` = 0 in about 20 s each.

========================  ==========  ==========
Figure                    cse_slice   cse_top
========================  ==========  ==========
placed WNS                +33.6 ps    +25.9 ps
placed TNS                0           0
hold (ideal clocks)       -8.2 ps     +28.7 ps
placed cells              41,350      32,021
cell area                 6,460 um2   4,915 um2
SLVT share                7.2%        8.3%
hold buffers              0.04%       0.00%
========================  ==========  ==========

CI through detailed routing
---------------------------

Runs C1 and C2 ran ``.ci/run`` (C2) and its flow steps alone (C1) on fresh
clones with an empty home folder. The flow now runs in the background
beside the bench runs, through clock trees, detailed routing, the ECO rounds
and GDS of both levels, with the routed checks, and then equivalence of the
final netlists and the own checks.

C1, on commit 95b5362's parent (ab1d898), failed once in the own checks:
the DEF-based chain trace stopped at buffers that the routed flow put on
scan paths, and read every chain as broken. The chain balance now comes
from the chain definitions of the final netlists, and C1 at 95b5362 passed
every step:

===========================================  ===========  =========
Step                                         Time         Result
===========================================  ===========  =========
``make ci-flow``, synthesis to GDS (8 thr.)  16.5 min     pass
``make equiv`` on the final netlists         0.5 min      pass
``make own-checks xcheck``                   1 min        pass
===========================================  ===========  =========

Its final DEFs equal those of the project's build of the same commit, byte
for byte. C2 started the whole script at commit 3025412. Its flow passed
the routed checks of both levels (slice -4.6 ps and top -0.0 ps at SS,
listed as routed_cse_slice and routed_cse_top), and the slice's bench,
coverage and mutants passed in 20 minutes. The top's bench, coverage and
mutants, which take about an hour, were still running when this record was
written; the same checks passed in the top's whole run T3, whose mutant
draw was on the RTL before the one change since the freeze.

CI time
-------

The landing of commit 1aef356 ran ``.ci/run`` in 4,061 s (68 minutes),
against an aim of 30. The flow through routing (about 17 minutes at 8
threads) ran beside the function checks, which ran one level after the
other at 4 threads each (the slice's bench, coverage and mutants in about
20 minutes, the top's in most of the rest). The function checks of the two levels
now run side by side, the slice's on 3 threads and the top's on 5, beside
the flow on 8, and ``make latency`` (about 25 s) joins the own checks. No
check was dropped and no bench run was shortened: the top's twelve runs
take about 15 s of simulation in all, and its mutant check is mostly the
build of the mutated design. The landing of commit a9875ca ran this script
in 3,180 s (53 minutes), 15 minutes less than before and still over the aim
of 30. A rehearsal of commit 56be3e9 from a clean clone with an empty home
folder passed in 3,200 s (53 minutes): the flow through routing, the
slice's function checks and the top's bench and coverage ran side by side,
the top's mutant check ended after 52 minutes, and equivalence and the own
checks took about 2 more. The top's mutant check, which builds each mutated
design, sets the time.

A rehearsal of commit a5c7e07, from a clean clone with an empty home
folder and the top's function checks on 7 threads instead of 5, passed in
2,977 s (49.6 minutes). The flow through routing ended after 14 minutes,
the slice's function checks after 23 and the top's after 48; equivalence,
the own checks and the step check took 2 more. In the top's mutant check,
building the mutated netlist's simulator ran from minute 3 to minute 33
in one process, compiling it took 9 minutes and the mutant runs 6. Two
more threads therefore shortened the branch by about 3 minutes against
the rehearsal of 56be3e9, whose bench was a little shorter, and CI keeps
the top on 5 threads, so that it loads 16 threads on the 15 cores while the
flow runs instead of 18. The top's mix run is now 34,230 cycles, about a
second longer in simulation, with the byte shift's cover jobs.

A rehearsal of commit 6eb59ca, release 1.3 with its records, from a clean
clone with an empty home folder, passed in 1,934 s (32.2 minutes). The
top's bench, coverage and mutant check ended after 31 minutes, with the
slice's function checks and the flow through routing done by then;
equivalence, the own checks and the step check took about one more.

A rehearsal of commit 4938107, release 1.4, from a clean clone with an
empty home folder and no other environment, passed in 2,113 s (35.2
minutes). Its first 7 minutes ran beside the top's release run R10 on 8
jobs. The top's mutant check ended after 34 minutes, and the slice's after
30. Equivalence, the own checks and the step check took about one more.
