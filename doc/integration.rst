Integration notes
=================

Limequat-CSE is handed over as one hard block, ``cse_top``, about
512 x 256 um in ASAP7, which contains four placed copies of the hardened
slice ``cse_slice`` and 21 SRAM macros. It runs on three clocks, is fed power
from bumps over its whole outline, and has full scan and memory BIST behind
an IEEE 1149.1 TAP. The outline figure is the plan's, and the final layout's
replaces it.

Hand-off views
--------------

The build produces every view from one clean checkout.

======================  ====================================================================================================
View                    Content
======================  ====================================================================================================
GDS                     ``cse_top`` with the four slices merged in
LEF                     abstracts of ``cse_top`` and ``cse_slice``
Liberty                 timing views of ``cse_top`` and ``cse_slice`` at SS 0.63 V 100 C and FF 0.77 V 0 C, and TT for power
netlist                 final Verilog netlists of ``cse_top`` and ``cse_slice``, scan stitched
SPEF                    extracted parasitics of both levels, per corner
SDC                     one file per mode: ``func``, ``shift``, ``capture``, ``bist``
scan chain definitions  24 chains with their ports, lengths and order (see `Test`_)
TAP instruction set     "Limequat-CSE interface", section "TAP"
======================  ====================================================================================================

The kit's fakeram macros have an abstract view and typical-only timing but no
layout. In the GDS they are empty cells of their LEF size, which chip
integration must replace with the real memories' layout. Every figure that
rests on these macros is an estimate, their timing (with its 10% derate) and
power included, and must be checked again with the real memories' views.

Clocks and resets
-----------------

=============  ================================  ==================================================
Input          Functional use                    Scan test (``shift``, ``capture``)
=============  ================================  ==================================================
``clk``        1.4 GHz, also in BIST             100 MHz from the tester, in phase with ``reg_clk``
``reg_clk``    250 MHz, asynchronous to ``clk``  100 MHz from the tester, in phase with ``clk``
``tck``        50 MHz, asynchronous to both      50 MHz
``test_mode``  held at 0                         held at 1
``scan_en``    held at 0                         1 in shift, 0 in capture
``rst_n``      core reset                        held at 1
``reg_rst_n``  register-port reset               held at 1
=============  ================================  ==================================================

In capture the tester pulses either ``clk`` or ``reg_clk``, never both in
one pattern, because the two clock trees are not balanced against each
other.

``rst_n``, ``reg_rst_n`` and ``trst_n`` are active low and may be asserted
asynchronously. Each must be held for the minimum length given in
"Limequat-CSE interface", section "Resets". The port budgets that the chip
must meet are those of the requirements, item 6: 286 ps input delay on the
rank inputs, 321 ps both ways on the result stream, 2 ns on ``reg_clk`` for
the register port, 8 ns on ``tck`` for the TAP, and 20% of the clock's period
on the test ports. The views assume a BUFx4 driving each input and 10 fF on
each output.

Pins and layers
---------------

=====  ====================================================================================================================
Edge   Ports
=====  ====================================================================================================================
south  ``rank0_*`` to ``rank3_*``, each under its own slice, in rank order from west to east
north  ``result_*``, ``clk``, ``rst_n``, above the central column
west   ``reg_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in[23:0]``
east   ``scan_out[23:0]``
=====  ====================================================================================================================

The block routes signals up to M7, and M8 and M9 carry its power grid, so
chip-level signals must not cross the block on M1 to M9.

Power
-----

The M8 and M9 straps are fed from VDD and VSS bumps on a 50 um grid over the
whole outline, and the chip's bump map must place bumps on that grid. The
block's IR analysis takes the bump positions as its sources. The static drop
limit is 3% per rail at 1.25 times the peak-load power, which is 2.4% at the
workload's power, shared as 1.8% for the top and 0.6% inside each slice.

Test
----

The 24 scan chains run from ``scan_in[23:0]`` on the west edge to
``scan_out[23:0]`` on the east edge. Chains 0 to 15 pass through the four
slices in order, and chains 16 to 23 hold the top's own flops. The scan flops
have only an inverting output, so each chain's definition gives its
inversion.

``make scan-chains`` traces the chains in the final netlists and writes one
definition file a level (``build/cse_slice/final/scan_chains.txt`` and
``build/cse_top/final/scan_chains.txt``). Each chain has a line
``chain INDEX SCAN_IN SCAN_OUT FLOPS LATCHES INVERTED``, followed by one line
``element INDEX POSITION KIND PARITY BIT CELL INSTANCE`` for each element
from the scan input on. KIND is ``flop``, ``latch``, ``buffer``,
``inverter`` or ``pin`` (a slice's scan pin), PARITY is 1 where the element
carries the complement of the bit that entered, and BIT numbers the flops
from 1. A bit shifted in appears at the scan output after FLOPS cycles.
Cells inside a slice are named ``u_sliceK/NAME``.

BIST runs March C- on all 21 macros and is started and read
through the TAP. A start is refused unless the core is idle, which the TAP
status shows.

BIST leaves the contents of every macro undefined. After BIST the core must
be reset with ``rst_n`` for at least its minimum length, and the descriptor
table and any in-list vectors written again, before functional use.
