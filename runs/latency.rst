Latency of narrow codes
=======================

Requirement 7 bounds the path from a staging read to the result word in a
write-buffer bank at 11 cycles. ``make latency`` now measures it at every
code width on the RTL of the whole block (tests/latency_tb.sv, run L1 and
L2 below). Only slice 0 scans, ``result_ready`` is 1, and each batch's beats
are in the ring before its jobs start, so no rank write delays a read. Each
word is followed from the read of the beat that holds its last code to the
word in the write-buffer wrapper's register (or the drain bypass that stands
for it), over jobs of 1 to 256 codes and two longer ones at each width.
scripts/check_latency.py fails on a missing width and on a width over 11
cycles that signoff/pending does not list.

The bench counted one cycle less than the plan's table at every width. The
RTL shifts the window by whole bytes as the macro's read data arrive and
does the bit shift and the field select in one cycle, where the plan's
cycle table had a stage for each. The plan now has the RTL's stages, 9
cycles for codes of 8 bits or more.

Run L1 is the RTL of the freeze, L2 the RTL with the split step (below).

===  =====  ==  ==  ==  ==  ==  ==  =======
Run  w = 1  2   3   4   5   6   7   8 to 32
===  =====  ==  ==  ==  ==  ==  ==  =======
L1   16     12  12  10  11  10  10  9
L2   16     12  11  10  10  10  10  9
===  =====  ==  ==  ==  ==  ==  ==  =======

The floor
---------

A word's latency is 9 cycles plus one for each step after the read of the
beat that holds its last code up to the step that takes it. At 16 lanes a
beat of w-bit codes holds 128/w of them, which need at least 8, 4, 3 and 2
steps for w = 1, 2, 3 and 5, so the floor is 16, 12, 11 and 10 cycles.
Full words already met it in L1: a word of 128 codes ends where a beat ends,
and the steps of 16 codes counted from the job's start end there too. A
job's last word was a step late where the read step of its last beat also
took up to 15 codes left from the beat before, so that the beat's last code
fell one step later.

The split step (run L2) takes those leftover codes in a step of their own
before the read of a job's last beat, whenever that adds no step to the job
(at least as many codes are left as the job's last step would take). It
brought w = 3 to 11 and w = 5 to 10 cycles, each at its floor, and left
the rate at every width as it was; ``scripts/step_reach.py`` checks over
every job length at ``LANES`` of 8 to 16 that it never adds a step.

Attempts at w = 1 and 2
-----------------------

Three ways to bring the two narrowest widths within 11 cycles were worked
through. None gets there at 16 lanes.

Counting point. Counted from the staging read of the beat that holds the
word's first code, a word of 1-bit codes (one beat) reads the same, and a
word of 2-bit codes (two beats) reads 4 steps worse. Counted from the step
that takes the word's last code, every width would read 9, but that moves
the bound from the staging read, which the requirement names, to a point
inside the unpacker. Only the customer can change the counting point.

Reads paced to the window. A beat is already read by the step that first
needs one of its codes, so no beat waits in the window, and a later read
would only hold the steps up. A beat of 128 one-bit codes still needs 8
steps of 16 codes and one of 64 two-bit codes 4 steps, whatever the pacing.

Two codes a lane at narrow widths. Lanes that test two codes each at w of 4
or less would halve the steps, to 4 at w = 1 (12 cycles, still over 11) and
2 at w = 2 (10 cycles). That is a second comparator and in-list read in each
lane, about 15,000 cells a slice or 45% more, beyond the planned size and
the lane count of the requirements, item 2, and it still misses at w = 1.
Meeting w = 1 needs three steps a beat, 43 lanes or more.

w = 1 and 2 stay in signoff/pending as latency_narrow_codes, and the customer
must decide whether the bound applies to them or is counted from another
point.
