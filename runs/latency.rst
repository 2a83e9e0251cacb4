Latency of narrow codes
=======================

Requirement 7 bounds the path from a staging read to the result word in a
write-buffer bank at 11 cycles. ``make latency`` now measures it at every
code width on the RTL of the whole block (tests/latency_tb.sv, runs L1 to
L3 below). Only slice 0 scans, ``result_ready`` is 1, and each batch's beats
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

Run L1 is the RTL of the freeze, L2 the RTL with the split step (below),
and L3 the RTL of release 1.2 with the table path for codes of 1 and 2 bits.

===  =====  ==  ==  ==  ==  ==  ==  =======
Run  w = 1  2   3   4   5   6   7   8 to 32
===  =====  ==  ==  ==  ==  ==  ==  =======
L1   16     12  12  10  11  10  10  9
L2   16     12  11  10  10  10  10  9
L3   9      9   11  10  10  10  10  9
===  =====  ==  ==  ==  ==  ==  ==  =======

In L3 a job of 1- or 2-bit codes no longer uses the lanes' compares. Each
of its steps reads one beat, and every code of the beat is looked up in the
job's table of 2 or 4 entries, so the beat's last code is taken in the step
that reads it and a word takes 9 cycles, as at w of 8 or more. The lanes'
widths read as in L2, and every width is within 11 cycles at 16 lanes
("Limequat-CSE plan", section "Codes of 1 and 2 bits").

The floor
---------

On the lanes, a word's latency is 9 cycles plus one for each step after the
read of the beat that holds its last code up to the step that takes it. At
16 lanes a beat of w-bit codes holds 128/w of them, which need at least 8,
4, 3 and 2 steps for w = 1, 2, 3 and 5, so the floor is 16, 12, 11 and 10
cycles. Full words already met it in L1: a word of 128 codes ends where a beat ends,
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

Attempts at w = 1 and 2 on the lanes
------------------------------------

Up to release 1.1 three ways to bring the two narrowest widths within 11
cycles on the lanes were worked through, and none got there at 16 lanes. A
different counting point is the customer's to set. Pacing the reads to the
window changes nothing, since a beat of 128 one-bit codes still needs 8
steps of 16 codes. Two codes a lane at w of 4 or less would have taken w = 1
to 4 steps and 12 cycles for about 15,000 more cells a slice. w = 1 and 2
stayed in signoff/pending as latency_narrow_codes. The table path of release
1.2 (run L3) takes a whole beat in one step without the lanes and replaced
that listed miss.
