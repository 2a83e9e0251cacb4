Second routed top
=================

Runs T2a and T2b took ``cse_top`` from synthesis to GDS on the routed views
of the slice, with the constraints that time every scan input on ``clk``,
bound the register-port crossings in shift and capture, and hold both core
resets high in scan test. Each took about 20 minutes on 8 threads. Figures
are the routed check's, which reads the final database with the flow's
extracted parasitics and the slice's timing views, one corner a session.

T2a (on slice S2c) ended at -55.7 ps setup at SS, from ``rank2_valid`` into
``u_slice2``, with the slice-to-crossbar paths at -22.6 ps::

    rank2_valid u_slice2 -55.7
    rank3_valid u_slice3 -54.7
    u_csr.gate_enable[3]$_SDFF_PP1_ g_slice[3].u_gate.u_icg -30.8
    u_slice2 u_crossbar.main_data[366]$_DFFE_PP_ -22.6

Two causes were read off the paths:

- The slice-to-crossbar path carried ten hold buffers, about 380 ps at SS,
  and had 200 ps of hold slack at FF after extraction. Global route had
  inserted 4,763 hold buffers on its estimates, 9.9% of the top's cell area
  against the 7% target. Repair at global route is now off, and the ECO
  round mends hold on extracted parasitics.
- The tree builder balances a slice's clock pin by the view's longest
  internal clock path (about 400 ps), so the slices' registers came out on
  average 37 to 49 ps ahead of the top's, and the rank inputs, which count
  from the top's mean clock arrival, lost that much. The slice's views now
  record its mean register arrival, and the ECO round puts one BUFx4 in
  front of each slice's clock gate (``flow/slice_clock.tcl``), which also
  moves the gate's enable check later.

T2b (on slice S2g) then met both corners within a rounding step:

==============================  ==========  ==========
Figure                          T2a         T2b
==============================  ==========  ==========
setup, func SS                  -55.7 ps    -0.0 ps
hold, FF                        +15.0 ps    +12.8 ps
hold buffers, share of area     9.9%        3.6%
SLVT share of cells             not read    10.0%
router violations               0           0
unrouted nets                   0           0
==============================  ==========  ==========

The ECO round of T2b reported::

    slice clock: u_slice0 registers 37.4 ps ahead of the top's mean of 572.1 ps, 1 delay buffers
    slice clock: u_slice1 registers 48.6 ps ahead of the top's mean of 572.1 ps, 1 delay buffers
    routed: setup -39.3 ps, tns -159.1 ps, hold -23.8 ps
    after the ECO: setup -8.6 ps, tns -267.3 ps, hold 13.5 ps

The final extraction, after metal fill, left ``rank0_data[2]`` into
``u_slice0`` at -0.0 ps (between -0.05 and 0). The clean-checkout build of
the same commit gave the same final DEF, byte for byte.

Flat timing of T2b with the four slices' final netlists and parasitics
(``make flat-timing``) met hold in every mode and both corners, and setup
in shift and capture. In func and bist it missed setup by 29.0 ps at SS on
126 endpoints, the rank data into ``u_slice0``'s stream reader: read flat,
the port budgets count from the mean clock arrival over every register,
the slices' included, which moves the reference. The same read showed
clock-pin slew up to 122.5 ps at SS on the write-buffer banks' gated clocks
(1,147 pins over 60 ps at SS, 100 at FF), which the sign-off clock check
judges at the typical corner.

The scan shift through all 24 chains and BIST through the TAP (pass on all
21 macros, and the expected fail bit with a fault in write-buffer bank 2 or
in staging bank 3 of slice 1) passed on the T2b netlists.
