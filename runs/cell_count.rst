Cell counts and the lane count
==============================

The requirements plan about 72,000 cells a slice at 16 lanes and 27,000 for
the top's own logic, and let ``LANES`` go from 8 to 16 to match the slice to
its estimate. We counted cells at the first synthesis of each level, with
the slow-corner libraries, registers kept under their RTL names, and the
slice as a black box in the top.

========================================  ========  =========  ===========
Synthesis                                 LANES     Cells      Registers
========================================  ========  =========  ===========
slice RTL, unit synthesis                 16        34,700     6,091
slice RTL, unit synthesis                 12        29,647     5,869
slice RTL, unit synthesis                 8         25,415     5,623
slice, first flow synthesis               16        31,713     6,387
top's own logic, first flow synthesis     n/a       27,445     6,610
========================================  ========  =========  ===========

Even at the largest accepted lane count the slice comes to less than half of
its estimate, so ``LANES`` stays at 16, the value nearest 72,000. Most of the
slice is the lanes (about 935 cells each), the unpacker (6,200), the
double-buffered in-list vector and job context (5,300) and the packer
(4,500). The top's own logic is within 2% of its estimate.

After the timing fixes of the slice (split range compares and a registered
copy of the selected in-list bank) the slice synthesizes to 35,121 cells and
places at 40,465; the top synthesizes to 27,561 and places at 32,558 (run P7
in the table of runs). The whole design, four slices and the top, is then
about 162,000 placed cells against the requirements' 315,000.

The sign-off limits take these first synthesis counts at 16 lanes as the
planned sizes (about 35,000 cells a slice and 27,500 for the top's own
logic) and set the cell ceiling at twice a level's planned size, 70,000 for
the slice, because synthesis settings alone move the count by about half.
