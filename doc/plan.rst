Limequat-CSE plan
=================

Limequat-CSE scans dictionary-coded database columns as they stream out of
the four DDR5-5600 ranks behind the buffer chip. Each rank feeds its own scan
slice (``cse_slice``, placed as ``u_slice0`` to ``u_slice3``), which stages the
rank's beats in SRAM, unpacks codes of 1 to 32 bits, tests each code against a
predicate and packs one result bit per code into 128-bit bitmap words. The top
level (``cse_top``) dispatches jobs from a 64-entry descriptor table, carries
the words through a 4x4 crossbar into one write buffer per destination rank,
and sends them north on a single result stream. The engine is built in ASAP7
for 1.4 GHz with 21 SRAM macros. At 16 lanes a slice synthesizes to about
35,000 cells and the top's own logic to about 27,500, some 167,500 cells in
all. The requirements' estimate of about 315,000 cells counted about twice
the slice's size at 16 lanes. The design was neither padded nor cut to meet
that estimate (see "Cell counts and the lane count" in the run records).

Every slice is the same hardened block with no parameter override. Its size is
set by ``LANES``, the number of predicate lanes, which is 16 in this plan and
may lie between 8 and 16 (requirements, item 2). What is seen at the ports,
the command port, the registers, the TAP and the resets is specified in
"Limequat-CSE interface" and is not repeated here.

Units
-----

Data flows through a slice from its south edge to its north edge.

===============  =====================  =========================================================================================
Slice unit       Module                 Function
===============  =====================  =========================================================================================
stream reader    ``cse_stream_reader``  registers each rank beat, writes it into the ring, counts free beats and detects overflow
staging          ``cse_staging``        1,024-beat ring in four 256x128 banks, interleaved on the low two address bits
unpacker         ``cse_unpacker``       two-beat (256-bit) window, shift by bit offset, per-lane field select
predicate lanes  ``cse_lane``           ``LANES`` copies, each testing a code against two ranges or the in-list vector, or
                                        looking up the 1- or 2-bit codes of a field of the beat in the job's table
packer           ``cse_packer``         result bits into 128-bit words LSB first, zero fill of a job's last word, result FIFO
slice control    ``cse_slice_ctrl``     command port, double-buffered job context and in-list vector, range table, status outputs
slice BIST       ``cse_slice_bist``     March C- (``cse_march``) on the four staging banks, one fail bit each
===============  =====================  =========================================================================================

A rank write and a scan read fall in different banks except when their
address phases slip. In that cycle the read goes first, and the beat is
written in the next cycle. The stream reader keeps two beat registers, one
for even and one for odd ring addresses, so the waiting beat stays in its
register while the next beat, one address on, fills the other. The next
read and the next beat both fall in the following bank, so the waiting
beat's bank is always free in the next cycle. If that read comes, the next
beat waits in turn in the other register. A deferred beat reaches its bank
one edge later, and the scan never waits for the rank (design review R17).
Banks 0 and 2 (west) take their data from the even register and banks 1
and 3 (east) from the odd one, so a bank's functional data come straight
from one register. The in-list vector (1,024 flops, plus as many for the next
job) fans out to every lane, and it may be copied once per group of lanes
where its fan-out limits timing or routing.

===============  ======================================  =====================================================================================================
Top unit         Module                                  Function
===============  ======================================  =====================================================================================================
register port    ``cse_reg_port``                        ``reg_clk`` request/acknowledge port, crossed to ``clk`` by two-stage synchronizers
CSRs             ``cse_csr``                             control, rank enables, status, free space, overflow, done vector, error register
descriptor unit  ``cse_desc_unit``                       64x256 descriptor table, four-entry command queue per rank, job checks, dispatch over the command bus
crossbar         ``cse_crossbar``                        4x4 from slice result ports to write-buffer banks, round-robin per destination, back-pressure
write buffer     ``cse_write_buffer``                    one 256x128 bank per destination, four 64-word queues by source slice, a tag FIFO per queue
drain            ``cse_drain``                           round-robin over the sixteen queues onto the result stream
TAP and BIST     ``cse_tap``, ``cse_bist_ctrl``          IEEE 1149.1 TAP on ``tck``, BIST start and status, March C- on the top's five macros
clock and reset  ``cse_clock_gate``, ``cse_reset_sync``  per-slice, per-bank and per-unit clock gates, reset synchronizers
===============  ======================================  =====================================================================================================

