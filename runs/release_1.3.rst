Release 1.3
===========

Release 1.3 is built from commit eba7ba0, the repair of the BIST start
request and of dropped in-list words (bist_inlist_repair.rst). Run F9 is
one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` from a fresh
clone of that commit. The release runs R7 and R8 then ran ``signoff run
--release`` on each level, on F9's layouts and with F9's record in
runs/signoff.csv, each with its own ``--out``, from a checkout of the same
commit whose ``build/`` pointed to F9's. That checkout has the locked limits
beside it, so its ``lock`` checks compared them, which F9's could not. R7
ran on the slice while F9's top was signed off, and R8 on the top after F9
ended.

=====================================  ==========  ============================
Step                                   Time        Result
=====================================  ==========  ============================
F9 in all                              66 min      exit 0, SIGNOFF PASS twice
R7, ``signoff run --release`` slice    76 min      SIGNOFF PASS, release bars
R8, ``signoff run --release`` top      50 min      SIGNOFF PASS, release bars
=====================================  ==========  ============================

R7 ran on 3 jobs beside F9's top sign-off (12 jobs), and R8 on 8 jobs
beside R7's end. Both compared their figures with F9's in runs/signoff.csv
(the record check, 36 and 25 figures within their bounds), and R8's
``levels`` check read F9's passing slice run. Their reports are in
r7_cse_slice_release.txt and r8_cse_top_release.txt::

    SIGNOFF PASS cse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's power at 1-bit codes, at the rate that the result credits
allow, is 41.2 mW on F9's layout (``make power-w1`` in the working tree,
whose build gave the same final DEF), against 53.0 mW at the peak load;
both are estimates.

Release 1.3 differs from release 1.2 (release_1.2.rst) in the TAP's
MBIST_CTRL update stage, which now takes the request on the falling tck
edge in Update-DR; in the BIST controller, which drops a start request
that stands at a core reset; in the discard command that the top sends in
place of an illegal job; in the slice's clear of its next in-list vector on
a discard and on a restart that ends an overflow; in the interface, which
states these rules and settles fourteen passages that made a reader guess;
and in the benches' checks of each (bist_inlist_repair.rst).
signoff/pending is empty.

The hand-off views are those of F9, 33 files in ``build/handoff/`` of that
clone, listed in the README's "Hand-off views".
