Top placement at full size
==========================

Runs P4 to P7 of ``cse_top`` placed the top's own logic, the four
write-buffer banks and the descriptor table around four copies of the
slice's abstract, which comes from the placed slice with ideal clocks. The
die is 491.40 x 245.70 um (2:1), with a 27.5 um north band, a 73 um column
between slices 1 and 2, and channels and gaps of 10.0 to 10.4 um.

The first top (P4) missed by 394 ps. The rank ports' input buffers landed
over 100 um from their pins because no rows lay under the slices, and the
scan chain from slice 1 to slice 2 across the column was timed at 714 ps in
functional mode. We added a 4.32 um strip of rows along the south edge, cut
the slices' scan inputs from functional timing (the scan enable holds them
off; see below), and gave the slice's rank inputs a 330 ps budget, the top's
286 ps plus its port buffer and a few microns of wire.

In P5 (-96 ps) the scan outputs came through lockup latches at the chain
ends, which open half a cycle late, against a 143 ps functional budget. The
top's own chains now end without a latch, and the slice's scan outputs
leave 40 ps for the top. After the top RTL gave each unit its own reset
copy and registered the drain's read decision, P7 meets timing::

    u_crossbar.main_valid[2] -> u_write_buffer.slot1_data[3]   slack +13.7 ps

========================  ===========  ===========
Figure                    P4           P7
========================  ===========  ===========
WNS                       -394.3 ps    +13.7 ps
TNS                       -23,248 ps   0
hold (ideal clocks)       +27.9 ps     +22.6 ps
placed cells              32,221       32,558
cell area                 4,902 um2    5,014 um2
SLVT share                n/a          10.2%
========================  ===========  ===========

The false path to the slices' scan inputs in func and bist mode rests on
the scan enable being 0 there. The early sign-off notes that it is not yet
proved; the proof is the equivalence of the stitched netlist with the RTL
under ``scan_en`` = 0, which is open. Not checked in these runs: clock
tree, routing, flat timing with the slices' netlists.
