Release 1.4
===========

Release 1.4 is built from commit 4938107, the repair of the restart at a
full ring (restart_repair.rst). Run F10 is one ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` from a fresh clone of that commit,
placed beside the locked limits, so its ``lock`` checks compared them. The
release runs R9 and R10 then ran ``signoff run --release`` on each level,
on F10's layouts and with F10's record in runs/signoff.csv, each with its
own ``--out``, in the same clone. R9 ran on the slice while F10's top was
signed off, and R10 on the top after F10 ended.

=====================================  ==========  ============================
Step                                   Time        Result
=====================================  ==========  ============================
F10 in all                             79 min      exit 0, SIGNOFF PASS twice
R9, ``signoff run --release`` slice    89 min      SIGNOFF PASS, release bars
R10, ``signoff run --release`` top     56 min      SIGNOFF PASS, release bars
=====================================  ==========  ============================

R9 ran on 3 jobs beside F10's top sign-off (12 jobs), and R10 on 8 jobs
beside R9's end, the power run below and, in its last minutes, the CI
rehearsal. Both compared their figures with
F10's in runs/signoff.csv (the record check, 36 and 25 figures within
their bounds), and R10's ``levels`` check read F10's passing slice run.
Their reports are in r9_cse_slice_release.txt and
r10_cse_top_release.txt::

    SIGNOFF PASS cse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's power at 1-bit codes, at the rate that the result credits
allow, is 40.7 mW on F10's layout (the power check of ``make power-w1``,
run by hand in F10's clone with its own ``--out``), against 52.0 mW at the
peak load; both are estimates.

Release 1.4 differs from release 1.3 (release_1.3.rst) in the slice's
stream reader and slice control, which take a restart from its transfer
cycle, and in the two phases of the slice bench's overflow run that check
it (restart_repair.rst). The interface is unchanged, and the weakness
that release 1.3 listed is gone from the README. signoff/pending is empty.

The hand-off views are those of F10, 33 files in ``build/handoff/`` of that
clone, listed in the README's "Hand-off views".
