First routed top and its partial sign-off
=========================================

Run T1 took ``cse_top`` from placement through the clock tree, global and
detailed routing, the ECO round, fill and GDS, with the routed slice's
views and its GDS merged in, and started a whole ``signoff`` run, which was
stopped after about 55 minutes in the DRC deck. The RTL is that of commit
"Check the slice's BIST time and every reachable byte shift" except for two
later rewrites in the descriptor unit and CSRs (same function, made for the
mutant flow), so the figures below are one commit behind.

The clock tree gives clk 205 to 630 ps of insertion including the slices'
clock pins, reg_clk 259 to 272 ps and tck 301 to 303 ps. Detailed routing
ended with 0 violations; global routing left 12 tracks of overflow, which
the detailed router resolved. The ECO round re-added 121 port buffers.

Sign-off lines, from the checks that finished::

    slack fail setup/func/SS   -228 ps, scan_in[19] to u_reg_port.reg_rdata[23] SI (22 endpoints)
    slack fail min_period      -13 ps on u_slice0/clk, inherited from the slice's own miss
    slack fail hold/shift/FF   -290 ps, u_reg_port.request_level to u_request_sync.stage1 (50 endpoints)
    slack fail removal/shift   -95 ps, rst_n to u_core_reset_sync
    crossings fail unlisted    trst_n into the TAP's synchronizers; raw reg_rst_n into u_reg_port
    gatesim fail synth         assertion at cse_scan_sched.sv in u_slice2, before reset from a random start
    ir error                   power source ['M9', 488.58, 39.66] lies on no wire of VDD

Passed: lock, placement, size, design, structure, grid, equiv, routing,
LVS, parasitics, electrical, corners, bench, coverage, power and macros.

The causes, as far as they were read:

- The functional SDC of the flow leaves ``scan_en`` free, so the timer
  takes the scan input into the reg_clk flops' SI pins as a functional
  path. In sign-off the case analysis holds ``scan_en`` at 0 in func, and
  this path should fall away there; its showing in the func report is to be
  traced in the SDC.
- In shift and capture clk and reg_clk are one tester clock, but the two
  trees differ by about 350 ps, so the register-port synchronizers and the
  reset bypass see hold and removal misses. Either the reg_clk tree is
  balanced to clk's or those synchronizer paths get test-mode exceptions
  with a written reason.
- The assertion fired before the slice's reset from a random start; the
  assertions now wait for a reset to have been seen.
- The bump list was written before the banks moved; it has been corrected
  and not re-run.

================================  ==========
Figure                            T1
================================  ==========
placed WNS (ideal clocks)         +1.3 ps
routed WNS after ECO (flow)       -220.9 ps (the scan path above)
routed hold after ECO (flow)      +15.2 ps
cells                             45,929
cell area                         6,165 um2
router violations                 0
================================  ==========

Not reached: DRC, mutants, rtl, clocks, sdc, constrained, exceptions,
levels and goals.
