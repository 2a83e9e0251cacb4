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
  in the slice's four-entry queue, so no word is lost. The equivalence checks
  below find that the slice's own result port does change.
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
  reached every byte shift that steps use but not every bit of each one.
  The slice bench's sweep run, below, now reaches every term that a step
  reads. The sign-off run on commit f33d248 (below) then drew the same
  mutant, and its mutated netlist shows the term: window bit 92 under byte
  shift 11, which is bit 4 of the shifted word. Steps use shift 11 only at
  offset 94, so no lane reads bits 0 to 5 of it and the mutant changes
  nothing at the ports. The sign-off command's proof of the mutant stops at
  eight cycles, far short of a job, so it survived there. The term was then
  taken out with the other 15 (below).

The sweep run for the byte shift
--------------------------------

The byte shift builds one term for each shift ``q`` and each bit ``i`` of
the shifted word (window bit ``8q + i``) that a step could need, 1,429 at
16 lanes before the trim below. A step at window offset ``o`` with ``n`` codes of ``w`` bits reads
bits ``o mod 8`` to ``o mod 8 + n*w - 1`` of shift ``o / 8``. Over every
step that scripts/step_reach.py finds reachable, that is 1,413 of the
terms. The other 16 lie below the lowest bit offset that any step uses at
their shift: bits 0 to 5 of shifts 5 and 11, which only 3-bit steps at
offsets 46, 47 and 94 use, and bits 0 to 3 of shift 9, which 5-bit steps
use at offsets 76 and 77. No lane reads them, so a mutant there changes
nothing at the ports.

The shifts run sent one job of 384 to 511 codes at each width. The steps
repeat every 128 / gcd(w, 128) codes, but at 3 and 5 bits some terms are
read only by the steps that follow a split step at a job's end, and those
depend on the job's length. The new run ``+test=sweep`` takes every width
through every job length of its step period, twice, with codes alternating
between all ones and all zeros and the phase swapped on the second pass.
Where 16 codes don't fit in a beat, each step takes the codes that end in
one beat, so one job of a period is enough there. The ranges are {all ones}
and {0} (range B is empty at w = 1), so a wrong bit makes its code match
neither. By the step model its 1,424 jobs read all 1,413 terms. The bench
may hold twelve runs at most, so the sweep run takes the shifts run's place
in the run list and runs the shifts run's jobs first. It takes 10,030
cycles, 0.23 s in Verilator.

We checked it once with a script that was not kept, since mutant checks
are the sign-off command's. It built the bench in Verilator twice: on the RTL, and on a copy of the unpacker in its work
folder that takes one term from plusargs and either holds it at 0 or holds
its window bit at 1 (the term then follows its shift select). The sample
covers every shift: its lowest, middle and highest read bit and the bit
that the fewest jobs of 1 to 128 codes read, each at 0, its highest bit
with the window bit at 1, and two of the terms that no step reads. Each
mutant ran every run of the old list and the sweep run. All runs passed on
the RTL and on the unmutated copy. The table gives the runs that caught
each mutant before the change, and the sweep run after it. The other runs
catch as before, and the shifts run's catches now fall inside the sweep
run.

======  =====  ===  ===============  ==============================================  ==========
Mutant  Shift  Bit  Change           Caught before by                                After
======  =====  ===  ===============  ==============================================  ==========
M1      2      0    at 0             widths, shifts, stall, overflow, bist           sweep
M2      2      56   at 0             widths, shifts, stall, overflow, bist           sweep
M3      2      105  at 0             widths, shifts, overflow                        sweep
M4      2      111  at 0             widths, shifts, overflow                        sweep
M5      2      111  window bit at 1  widths, stall, overflow, reset                  sweep
M6      4      0    at 0             widths, shifts, stall, overflow, reset, bist    sweep
M7      4      56   at 0             widths, shifts, stall, overflow, reset, bist    sweep
M8      4      105  at 0             widths, shifts, overflow, reset                 sweep
M9      4      111  at 0             widths, shifts, stall, overflow                 sweep
M10     4      111  window bit at 1  widths, overflow, reset                         sweep
M11     5      6    at 0             shifts                                          sweep
M12     5      30   at 0             shifts                                          sweep
M13     5      54   at 0             none                                            sweep
M14     5      54   window bit at 1  none                                            sweep
M15     6      0    at 0             widths, shifts, stall, overflow, bist           sweep
M16     6      56   at 0             widths, shifts, stall, overflow, bist           sweep
M17     6      105  at 0             widths, shifts, stall, overflow                 sweep
M18     6      111  at 0             widths, shifts, overflow                        sweep
M19     6      111  window bit at 1  widths, stall, overflow, reset                  sweep
M20     8      0    at 0             workload, widths, shifts, rate, stall,          sweep
                                     overflow, bist
