Slice timing closure after S1
=============================

Runs S2a to S2g took ``cse_slice`` from synthesis to GDS again, each in
about 5 minutes of layout on 8 threads, to clear the setup misses of run S1.
Figures are the routed check's (``make slice-routed-check``), which reads
the final database with the flow's extracted parasitics, one corner a
session. The sign-off figure of S2c comes from ``signoff run --only
slack,clocks,electrical``.

=====  ===================================================  ==========  ==========  ==========================================
Run    Change                                               Setup SS    Hold FF     Worst path
=====  ===================================================  ==========  ==========  ==========================================
S1     (first whole run)                                    -7.3 ps     +10.0 ps    ``u_sched.carry`` to ``u_sched.remain[3]``
S2a    scheduler count and packer queue count beside        -13.3 ps    +15.3 ps    ``cmd_valid`` to the command clock gate
       their selects
S2b    command register without its clock gate, credits     -14.0 ps    +15.3 ps    ``cmd_data[47]`` to the command register,
       by ``word_pop`` last                                                         placed 130 um from its pin
S2c    command register moved under its pins                -2.4 ps     +14.5 ps    ``bist_fail[2]``; sign-off: -5.8 ps,
                                                                                    ``result_ready`` to 76 queue entries
S2d    queue writes by ``result_ready`` last, fail flags    -12.5 ps    +14.5 ps    ``cmd_data[51]`` through four hold
       registered, no repair at global route                                        buffers, 47 ps over hold at FF
S2e    hold at the tree only beyond 30 ps                   -27.6 ps    +12.3 ps    ``cmd_data[28]``, ECO hold buffers
S2f    ECO hold margin 12 to 5 ps                           -8.5 ps     +7.6 ps     ``result_ready``; the ECO itself read +2.1
S2g    ECO setup margin 5 to 15 ps                          -4.6 ps     +7.4 ps     ``cmd_data[28]`` (TNS -5.9 ps)
=====  ===================================================  ==========  ==========  ==========================================

The misses moved to the slice's ports once the inner paths were fixed. The
top-facing inputs have 400 ps outside the slice and the slice's registers
about 300 ps, so a register placed far from its pin or a hold buffer on the
input costs the path. Two placement effects were read off the paths. The
command register sat near the in-list words that it feeds, 130 um from its
pins, and the engines' fail flags sat by their banks. Both are now moved
under their pins before legalization (``flow/port_registers.tcl``).

Hold repair on estimated parasitics overshot. After S2c the command
register's inputs carried four hold buffers, worth about 100 ps at SS, and
still had 47 ps of hold slack at FF after extraction. Repair at global
route is now off, and the tree mends only hold misses beyond 30 ps, which
leaves hold to the ECO round on extracted parasitics. The ECO round runs
ahead of metal fill, and in S2f the final extraction read 10 ps worse than
the round's own, so its setup margin is 15 ps.

What remains in S2g is ``cmd_data[28]`` at -4.6 ps and two packer queue
entries within 1 ps, which repair in the ECO round did not reach. Hold-buffer
area is 5.6% of the slice's cell area (S2d). The whole sign-off run on S2g
is recorded in slice_signoff.rst.