The word address in a write-buffer bank gives the word's source slice, and
the bank holds no sideband bits. Each queue's tag FIFO holds four entries of job
tag and end pointer, and the drain takes ``result_tag`` and ``result_last``
from it. A full queue or a full tag FIFO holds its source slice through
back-pressure.

Slice pipeline
--------------

A job's parameters (tag, destination, width, predicate kind and the
last-code mark) travel down the pipeline with its codes. The next job's
context and in-list vector are loaded while the current job scans and take
over at the job boundary. This lets consecutive jobs follow each other with
no idle cycle. Each job's segment starts on a beat boundary.

The table gives the path from a staging read to the result word's write into
its write-buffer bank for codes of 8 bits or more, with no contention. Codes
of 1 and 2 bits go through the same stages on the table path (see `Codes of
1 and 2 bits`_). Cycle A begins with the clock edge that loads the read
address into the staging wrapper's register.

=====  ===============================================  ==========================================
Cycle  Work in the cycle                                Loaded at the end of the cycle
=====  ===============================================  ==========================================
A      staging macro reads the registered address       staging macro (read edge)
A+1    read data shifted by whole bytes in the window   shifted window register, window register
A+2    shift by the last offset bits, per-lane fields   lane code registers
A+3    predicate, first stage                           lane compare and in-list registers
A+4    predicate, second stage                          lane result bits
A+5    pack                                             slice edge register (``result_*``)
A+6    slice edge to the crossbar                       crossbar input register
A+7    crossbar                                         write-buffer wrapper register
A+8    bank write                                       write-buffer macro (write edge)
=====  ===============================================  ==========================================

That is 9 of the 11 cycles allowed (requirements, item 7). The byte shift
works on the macro's read data as they arrive, and the bit shift and the
field select share a cycle. Range and in-list
predicates both take two stages, which gives every job the same depth.
The south-edge path is shorter. Cycle P is the cycle in which the beat is
valid at the top-level pins.

=====  ===================================  ==============================
Cycle  Work in the cycle                    Loaded at the end of the cycle
=====  ===================================  ==============================
P      beat at the pins and into the slice  stream reader register
P+1    ring address and data                staging wrapper register
P+2    bank write                           staging macro (write edge)
=====  ===================================  ==============================

That is 3 of the 5 cycles allowed. A beat whose bank the scan reads in P+1
is written one cycle later, 4 cycles. Both latencies run from the start of
the first cycle to the macro's write clock edge. In cycle numbers, a word held in
the write-buffer wrapper's register in cycle B has a latency of B - A + 1, and
a beat held in the staging wrapper's register in cycle W has a latency of
W - P + 1. The RTL asserts both bounds on every beat and word.

A beat is read from the ring so that its data reaches the window in the cycle
in which the first group of codes that needs it is shifted, and not earlier.
No beat waits in the window, which keeps cycle A well defined.

Back-pressure never stalls a pipeline stage. Finished words enter a small
result FIFO whose head is the slice edge register, and the slice issues a
ring read only while that FIFO has room for all words that the groups in
flight may still complete. Where ``LANES`` does not divide 128, one group
can complete two words, a full word and the job's last word. At 16 and 8
lanes a group completes one word at most, so the packer's second-word path
is built only for the other lane counts, and the FIFO's room for two words a
group is a margin there. A step of the table path also completes one word at
most, but at w = 1 every step completes one, so there the FIFO's room sets
the rate.

Throughput
~~~~~~~~~~

For codes of 3 bits or more, each cycle the unpacker gives the lanes one
group of codes in stream order.
Where ``LANES`` codes fit in 128 bits (``LANES * w <= 128``) the group is
``LANES`` codes, and it may straddle two beats. Otherwise the group is all
codes that end in the newest beat, which is at most ``LANES``. The slice
evaluates min(``LANES``, 128/w) codes a cycle on average, and at 16 lanes it
takes a whole beat a cycle for w of 8 or more. That is its rank's full rate
of 179.2 Gb/s (1.4 GHz x 128 bits, or 5,600 MT/s x 32 bits). Groups must be
allowed to straddle beats for narrow codes, because groups confined to the
codes that end in one beat fall short of the rule for w of 3, 5, 6 and 7
(at w = 7 they give 18.3 codes in two cycles, 9.1 a cycle instead of 16).
Codes of 1 and 2 bits take the table path, which takes a whole beat in one
step and runs at the rate that the result FIFO allows.

