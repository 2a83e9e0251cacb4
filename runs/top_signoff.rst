First whole sign-off of the top
===============================

Run T3 ran ``signoff`` whole with ``--record`` on the layout of run T2b,
with the routed slice of S2g placed four times (RTL of the freeze commit,
about 75 minutes with 8 cores). It wrote the top's rows of
runs/signoff.csv. The verdict was SIGNOFF FAIL on three checks::

    slack fail setup/func/SS: -0.007043 ns (at least 0), rank0_data[2] to u_slice0/rank_data[2]; 58 of 15307 endpoints miss, by 0.1687 ns in all
    slack fail min_period/func/SS: -0.000571 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.002284 ns in all
    slack fail hold/shift/FF: -0.000258 ns (at least 0), scan_in[13] to u_slice0/scan_in[13]; 1 of 15325 endpoints miss
    clocks fail slew/func/TT: 84.54 ps (at most 60), u_write_buffer.u_bank1.wdata_q[11]$_DFF_P_/CLK; 23 of 6888 pins over
    gatesim fail synth/test=workload: fails from ones: %Error: cse_slice_ctrl.sv:398: Assertion failed in cse_top_tb.dut.u_u_slice0.u_ctrl
    gatesim fail synth/test=resets,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL at 2902.308 ns: read of 113c gives d053f20b, expected 00000000

Passed, with their main lines::

    ir pass drop/VDD | 1.632 % (at most 1.8), 11.4 mV at clkbuf_0_clk (260.01, 231.39)
    drc pass deck | ran 258 rules
    lvs pass opens | 0 of 39092 nets open
    routing pass rules | 0 violations
    equiv pass registers | 6892 of 6892 registers' next states proved equal to the synthesised netlist
    mutants pass all | 96.667 % (at least 85), 29 of 30 caught
    mutants pass control | 80 % (at least 70), 16 of 20 caught
    coverage pass lines | 99.358 % (at least 90), 1547 of 1557 covered
    coverage pass branches | 99.01 % (at least 90), 600 of 606 covered
    power pass total | 37.09 mW on the run test=workload, mode func, corner TT

The rest passed too: lock, placement, size, structure, design, grid, rtl,
crossings, parasitics, electrical, corners, bench, macros, constrained,
exceptions, sdc and goals. The levels check judged nothing, because the
slice's macro entry named no GDS; it does now, and the slice's S3 is not a
PASS, so the next whole run of the top will fail it until S3 does.

Causes and what followed:

- Both gate-level failures came from starting states the RTL run never
  sees. The slice control's assertions fired before the slice's first reset
  from an all-ones start, and the bench read a descriptor word that it had
  never written and expected 0, where a macro powers up unknown. The
  assertions now wait for a reset and the bench writes the word first.
  ``signoff run --only gatesim`` then passed 24 of 24 items on the same
  layout.
- The setup miss is the rank data into slice 0, 7 ps short. Slice 0's
  registers were 37 ps ahead of the top's mean, and one delay buffer in
  front of its gate moved them about 35 ps; the routed check of the flow
  read this path at -0.0 ps. The other misses are below a picosecond.
- The clock-pin slew is on the write-buffer banks' gated clocks. The flat
  read of T2b showed the same nets at 122.5 ps at SS. The tree builder's
  leaves on these nets are too long, as in the slice (slice_signoff.rst).

==========================  ===================
Figure                      T3
==========================  ===================
setup slack, func SS        -7.0 ps (58 endpoints)
hold slack, worst           -0.3 ps (shift FF, one scan input)
clock-pin slew at TT        84.5 ps (limit 60)
IR drop, worst rail         1.63% (limit 1.8%)
power (workload)            37.1 mW, slices and macros as their views state (estimate)
router violations           0
DRC deck, LVS               pass, pass
mutants, all and control    29 of 30, 16 of 20
coverage, lines, branches   99.4%, 99.0%
==========================  ===================
