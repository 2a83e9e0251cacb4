Runs
====

One row per layout run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 21 ps setup and 8 ps hold uncertainty
and ideal clocks until the clock tree is built. Overflow is the global
placement's overflow until a run reaches global routing. Hold before the
clock tree is indicative only. Area is standard-cell area without macros. DRC is the router's violation
count. Runs P1 to P7 ran in a working tree while the RTL moved; P8 is
the CI rehearsal from a clean checkout.
The record of each run is in the file named in the last column. Cell counts
at synthesis and the choice of ``LANES`` are in cell_count.rst.

=====  ==========  =========  =======  ==========  =========  ========  =====  ==========  ======  ===========================
Run    Level       Stage      WNS ps   TNS ps      Hold ps    Overflow  DRC    Area um2    Cells   Record
=====  ==========  =========  =======  ==========  =========  ========  =====  ==========  ======  ===========================
P1     cse_slice   placed     -109.6   -23,052     +20.8      0.099     n/a    5,682       36,595  slice_placement.rst
P2     cse_slice   placed     -129.3   -33,801     -9.3       0.099     n/a    5,687       36,627  slice_placement.rst
P3     cse_slice   placed     +11.6    0           -9.0       0.099     n/a    5,745       37,132  slice_placement.rst
P4     cse_top     placed     -394.3   -23,248     +27.9      0.099     n/a    4,902       32,221  top_placement.rst
P5     cse_top     placed     -96.0    -457        +25.6      0.099     n/a    4,865       31,672  top_placement.rst
P6     cse_slice   placed     -11.7    -48.6       -8.7       0.099     n/a    5,767       38,240  slice_placement.rst
P6     cse_top     placed     -6.4     -12.4       +19.4      0.099     n/a    4,900       31,972  top_placement.rst
P7     cse_slice   placed     +29.4    0           -6.0       0.099     n/a    6,408       40,465  slice_placement.rst
P7     cse_top     placed     +13.7    0           +22.6      0.099     n/a    5,014       32,558  top_placement.rst
P8     cse_slice   placed     +33.6    0           -8.2       0.099     n/a    6,460       41,350  ci_rehearsal.rst
P8     cse_top     placed     +25.9    0           +28.7      0.099     n/a    4,915       32,021  ci_rehearsal.rst
S1     cse_slice   signoff    -7.3     -22.8       +10.0      n/a       0      7,118       48,205  slice_signoff.rst
T1     cse_top     routed     -220.9   -1,506      +15.2      12 trk    0      6,165       45,929  top_route.rst
S2g    cse_slice   routed     -4.6     -5.9        +7.4       n/a       0      6,766       44,774  slice_route.rst
S3     cse_slice   signoff    +8.1     0           +6.3       n/a       0      6,766       44,774  slice_signoff.rst
T2a    cse_top     routed     -55.7    -1,244      +15.0      n/a       0      5,979       n/a     top_route2.rst
T2b    cse_top     routed     -0.0     -0.0        +12.8      n/a       0      5,270       36,986  top_route2.rst
T3     cse_top     signoff    -7.0     -168.7      -0.3       n/a       0      5,270       36,986  top_signoff.rst
S4     cse_slice   routed     -2.7     -4.8        +8.9       n/a       0      n/a         n/a     slice_closure.rst
S5     cse_slice   routed     -5.6     -5.8        +6.6       n/a       0      n/a         n/a     slice_closure.rst
S6     cse_slice   routed     -11.4    -14.4       +6.4       n/a       0      n/a         n/a     slice_closure.rst
S7     cse_slice   routed     -23.4    -360.1      +1.4       n/a       0      n/a         n/a     slice_closure.rst
S8     cse_slice   routed     -18.2    -351.3      +5.7       n/a       0      n/a         n/a     slice_closure.rst
S9     cse_slice   routed     +11.0    0           +8.5       n/a       0      6,975       n/a     slice_closure.rst
S9     cse_slice   signoff    +15.4    0           +7.5       n/a       n/a    6,975       n/a     slice_closure.rst
T4     cse_top     routed     +5.6     0           +8.4       n/a       0      n/a         n/a     top_closure.rst
S10    cse_slice   routed     +5.1     0           +9.6       n/a       0      6,789       n/a     slice_closure.rst
T5     cse_top     routed     +15.4    0           +14.9      n/a       0      5,367       n/a     top_closure.rst
S11    cse_slice   routed     +11.3    0           +9.9       n/a       0      6,872       n/a     slice_closure.rst
T6     cse_top     routed     -19.0    -232.2      +5.2       n/a       0      n/a         n/a     top_closure.rst
S12    cse_slice   routed     -14.3    -14.3       +9.8       n/a       0      6,959       n/a     top_closure.rst
T7     cse_top     routed     -27.3    -236.1      +14.6      n/a       0      n/a         n/a     top_closure.rst
S13    cse_slice   routed     -3.3     -5.6        +9.9       n/a       0      n/a         n/a     top_closure.rst
T8     cse_top     routed     +15.1    0           +13.1      n/a       0      n/a         n/a     top_closure.rst
F1     cse_slice   signoff    +16.8    0           +9.3       n/a       0      6,789       n/a     final_signoff.rst
F1     cse_top     signoff    +6.0     0           -8.4       n/a       0      5,374       n/a     final_signoff.rst
I5     cse_top     signoff    +12.3    0           +14.4      n/a       n/a    n/a         n/a     final_signoff.rst
I12    cse_top     routed     +19.9    0           +13.5      n/a       0      n/a         n/a     final_signoff.rst
F2     cse_slice   signoff    +16.8    0           +9.3       n/a       0      6,789       n/a     release_1.0.rst
F2     cse_top     signoff    +24.2    0           +12.1      n/a       0      5,325       n/a     release_1.0.rst
S14    cse_slice   routed     -10.3    -100.7      +6.9       n/a       0      n/a         n/a     scan_rate.rst
S15    cse_slice   routed     -23.8    -354.5      +5.6       n/a       0      n/a         n/a     scan_rate.rst
S16    cse_slice   routed     -7.4     -10.5       +9.4       n/a       0      n/a         n/a     scan_rate.rst
S17    cse_slice   routed     -51.7    -557.6      +8.9       n/a       0      n/a         n/a     scan_rate.rst
S18    cse_slice   routed     -1.7     -1.7        +9.0       n/a       0      n/a         n/a     scan_rate.rst
S19    cse_slice   routed     -18.4    -365.5      +3.1       n/a       0      n/a         n/a     scan_rate.rst
S20    cse_slice   routed     +12.4    0           +9.4       n/a       0      n/a         n/a     scan_rate.rst
T9     cse_top     routed     +15.4    0           +9.4       n/a       0      n/a         n/a     scan_rate.rst
S21    cse_slice   routed     -1.7     -1.7        +4.8       n/a       0      n/a         n/a     scan_rate.rst
S22    cse_slice   routed     +13.1    0           +9.5       n/a       0      n/a         n/a     scan_rate.rst
T10    cse_top     routed     +0.6     0           +13.2      n/a       0      n/a         n/a     scan_rate.rst
S23    cse_slice   routed     +6.0     0           +9.3       n/a       0      n/a         n/a     scan_rate.rst
T11    cse_top     routed     +15.2    0           +15.0      n/a       0      n/a         n/a     scan_rate.rst
F3     cse_slice   signoff    +22.0    0           +4.8       n/a       0      6,837       n/a     f4_signoff.rst
F4     cse_slice   signoff    +22.0    0           +4.8       n/a       0      6,837       n/a     f4_signoff.rst
F4     cse_top     signoff    +18.9    0           +14.5      n/a       0      5,498       n/a     f4_signoff.rst
F6     cse_slice   signoff    +22.0    0           +4.8       n/a       0      6,837       n/a     f6_signoff.rst
F6     cse_top     signoff    +18.9    0           +14.5      n/a       0      5,498       n/a     f6_signoff.rst
S24    cse_slice   routed     +15.8    0           +11.5      n/a       0      6,993       36,608  table_path_layout.rst
T12    cse_top     routed     -25.9    -25.9       +14.9      n/a       0      n/a         n/a     table_path_layout.rst
T13    cse_top     routed     +11.4    0           +14.9      n/a       0      5,382       n/a     table_path_layout.rst
S25    cse_slice   routed     +13.7    0           +9.4       n/a       0      n/a         36,857  table_path_layout.rst
T14    cse_top     routed     +13.0    0           +15.0      n/a       0      n/a         n/a     table_path_layout.rst
F8     cse_slice   signoff    +18.0    0           +8.2       n/a       0      6,999       36,853  f8_signoff.rst
F8     cse_top     signoff    +29.8    0           +11.3      n/a       0      5,389       n/a     f8_signoff.rst
S26    cse_slice   routed     +7.3     0           +10.2      n/a       0      7,112       37,244  bist_inlist_repair.rst
T15    cse_top     routed     +14.2    0           +10.2      n/a       0      5,384       n/a     bist_inlist_repair.rst
F9     cse_slice   signoff    +18.8    0           +10.0      n/a       0      7,112       37,244  bist_inlist_repair.rst
F9     cse_top     signoff    +16.5    0           +10.1      n/a       0      5,384       n/a     bist_inlist_repair.rst
F10    cse_slice   signoff    +10.0    0           +9.7       n/a       0      6,994       36,610  restart_repair.rst
F10    cse_top     signoff    +10.1    0           +10.0      n/a       0      5,420       n/a     restart_repair.rst
=====  ==========  =========  =======  ==========  =========  ========  =====  ==========  ======  ===========================

