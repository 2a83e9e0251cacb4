Sign-off from a clean checkout
==============================

Run F1 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit 504bbbd, with an empty ``build/`` and an empty home folder, on 8
threads. It rebuilt both levels from synthesis to GDS with their ECO
rounds, ran ``signoff`` whole on the slice and then on the top, then the
project's own checks and the hand-off views. The two levels took 10 minutes
to build, the slice's sign-off 38 minutes and the top's 72.

The slice
---------

::

    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +16.8 ps at SS and hold +9.3 ps at FF in every mode, clock-pin slew
27.6 ps at TT, port-register skew 22.7 ps against 35.7, power 50.13 mW over
the workload's peak-load window and static drop 0.463% (VDD) and 0.459%
(VSS) against 0.6%. DRC and LVS are clean, equivalence proves all 7,558
registers, and the bench passes every run on the RTL and on both netlists
from four starts. Mutants: 28 of 30 and 19 of 20 in control logic; coverage
100% of lines and 99.5% of branches.

The top
-------

::

    SIGNOFF FAIL cse_top (not signed off): 27 passed; failed: ir, slack
    fail hold/shift/FF: -0.008382 ns (at least 0), scan_in[14] to u_slice0/scan_in[14]; 4 of 15325 endpoints miss
    fail drop/VDD: 3.947 % (at most 1.8), 27.6 mV at u_slice0 (51.624, 109.437)
    fail drop/VSS: 4.0877 % (at most 1.8), 28.6 mV at u_slice2 (335.448, 109.053)

Everything else passed: setup +6.0 ps at SS in func and bist, hold in func
and bist, clock-pin slew 31.0 ps at TT, the levels check on the slice's
passing run, DRC and LVS, equivalence, crossings, mutants (29 of 30 and 18
of 20) and coverage (99.7% of lines, 99.2% of branches). Power is 242.3 mW
in the peak-load window, of which 200.5 mW are the four slices at 50.13 mW
each.

Both misses are new with this run. The drop is new because the top's IR
analysis now carries each slice's current: run T3's power figure, 37.1 mW
with a drop of 1.63%, held none of it. The hold miss is on the scan inputs into slice 0, which the
functional constraints make a false path through the slices' scan pins, so
no ECO round that reads them can see it; the top's ECO round with
``scan_en`` free under those constraints had therefore added nothing there.

Power and IR over the peak-load window
--------------------------------------

Both levels now average power over the workload run's window in which the
slices scan 4-bit codes against their in-list vectors while the ranks
stream. The slice had no workload run before and took ``+test=widths``.

=========  ======================================  =========================================
Level      Before (runs S3 and T3)                 F1
=========  ======================================  =========================================
cse_slice  46.6 mW, drop 0.43% (whole widths run)  50.13 mW, drop 0.463% and 0.459%
cse_top    37.1 mW, drop 1.63% (slices not in)     242.3 mW with the slices, 3.95% and 4.09%
=========  ======================================  =========================================

Fixes after F1
--------------

The scan inputs. The top's ECO rounds gain a third, which loads the fast
corner alone with the shift mode's constraints and puts delay buffers on the
nets from the scan input ports to the slices' scan pins until each meets
hold by 20 ps. On the first rebuilt top it read ``scan_in[13]`` to ``[15]``
at 5.0 to 5.9 ps and added four buffers, and on the last eight.

The grid. Each slice draws about 72 mA from the bumps down M9, M8 and M7 to
its M6 pins, and the drop in F1 sat at the slices' centres. Three grids were
run; the top was rebuilt on F1's slice each time.

=======  ====================================================================  ===================
Grid     Straps                                                                Drop, VDD and VSS
=======  ====================================================================  ===================
F1       M7 pairs every 10.8 um, one M8 and one M9 strap of each net every 50  3.95%, 4.09%
I4       as F1 but 1.088 um M7 and a second set of 2.0 um M8 straps             2.40%, 2.51%
I8       M7 pairs every 5.4 um, the second set of M8 straps                     2.27%, 2.45%
I12      as I8, but M8 of each net every 12.5 um and three 2.0 um M9 a bump     1.29%, 1.42%
=======  ====================================================================  ===================

The grid of I4 broke the M7 width table (``M7.W.2``, which ends at 0.544 um;
a DRC run on it, I6, was stopped once 78 such markers had come up), so the
flow keeps the grid of I8. Moving M8 to one set every 25 um (runs I1 and I2)
cut M9 short of one bump point at the top edge, which the IR check refuses.
These three grids left the top over its 1.8%.

The kit's M7, M8 and M9 are all 0.4 ohm a square in the IR analysis, so
after I8 most of the drop lay in the lateral runs on M8 and M9. A rough sum
for one 50 um bump cell (3.7 uA per um2 over the slices) gave about 10 mV
along the single 1.6 um M9 strap between bump rows, 6 mV along the M8
straps between M9 columns and 1 mV on M7, close to I8's 15.9 mV. Grid I12
puts three 2.0 um M9 straps of the net under each 16 um bump pad, 5 um apart
(the grid generator drops a strap 2 um from its neighbour, which it did to
every second strap of a first try at four), reaching the die's edges so that
the outer rows' pads lie whole on them, and an M8 strap of each net every
12.5 um. The IR feed points are five along each of a pad's three straps,
written by scripts/bump_sources.py. M8 and M9 carry no signals at the top,
so routing is unchanged: the rebuilt top routed with 0 violations and read
+19.9 ps setup and +13.5 ps hold on the flow's extraction. Run I12, power
and IR alone on that rebuild, read 1.29% (VDD, 9.0 mV) and 1.42% (VSS,
9.9 mV), and cse_top:ir left signoff/pending.

The top's power and IR take each slice's power from the slice's own report,
which they find only while the slice's files match it byte for byte. Run
I3 had a slice GDS rebuilt with a new timestamp, counted the slices at 0 mW,
and so judged only the top's own 43 mW (1.42% and 0.97%); its figures are
not comparable.

=====  ===============================================  ==============================================
Run    Layout and checks                                Result
=====  ===============================================  ==============================================
I1     M8 every 25 um, 2.0 um M9; power and IR          error: a bump point lies on no VDD wire
I2     M8 every 25 um; power, IR and slack              IR the same error; slack 84 of 84, +4.8 ps
I3     grid of I4; power and IR, slices at 0 mW         not comparable
I4     grid of I4; power and IR                         fail, 2.40% and 2.51%
I5     grid of I4; slack                                pass, 84 of 84, setup +12.3 ps, hold +14.4 ps
I6     grid of I4; DRC, LVS, routing, grid              stopped: M7.W.2 markers
I7     grid of I4; flat timing of every mode            pass, 8 of 8
I8     grid of I8; power and IR                         fail, 2.27% and 2.45%
I9     grid of I8; slack and clocks                     slack passes, 84 of 84; clocks not finished
I10    grid of I8; DRC, LVS, routing, grid              LVS, routing, grid pass; DRC unfinished
I11    grid of I8; flat timing of every mode            pass, 8 of 8, setup +5.0 ps, hold +9.6 ps
I12    grid of I12; power and IR                        pass, 1.29% and 1.42%, 242.0 mW
=====  ===============================================  ==============================================

Runs I9 and I10 were stopped when this work had to end: the clock check of
I9 had not finished after 30 minutes, and the DRC deck of I10 had read 98 of
the top's 245 windows, whose markers fell in the same classes as F1's, which passed. A
whole sign-off run of the top with these fixes was then made as run F2, which
passed at both levels (release_1.0.rst).
