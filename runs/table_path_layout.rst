Layout of the table path (runs S24, T12 and T13)
================================================

Release 1.2 adds the truth-table path for codes of 1 and 2 bits to the
slice (scheduler, unpacker, lanes, packer and the range table in the
control block). Both levels were rebuilt from RTL with the flow as it stood
after release 1.1, at 8 threads.

Slice (S24)
-----------

Synthesis gives 36,608 cells and 6,129.8 um2 of cells without the macros,
against 33,912 cells and 5,911.5 um2 for release 1.1. The 218 um2 are over
the budget of 150 um2: the step's code count is 8 bits wide from the
scheduler to the packer, and the packer's mask and placement of a whole
beat's results sit beside the lane path's. The starting utilization is
63.7% in the frozen outline, within the one point that the floorplan check
allows around 63%, so the outline and the top's floorplan stay as they
were.

The slice routed with no router violations and met timing after its two
ECO rounds:

=======================================  ===========  ===========
Check                                    setup (SS)   hold (FF)
=======================================  ===========  ===========
Routed check, flow's own extraction      +15.8 ps     +11.5 ps
Sign-off, ``--only slack,electrical``    +20.4 ps     +10.6 ps
=======================================  ===========  ===========

Hold buffers are 3.95% of the cell area (276.0 of 6,992.7 um2) and SLVT
cells 7.5%. The worst clock-pin slew is at the unpacker's lane clock gate,
64.8 ps at SS and 52.0 ps at TT. The registers' clock pins read 44.6 ps and
32.5 ps.

Top (T12 and T13)
-----------------

T12 is the top as the flow stood, with two ECO rounds and the scan-input
round. The second round's repair left ``u_desc.cmd_data[7]`` into
``u_slice3`` at +12.0 ps on the round's estimate. The repair had put a slew
buffer on the net and made the buffer ahead of it SLVT. Once the round's
nets were routed, the buffer that drives the long wire to the east slice
read 146.3 ps in place of 125.8 ps, and the path missed by 25.9 ps:

::

    Startpoint: u_desc.cmd_data[7]$_DFFE_PP_
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
      57.7  850.5 ^ load_slew12708/Y (BUFx3_ASAP7_75t_L)
     146.3  996.8 ^ rebuffer2237/Y (BUFx4_ASAP7_75t_L)
      14.1 1010.9 ^ u_slice3/cmd_data[7] (cse_slice)
            -25.9   slack (VIOLATED)

The round repairs on the previous routing's extraction and routes its
changed nets afterwards, so a change on a long net can be judged on an
estimate that the routing then misses. T13 adds a third round of the same
kind ahead of the scan-input round. It starts from the routed wires of the
second, adds 48 cells and routes 132 nets again:

=================================  ==============  ==============
Check                              T12             T13
=================================  ==============  ==============
Routed check, setup SS             -25.9 ps        +11.4 ps
Routed check, hold FF              +14.9 ps        +14.9 ps
Sign-off, setup / hold             not run         +12.3 / +14.4 ps
Flat timing, setup / hold          not run         +7.0 / +11.5 ps
Hold buffers (of cell area)        n/a             5.76%
=================================  ==============  ==============

Flat timing (``make flat-timing``) passes in every mode at SS and FF. The
worst clock-pin slew at the top is at slice 3's clock gate, 68.2 ps at SS
and 59.0 ps at TT, with the registers at 49.9 ps and 32.7 ps
(``make clock-slew``). SLVT cells are 8.6%.

After the scheduler's stop fix (S25 and T14)
--------------------------------------------

The scheduler then gained one register that keeps an overflowed job
stopped until its abort step, since a restart could clear ``overflow``
while that step waited for result credits. Both levels were rebuilt from
RTL with the flow of T13. Synthesis gives 36,857 cells and 6,141.7 um2, a
starting utilization of 63.8%, and the routed checks read:

=========  ===========  ===========
Run        setup (SS)   hold (FF)
=========  ===========  ===========
S25 slice  +13.7 ps     +9.4 ps
T14 top    +13.0 ps     +15.0 ps
=========  ===========  ===========
