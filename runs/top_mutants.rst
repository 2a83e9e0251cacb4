Mutants of the top bench
========================

The CI rehearsal (run P8) ran ``signoff run signoff/cse_top.toml --only
lock,design,bench,mutants -j 4`` on a clean clone. The design and the bench
passed; the mutant check took 56 minutes (the mutated top with its four
slices takes about 30 minutes and 18 GB to build) and failed::

    FAIL  mutants      1 of 2 items passed, 3368 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The control-logic draw passed with 14 of 20. An earlier attempt could not
judge any mutant: the mutant flow reads the RTL through Yosys, which could
not read a ``$onehot0`` call in the CSRs and misread a variable part-select
write in the descriptor unit. Both were rewritten with plain operators of
the same function before this run.

Survivors over all modules, each needing a better test:

========  ==================================================================================
Mutant    Change
========  ==================================================================================
0         cse_slice_ctrl.sv:256, range-B bound bank's clock-gate enable loses its reset term
1         cse_stream_reader.sv:92, a bit of the free count after a taken beat inverted (slice 3)
2         cse_packer.sv:117, one placement term of the result bits stuck at 0 (slice 1)
11        cse_drain.sv:113, a bit of the round-robin mask stuck at 1
14        cse_csr.sv:145, a crossbar last flag inverted in the last-word bookkeeping
17        cse_top.sv:291, slice 2's error masked by its gate enable stuck at 0
23        cse_reset_sync.sv:14, the second stage of the core reset synchronizer loses its reset
24        cse_slice_ctrl.sv:122, a width constant inverted in the beat-rest table (slice 1)
========  ==================================================================================

Survivors in control logic: 92 and 101 (packer's free slot), 93 (in-list
arrival select), 96 (restart settle count), 99 (write-buffer job count on a
queue reset), 102 (March second operation). Several of these sit in the
slices, which the top bench drives only with the job mix it needs for the
engine; the slice bench catches its own draw (28 of 30). Better tests for
the top's own survivors (11, 14, 17, 23) and for the slice survivors that
the top's traffic misses are open.

Better tests
------------

The top bench then gained checks written from the interface: ``result_valid``
low from the first edge after ``rst_n`` falls, the staging rings back at
1,024 free beats after traffic, every width on every rank, overflow and
restart on every rank, the drain's turn over sixteen queues with a stalling
receiver, and two full in-list vectors in a row. Each new check was first
seen to catch a hand-patched copy of its mutant. Two mutant runs followed,
with ``--only lock,design,bench,mutants -j 4``, on the RTL of commit
"Let result_ready select the packer's queue writes last" for the second::

    pass all | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control | 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

==========  ============  ==========  =========================================
Run         All modules   Control     Survivors
==========  ============  ==========  =========================================
P8          22 of 30      14 of 20    0, 1, 2, 11, 14, 17, 23, 24; 92, 93, 96,
                                      99, 101, 102
M1          28 of 30      16 of 20    0, 11; 92, 96, 101, 102
M2          29 of 30      16 of 20    0; 92, 96, 101, 102
==========  ============  ==========  =========================================

The twelve runs took 22 s in M2. What survives, as far as it was reasoned
through:

- 0 (``cse_slice_ctrl``, the range-B bank's gate loses its reset term) is not
  seen at the top's ports, because the descriptor unit writes range A, range
  B and then start for every job. The slice bench is the place to catch it.
- 96 (``cse_desc_unit``, settle constant 3 becomes 2) masks every cycle in
  which the stale overflow flag can be seen, so it appears equivalent in
  function.
- 92 (``cse_packer``, slice 3's edge register loads only while
  ``result_ready`` is 1) changes only latency, because the scheduler keeps at
  most four words outstanding.
- 101 (``cse_packer``, ``result_error`` reloads while a word is held) needs an
  overflow abort within the first word of a job queued behind a held last
  word, which the bench does not produce.
- 102 (``cse_march``, ``second_op`` inverted in one engine) makes that engine
  write without reading, so it never fails. Only a fault-injected BIST run
  on that bank catches it, which the twelve-run limit leaves out.