M21     8      56   at 0             workload, widths, shifts, rate, stall,          sweep
                                     overflow, reset, bist
M22     8      105  at 0             widths, shifts, overflow                        sweep
M23     8      111  at 0             widths, shifts, stall, reset                    sweep
M24     8      111  window bit at 1  widths, overflow, reset                         sweep
M25     9      4    at 0             none                                            sweep
M26     9      29   at 0             none                                            sweep
M27     9      54   at 0             none                                            sweep
M28     9      54   window bit at 1  none                                            sweep
M29     10     0    at 0             widths, shifts, stall, overflow, reset          sweep
M30     10     56   at 0             widths, shifts, stall, overflow, bist           sweep
M31     10     105  at 0             widths, shifts, stall, overflow                 sweep
M32     10     111  at 0             widths, shifts, overflow                        sweep
M33     10     111  window bit at 1  widths, stall, overflow, reset                  sweep
M34     11     6    at 0             none                                            sweep
M35     11     22   at 0             none                                            sweep
M36     11     36   at 0             none                                            sweep
M37     11     38   at 0             none                                            sweep
M38     11     38   window bit at 1  none                                            sweep
M39     12     0    at 0             widths, shifts, stall, overflow, bist           sweep
M40     12     80   at 0             widths, shifts, stall, overflow                 sweep
M41     12     159  at 0             widths, shifts, stall                           sweep
M42     12     159  window bit at 1  widths                                          sweep
M43     13     0    at 0             widths, shifts, stall                           sweep
M44     13     76   at 0             widths, shifts, stall, reset                    sweep
M45     13     151  at 0             widths, shifts, stall                           sweep
M46     13     151  window bit at 1  widths, shifts, stall                           sweep
M47     14     0    at 0             widths, shifts, stall, overflow, reset, bist    sweep
M48     14     72   at 0             widths, shifts, stall, overflow, bist           sweep
M49     14     143  at 0             widths, shifts, stall, reset, bist              sweep
M50     14     143  window bit at 1  widths, stall                                   sweep
M51     15     0    at 0             widths, shifts, rate, stall, overflow, reset    sweep
M52     15     68   at 0             widths, shifts, rate, stall, overflow, reset,   sweep
                                     bist
M53     15     135  at 0             widths, shifts, rate, stall, overflow           sweep
M54     15     135  window bit at 1  widths, shifts, rate, stall, overflow, reset    sweep
M55     16     0    at 0             every run but the two fault BIST runs           sweep
M56     16     64   at 0             widths, shifts, rate, backtoback, stall,        sweep
                                     bounds, overflow, bist
M57     16     126  at 0             widths, shifts, rate, backtoback, stall,        sweep
                                     bounds, overflow, reset
M58     16     127  at 0             widths, shifts, rate, backtoback, stall,        sweep
                                     bounds, overflow, reset
M59     16     127  window bit at 1  widths, shifts, rate, backtoback, stall,        sweep
                                     bounds, overflow, reset
M60     5      0    at 0             none                                            none
M61     11     5    at 0             none                                            none
======  =====  ===  ===============  ==============================================  ==========

Eleven of the 59 mutants on read terms got past every earlier run, all on
shifts 5, 9 and 11, which only the steps after a split step at the end
of a 3- or 5-bit job use. The sweep run caught all 59, on lines such as::

    BENCH FAIL cycle 3677 test sweep: word 0 of job 49 (w 3 kind 0 count 117):
      000fffffffffffffffffffffffffffff, expected 001fffffffffffffffffffffffffffff

M60 and M61 are on terms that no step reads and no run caught them, as
expected. The script then ran the sweep run on all
1,429 terms at 0 and with the window bit at 1. It caught all 2,826 mutants
on read terms, and the 32 others, on the 16 terms that no step reads,
passed.