Codes of 9 bits show why the group cannot be a fixed floor(128/w). The codes
ending in a beat number 15 in 2 of every 9 beats and 14 in the other 7, which
is 128 codes in 9 cycles, or 14.22 a cycle. A fixed group of 14 would fall one
code behind the rank every 4.5 cycles.

Codes of 1 and 2 bits
~~~~~~~~~~~~~~~~~~~~~

A predicate on a w-bit code is a function of its 2^w values, so for w of 1
and 2 the slice holds the job's predicate as a table of 2 or 4 bits and
looks up every code of a beat in one step. The lanes' compares are not used
for such a job (a table job). The table path is built where ``LANES``
divides 128, at 16 and at 8 lanes, and the lanes serve w of 3 to 32.

For an in-list job the table is bits 3 to 0 of the in-list vector. For a
range job, entry v is 1 when range A or range B holds v. Since v is at most
3, this needs only the bounds' low two bits and a test of their upper 30
bits. A range holds v when its low bound's upper bits are zero and its low
two bits are at most v, and its high bound either has an upper bit set or
low two bits of at least v. Slice control computes this range table when it
copies the job's bounds into the lookup registers, so the table changes with
the job at its boundary, as the bounds do. Every lane looks up pairs of code
bits in two four-entry tables that the slice derives once from the job's
table for all lanes. At w = 2 a pair is one code and the even table is the
job's table. At w = 1 a pair holds two codes, and for each pair value the
even table gives the entry of its bit 0 and the odd table that of its bit 1.

The scheduler plans every step of a table job as a read step of one beat at
window offset 128, which takes the lesser of the job's remaining codes and
128/w, and the job ends with the read of its last beat. There are no split
steps. The step's code count is 8 bits wide through the pipeline to carry
128. A table step passes the stages of the cycle table as follows.

==========  ===========================================================================================
Cycle       Work on a table step
==========  ===========================================================================================
A           staging macro reads the beat
A+1         the byte shift of 16 bytes takes the beat from the read data into the shifted window register
A+2         with no bit shift, lane j's field (bits 8j to 8j + 7 at 16 lanes) goes into its code register,
            and the lane's valid bit is low
A+3         predicate, first stage: each pair of code bits selects from the even and odd tables, and the
            results go into the lane's in-list registers in place of the in-list pick
A+4         predicate, second stage: the packer's select stage masks the results past the step's count and
            places them as a whole word (w = 1) or as the half word that the fill position names (w = 2),
            in the register that holds the fill position's one-hot decode for lane steps
A+5         pack: the placed bits are ORed into the open word, and a completed word goes to the slice
            edge register
A+6 to A+8  as for the lanes
==========  ===========================================================================================

A word of a table job is therefore in its write-buffer bank 9 cycles after
the read of its last beat, as at w of 8 or more. The lane fields of
128/``LANES`` bits and the byte shift of 16 bytes are built for the lanes'
own widths, so the table path adds no unpacker terms. At w = 1 result word j
is beat j of the job, and at w = 2 it is beats 2j and 2j + 1. No lane has a
valid code on a table step, so no lane result bit is set, and the packer's
word register serves both paths.

The reference model gives each job's result words and its ``done`` without
any timing, so the table path leaves it as it is. The benches check the
table path's words against it and its rate and latency against the figures
below.

The table looks up every position of a beat, the padding after the
segment's last code too, and a padding code can match (entry 0 is 1 for a
range that holds 0 or an in-list job with bit 0 set). The select stage's
mask clears every bit from the step's code count on. The count is below
128/w only in a job's last beat, so the last word keeps the zeros past its
last code that the interface requires. At w = 2 a last word that ends in its
lower half leaves the upper half zero, since the open word starts empty.

A table step is issued only while two result words are free, as every step
is. The result FIFO has five credits (the four-entry queue and the edge
register), and a word's credit returns in the cycle after the word leaves
the edge register. At w = 1 every step completes a word. With
``result_ready`` at 1, four steps run and the next one waits until the
first word's credit returns, about 4 beats in 9 cycles or 44% of the rank's
beat rate. At w = 2 a word takes two steps, which gives about 8 beats in 10
cycles, or 80%. The lanes of release 1.1 gave 12.5% and 25%. The slice
bench's rate run measures 56.9 codes a cycle at w = 1 (880 words in 1,980
cycles, 44% of the beat rate) and 51.2 at w = 2 (440 words in 1,100
cycles, 80%). The bench checks these figures, which are in "Limequat-CSE
interface", section "Scan rate". The FIFO was
not deepened, because the slice has no area to spare and the rate at these
widths is not a requirement. The table path was built for latency.
Requirement 2's min(``LANES``, 128/w), which is 16 codes a cycle at w of 1
and 2 and 16 lanes, is still met.

