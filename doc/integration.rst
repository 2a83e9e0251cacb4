Integration notes
=================

Limequat-CSE is handed over as one hard block, ``cse_top``, of 489.24 x
244.62 um in ASAP7. It holds four placed copies of the hardened slice
``cse_slice`` (92.016 x 209.520 um each) and 21 SRAM macros, runs on three
clocks, is fed power from bumps over its whole outline, and has full scan
and memory BIST behind an IEEE 1149.1 TAP. This note gives what the chip
needs to place, connect, time and test it. ``make handoff`` writes every
view named here from one build (see the README's hand-off list), and each
figure names the run that made it.

Outline and pins
----------------

The block is 2:1 with its long sides south and north. Signals are routed up
to M7 and the power grid uses M8 and M9, so chip-level routing must not
cross the block on M1 to M9. Each slice routes up to M6, with its supply
pins on M6, and the top reaches them through M7.

=====  ====================================================================================================================
Edge   Ports
=====  ====================================================================================================================
south  ``rank0_*`` to ``rank3_*``, each under its own slice, in rank order from west to east
north  ``result_*``, ``clk``, ``rst_n``, above the central column
west   ``reg_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in[23:0]``
east   ``scan_out[23:0]``
=====  ====================================================================================================================

Signal pins are on M4 (west and east) and M5 (south and north), on the top's
routing tracks. The port and pin lists of both levels are in
"Limequat-CSE interface".

Power
-----

VDD and VSS come from bumps on a 50 um grid over the whole outline, the VSS
bumps 25 um from the VDD bumps in both directions. The chip's bumps land on
the M9 straps, three 2.0 um straps of a net under each 16 um bump pad, and
the hand-off abstract marks those straps as VDD and VSS pins. (The layout
database itself has only slivers at the die's edge as supply pins.) The IR analysis feeds each pad's
straps at five points along each, at the positions listed under
``[power]`` in signoff/cse_top.toml (written by scripts/bump_sources.py),
and the chip's bump map must put its bumps there.

The static drop limit of 3% per rail at 1.25 times the peak-load power is
2.4% at the peak-load power itself, and it is shared as 1.8% for the top
(bumps to the slices' M6 pins) and 0.6% inside each slice. The peak load is
the workload runs' window in which every slice scans 4-bit codes against its
in-list vector while its rank sends a beat every cycle. The macros are taken
at 3.0 mW (256x128) and 2.5 mW (64x256), as the requirements give. Each
slice draws 51.1 mW there and its own drop is 0.50% (VDD) and 0.49% (VSS).
The top's drop at the slices is 1.36% (VDD) and 0.57% (VSS) in run F4.

Clocks
------

=============  ================  =============================================================
Clock          Period            Relation
=============  ================  =============================================================
``clk``        0.714 ns          core and BIST, 21 ps setup and 8 ps hold uncertainty
``reg_clk``    4.0 ns            asynchronous to ``clk``
``tck``        20.0 ns           asynchronous to both
=============  ================  =============================================================

The block's clock tree is built and balanced inside it. The table gives the
insertion delay from the ``clk`` pin to the top's registers per corner,
without the 5% derates, on the layout of run F4 (``make clock-arrival``).
The slices' own registers sit as late as the top's: in run F2 each slice's
``clk`` pin was reached 213 to 228 ps after the block's pin at SS, and its
tree adds the rest. The chip's tree should deliver ``clk`` to the pin with the mean
subtracted from its own target.

========  =============================  ================================
Corner    Mean insertion at ``clk``      Range over the top's registers
========  =============================  ================================
SS        474 ps                         457 to 527 ps
TT        337 ps                         325 to 386 ps
FF        259 ps                         250 to 306 ps
========  =============================  ================================

Port budgets
------------

Every budget of a ``clk`` port counts from one reference: the clock arrival
of the block's register nearest the mean clock arrival over the top's own
registers and the four slices' clock pins. That is the edge the timing
views count from, and flat timing of the whole block takes the same one. A
budget of 286 ps on a rank input therefore means that the data reach the pin
286 ps after that mean arrival at the block's registers.

===============================  ===========  ======================================  ======================
Ports                            Clock        Budget outside the block                Requirements
===============================  ===========  ======================================  ======================
``rankK_valid``, ``rankK_data``  ``clk``      input, 286 ps                           item 6, south edge
``result_*``, ``result_ready``   ``clk``      321 ps, both ways                       item 6, north edge
``reg_*``                        ``reg_clk``  2 ns, both ways                         item 6, west edge
``tms``, ``tdi``, ``tdo``        ``tck``      8 ns, both ways                         item 6, west edge
``scan_in``, ``scan_out``        ``clk``      20% of the period, both ways            test ports
``rst_n``, ``reg_rst_n``         none         one ``clk`` period to the synchronizer  asynchronous assertion
===============================  ===========  ======================================  ======================

Every hold budget is 0 ps. The views assume a BUFx4 driving each input and
10 fF on each output. The SDC of each mode in the hand-off views has these
budgets written out as numbers.

Resets
------

``rst_n``, ``reg_rst_n`` and ``trst_n`` are active low and may be asserted
asynchronously. Each is released through a synchronizer into its own domain
and must be held for at least its minimum length: 16 ``clk`` cycles for
``rst_n``, 8 ``reg_clk`` cycles for ``reg_rst_n`` and 2 ``tck`` cycles for
``trst_n``. Any order works, and each may be asserted alone; what a reset of
one domain alone does is given in "Limequat-CSE interface", section
"Resets". After power-up, assert all three together. After BIST, reset the
core with ``rst_n`` and write the descriptor table again before functional
use.

Scan test
---------

=============  ================================  ==================================================
Input          Functional use                    Scan test (``shift``, ``capture``)
=============  ================================  ==================================================
``clk``        1.4 GHz, also in BIST             100 MHz from the tester, in phase with ``reg_clk``
``reg_clk``    250 MHz, asynchronous to ``clk``  100 MHz from the tester, in phase with ``clk``
``tck``        50 MHz                            held at 0
``test_mode``  held at 0                         held at 1
``scan_en``    held at 0                         1 in shift, 0 in capture
``rst_n``      core reset                        held at 1
``reg_rst_n``  register-port reset               held at 1
``trst_n``     TAP reset                         held at 0
=============  ================================  ==================================================

In capture the tester pulses either ``clk`` or ``reg_clk``, never both in
one pattern, because the two clock trees are not balanced against each
other. The 24 chains run from ``scan_in[23:0]`` on the west edge to
``scan_out[23:0]`` on the east edge. Chains 0 to 15 pass through the four
slices in order, and chains 16 to 23 hold the top's own flops. The scan flops
have only an inverting output, so each chain's definition gives its
inversion. The hand-off views hold the chain definitions of both levels and
a STIL test protocol with these waveforms.

Each chain definition file has a line ``chain INDEX SCAN_IN SCAN_OUT FLOPS
LATCHES INVERTED`` for each chain, followed by one line ``element INDEX
POSITION KIND PARITY BIT CELL INSTANCE`` for each element from the scan
input on. KIND is ``flop``, ``latch``, ``buffer``, ``inverter`` or ``pin``
(a slice's scan pin), PARITY is 1 where the element carries the complement
of the bit that entered, and BIT numbers the flops from 1. A bit shifted in
appears at the scan output after FLOPS cycles. Cells inside a slice are
named ``u_sliceK/NAME``.

Memory BIST
-----------

BIST runs March C- on all 21 macros, one fail bit each, and is started and
read through the TAP, whose instructions, data registers, fail-bit map and
run sequence are in "Limequat-CSE interface", section "TAP", and in the
hand-off file of TAP instructions. A start is refused unless the core is
idle. A run takes about 1.9 us at 1.4 GHz and leaves every macro's contents
undefined.

Latency
-------

A beat takes 3 cycles from the south pins to its staging bank, or 4 when
the scan reads the beat's bank in the cycle of its write. A result word
takes 9 cycles from the staging read of the beat that holds its last code to
its write-buffer bank for codes of 8 bits or more, and one more for each
further lane step that a narrower beat needs. Codes of 1 and 2 bits go by
the truth-table path, one beat a step, and take 9 cycles too. Every width
is within the 11 cycles of the requirements (``make latency``, run L3):

========  ==  ==  ==  ==  ==  ==  ==  =======
w (bits)  1   2   3   4   5   6   7   8 to 32
========  ==  ==  ==  ==  ==  ==  ==  =======
cycles    9   9   11  10  10  10  10  9
========  ==  ==  ==  ==  ==  ==  ==  =======

At 1 and 2 bits the result credits, not the staging reads, set a slice's
rate, and the one result stream is shared by all four slices. The host
keeps such segments within ``stage_free`` ("Limequat-CSE interface",
section "Scan rate").

What the figures rest on
------------------------

The kit's fakeram macros have an abstract and a typical-only timing view but
no layout. In the GDS they are empty cells of their LEF size, which chip
integration must replace with the real memories' layout. Every timing, power
and IR figure that involves them rests on those views and is an estimate:
their timing carries a 10% derate in place of a slow and a fast view, their
power is the requirements' per-macro figure, and their pins' supply current
is spread as the IR analysis assumes. All of them must be checked again with
the real memories' views. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV
derates on the kit's extraction rules, which hold a single process corner.
