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