The result stream is the engine's shared limit at these widths. The drain
sends one word a cycle for all four slices, which is one rank's full beat
rate at w = 1. Two ranks that stream 1-bit codes at a beat a cycle offer two
words a cycle. The credits already hold each slice at w = 1 to about 0.44
words a cycle, and with three or four such slices the stream sets the rate,
a third or a quarter of a word a cycle each. The drain serves the slices'
queues in turn, and the slices behind it are held by back-pressure.

Latency of narrow codes
~~~~~~~~~~~~~~~~~~~~~~~

On the lanes, a beat that holds more codes than there are lanes (w of 3 to 7
at 16 lanes) is evaluated over several cycles. Each cycle takes up to
``LANES`` codes from the continuous bit stream, across a beat boundary where
needed, so the lanes evaluate min(``LANES``, 128/w) codes a cycle at every
width that they serve. A beat is read by the first step that needs any of
its codes, and its last code may be taken some steps later. A word's
latency, counted from the read of the beat that holds its last code, is 9
cycles plus one for each step between that read and the step that takes the
code.

At 16 lanes and w of 3 to 8, steps take 16 codes counted from the job's
start, and a full word of 128 codes ends where a beat ends, on a step
boundary. The read step of the word's last beat takes the codes left over
from the beat before and then the beat's own, and the two fill whole steps,
so the beat takes no more steps than its own codes need. At w = 3, for
example, 5 codes are left over, and with the beat's 43 they fill three
steps, which makes 11 cycles.

A job's last word usually ends inside a beat, and the leftover codes could
then push the beat's last code into one more step. The scheduler therefore
takes the leftover codes in a step of their own (a split step) before it
reads the job's last beat, whenever that does not lengthen the job. That is
the case exactly when at least as many codes are left over as the job's
last step would take otherwise. The beat's codes then start a fresh step. In
the other case the read step already takes the beat's last code in time.

The table gives the worst case at 16 lanes as ``make latency`` measures it
on the RTL of the whole block (tests/latency_tb.sv, run L3). It follows each
word from the staging read of the beat that holds its last code to the word
in the write-buffer wrapper's register, over jobs of 1 to 256 codes and two
longer ones at each width. The steps repeat every 128 codes, so this puts a
job's last word at every position in its beats. A model of the lanes' step
plan (``scripts/step_reach.py``) gives the same step counts for w of 3 or
more. The rate column is the share of the rank's beat rate that the slice
consumes, at w of 1 and 2 the share that the result credits allow with
``result_ready`` at 1.

========  ====================  =============  =========  ==========
w (bits)  codes ending in beat  worst latency  within 11  rank rate
========  ====================  =============  =========  ==========
1         128                   9              yes        44%
2         64                    9              yes        80%
3         42 or 43              11             yes        37.5%
4         32                    10             yes        50%
5         25 or 26              10             yes        62.5%
6         21 or 22              10             yes        75%
7         18 or 19              10             yes        87.5%
8         16                    9              yes        100%
9         14 or 15              9              yes        100%
10 to 32  4 to 13               9              yes        100%
========  ====================  =============  =========  ==========

At 16 lanes every width is within the 11 cycles of requirement 7. Before
release 1.2 the lanes took w of 1 and 2 in 8 or 4 steps a beat, which made
16 and 12 cycles (run L2 in the run records, "Latency of narrow codes").

At 16 lanes and below 8 bits a slice takes less than a beat a cycle, so a
rank that keeps streaming such codes at a beat a cycle fills its ring. A
lone rank at w = 1 overruns its ring after about 1,840 cycles from empty.
The host must keep such segments within the free space that ``stage_free``
shows.

