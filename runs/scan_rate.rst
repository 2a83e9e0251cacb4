Scan rate under peak load (runs W1 to W3, S14 to S23, T9 to T11)
================================================================

The slice bench's workload run sends 4-bit codes against the in-list vector
while the rank writes a beat every cycle, four jobs of 420 beats in all. At
w = 4 a beat holds 32 codes, so the lanes set the rate at 16 codes a cycle
and the scan reads a beat about every second cycle while the ring fills.
In F2 the run read 13.72 codes a cycle (design review R17).

Cause
-----

The banks are interleaved on the low two ring-address bits, and the rank
writes bank 0, 1, 2, 3, 0 and so on, one a cycle. The scan reads just in
time for the window, so its bank advances every second cycle and its phase
against the rank's slips by one bank every two cycles. A read that fell in
the bank being written waited a cycle, the write winning, and the window
then had no beat for the next step. About one read in seven met the write.

Fix
---

The read now wins its bank, and a beat whose bank the scan reads in the
same cycle is written in the next one. The stream reader keeps two beat
registers, one for even and one for odd ring addresses, so the waiting beat
stays in its register while the next beat, one address on, fills the other.
That cycle's read and the next beat both fall in the following bank, so
the waiting beat is always written at once. If the read comes, the next
beat waits in turn. The
unread count takes a beat when it is written, so a read never passes a
waiting beat. A deferred beat reaches its bank's write edge at edge 4
instead of 3, within the 5 of the requirements. Banks 0 and 2 stand on the
west side and take the even register, banks 1 and 3 the odd one on the
east, so each 128-bit data bus now runs to one side only.

A first version copied every beat into a separate slot register with a
2:1 data mux in front of each bank (runs W2 and S14 to S16). It gave the
same rate but needed 128 more bus wires across the slice and 512 mux bits.

The workload run now fails below 99% of 16 codes a cycle. The window spans
three job changes of a few cycles each, which the allowance covers.

Runs
----

W1 and W2 built the slice bench of commit e7a3375 in Verilator and ran
``+test=workload``, W1 on the RTL of F2 and W2 on that commit's RTL with
the separate slot register. W3 built the bench and RTL of commit 0224df4,
with the even and odd beat registers, and ran each of the bench's twelve
runs. All of W2's and W3's runs pass with the new assertions
(``slot_empties``, the three-way ``no_bank_clash`` and the slice's two
beat-to-write checks). The wrapper's ``no_bank_clash`` later gave way to
``slot_empties`` alone, which waits for a reset (f4_signoff.rst).

====  ====================  ================  ================  =====================================
Run   RTL                   Codes a cycle     Ring, most beats  Verdict
====  ====================  ================  ================  =====================================
W1    F2 (5508f1a)          13.717            960               ``BENCH FAIL``: 13.717 codes a cycle
                                                                under peak load, expected 16.000
W2    slot (e7a3375)        15.933            840               ``BENCH PASS``
W3    even and odd beat     15.933            840               ``BENCH PASS``
      registers (0224df4)
====  ====================  ================  ================  =====================================

The rates at w = 5 to 7 under the same load (14.15, 14.80 and 15.53 in the
earlier RTL) were not measured again, since the workload run is fixed at
w = 4, the requirements' peak load.

Layout runs
-----------

Each run built the slice from synthesis to its views (4 to 6 minutes on 8
threads) and read it with the routed check (``make slice-routed-check``,
the flow's own extraction, SS and FF). F2's slice read +5.1 ps of setup and
+9.6 ps of hold there.

====  ==========================================  ==========  ==========  ====================================
Run   Change                                      Setup, SS   Hold, FF    Worst path
====  ==========================================  ==========  ==========  ====================================
S14   write slot                                  -10.3 ps    +6.9 ps     ``result_ready`` into the credits
S15   S14, credits returned a cycle late          -23.8 ps    +5.6 ps     ``rank_valid`` into ``stage_free``
                                                                          through a BUFx4 port buffer (54 ps)
S16   S15, the read wins inside the staging       -7.4 ps     +9.4 ps     unpacker into the lanes
      wrapper, input port buffers BUFx12f
S17   even and odd beat registers, no slot        -51.7 ps    +8.9 ps     scheduler ``carry`` to ``near_end``
S18   S17, functional setup repaired again        -1.7 ps     +9.0 ps     unpacker into the lanes
      after the BIST mode in each ECO round
S19   S17, functional setup and hold last         -18.4 ps    +3.1 ps     ``stage_free`` output
S20   S17, BIST mode to zero slack, functional    +12.4 ps    +9.4 ps     lane ``word_index`` to ``match``
      setup last
S21   S20, unread byte-shift terms out            -1.7 ps     +4.8 ps     ``rank_valid`` into the parity
                                                                          clock gate's enable (gating check)
S22   S21, one clock gate, parity at the inputs   +13.1 ps    +9.5 ps     unpacker into the lanes
S23   S22, a clock gate for each register         +6.0 ps     +9.3 ps     unpacker into the lanes
====  ==========================================  ==========  ==========  ====================================

S17 showed a fault of the ECO round rather than of the RTL. The round
repaired the functional setup and hold first and then the BIST mode's setup
with that mode's case analysis loaded, which leaves some functional logic
untimed. That repair slowed the scheduler's ``near_end`` path to -51.7 ps,
while the round's own report, read in the BIST mode, gave +12.5 ps. Each
mode is now repaired to zero slack only, its case analysis is taken off,
and the functional setup is repaired once more (S20). Putting the hold
repair last instead (S19) left its buffers on setup paths.

In S22 the single gate for both beat registers, 256 flops, sat 48 ps
earlier in the tree than F2's gate for 128, and on that slice the top's
``rank2_valid`` input into the slice read +0.6 ps (run T10). Each register now has a gate of its own
again, with the parity selecting at the register's inputs.

The top was built on the slices of S20, S22 and S23 (runs T9, T10 and T11)
and read +15.4, +0.6 and +15.2 ps of setup at SS and +9.4, +13.2 and +15.0
ps of hold at FF by its routed check. S14 built commit e7a3375, S17
1636eb8 with the input port buffers that f7a0354 took in later, S20
f7a0354, S21 20a2789, S22 21d3879 and S23 0224df4. S15, S16, S18 and S19
built working trees between them that were not committed. The whole
sign-off runs on the layouts of S23 and T11 are F3 and F4
(f4_signoff.rst).
