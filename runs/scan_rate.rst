Scan rate under peak load (runs W1 and W2)
==========================================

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
That cycle's read is in the following bank, so the waiting beat is always
written at once, beside the next beat, which goes to a third bank. The
unread count takes a beat when it is written, so a read never passes a
waiting beat. A deferred beat reaches its bank's write edge at edge 4
instead of 3, within the 5 of the requirements. Banks 0 and 2 stand on the
west side and take the even register, banks 1 and 3 the odd one on the
east, so each 128-bit data bus now runs to one side only.

A first version copied every beat into a separate slot register with a
2:1 data mux in front of each bank (runs S14 to S16 below). It gave the same
rate but 128 more bus wires across the slice and 512 mux bits, and the
routed slice read 20 to 60 ps worse before its ECO rounds than F2's.

The workload run now fails below 99% of 16 codes a cycle. The window spans
three job changes of a few cycles each, which the allowance covers.

Runs
----

Both runs built the slice bench of the fix's commit in Verilator and ran
``+test=workload``. W1 used the RTL of F2, W2 the RTL with the write slot.
W2 also ran every other run of the slice bench, all of which pass with the
new assertions (``slot_empties``, the three-way ``no_bank_clash`` and the
slice's two beat-to-write checks).

====  ==============  ================  ===============  =====================================
Run   RTL             Codes a cycle     Ring, most beats  Verdict
====  ==============  ================  ===============  =====================================
W1    F2 (5508f1a)    13.717            960              ``BENCH FAIL``: 13.717 codes a cycle
                                                         under peak load, expected 16.000
W2    write slot      15.933            840              ``BENCH PASS``
====  ==============  ================  ===============  =====================================

The rates at w = 5 to 7 under the same load (14.15, 14.80 and 15.53 in the
earlier RTL) were not measured again, since the workload run is fixed at
w = 4, the requirements' peak load.