At 8 lanes, the smallest size that requirement 2 accepts, the table path is
built too, and w of 1 and 2 keep their 9 cycles. The lanes then take 8 codes
a step, and w of 3 to 5 miss the bound. At w = 4, for example, a beat of 32
codes takes 4 steps, which makes 12 cycles. Counting 9 cycles and one for
each further step, the model of the step plan gives 14 cycles at w = 3, 12
at w = 5, 11 at w of 6 and 7, 10 at w of 8 to 15 and 9 above. The bound is
therefore claimed at the built size of 16 lanes only.

Write buffer and drain
----------------------

A write-buffer bank has one port and makes one access a cycle. The drain
picks its next queue a cycle ahead, and its read wins the bank. The crossbar
writes a bank in the cycles in which the drain does not read it, and a slice
whose word can't be written is held by back-pressure. The crossbar passes at
most one word a cycle to each destination, and the drain sends at most one
word a cycle in all.

Four slices sending 8-bit results to one destination offer half a word a
cycle, and a job's zero-filled last word pushes this over half. Jobs of 1,040
codes take 65 beats and give 9 words each. Four slices then offer 36 words in
65 cycles, and a write plus a read for each word would need 72 accesses in 65
cycles.

To avoid this, a word whose source queue is empty, in a cycle without a drain
read of its bank, goes from the crossbar along a bypass path to the drain and
is not written to the bank. For the latency bound it counts as written at the
edge at which the bank would have written it. With ``result_ready`` at 1, the
four slices in the case above send nearly all their words this way.

Words are queued when ``result_ready`` is held at 0 or the drain serves other
destinations. Because drain reads win, a backlog of N words drains in about
N cycles once ``result_ready`` returns, while the destination's slices are
held back. The slices lose those cycles, which their rings absorb. At 8 bits
or more a slice can't win lost cycles back while its rank streams, so the
receiver's stalls, summed over a rank's unbroken stream, must stay below the
ring's free space (1,024 beats less the reader's working margin) or the ring
overflows. For example, a 200-cycle stall with four slices on one destination
at 0.565 words a cycle left a backlog of 112 words, which drained 115 cycles
after the stall ended (smoke simulation of the top with the slices as RTL).

Jobs and errors
---------------

The descriptor unit checks each queued descriptor, then sends range A, range
B and start over the shared command bus (70 wires, 6 address and 64 data,
with a valid and a ready per slice), one command a cycle. An in-list job also
carries its 16 in-list words. Sustained scanning across job boundaries needs
the host to queue jobs as fast as the slices finish them. A register access
takes about 4 ``reg_clk`` plus 6 ``clk`` cycles (about 20 ns). Queuing a
range job whose descriptor is already written takes one access, about 28
``clk`` cycles, and an in-list job with its 32 in-list writes about 940. The
four ranks share the register port. Over a long run each rank's range
jobs must last 4 x 28 = 112 cycles on average, and its in-list jobs about
3,760. Shorter jobs leave a slice idle between them while the ring absorbs up
to 1,024 beats of the rank's lead.

A beat that arrives at a full ring is dropped and the slice enters its
overflow state. The active job ends with its current word as its last word
and with an error, a pending job ends at once, and later beats and starts are
ignored until a restart command empties the ring. The rank then resends from
a segment boundary. The full sequence is in "Limequat-CSE interface",
section "Staging overflow", and the error codes and queue rules are in its
sections "Register map" and "Job queue and dispatch". A job is reported done
only when its last word transfers on the result stream, and a descriptor in
flight cannot be queued again (section "Done vector").

Clocks, resets and modes
------------------------

===========  ===========  ==================  ========================================
Clock        Port         Functional period   Relation
===========  ===========  ==================  ========================================
``clk``      ``clk``      0.714 ns (1.4 GHz)  core, setup uncertainty 21 ps, hold 8 ps
``reg_clk``  ``reg_clk``  4.0 ns (250 MHz)    asynchronous to ``clk``
``tck``      ``tck``      20.0 ns (50 MHz)    asynchronous to both
===========  ===========  ==================  ========================================

===========  =============================================  ====================================================================
Mode         Clocks                                         Case analysis
===========  =============================================  ====================================================================
``func``     clk 0.714, reg_clk 4.0, tck 20.0 ns            ``test_mode`` 0, ``scan_en`` 0
``shift``    clk and reg_clk 10.0 ns in phase, tck 20.0 ns  ``test_mode`` 1, ``scan_en`` 1
``capture``  as shift                                       ``test_mode`` 1, ``scan_en`` 0
``bist``     as func                                        ``test_mode`` 0, ``scan_en`` 0, memory wrappers on their BIST inputs
===========  =============================================  ====================================================================