From S2 on, routed figures are those of the routed check (``make
slice-routed-check``, ``make top-routed-check``), which reads the final
database with the flow's own extraction (there is no metal fill); S3, T3
the sign-off row of S9, F1, F2 and I5 are the sign-off command's (F1 and
F2 whole runs from a clean checkout, I5 the slack check alone). The release
runs R1 and R2 on F2's layouts are in release_1.0.rst, and R3 and R4 on
F6's in release_1.1.rst. From S4 on, hold is
the routed check's at FF, and area is standard-cell area from the hold
check where it was read. S4 to S9 and T4 ran on the RTL of the freeze,
S10 to S13, T5 to T8, F1 and F2 on the RTL of design review rows R13 and
R16, and the later runs on that of R17. The latency runs
L1 and L2 are in latency.rst, and the surviving mutants of S3 and T3 in
mutant_survivors.rst. Cells from S2g on exclude taps and fill. Runs S2a to S2f are
in slice_route.rst.

F3 is a ``make signoff`` from a clean checkout of commit 0224df4 whose top
run stopped on its gate-level runs, and F4 the sign-off of both levels at
commit 102954e on F3's layouts, and F5 the top's run again after the slice's
pass (f4_signoff.rst). F6 is a ``make signoff`` from a clean checkout of
commit da012b4 that signed off both levels (f6_signoff.rst). S14 to S23 and T9 to T11 are the layout runs of the staging change of
design review R17 and of the ECO round's new order of repairs, and W1 to W3
its bench runs (scan_rate.rst). S24, T12 to T14 and S25 are the layout runs of
the table path of release 1.2 (table_path_layout.rst), and L3 its latency
run (latency.rst). F7 is a ``make signoff`` from a clean checkout of commit
41210a0 that was stopped once its top's ECO had ended at -18.3 ps, and F8
the one from commit 5808d23 that signed off both levels of release 1.2
(f8_signoff.rst); the release runs R5 and R6 on F8's layouts are in
release_1.2.rst, and the proofs of the mutant survivors, run E1, in
mutant_survivors.rst. S26 and T15 are the layouts of release 1.3's repair
of the BIST start request and of dropped in-list words, built in a working
tree, and F9 the ``make signoff`` from a clean clone of commit eba7ba0 that
gave the same layouts and signed off both levels (bist_inlist_repair.rst);
the release runs R7 and R8 on F9's layouts are in release_1.3.rst. F10 is
the ``make signoff`` from a clean clone of commit 4938107, the repair of the
restart at a full ring, that signed off both levels (restart_repair.rst),
and the release runs R9 and R10 on its layouts are in release_1.4.rst.

The mutant runs of the benches are in top_mutants.rst and ci_rehearsal.rst.
runs/signoff.csv is written by ``signoff run --record`` and holds the main
figures of the last recorded whole run of each level.