The script was also run once on a bad input, a copy of the tree in which
the sweep run held only the shifts run's jobs. It reported M13, M25 and M34
as misses and ended with a failure. It ran on the RTL and bench of commit
d5ff19a (two builds of 6 minutes side by side, then 3,677 runs in 87 s).

The sign-off command's function checks (``--only
lock,design,bench,coverage,mutants -j 4``) then ran on commit f33d248 in
27 minutes. Every check passed, and the draw and its figures are those of
run F2. The sweep run catches nothing new there because the draw's one
byte-shift survivor is the unread term above.

================  ==============================  ==============================
Check             Run F2                          Commit f33d248
================  ==============================  ==============================
bench             15 of 15 items                  15 of 15 items
coverage          100% lines, 99.5% branches      100% lines, 99.5% branches
mutants, all      28 of 30 caught                 28 of 30 caught
mutants, control  19 of 20 caught                 19 of 20 caught
survivors         all 1, all 10, control 109      all 1, all 10, control 109
================  ==============================  ==============================

::

    PASS  bench        15 of 15 items passed, 653 s
    PASS  coverage     3 of 3 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 1640 s
            note: survivor 1 (all): rtl/cse_unpacker.sv:212: 'shift_coarse_hot[q] & window[8 * q + i]' stuck at 0, in the logic of u_unpacker.coarse
    SIGNOFF PARTIAL cse_slice (not signed off): 5 passed; not run: gatesim, ...

Not run: other lane counts than 16, and a term stuck at 1 whatever its
shift select. The equivalence of the 16 unread terms rests on the step
model's enumeration of every reachable step, which step_reach.py checks
against the positions that the RTL builds, and on the runs above, not on a
formal proof.

The 16 unread terms were then taken out of the RTL, since every cell must
serve the function (design review R16). The unpacker now works out for each
shift the lowest bit that a step starts at as well as the highest that it
reaches, and builds the terms between them. scripts/step_reach.py checked
only the highest bit before. It now checks the lowest too, and on the RTL of
commit f33d248 it failed as it should::

    coarse terms: expected 1413, built 1429: MISMATCH
      built, not expected: [(5, 0), (5, 1), (5, 2), (5, 3)]  expected, not built: []

On the trimmed RTL it reads ``coarse terms: expected 1413, built 1413:
match`` at 16 lanes, and matches at every lane count from 8 to 16. With the
terms gone, survivor "all 1" has no logic left to mutate.

Survivors of run F4
-------------------

The RTL of design review R17 and the trimmed byte shift drew new mutants.
The slice bench caught 28 of 30 over all modules and 20 of 20 in control
logic, the top bench 28 of 30 and 18 of 20. The sign-off command named
them::

    survivor 9 (all): rtl/cse_staging.sv:37: 'write_valid && (write_addr[1:0] == b[1:0])' stuck at 1 in 'write_here || slot_here', in the logic of u_staging.bank_ce
    survivor 10 (all): rtl/cse_sram_256x128.sv:26: u_staging.u_bank0.we stuck at 1 in 'bist_sel ? bist_we : we', in the logic of u_staging.u_bank0.we_q
    survivor 0 (all): rtl/cse_slice_ctrl.sv:251: '!rst_n || clear_bank[b]' stuck at 0, in the logic of u_slice0.u_ctrl.g_bound_bank[1].u_range_b_gate.enable
    survivor 29 (all): rtl/cse_unpacker.sv:218: u_slice0.u_unpacker.window[96] stuck at 1 in 'shift_coarse_hot[q] & window[8 * q + i]', in the logic of u_slice0.u_unpacker.coarse
    survivor 92 (control): rtl/cse_packer.sv:185: u_slice3.u_packer.result_valid stuck at 1 in '!result_valid', in the logic of u_slice3.u_packer.out_free
    survivor 96 (control): rtl/cse_desc_unit.sv:490: bit 0 of a constant inverted in 'restart_settle[k] <= 2'd3;', in the logic of u_desc.restart_settle (Yosys's $mux, pin B, bit 0 of 2)

The first two are in the slice. Slice survivor 9 enables every bank on
every cycle with a new beat, with the write enables unchanged, so a bank
that is neither read nor written makes an extra read whose data nothing
takes. That is control 109 of F1 in a new place, and it changes nothing at
the ports but the power. Slice survivor 10 is S 10 of S3: bank 0 writes on
every functional access. A read of bank 0 then also writes the even beat
register into the word just read. The read still returns the old word, and
that ring location is written again by the next lap before it is read, so
nothing at the ports changes. Top survivors 0, 92 and 96 are T 0, T 92 and
T 96 above.