Each mode has its own SDC under these names. The tester drives ``clk`` and
``reg_clk`` in phase in shift and capture, so those two are timed against
each other there and stay asynchronous in func and bist. The two trees are
not balanced against each other (about 350 ps apart at SS), so scan test
follows two rules. A chain passes from ``reg_clk`` flops to ``clk`` flops
only through a lockup latch, and a capture pulses either ``clk`` or
``reg_clk``, never both. Functional paths between the two clocks therefore
keep only a one-period bound in shift and capture, with no hold check.

The core and register-port domains use synchronous resets behind a two-stage
reset synchronizer, because no ASAP7 scan flop has an asynchronous reset. In
scan test ``test_mode`` bypasses the synchronizers, and the tester holds
``rst_n`` and ``reg_rst_n`` high from before the first shift until after
the last capture. The TAP keeps the
asynchronous ``trst_n`` and is not scanned. Each slice receives the top's
synchronized core reset on its ``rst_n`` through a register in the band above
it. Minimum reset lengths and the effect of each reset alone are in
"Limequat-CSE interface", section "Resets".

The core clock enters on the north edge above the column. The top's tree
runs through the band to each slice's ``clk`` pin at the centre of its north
edge, and each slice builds its own tree behind that pin. The north outputs
leave the top's output registers 714 - 21 - 321 = 372 ps. With about 45 ps of
clock-to-output and 55 ps of route to the pins, those registers may sit at
most about 270 ps of insertion from the clock pin at SS, while a slice's
flops sit roughly 300 to 450 ps from it. The one-cycle paths between slices
and top are therefore judged by flat timing across the hierarchy, and the
top-to-slice paths will need some hold buffering.

The top's tree builder balances each slice's clock pin by the longest
internal clock path in the slice's view, which leaves the slice's registers
on average 40 to 50 ps ahead of the top's. The slice's views therefore
record its mean register arrival, and the top's ECO round puts delay buffers
in front of each slice's clock gate until the two means meet (one BUFx4 per
slice in run T2b).

Clock gating
~~~~~~~~~~~~

Every gate is an ICGx1 behind ``cse_clock_gate``, with its scan enable driven
by ``scan_en``.

=========  =========================  ===============================================================
Gate       Placed in                  Enabled by
=========  =========================  ===============================================================
per slice  top band, above the slice  the rank's enable, held until the slice is idle after a disable
per bank   slice and column           an access in flight to that staging or write-buffer bank
per unit   slice and top              activity of the unit (in-list loading, descriptor unit, BIST)
=========  =========================  ===============================================================

Every enable is forced on while its domain's reset or reset pipeline is
active and while BIST runs. Each slice then sees clock edges during reset,
and BIST always finishes. Clearing a rank's enable is a request. The top closes
that slice's gate only once the slice reports idle, with no valid result word
and an empty command port, and from then on masks the slice's valid, ready
and status outputs.

Test
----

Scan covers every flop in the ``clk`` and ``reg_clk`` domains. ASAP7's SDFH
scan flops have only a QN output, so the chains invert. Each slice has 16
chains balanced to within 3%, which run from its west edge to its east edge
and each end on a lockup latch (DLLx1) clocked by the slice's clock. At the
top, chain i of slice 0 continues into chain i of slice 1 and on to slice 3,
which makes 16 top-level chains from ``scan_in[15:0]`` on the west edge to
``scan_out[15:0]`` on the east edge. The top's own flops form 8 more chains,
``scan_in[23:16]`` to ``scan_out[23:16]``, balanced to within 3% among
themselves, with a lockup latch wherever a chain passes from ``reg_clk``
flops to ``clk`` flops. Chains are ordered by placement. Shift and capture
run at 100 MHz.

Memory BIST runs March C- at 1.4 GHz on all 21 macros, with one pass/fail bit
per macro. Each slice tests its four staging banks, and the top's controller
tests the four write-buffer banks and the descriptor table. March C- makes 10
accesses per word, 2,560 on a 256-word bank. BIST is started and read through
the TAP ("Limequat-CSE interface", section "TAP"), starts only while the core
is idle, and leaves the contents of all macros undefined.

Floorplan
---------

