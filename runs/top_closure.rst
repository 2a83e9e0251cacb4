Top closure: slice boundary, clock-pin slew and flat timing
===========================================================

Run T3 left three misses at the top: setup -7.0 ps at SS on the rank inputs
into ``u_slice0`` (58 endpoints), hold -0.3 ps at FF on ``scan_in[13]`` into
``u_slice0`` in shift and capture, and clock-pin slew of 84.5 ps at TT on the
23 registers behind write-buffer bank 1's clock gate. Flat timing read -29.0
ps at SS in func and bist. Runs T4 to T7 rebuilt the top on the slices of
the matching slice runs (slice_closure.rst), each in about ten minutes from
the clock tree on 8 threads.

The reference of the port budgets
---------------------------------

The block's own timing counts the core port budgets (286 ps on the rank
inputs, 321 ps on the result stream) from the register whose clock arrival
is nearest the mean over the top's own registers and the slices' clock pins,
as the sign-off helper finds it with the slices as timing views. Flat timing
had counted them from the mean over every register of the flat design,
slices included, which sat 27 ps later at SS in T5 (492.9 against 465.6
ps), so the two runs judged
the same paths against different edges. Chip integration sees the block
through its timing views, so the budgets count from the first of these:
doc/integration.rst states it, and flat timing now takes the same reference
(it sets ``::core_reference``, which the top's constraints use when it is
set). In T5 that register was ``u_crossbar.main_data[46]`` at SS, 0.0 ps
from the mean of 465.6 ps over 6,702 top registers and the four slice clock
pins.

What changed at the top
-----------------------

The rank inputs of T3 carried three barred hold cells each (HB1xp67 and
HB2xp67, 126 ps at SS) between the top's pin and the slice's pin. The ECO
round now keeps to the flow's cells and runs twice, and every level reads
its parasitics before its constraints. The top's tree keeps its leaves within
30 um, which splits the 70 um leaf along write-buffer bank 1's pins, and
its large tree buffers go one size up.

=====  ==============  ================  ===============  ===============  ==============  =============
Run    Slice           Tree latency, SS  ECO rounds (SS)  Routed WNS, SS   Routed hold FF  Hold buffers
=====  ==============  ================  ===============  ===============  ==============  =============
T4     S9              273 to 634 ps     -10.2 to +14.1   +5.6 ps          +8.4 ps         2,896 added
T5     S10             219 to 564 ps     +8.2 to +15.3    +15.4 ps         +14.9 ps        5.14%
T6     S11 (not kept)  226 to 667 ps     -23.2 to -19.0   -19.0 ps         +5.2 ps         4,378 added
=====  ==============  ================  ===============  ===============  ==============  =============

T6 shows why the slice keeps the tree of S10. With the slices' registers
50 ps later, the top's tree clocks each slice's clock gate earlier against
its own registers (121 ps against 600 ps at SS), and the gate's enable from
``u_csr.gate_enable[0]`` then has 235 ps less 67 ps of gate setup time:

::

    u_csr.gate_enable[0]$_SDFF_PP1_/CLK   600.2 ps
    g_slice[0].u_gate.u_icg/ENA           783.3 ps arrival
    g_slice[0].u_gate.u_icg/CLK           121.3 ps + 714.0 ps, setup 66.8 ps
    slack                                 -19.0 ps

Clock-pin slew and flat timing on T5
------------------------------------

``make clock-slew`` reads every clock pin of both routed levels at each
corner. On T5 and its slice S10 the registers are well inside the limit,
and the worst pins are clock gates on the trees' upper nets:

==========  ======  ===============  ==========================================
Level       Corner  Worst register   Worst clock pin
==========  ======  ===============  ==========================================
cse_slice   SS      44.8 ps          79.1 ps, ``u_unpacker.u_window_gate``
cse_slice   TT      29.6 ps          64.0 ps, ``u_unpacker.u_window_gate``
cse_slice   FF      22.3 ps          58.1 ps, ``u_unpacker.u_window_gate``
cse_top     SS      49.9 ps          67.1 ps, ``g_slice[0].u_gate``
cse_top     TT      32.9 ps          57.8 ps, ``g_slice[0].u_gate``
cse_top     FF      25.1 ps          54.3 ps, ``g_slice[0].u_gate``
==========  ======  ===============  ==========================================

Flat timing of T5 with the four slices met setup at SS in func and bist
(+5.0 ps, against -29.0 ps in T2b) and hold in those modes, but in shift and
capture three scan inputs of ``u_slice0`` missed hold by up to 3.6 ps at FF:

::

    scan_in[15] -> u_slice0/u_sched.dest[1]$_DFFE_PP_/SI   -3.6 ps
    scan_in[14] -> u_slice0/u_ctrl.job_want[3]$_DFFE_PP_/SI  -3.5 ps
    scan_in[13] -> u_slice0/u_sched.per_beat[7]$_DFFE_PP_/SI -2.9 ps

The functional constraints hold ``scan_en`` at 0, so the ECO round's hold
repair never saw these paths. It now repairs hold in the shift mode too.

Hold on the scan inputs
-----------------------

The functional constraints hold ``scan_en`` at 0, so the ECO round's hold
repair never saw these paths. Three ways to mend them were run on S10 and
T5:

=====  ==========================================================  ==============  ==============  ====================
Runs   Hold repair on the scan paths                               Slice WNS, SS   Top WNS, SS     Flat hold, shift FF
=====  ==========================================================  ==============  ==============  ====================
S12    in the shift mode's constraints, 5 and 8 ps margins,        -14.3 ps        -27.3 ps        +4.9 ps
T7     both levels
S13    functional constraints with ``scan_en`` free, no margin,    -3.3 ps         +15.1 ps        -2.5 ps
T8     both levels
=====  ==========================================================  ==============  ==============  ====================

The shift mode's constraints run the clock at 10 ns, so that repair could
not see the functional setup that its buffers took (898 and 754 of them in
the slice's two rounds). With ``scan_en`` free under the functional
constraints the setup stays bounded, but the slice still lost 8 ps to 854
more buffers on chains whose own sign-off already met shift hold, and one
scan input stayed 2.5 ps short in flat timing, which reads hold inside a
slice a few picoseconds worse than its view. The flow now does the second
kind of repair at the top alone, with the top's 8 ps hold margin, and the
slice keeps S10's layout.
