Truth-table path: bench runs and hand mutants
=============================================

Slice bench
-----------

Release 1.2 looks up codes of 1 and 2 bits a whole beat at a time in the
job's table ("Limequat-CSE plan", section "Codes of 1 and 2 bits"). Three of
the slice bench's twelve runs now carry the table path's checks, and every
result word in them is compared with the reference model, the bits past a
job's last code included:

============================  ================================================================
Run                           Table path checks
============================  ================================================================
``+test=rate``                one job of 900 staged beats at w = 1 (range) and at w = 2
                              (in-list) with ``result_ready`` held at 1. The rate is taken
                              over whole groups of 20 words in the job's middle, printed, and
                              fails below the specification's 4 beats in 9 cycles (56.889
                              codes a cycle) at w = 1 and 8 beats in 10 (51.200) at w = 2
                              (design review R18). Also the beat-to-word latency of a
                              one-beat job at w = 1 and 2, no more than at w = 8.
``+test=bounds +seed=6``      jobs at w = 1 and 2 of 1, 63, 64, 65, 127, 128, 129 and 255
                              codes, with a range and with an in-list predicate that match
                              code 0, each with padding of zeros and of ones after the last
                              code (64 jobs, R20). Before them, range tables from one bound
                              bit at a time (bits 0 to 31, at w = 2) and from every pair of
                              low two bits in range A and in range B (at w = 1 and 2).
``+test=backtoback +seed=3``  17 jobs back to back, twice (``result_ready`` at 100% and
                              80%), with w = 1 right after w = 17, an in-list job at w = 2
                              right after a range job at w = 1, a range job at w = 1 right
                              after an in-list job at w = 2, and the lanes' widths between.
============================  ================================================================

The bench was built as the sign-off command builds it (Verilator 5.046,
about 6 minutes on two threads)::

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
      --top-module cse_slice_tb -Mdir OBJ -o simv <RTL in designs/cse_slice.json order> \
      tb/models/fakeram_256x128.sv \
      /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      model/cse_model_pkg.sv tb/cse_slice_tb.sv
    OBJ/simv +test=rate +period_ns=0.714

All twelve runs print ``BENCH PASS`` on the RTL of commit 3d9a76a, each in
under half a second of wall time (1.5 s together, against the 30 s limit
of each run). The rate run reads exactly the specification's figures:

=====  ============================  ===============  ===================
w      Words, cycles                 Codes a cycle    Beats a cycle
=====  ============================  ===============  ===================
1      880 words in 1,980 cycles     56.889           0.444
2      440 words in 1,100 cycles     51.200           0.800
=====  ============================  ===============  ===================

Its w = 1 and w = 2 words leave 9 cycles after the read of their beat, as at
w = 8.

To see the rate check fail, a scratch copy of the bench raised both expected
figures by 0.01 codes a cycle. The rate run then ends with::

    BENCH FAIL cycle 5397 test rate: w 1: 56.889 codes a cycle, below the specification's 56.899
    BENCH FAIL cycle 7468 test rate: w 2: 51.200 codes a cycle, below the specification's 51.210
    BENCH FAIL 2 errors

Hand mutants
~~~~~~~~~~~~

We placed 21 single-point mutants in the new table-path logic, and one in
the result credits, in a scratch copy of ``rtl/``. To save a build per
mutant, each mutant sits behind a plusarg (``+mutant=N``, 0 for none) and
all of them are compiled into one simulator, with the command above, the
copy's RTL and a scratch copy of the bench. That bench differs from the one
here only in a plusarg that raises the rate figures (used for the failing
rate run above) and in typing them as 56.889 and 51.200. The simulator was
built twice, once with ``--assert`` and once with ``+define+SYNTHESIS``
added, which leaves out the RTL's own assertions, as the sign-off mutant
check does. Each mutant ran all twelve runs::

    OBJ/simv +test=bounds +seed=6 +mutant=15 +period_ns=0.714

With no mutant every run passes. Every mutant is caught by at least one run
in both builds, and by a ``BENCH FAIL`` of the bench's own checks in the
build without assertions. With the assertions in, the scheduler's
``count_within_want`` stops mutants 1 and 2 first.

Six runs carry jobs of 1- and 2-bit codes: bounds, rate, backtoback,
widths, sweep and stall. The runs that failed for each mutant were the same
in both builds:

===  ==========================  ====================================================  ==========================
N    Place                       Change                                                Caught by
===  ==========================  ====================================================  ==========================
1    ``cse_scan_sched.sv:222``   table step count always ``per_beat`` (``table_last``  all six
                                 stuck at 0 in the count)
2    ``cse_scan_sched.sv:222``   bit 7 of ``remain`` stuck at 0 in the count           bounds, rate, sweep
3    ``cse_scan_sched.sv:295``   ``table_last`` at the take: ``<=`` becomes ``<``      bounds, rate, sweep
4    ``cse_scan_sched.sv:277``   ``table_job`` tests ``job_width_m1[4:2]`` (w of 3     all six but bounds, and
                                 and 4 go by the table)                                workload