The die is 2:1 with its long sides south and north. The four slices stand in
a row along the south edge in rank order from west to east, each with its
rank's pins straight below its stream reader. The top owns a T-shaped region
made of a band along the north edge and a central column between slices 1
and 2 that runs the full height of the die. The band carries the crossbar's
input buses, the command bus, the register port and the TAP. The column holds
the four write-buffer banks as two facing pairs stacked one above the other,
with the descriptor table below them, and the crossbar and drain in the strip
between the banks of each pair. A full-width band tall enough for the 84 um
banks would have left most of its area empty.

Inside a slice, two staging banks stand on each of the west and east edges,
one above the other, with their pins facing inwards (MY on the west, R0 on
the east). The stream reader sits at the south centre, the read mux and
window at mid-height between the two bank columns, and the unpacker above
them in the central column. The lanes and in-list vectors run across the full
width at the top, with the packer and the result port at the north edge. The
result and command pins sit at the centre of the north edge, which keeps the
longest route to the column, from slice 0 or slice 3, to about 200 um. No
macro is rotated by 90 degrees, since the FinFET poly direction is fixed.
Flips (MX, MY, R180) are allowed.

=====  ====================================================================================================================
Edge   Top-level ports
=====  ====================================================================================================================
south  ``rank0_*`` to ``rank3_*``, each under its slice's stream reader
north  ``result_*``, ``clk``, ``rst_n``, above the central column
west   ``reg_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in[23:0]``
east   ``scan_out[23:0]``
=====  ====================================================================================================================

=====  ======================================================================================
Edge   Slice ports
=====  ======================================================================================
south  ``rank_valid``, ``rank_data``
north  ``clk``, ``rst_n``, command, result, status and BIST ports, ``test_mode``, ``scan_en``
west   ``scan_in[15:0]``
east   ``scan_out[15:0]``
=====  ======================================================================================

Slices route signals on M1 to M6 and put their supply pins on M6. The top
routes signals up to M7 and uses only M7 over the slices. M8 and M9 carry
power, fed from VDD and VSS bumps on a 50 um grid over the whole outline, and
the bump positions are the power sources for the IR analysis. The top's grid
reaches the slices' M6 supply pins through M7 straps.

Sizes and margins
-----------------

The cell area rests on the first estimate of 9,000 um2 a slice, and the
layout run's figure replaces it. Every figure that rests on the fakeram
macros' typical-only views is an estimate.

**Slice.** The four staging banks take 4 x 16.72 x 84.0 = 5,618 um2. At 63%
starting utilization the slice needs (9,000 + 5,618) / 0.63 = 23,203 um2.

**Outline and die.** Along the south edge the die holds four slices of width
s, two 10 um channels, two 10 um gaps beside the column and the 70 um
column, 4 s + 110 um in all. Its height is the slice height h plus the 25 um
band. A 2:1 die needs 4 s + 110 = 2 (h + 25), so h = 2 s + 30, and with
s x h = 23,203 um2 this gives a slice of 100.5 x 230.9 um. The die is then
4 x 100.5 + 110 = 512 um wide and 230.9 + 25 = 256 um tall, which is 2:1 with
channels and gaps within the 12 um limit. The floorplan adds small end gaps
and core margins to this, and its figures replace these.

**Frozen outline.** At RTL freeze the outline was fixed from the first flow
synthesis at 16 lanes, and the floorplan script now takes it as an input.
The slice's cells take 5,967 um2 with their scan flops, and with the banks'
5,618 um2 they need 18,389 um2 of core at 63%. The core lies 1.08 um inside
the die at the west and east edges and 2.16 um at the south and north, and
the slice's aspect is the one that makes the top 2:1 with a band of at least
25 um. That gives a slice die of 92.016 x 209.520 um (19,279 um2), whose core
of 89.856 x 205.2 um starts at 62.8% utilization. Along the top's south edge
stand two 4.32 um end gaps, four slices, four channels of 10.0 to 10.4 um and
the 69.4 um column, 489.24 um in all. Half of that, 244.62 um, is the top's
height, which leaves 30.78 um above the slices for the band and the south
strip of rows. The top's die is 119,678 um2. Both outlines stand as
``SLICE_DIE`` and ``TOP_DIE`` in the Makefile, and the sign-off limits hold
each level's die area to at most 19,500 um2 and 121,000 um2.