Top survivor 29 is new. It holds window bit 96 at 1 in one of the byte
shift's terms in slice 0, a term that steps read. The slice bench's sweep
run catches every such mutant on a read term (2,826 of 2,826, above), but
the top bench sends each width in a few job lengths only and did not reach
this one. The top bench had no better test for it then; the next section
gives one.

A better test for top survivor 29
---------------------------------

The mutated netlist of the top's draw (the same draw in runs F4 and F5)
shows the term: the mutant ORs bit 96 of slice 0's window into the AND
with a shift select whose terms start at window bit 94, that is shift 11,
bit 8 of the shifted word. By the scheduler's step model in
scripts/step_reach.py, steps use shift 11 only at window offset 94, and
only in 3-bit jobs whose count is 81 to 85 modulo 128: there the hold step
after a split step takes codes 74 onwards, and bit 8 is bit 2 of code 74.
The mutant changes that code only when the code's bit 2 is 0. The mix
run's random counts did not meet those lengths.

The step model then picked, greedily, ten jobs of one width and count
that between them read all 1,413 terms at 16 lanes: widths 3, 3, 5, 5, 7,
12, 14, 30, 31 and 32 with 85, 117, 51, 97, 128, 32, 64, 64, 128 and 4
codes. The top bench's mix run now ends with these ten jobs on each of
the four ranks, twice, with codes of all ones and zero in turn and the
phase swapped on the second pass; range A holds all ones and range B
zero, as in the slice's sweep run. The run grows from 21,597 to 34,230
cycles (2.1 s to 3.1 s in Verilator). The bench stays at twelve runs.
scripts/step_reach.py reads the list from the bench and fails when the
jobs miss a term that the RTL builds at 16 lanes. With 84 codes in place
of 85 it failed as it should::

    bench cover: 10 jobs read 1410 of 1413 built terms: MISMATCH
      built, not read: [(11, 36), (11, 37), (11, 38)]  read, not built: []

The bench was built in Verilator four times at commit 55776f3, as the
sign-off command builds it: the RTL with the old and the new bench, and a
copy of the RTL with the term's window bit held at 1 in every slice, with
the old and the new bench. On the RTL every one of the twelve runs passed
with the new bench. On the mutated copy the old mix run passed (444 words,
21,597 cycles), and the new one failed on the first cover job of every
rank::

    BENCH FAIL at 23230.011 ns: tag 0 word 0: data 00000000001ffbffffffffffffffffff, expected 00000000001fffffffffffffffffffff

The sign-off command's own mutant check of the new bench ran in run F6
(f6_signoff.rst) on the same draw: the top's bench caught 29 of 30 over all
modules, survivor 29 among them, and 18 of 20 in control logic. Survivors
0, 92 and 96 stay, for the reasons above.

Equivalence checks of the survivors on release 1.2
--------------------------------------------------

The arguments above rest on reading the RTL and on bench runs. We then
checked the five survivors of release 1.1 that they cover (slice 9 and 10,
top 0, 92 and 96) formally, on the RTL of release 1.2, in run E1:
``make proofs`` on commit 5808d23. ``tests/proofs/checks.json`` lists the
checks, and the results go to ``build/proofs``.

Each mutation is applied as a change of one line of text in a copy of its
file, and a check stops when that text is no longer found exactly once, so a
later edit of the line cannot pass unnoticed. Yosys (slang front end) turns
the unit and its mutant into gate cells, with the unit's boxes kept as
cells. The two sides are compared cycle by cycle from a reset held for 16
cycles (slice units) or 20 (top units), with ``scan_en`` and ``test_mode``
at 0 and every other input free and shared. The equivalence checker runs
first with a budget of 300 s. Where it gives no answer, ABC's sequential
equivalence engine (``dprove``) runs on a miter of the same netlists, in
which each clock gate becomes an enable of the registers behind it, each box
becomes inputs shared by both sides and outputs that are compared, and every
register starts at 0 on both sides. A difference is replayed into waves of
both sides (``miter/difference.vcd``).

Units
~~~~~

A unit must contain the mutation, and its ports must carry what the slice or
the top does with the mutated signal. Anything left out is a box: its outputs
are free on both sides, so the unit allows more than the design does, and a
proof holds for the design too. A difference in a unit with boxes still has
to be shown possible in the design.