5    ``cse_scan_sched.sv:377``   ``step_wide`` stuck at 0                              all six
6    ``cse_unpacker.sv:280``     lanes valid on a table step (``!shift_table``         all six
                                 stuck at 1)
7    ``cse_unpacker.sv:339``     ``lane_table`` stuck at 0                             all six
8    ``cse_lane.sv:61``          even bit looked up in ``table_odd``                   all six
9    ``cse_lane.sv:62``          odd bit looked up in ``table_even``                   all six but stall
10   ``cse_lane.sv:106``         bit 7 of each field keeps the in-list pick            all six
                                 (``k < FIELD - 1``)
11   ``cse_slice.sv:326``        ``lane_wide`` inverted in ``table_even``              all six
12   ``cse_slice.sv:327``        bit 2 of ``table_odd`` takes ``table_bits[0]``        all six but stall
13   ``cse_slice.sv:325``        ``lane_kind`` stuck at 0 (in-list jobs read the       bounds, rate, backtoback,
                                 range table)                                          widths
14   ``cse_slice_ctrl.sv:330``   range A's upper-bits test of the low bound stuck      bounds, backtoback
                                 at 1
15   ``cse_slice_ctrl.sv:333``   range B's upper-bits test of the high bound stuck     bounds
                                 at 0
16   ``cse_slice_ctrl.sv:330``   range A's low bound: ``<=`` becomes ``<``             all six
17   ``cse_packer.sv:117``       ``group_above``: ``>`` becomes ``>=``                 all six
18   ``cse_packer.sv:121``       ``low_above``: ``>`` becomes ``>=``                   all six
19   ``cse_packer.sv:127``       ``wide_bits`` read the odd bit of each pair           all six
20   ``cse_packer.sv:130``       ``fill[6]`` inverted in the half-word placement       all six
21   ``cse_packer.sv:193``       ``word_first`` gates the table bits with              backtoback, stall
                                 ``compare_table`` instead of ``select_table``
22   ``cse_scan_sched.sv:351``   five result credits become four                       rate
===  ==========================  ====================================================  ==========================

Mutants 1, 17 and 18 leave the padding unmasked (design review R20). The
bounds run shows them first in the only word of a one-code job at w = 1,
which reads ``ff..ff``, ``ff`` or ``03`` in place of ``01``. Mutant 21
takes the table flag one stage early. Within a job the gated step registers
hold the flag across idle cycles, so it shows only where a lane job and a
table job meet. Mutant 22 slows w = 1 to 42.602 codes a cycle, and only
the rate check sees it.

Before and after
~~~~~~~~~~~~~~~~

The first build of the mutants ran the bench before the range-table bound
jobs were added to the bounds run. Only the backtoback run caught mutant 14
then, through one random set of bounds, and mutant 15 survived, because no
job had a high bound with an upper bit set and its low two bits below a
code. The bound jobs catch both:

===========  =============================  ====================
Mutant       Bench without bound jobs       Bench now
===========  =============================  ====================
14           backtoback                     bounds, backtoback
15           survives                       bounds
All others   caught                         caught, same runs
===========  =============================  ====================

Sign-off mutant check
~~~~~~~~~~~~~~~~~~~~~

The sign-off command's own draw then ran on the same RTL and bench::

    signoff run signoff/cse_slice.toml --only bench,mutants -j 4 --out OUT

    PASS  bench        15 of 15 items passed, 308 s
    PASS  mutants      2 of 2 items passed, 1024 s
            note: survivor 9 (all): rtl/cse_staging.sv:37: 'write_valid && (write_addr[1:0] == b[1:0])' stuck at 1 in 'write_here || slot_here', in the logic of u_staging.bank_ce
            note: survivor 10 (all): rtl/cse_sram_256x128.sv:26: u_staging.u_bank0.we stuck at 1 in 'bist_sel ? bist_we : we', in the logic of u_staging.u_bank0.we_q

It caught 28 of 30 over all modules (3 more proved equivalent, 2 set aside
and redrawn) and 20 of 20 in control logic. Five of its mutants sit in the
table path, and all were caught: ``table_value`` stuck at 0 into the
candidates (``cse_lane.sv:107``, bounds run), a constant bit of the
per-beat code count (``cse_slice_ctrl.sv:118``, backtoback run), the table
step's branch of the step plan stuck at 1 (``cse_scan_sched.sv:302``),
``table_last`` inverted after a step (``cse_scan_sched.sv:296``, bounds
run) and the ``table_job`` width test stuck at 0 (``cse_scan_sched.sv:277``,
bounds run). Survivors 9 and 10 are the staging survivors of run F4 in the
same places, which change nothing at the ports ("Surviving mutants of runs
S3 and T3", section "Survivors of run F4").

Not checked here: an overflow abort during a table job (the overflow run
aborts at w = 8 and 4 only) and the table path at 8 lanes (the bench is
built at 16).