**Table path.** In the slice's core of 18,438 um2 one point of utilization
is 184 um2. Release 1.1 starts at 62.5% (run F6), and the table path of
release 1.2 was budgeted at 150 um2 of synthesized cells, because its
lookups read the lanes' existing code registers and it shares the packer's
word register. The lane fields and byte-shift terms that only the lanes'
1- and 2-bit steps used are no longer built. Synthesis of the release 1.2
RTL gives about 230 um2 more (6,141 um2 of cells, against 5,912 um2) and a
starting utilization of 63.8%. That is over the budget but within the 63%
target and the check's tolerance of one point, so the slice keeps its
frozen outline and the top's floorplan is unchanged. Most of the excess
comes from the step's code count, which is 8 bits wide from the scheduler
to the packer, and from the packer's mask and placement of a whole beat.

**Column.** The column's macros stack to 2 x 84.0 + 46.8 = 214.8 um. With
2 um halos (2 + 84 + 4 + 84 + 4 + 46.8 + 2) the stack is 226.8 um tall and
fits beside the 230.9 um slices under the band, with 4 um to spare. Across
the 70 um column a pair of banks with halos takes 2 x (2 + 16.72 + 2) =
41.4 um, which leaves a 28.6 um strip between them for the crossbar, the
wrapper registers and the drain. The top's region (band and column,
28,960 um2) holds 7,174 um2 of macros and about 3,400 um2 of cells (27,000
cells at the slices' density). Its size is set by wiring and macros, not by
its cells.

**Inside the slice.** A bank column of 20.72 um on each side leaves 59 um in
the middle, and the two stacked banks (176 um with halos) leave 55 um across
the full width at the top for the lanes, the in-list vectors and the packer.

**Band.** A 25 um band holds 25 / 0.048 = 520 M4 tracks and 25 / 0.064 = 390
M6 tracks, 910 in all. Just west of the column it carries slices 0 and 1's
result, status, BIST and command handshake wires (2 x 168), the 70-wire
command bus, the register port's 83 wires to the column and about 30 TAP and
BIST wires, about 520 wires or 57% of the tracks.

**Slice port budgets.** The path from the slice edge register to the
crossbar input register has one cycle, 714 - 21 = 693 ps after setup
uncertainty. A buffered route of about 200 um takes about 300 ps. With about
50 ps for the top register's clock-to-output or setup and 50 ps kept for clock
skew between the slice's clock pin and the column, the outside share is
400 ps. The slice keeps 293 ps for its own insertion, clock-to-output and
route to the pin. The top drives all slice inputs from registers, and the
inputs get the same split.

======================================================  =====  =================  =================================================
Slice ports                                             Edge   Budget outside     Derivation
======================================================  =====  =================  =================================================
``rank_valid``, ``rank_data``                           south  input 300 ps       top's 286 ps plus the short stub from the die pin
``cmd_*``, ``result_ready``, ``bist_start``, ``rst_n``  north  input 400 ps       50 ps clock-to-output, 300 ps route, 50 ps skew
``result_*``, ``cmd_ready``, status, ``bist_*``         north  output 400 ps      300 ps route, 50 ps setup, 50 ps skew
``scan_*``, ``test_mode``                               all    20% of the period  as at the top, in all modes
======================================================  =====  =================  =================================================

The slice's sign-off configuration holds these budgets, and flat timing
judges the real paths.

**Staging read.** The fakeram's typical access time is 218 ps, or 240 ps with
the 10% derate that its instances get, which leaves about 450 ps in cycle A+1
for the route from the four banks through the read mux into the window
register. This is an estimate.

**IR drop.** The limit is 3% static drop at 1.25 times peak-load power. Static
drop scales with current, which makes the limit 3 / 1.25 = 2.4% at the
workload's own power. It is shared as 1.8% for the top (bumps to slice pins and
top cells) and 0.6% inside a slice (M6 pins to cells), 12.6 mV and 4.2 mV at
0.70 V. The top takes the larger share because it carries the whole die's
current from the bumps down the via stack. The macros are taken at 3.0 mW
for each 256x128 and 2.5 mW for the 64x256, 62.5 mW in all.

**Power at 1-bit codes.** The peak load stays that of requirement 8, so the
IR limit keeps its meaning. Beside it, ``make power-w1`` runs the power
check on the slice bench's rate run, in the middle of its job at w = 1 where
the result credits set the rate (800 words in 1,800 cycles). On run F10's
slice that gives 40.7 mW, against 52.0 mW at the peak load. Both figures
are estimates, since the fakeram macros have typical views only.