=========  ==================================  ===================================================
Survivor   Mutation on release 1.2             Unit
=========  ==================================  ===================================================
slice 9    ``bank_ce`` at 1 in every bank      ``cse_slice`` with slice control, lanes and packer
                                               as boxes, each staging macro a model without
                                               storage
slice 10   ``u_bank0`` write enable tied to 1  as slice 9, with a macro model that keeps one word
top 0      range-B gate of bank 1 loses        command path of ``cse_top`` to slice 0: descriptor
           ``!rst_n || clear_bank[b]``         unit, CSRs and slice 0 without lanes, packer and
                                               BIST; slices 1 to 3, the result path, the BIST
                                               controller, register port and TAP as boxes
top 92     ``out_free = result_ready``         ``cse_packer``, whose result port is the slice's
top 96     settle count 2 for rank 0           restart path of ``cse_top`` to slice 0: as top 0,
                                               with slice 0's scheduler and unpacker as boxes too
=========  ==================================  ===================================================

Slice 9 and 10 are in the staging wrapper, whose read data the slice uses
only in the unpacker's window (``shift_bank_hot``) and in the BIST
engines' compare stage, so the unit keeps the stream reader, staging, the
scheduler, unpacker and BIST, and compares the lanes' and packer's inputs.
For slice 9 both sides write alike, so the macro model returns a free word
on every read, shared by both sides, and the unit also compares each
wrapper's write enable, address and write data registers: with those equal,
equal reads of the two sides return equal words. For slice 10 the model
keeps the word at one address exactly, an address picked freely at the start,
and returns a shared free word elsewhere. Bank 0's read data are compared
only in the cycles in which the unpacker or BIST engine 0 takes them, since
a BIST write returns the word it replaces and nothing reads it. If any word
taken differed, the first one would show with its address picked.

Top 0 and 96 reach the slice only through its command port, from the
descriptor unit, and top 96 comes back through the registered overflow flag.
The units keep the descriptor unit, the CSRs (which open the slice's clock
gate and mask ``cmd_ready``) and the top's reset copies, and compare the
lanes' inputs (``lookup_low_b``, ``lookup_high_b``, ``lookup_range_table``)
and every other box pin. Slice 0 stands for the others: the slices are wired
alike. For top 96 the mutation is limited to rank 0, because boxed slices
would give ranks 1 to 3 an overflow flag that a restart never clears.

Top 92 changes only what ``cse_packer`` drives on the slice's result port,
so the packer is the unit. Its result data, tag, destination and last bit
are compared only while ``result_valid`` is 1, and ``last_done_tag`` and
``last_done_error`` only with ``last_done``.

Results of run E1
~~~~~~~~~~~~~~~~~

=========  ==========================  ==================  ===============================
Survivor   Result                      Decided by          Time (build, checker, ABC)
=========  ==========================  ==================  ===============================
slice 9    proved                      ABC                 355 s (18, 280, 57)
slice 10   no answer                   none                399 s (20, none, 379)
top 0      proved                      ABC                 486 s (39, 274, 173)
top 92     counterexample, 7 cycles    ABC                 9 s (2, none, 7)
top 96     proved                      ABC                 1,136 s (18, 290, 827)
=========  ==========================  ==================  ===============================

The equivalence checker gave no answer on any of them within 300 s. Its
search looks for a relation between the registers of both sides, and here
the registers that differ (the macros' read data, a settle count one lower,
a range register that is not cleared) relate to the rest only through the
protocol. Longer runs before run E1 gave no answer either: 587, 686 and
807 s on slice 9, the last with registers that no reset sets started alike
on both sides. The checker is not run on slice 10 and top 92: the first
starts its macro model from a picked address, an initial value that the
checker refuses, and the second compares data only with their valid bit,
which its jobs cannot ask for.

The command for one check is ``make proofs PROOFS_ONLY=slice_09_bank_enable``
(names in ``tests/proofs/checks.json``), and ``make proofs`` runs all five
and fails while any of them is not proved. Run E1 took 44 minutes on 4
threads and failed, as it should with top 92 and slice 10 open.

Test gaps
~~~~~~~~~

