Release 1.2
===========

Release 1.2 is built from commit 5808d23. Run F8 is one ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` from a fresh clone of that commit
(f8_signoff.rst). The release runs R5 and R6 then ran ``signoff run
--release`` on each level in the same checkout, on F8's layouts, with F8's
record in runs/signoff.csv, each with its own ``--out``: R5 on the slice
while F8's top was signed off, R6 on the top after F8 ended.

=====================================  ==========  ============================
Step                                   Time        Result
=====================================  ==========  ============================
F8 in all                              83 min      exit 0, SIGNOFF PASS twice
R5, ``signoff run --release`` slice    84 min      SIGNOFF PASS, release bars
R6, ``signoff run --release`` top      41 min      SIGNOFF PASS, release bars
=====================================  ==========  ============================

R5 ran on 3 jobs beside F8's top sign-off (12 jobs), which made it slower
than its part of F8; R6 ran on 10 jobs after F8 had ended. Both compared
their figures with F8's in runs/signoff.csv (the record check, 36 and 25
figures within their bounds), and R6's ``levels`` check read F8's passing
slice run. Their reports are in r5_cse_slice_release.txt and
r6_cse_top_release.txt::

    SIGNOFF PASS cse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's power at 1-bit codes, at the rate that the result credits
allow, is 40.5 mW on F8's layout (``make power-w1``, the power check on the
slice bench's rate run), against 51.3 mW at the peak load; both are
estimates.

After the release commit, the survivors of release 1.1 were checked
formally (run E1, mutant_survivors.rst) and the slice bench gained a check
that ``result_valid`` never waits for ``result_ready``, which catches top
survivor 92's mutation at the slice. Neither changes the design.

Release 1.2 differs from release 1.1 (release_1.1.rst) in the slice's
truth-table path for codes of 1 and 2 bits (design review R18 to R22),
which takes them from 16 and 12 cycles to 9 and brings every width within
the 11 cycles of the requirements (latency.rst, run L3); in the
scheduler's stop register, which keeps an overflowed job stopped until its
abort step when a restart clears the overflow first; in the benches'
table-path, tail, mixed-job and restart-during-abort checks; and in the
top's third ECO round and the setup passes that end every round
(table_path_layout.rst). signoff/pending is empty.

The hand-off views are those of F8, 33 files in ``build/handoff/`` of that
checkout, listed in the README's "Hand-off views".
