Surviving mutants of runs S3 and T3
===================================

The whole sign-off runs S3 and T3 left two of 30 mutants over all modules
and two of 20 in control logic alive in the slice bench, and one and four in
the top bench. Each was worked through by hand: the mutation was applied to
a copy of the RTL, the runs of the level's bench were built in Verilator,
and the unmutated RTL was run alongside. The draws of later RTL differ, so
the whole check runs again in ``make signoff``.

======  =============================================  =====================================================
Mutant  Change                                         Outcome
======  =============================================  =====================================================
S 99    slice control: ``pending_abort`` stuck at 0    caught: the overflow run now overflows the ring with
        in the abort valid term                        a job pending and none active, and the next start
                                                       comes one cycle early
S 101   packer: the second word's queue slot inverted  removed with its logic (design review R16)
S 18    unpacker: one byte shift's term stuck at 0     removed with its logic (design review R16)
S 10    staging bank 0: functional write enable        not seen at the ports, below
        stuck at 1
T 101   slice 2 packer: ``out_free`` stuck at 1        caught: the overflow run holds the aborted job's last
        where the error flag is held                   word at the slice's edge behind a slow receiver, and
                                                       ERROR then reads 0
T 102   slice 3 BIST engine 3: second operation of     caught: the BIST runs put a fault in every macro at
        an element inverted                            complementary addresses, and the fail bits read
                                                       1f7fff in place of 1fffff
T 0     slice 0 control: range-B bound gate loses      not seen at the ports, below
        its clear term
T 92    slice 3 packer: ``result_valid`` stuck at 1    not seen at the ports, below
        in ``out_free``
T 96    descriptor unit: restart settle count 3        not seen at the ports, below
        becomes 2
======  =============================================  =====================================================

Why four cannot be seen at the ports:

- S 10: every functional read of staging bank 0 also writes the beat
  register into the word read. The read still returns the old word (the
  macro reads before it writes), and a ring location is read once after each
  write and written again at least two cycles later, so the corrupted word
  is always overwritten before anything reads it. BIST uses its own write
  enable.
- T 0: the descriptor unit sends range A, range B and then the start for
  every job, so bank 1's range-B register is always written again before
  anything reads it; 568 starts over the twelve runs had none without a
  range-B write since the bank's clear. The slice bench, which can send a
  start alone, is the place for it, and its own draw did not pick it.
- T 92: the mutant delays a word by one cycle only while the crossbar holds
  ``result_ready`` low to that slice, a contention for which the interface
  gives no cycle count, and the scheduler's credits keep at most four words
  in the slice's four-entry queue, so no word is lost.
- T 96: the restart reaches the top's registered copy of the overflow flag
  three cycles after it transfers. A settle count of 2 already masks it
  through the second cycle, so the count of 3 has one cycle of slack and the
  mutant changes nothing that a port shows.

The two top BIST runs that now put a fault in every macro no longer check
which fail bit belongs to which macro; the gate-level TAP BIST runs of
``make tap-bist`` still check that for two macros, and
scripts/tap_instructions.py traces the map in the RTL.

Survivors of the slice's draw in run F1
---------------------------------------

The RTL of design review rows R13 and R16 drew new mutants. The slice bench
caught 28 of 30 over all modules and 19 of 20 in control logic. Of the
three survivors, S 10 is the one above. The other two:

- control 109, staging: ``read_addr[1:0] == b[1:0]`` stuck at 1 in the
  banks' chip enables. Every bank is then enabled on every ring read, with
  its write enable low. The extra reads return nothing that is used, and a
  bank written in the same cycle keeps its own address and write enable,
  so nothing changes at the ports but the power. Not seen at the ports.
- all 1, unpacker: one term of the byte shift stuck at 0. The mutant's
  description does not say which of the 1,429 terms it hit, and the bench
  reaches every byte shift that steps use but not every bit of each one.
  A run that sweeps every width through every job length of its step period
  would reach them; it is not written yet, and this survivor is open.
