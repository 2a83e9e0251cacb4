Release 1.1
===========

Release 1.1 is built from commit da012b4. Run F6 is one ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of that commit
(f6_signoff.rst). The release runs R3 and R4 then ran ``signoff run
--release`` on each level in the same checkout, on F6's layouts, with
F6's record in runs/signoff.csv, each with its own ``--out`` so that the
top's ``levels`` check read F6's passing slice run.

=====================================  ==========  ============================
Step                                   Time        Result
=====================================  ==========  ============================
F6 in all                              118 min     exit 0, SIGNOFF PASS twice
R3, ``signoff run --release`` slice    52 min      SIGNOFF PASS, release bars
R4, ``signoff run --release`` top      100 min     SIGNOFF PASS, release bars
=====================================  ==========  ============================

R3 and R4 ran side by side on 7 threads each, which made each slower than
its part of F6. Both compared their figures with F6's in runs/signoff.csv
(the record check, 31 and 25 figures within their bounds). Their reports
are in r3_cse_slice_release.txt and r4_cse_top_release.txt::

    SIGNOFF PASS cse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 differs from release 1.0 (release_1.0.rst) in the slice's
staging, where a scan read wins its bank (design review R17, which took
the peak-load scan rate from 13.72 to 15.93 codes a cycle), in 16
byte-shift terms that no step reads and that are gone (R16), in the ECO
round's order of repairs, in the staging checks, which wait for a reset,
and in the top bench's cover jobs for the byte shift. Its figures are
F6's, in f6_signoff.rst and the README's targets table. What stays open is
latency_narrow_codes in signoff/pending: codes of 1 and 2 bits take 16 and
12 cycles from staging read to write-buffer write against 11, at the floor
of the plan's counting point, which needs the customer's decision
(latency.rst).