Top 92 changes the slice's result port. ABC's counterexample, after a reset
of 4 cycles, sends the packer one step of 128 codes that completes a word
while ``result_ready`` is 0 and ``result_valid`` 0. Three cycles later the
RTL raises ``result_valid`` with the word, and the mutant keeps
``result_valid`` at 0 with the word in its queue (``queue_count`` 1) until
``result_ready`` rises::

    step_valid          0 0 0 0 1 0 0 0
    result_ready        0 0 0 0 0 0 0 0
    result_valid, RTL   0 0 0 0 0 0 0 1
    result_valid, mut.  0 0 0 0 0 0 0 0

So the mutant makes ``result_valid`` wait for ``result_ready``. At the top
the crossbar lowers a slice's ``result_ready`` after it takes a word into its
skid register, which happens whenever a word waits for its grant, for
example behind the drain's read of its bank, so the mutant then delays
words by a cycle. Whether that shows
at the top's result port is not decided: the result path of ``cse_top``
from slice 3 (``top_92_packer_out_free``, run on request) gave no answer in
1,541 s. The interface gives no cycle count for words that wait, which is
why the benches did not see it. The slice bench needs a run that holds
``result_ready`` at 0 while a job's first word completes and checks that
``result_valid`` rises in the cycle in which it would with ``result_ready``
at 1, and the specification should state that ``result_valid`` never waits
for ``result_ready``. The waves of any check can be read with
``tests/proofs/trace.py``.

Slice 10 is not decided. The equivalence holds only through the ring's
invariant that a slot is read once between two writes, which relates the
watched address to the read and write pointers and the unread count. We
added that invariant, and those of the reader's counts, to the miter
(``tests/proofs/ring_helpers.sv``) and held ``bist_start`` at 0, which
leaves BIST to the argument above (BIST writes every word before it reads
any). ABC found no counterexample and no proof: ``dprove`` gave no answer in
379 s, and none after 8 frames of induction (234 s, stopped in its last
step), and PDR on the whole miter reached frame 25 in 1,400 s. A bench can
still catch the mutant, which writes bank 0 in cycles without a write
request: an assertion in the staging wrapper that each bank's macro writes
(``ce_q`` and ``we_q``) only in the cycle after a request of its own, a
functional write (``bank_we``) or a BIST write, the reverse of
``write_reaches_bank0``.

Bad input
~~~~~~~~~

``make proofs-bad-input`` runs two mutants that change the ports, and it
failed as it should right after run E1 (111 s): ``result_valid <= 1'b0`` in
the packer, which the equivalence checker reported in 2 s as a difference at
the slice control's ``last_done`` pin, and the descriptor unit's ``idle`` at
0, which ABC reported at the BIST controller's ``core_idle`` pin in the
first compared cycle. Before run E1, ABC also found the slice unit's
mutant without ``read_here`` in the bank enables in frame 148, and a
slice-10 unit that compared bank 0's read data in every cycle failed at a
BIST write in frame 24, which is why those data are now compared only where
they are taken.

Not checked
~~~~~~~~~~~

- Where the sign-off command hit one instance, the mutation as applied hits
  every instance of its line: every staging bank for slice 9. Top 0 hits
  every slice's control, and only slice 0's counts, since the others are
  boxes.
- Undriven values and ``x`` are 0 on both sides, and the miter starts every
  register at 0.
- BIST during the slice-10 check, and the top's result port for top 92, as
  above.

Tests after run E1
~~~~~~~~~~~~~~~~~~

Top 92's gap then got a slice bench check, after run F8 and outside any
sign-off run's draw. The stall run requires ``result_valid`` to rise in the
same cycle after a start with ``result_ready`` held at 0 as with it at 1,
and a monitor in every run fails when a word waits more than 80 cycles with
the port free. On top 92's mutation, applied to the packer, the stall run
fails with "no result word within 100 cycles with result_ready at 0", in
builds with and without the RTL's assertions, and the check passes on the
RTL in all twelve runs.

Slice 10 stays without a test. A monitor in the slice bench that required
each staging macro write to follow a write request of its own failed on
the mutation ("staging bank 0 macro written at word 0 without a write
request"), but it read the staging wrappers' pins from the bench. The
sign-off command's design check fails a bench that reaches inside the
design (32 places, ``bench/inside``), and its mutant check could not build
it, so the monitor was taken out again. The same check as an assertion in
the staging wrapper would be a change of the RTL, which was not made.
