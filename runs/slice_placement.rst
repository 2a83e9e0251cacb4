Slice placement at full size
============================

Runs P1 to P7 of ``cse_slice`` went from synthesis through floorplan, scan
swap and stitch, global placement, resizing and detailed placement, at full
size with all four staging banks. Timing is the slow corner with scan flops,
clock gates, 5% derates and 21/8 ps uncertainty, and ideal clocks.

The first placement (P1, before chains) missed by 110 ps, and stitching the
chains (P2) made it 129 ps. The worst paths were the lanes' 32-bit range
compares, which synthesis had built as a ripple chain about 20 cells deep,
and the in-list selection behind the double-buffered context::

    Startpoint: u_ctrl.lookup_low_a[3]$_DFF_P_
    Endpoint: g_lane[1].u_lane.above_a$_DFF_P_
    ... 780.4   data arrival time
    g_lane[1].u_lane.above_a$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  651.1  780.4 -129.3 (VIOLATED)
    u_ctrl.lookup_high_a[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  651.8  773.9 -122.1 (VIOLATED)
    g_lane[12].u_lane.candidates[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  652.6  771.3 -118.7 (VIOLATED)

A setup repair step after resizing at placement (P3) closed it to +11.6 ps.
We fixed the cause in the RTL anyway, so that the margin does not rest on
repair: each compare is split by byte across the two predicate stages, the
selected in-list bank is copied into lookup registers at a job's first step,
and the March address counter only counts up. In P6 the last miss was the
unregistered ``rank_valid`` pin into the ring-full logic (-11.7 ps), which
the stream reader now resolves by computing the free count both ways and
letting ``rank_valid`` choose. P6 also placed the lockup latch at each
chain's end beside its scan-out pin.

P7 (the RTL of the commit that adds this record) meets timing::

    u_sched.remain[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  652.5  621.7   30.7 (MET)
    u_packer.queue_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  652.7  620.1   32.6 (MET)

========================  ===========  ===========
Figure                    P2           P7
========================  ===========  ===========
WNS                       -129.3 ps    +29.4 ps
TNS                       -33,801 ps   0
hold (ideal clocks)       -9.3 ps      -6.0 ps
placed cells              36,627       40,465
cell area                 5,687 um2    6,408 um2
SLVT share                n/a          5.8%
========================  ===========  ===========

The outline is 91.58 x 211.68 um at 62.4% starting utilization, smaller
than the plan's first estimate of 102 x 226 um because the slice
synthesizes to 34,500 cells, half the 72,000 estimate. Global placement
overflow was 0.099 in every run. Not checked in these runs: clock tree,
routing, and hold after the tree.
