Limequat-CSE interface
======================

This document gives what is seen at the ports of ``cse_top`` and ``cse_slice``
and at the register port. Everything a testbench needs to check the engine is
given here once. Times are in cycles of the clock named in each table.

The engine scans dictionary-coded columns. A job names a code width ``w``
(1 to 32 bits), a code count and a predicate. Its rank streams the column
segment as 128-bit beats, codes packed LSB first across beats, and the
segment starts on a beat boundary, so a job consumes ``ceil(count * w / 128)``
beats. Each code gives one result bit, and the bits are packed LSB first into
128-bit result words. Bit ``i`` of word ``j`` is the result of code
``128 * j + i``. Bits past the last code of the last word are zero, whatever
the padding after the segment's last code holds.

Predicates
----------

A range job tests each code ``c`` against two inclusive ranges taken from its
descriptor. The bit is 1 when ``lo_a <= c <= hi_a`` or ``lo_b <= c <= hi_b``.
A range with ``lo > hi`` matches nothing. Codes and bounds compare as
unsigned 32-bit numbers, with codes narrower than 32 bits zero-extended.

An in-list job (``w`` of 10 or less) looks each code up in a 1,024-bit vector.
The bit is ``inlist[c]``. The vector is loaded for each job through the rank's
in-list window (see `In-list vector`_).

Top-level ports
---------------

All ``clk`` ports are sampled and driven on the rising edge.

========================  =====  =========  =================================================
Port                      Dir    Clock      Function
========================  =====  =========  =================================================
``clk``                   in     .          core clock, 1.4 GHz
``rst_n``                 in     async      core reset, active low
``rankK_valid``           in     clk        rank K beat valid (K = 0 to 3)
``rankK_data[127:0]``     in     clk        rank K beat
``result_valid``          out    clk        result word valid
``result_ready``          in     clk        receiver takes the word in this cycle
``result_data[127:0]``    out    clk        result bitmap word
``result_rank[1:0]``      out    clk        destination rank of the word
``result_tag[5:0]``       out    clk        descriptor index of the job
``result_last``           out    clk        last word of the job
``reg_clk``               in     .          register port clock, 250 MHz
``reg_rst_n``             in     async      register port reset, active low
``reg_req``               in     reg_clk    access request, held until ``reg_ack``
``reg_write``             in     reg_clk    1 for a write
``reg_addr[15:0]``        in     reg_clk    byte address, bits 1:0 ignored
``reg_wdata[31:0]``       in     reg_clk    write data
``reg_ack``               out    reg_clk    access complete
``reg_rdata[31:0]``       out    reg_clk    read data, valid while ``reg_ack`` is 1
``tck``                   in     .          TAP clock, 50 MHz
``trst_n``                in     async      TAP reset, active low
``tms``, ``tdi``          in     tck        IEEE 1149.1 inputs, sampled on rising ``tck``
``tdo``                   out    tck        IEEE 1149.1 output, changes on falling ``tck``
``tdo_en``                out    tck        1 while ``tdo`` carries data (Shift-IR, Shift-DR)
``test_mode``             in     static     0 in functional and BIST use, 1 for scan test
``scan_en``               in     clk        scan shift enable, also forces clock gates on
``scan_in[23:0]``         in     clk        scan chain inputs
``scan_out[23:0]``        out    clk        scan chain outputs
========================  =====  =========  =================================================

Rank K's beats go to slice K. A rank beat is a valid-only transfer: the
engine takes every beat with ``rankK_valid`` at 1 into that slice's staging
ring, and drops it only as described under `Staging overflow`_.

The result stream carries one word a cycle for the whole engine, and the
four slices share it. Two ranks that stream 1-bit codes at a beat a cycle,
for example, offer two words a cycle. With three or four slices at w = 1
the stream, and not the slices, sets the rate (see `Scan rate`_). A write
buffer sustains any rate up to one word a cycle while its queues are empty,
because words then pass straight to the drain. Words queue while
``result_ready`` is 0 or the drain serves other destinations. The drain's
reads then win the bank, a backlog of N words drains in about N cycles, and
the slices behind it are held by back-pressure meanwhile, so their rings
must absorb the receiver's stalls.

The result stream is a valid/ready stream. A word transfers in a cycle with
``result_valid`` and ``result_ready`` both 1. Once ``result_valid`` is 1, the
word and its sideband hold until it transfers. ``result_valid`` never waits
for ``result_ready``, at the top's port or at a slice's. Words of different jobs can
interleave on the stream, because the drain serves its sixteen queues in turn.
While no new word arrives, every queue that holds a word sends one between
two words of any other queue. Each destination's bank holds four queues of
64 words, one per source slice, and each queue's tag FIFO holds four jobs; a
full queue or tag FIFO holds its source slice. The drain holds up to six
words that it has already taken from the queues (its output register and a
five-word FIFO), and these leave first, in the order taken.
A receiver separates them by ``result_rank`` and ``result_tag``. The words of
one job arrive in order, and its last word has ``result_last`` set.

With the ring empty, ``result_ready`` at 1 and no other traffic, the word
that a job's last beat completes transfers on the result port at most 15
``clk`` cycles after the edge that takes the beat at the rank pins, 16 at w
of 4 to 7 and 17 at w = 3.

Slice ports
-----------

The slice works on ``clk`` alone. Every output is driven from a register.

========================  =====  =================================================
Port                      Dir    Function
========================  =====  =================================================
``clk``                   in     core clock, gated per slice at the top
``rst_n``                 in     synchronous reset, active low, already synchronized; registered once in the slice, so its registers reset at the second ``clk`` edge with ``rst_n`` low
``rank_valid``            in     beat valid
``rank_data[127:0]``      in     beat
``cmd_valid``             in     command write
``cmd_ready``             out    slice takes the command in this cycle
``cmd_addr[5:0]``         in     command address (table below)
``cmd_data[63:0]``        in     command data
``result_valid``          out    result word valid
``result_ready``          in     top takes the word in this cycle
``result_data[127:0]``    out    result word
``result_dest[1:0]``      out    destination rank from the job
``result_tag[5:0]``       out    tag from the job
``result_last``           out    last word of the job
``busy``                  out    a job is active or pending, or a result word is held
``done``                  out    one-cycle pulse: a job ended
``done_tag[5:0]``         out    tag of the job that ended, valid with ``done``
``stage_free[10:0]``      out    free beats in the staging ring, 0 to 1,024
``overflow``              out    the ring overflowed; held until a restart command
``error``                 out    with ``done``: the job ended by an overflow abort
``bist_start``            in     one-cycle pulse: start March C- on the staging banks
``bist_done``             out    BIST finished, 2,567 cycles after ``bist_start``; held until the next start or reset
``bist_fail[3:0]``        out    fail bit per staging bank, valid with ``bist_done``
``test_mode``             in     as at the top
``scan_en``               in     as at the top
``scan_in[15:0]``         in     scan chain inputs (west edge)
``scan_out[15:0]``        out    scan chain outputs (east edge)
========================  =====  =================================================

Command port
~~~~~~~~~~~~

A command transfers in a cycle with ``cmd_valid`` and ``cmd_ready`` both 1.
The command bus (``cmd_addr``, ``cmd_data``) is shared by the four slices,
and each slice has its own ``cmd_valid`` and ``cmd_ready``. The slice holds
two job contexts: the active one, which is scanning, and the next one, which
the commands write. A start command makes the next context pending. The
pending job becomes active at the end of the active job with no idle cycle.
While a job is pending, ``cmd_ready`` is 0 for every command but restart.

=============  ==========================================================================
``cmd_addr``   ``cmd_data``
=============  ==========================================================================
0x00 to 0x0F   in-list word N = ``cmd_addr``: bits ``64 * N + 63`` to ``64 * N`` of the next job's vector
0x20           range A: ``[31:0]`` low bound, ``[63:32]`` high bound
0x21           range B: ``[31:0]`` low bound, ``[63:32]`` high bound
0x22           start: ``[5:0]`` tag, ``[7:6]`` destination rank, ``[12:8]`` ``w - 1``, ``[13]`` kind (0 range, 1 in-list), ``[55:32]`` code count
0x23           discard: clears the next job's in-list vector
0x3F           restart: empties the ring and clears ``overflow``
=============  ==========================================================================

Every command, restart included, transfers only when ``cmd_valid`` and
``cmd_ready`` are both 1, and the top holds the bus until then. ``cmd_ready``
is 0 from the cycle after a start transfers while that job is pending. Other addresses are taken and ignored.
The top checks a job before it sends
the start, so the slice receives only legal jobs (``w`` 1 to 32, in-list only
with ``w`` of 10 or less, count 1 or more).

The next job's in-list vector is all zeros after each start, each discard
and each restart that transfers while ``overflow`` is held. In-list words
sent after that and before the start are the job's vector, and words not
sent stay zero. The top sends a discard in place of an illegal job, so that
the words sent for it are dropped. The
range bounds keep their value from one job to the next until they are written,
and reset to empty ranges (low bound 0xFFFF_FFFF, high bound 0).

After a start, ``cmd_ready`` stays 0 until the pending job has become active
and the in-list bank it frees has been cleared, a few cycles after the
previous job's last read. After a discard, or a restart that clears the
vector, ``cmd_ready`` is 0 in the next cycle and returns once the bank has
been cleared. A restart is taken while a job is pending, one cycle
after it is presented.

Result port and job end
~~~~~~~~~~~~~~~~~~~~~~~

``done`` pulses with ``done_tag`` in the cycle after the job's last word
transfers on the result port. The top does not report a job done from this
pulse (see `Done vector`_).

Scan rate
~~~~~~~~~

With ``result_ready`` at 1 and a job's beats already in the ring, a slice
takes codes of 3 bits or more at min(``LANES``, 128/w) codes a cycle, a beat
a cycle for w of 8 or more at 16 lanes. Codes of 1 and 2 bits are looked up
a whole beat at a time, and the slice's result FIFO then sets the rate. Over
a long job the slice takes at least:

========  =====================  =============================
w (bits)  codes a cycle          result words
========  =====================  =============================
1         56.9 (4 beats in 9)    4 in 9 cycles
2         51.2 (8 beats in 10)   4 in 10 cycles
========  =====================  =============================

Below 8 bits a slice takes less than a beat a cycle, so a rank that sends
such a segment at a beat a cycle fills the ring (from empty, after about
1,840 cycles at w = 1). The host must pace such segments by ``stage_free``:
it sends no more beats than ``stage_free`` last showed, less the beats sent
since the read that returned it was requested, so that no beat arrives at a full ring. With
three or four slices at w of 1 or 2 the result stream is the shared limit,
and the slices' rates fall to their share of one word a cycle.

Staging overflow
~~~~~~~~~~~~~~~~

The ring holds 1,024 beats. A beat that arrives when ``stage_free`` is 0 is
dropped, and the slice enters the overflow state:

1. ``overflow`` rises and holds.
2. The slice stops reading the ring. Codes already read are evaluated, and the
   active job ends with its current word, zero-filled past the last code
   evaluated, as its last word. How many of the job's codes the last word
   holds is free, and every bit past them is zero. ``done`` then pulses with
   ``error`` at 1.
3. A pending job ends at once, with no result word, by a ``done`` pulse with
   ``error`` at 1.
4. Every later beat is ignored and every later start ends at once the same
   way, until a restart command.

The restart command empties the ring, sets ``stage_free`` to 1,024, clears
``overflow`` and clears the next job's in-list vector. Beats up to and
including the cycle in which the restart transfers are dropped. The next beat
is taken as the first beat of the next job's segment, so the rank must resend
from a segment boundary. This includes a beat in the cycle after the restart
transfers, although ``stage_free`` shows 1,024 only from the next cycle. A
restart while no overflow is held only empties the ring, and an active job
then goes on with the beats that follow.

In an overflow abort the active job always ends with a last word, all zeros
when no code was evaluated since its last full word. A restart that
transfers before that word is made, while ``result_ready`` holds the slice's
result words back, does not cancel the abort: the job still ends with its
last word and ``error`` at 1, and the beats sent after the restart belong to
the next job. A job whose last beat
had already been read ends normally with ``error`` 0. The pending job's
``done`` comes before the active job's. A start during overflow transfers
once the aborted job's last word has left, so it waits while
``result_ready`` is held at 0.

Register map
------------

Registers are 32 bits wide. Reads of unused bits and of undefined addresses
return 0, except in the descriptor table. Writes to read-only fields and undefined addresses are ignored.

==============  =================  ======  ====================================================
Address         Name               Access  Fields
==============  =================  ======  ====================================================
0x0000          ``ID``             RO      ``[31:0]`` 0x1CE5_0001
0x0004          ``CTRL``           WO      ``[3:0]`` restart rank K (write 1)
0x0008          ``RANK_ENABLE``    RW      ``[3:0]`` enable request per rank, reset 0
0x000C          ``STATUS``         RO      see below
0x0010          ``OVERFLOW``       RO      ``[3:0]`` overflow held per rank
0x0014          ``ERROR``          RW1C    see below
0x0018          ``BIST``           RO      ``[0]`` refused, ``[1]`` running, ``[2]`` done
0x0020 + 4K     ``STAGE_FREE_K``   RO      ``[10:0]`` free beats of rank K's ring
0x0030          ``DONE_LO``        RW1C    done bits of descriptors 31 to 0
0x0034          ``DONE_HI``        RW1C    done bits of descriptors 63 to 32
0x0040 + 4K     ``QUEUE_K``        RW      write: ``[5:0]`` descriptor index to queue on rank K; read: ``[3:0]`` entries waiting
0x0100 + 0x80K  ``INLIST_K``       WO      32 words, word N at 0x0100 + 0x80K + 4N: bits ``32 * N + 31`` to ``32 * N`` of the vector
0x1000          ``DESC``           RW      descriptor D, word N at 0x1000 + 32D + 4N (N = 0 to 7)
==============  =================  ======  ====================================================

``BIST[0]`` is set by a refused start and cleared by the next accepted
start or a core reset. Write-only registers read 0.

A CTRL restart reaches its slice at most 2 ``clk`` cycles after ``reg_ack``
of the write rises, and 3 cycles later for each lower-numbered rank that the
same write restarts. Beats that reach the rank pins after that begin the next
segment. A dispatch to a slice that overflows meanwhile can delay the restart
until that slice's aborted job has ended.

``STATUS`` fields: ``[3:0]`` slice busy, ``[7:4]`` slice clock running,
``[11:8]`` command queue not empty, ``[12]`` write buffers and drain empty,
``[13]`` core idle (the condition for a BIST start).

``ERROR`` holds the first error since it was last cleared: ``[0]`` valid,
``[3:1]`` code, ``[5:4]`` rank, ``[11:6]`` descriptor index, and ``[31]``
set when a later error was lost. Writing 1 to bit 0 clears the register, which
then reads 0. An error in the cycle of a clear is recorded. Of two errors in
one cycle the register keeps the first of queue write, dispatch, slice 0 to 3
and sets ``[31]``. In-list write errors report descriptor index 0. When a
queue write has several reasons to be refused, the lowest code is reported.

======  ===================================================================
Code    Error
======  ===================================================================
1       width ``w`` of 0 or above 32
2       in-list job with ``w`` above 10
3       code count of 0
4       the rank's command queue was full, and the write was dropped
5       the descriptor was queued again while its job was in flight
6       the job ended by a staging overflow, or was queued while the rank was in overflow
7       the rank was disabled when the job or in-list write arrived
======  ===================================================================

Descriptors
~~~~~~~~~~~

A descriptor is one 256-bit word of the descriptor table. The index ``D`` is
the job's tag. Every bit of a descriptor reads back as written, and the
engine ignores the bits that the table leaves unused.

======  ==========================================================
Word    Fields
======  ==========================================================
0       ``[5:0]`` width ``w``, ``[8]`` kind (0 range, 1 in-list), ``[13:12]`` destination rank
1       ``[23:0]`` code count
2       range A low bound
3       range A high bound
4       range B low bound
5       range B high bound
6, 7    not used by the engine, read back as written
======  ==========================================================

The table is read when the job is dispatched to its slice, so a descriptor
write takes effect for every job dispatched after it and never for one
already dispatched. The order of a write and the dispatch of a queued job
that uses the same descriptor is free. A write of one 32-bit word is a
read-modify-write of the table row in the core domain.

Job queue and dispatch
~~~~~~~~~~~~~~~~~~~~~~

A write to ``QUEUE_K`` puts a job entry into rank K's command queue, which
holds four entries. The entry is dropped with an error, and the descriptor's
done bit is left as it is, when the queue is full (code 4), the descriptor is
in flight (code 5), rank K is in overflow (code 6), or rank K's enable is 0
(code 7). Otherwise the descriptor is in flight from then until its done bit
is set. Queuing leaves the descriptor's done bit as it is, so the host clears
the bit before it queues the descriptor again.

The dispatcher takes rank K's entries in order. For a job entry it reads the
descriptor and checks it. An illegal descriptor (codes 1 to 3) sets its done
bit with the error and sends the slice a discard, which drops the in-list
words sent for the job. A legal one is sent as range A, range B and start
commands.

In-list vector
~~~~~~~~~~~~~~

A write to ``INLIST_K`` word N holds the low half of in-list command word
N / 2 (N even) or sends the whole 64-bit word into rank K's command queue
(N odd), so the vector travels in order with the rank's jobs and belongs to
the next job queued after it. Write both halves of each 64-bit word that
holds a member. A queue-full write is dropped with code 4. Each rank has its
own low-half register. Only the odd write is checked and queued, so only it
can be refused, and the even write is never refused.

Done vector
~~~~~~~~~~~

Bit D of ``DONE_HI:DONE_LO`` is set when job D's last word transfers on the
result stream, or when job D ends without a result word (an illegal
descriptor, or a pending job ended by overflow). An overflow abort of the
active job sets the bit when its last word transfers. In every case the error
is in ``ERROR`` if that was clear. Writing 1 clears a bit. A set and a clear
of one bit in the same cycle leave it set. A bit shows one or two cycles after
its event. An overflow drops every in-list word that no started job has
taken, whether it waits in the rank's queue or has reached the slice.

Rank enable
~~~~~~~~~~~

Setting an enable bit opens that slice's clock gate at once. Clearing it is a
request: the slice finishes its active and pending jobs as its beats arrive,
and the top closes its gate once the slice is idle (``busy`` 0, no result
word held and no command queued). From then on the slice's outputs are
masked, beats to that rank are ignored and do not count as overflow, and
``STATUS[7:4]`` shows the gate closed. ``STAGE_FREE_K`` of a closed slice
shows the count at the time it closed. A restart written for a closed slice
opens its gate until the restart command has been sent. A closed slice's
overflow is masked too: ``OVERFLOW[K]`` reads 0 and a queue write is refused
with code 7, and the overflow shows again when the slice opens. After a
restart written for a closed slice, ``STAGE_FREE_K`` reads 1,024.

Same-resource cases
~~~~~~~~~~~~~~~~~~~

=========================================================  ===================================================================
Case                                                       Outcome
=========================================================  ===================================================================
Descriptor write while its job is queued                   the job uses the table's content at dispatch; the order is free
Descriptor write while its job is active                   no effect on that job
In-list write while a job on that rank is active           belongs to the next job queued after the write
Two slices with one destination                            both jobs' words interleave on the stream, each with its own tag
QUEUE_K write of a descriptor in flight                    dropped, code 5
Rank beat into a full ring                                 overflow sequence above
BIST start while the core is not idle                      refused, ``BIST[0]`` and the TAP status show it, nothing starts
Register access during BIST                                held until BIST ends (``reg_ack`` late)
RANK_ENABLE cleared mid-job                                the jobs finish, then the gate closes
Illegal descriptor                                         no job sent, its in-list words dropped, done set, error code 1 to 3
=========================================================  ===================================================================

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them.
The engine raises ``reg_ack`` when the access is complete, with ``reg_rdata``
for a read. The host then lowers ``reg_req``, and the engine lowers
``reg_ack``. A new request may be raised once ``reg_ack`` is 0 again. The
request crosses into the core domain through a two-stage synchronizer and the
acknowledge returns the same way, so an access takes about 4 ``reg_clk``
cycles plus 6 ``clk`` cycles.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, shifted least
significant bit first, which captures 0001 in Capture-IR. Test-Logic-Reset
selects IDCODE. Codes not listed select BYPASS.

======  ================  ======  ========================================================
Code    Instruction       Length  Data register
======  ================  ======  ========================================================
0001    ``IDCODE``        32      0x10CE_5001
1000    ``MBIST_CTRL``    1       Update-DR with 1 requests a BIST start, on the falling ``tck`` edge in Update-DR
1001    ``MBIST_STATUS``  24      BIST status, below
1111    ``BYPASS``        1       bypass bit
======  ================  ======  ========================================================

The status register is captured in Capture-DR from synchronized copies of the
core's BIST state. Done is set about 1.9 us after the start at 1.4 GHz, and
the fail bits read 0 until done is 1. Each fail bit belongs to one macro,
named below by its memory wrapper's instance in the final netlists, where a
slice's instances stand under ``u_sliceK/``.

===  =======  =========================================================
Bit  Field    Content
===  =======  =========================================================
0    running  BIST is running
1    done     the last run has ended
2    refused  the last start request was refused
3    fail 0   staging bank 0 of slice 0, ``u_slice0/u_staging.u_bank0``
4    fail 1   staging bank 1 of slice 0, ``u_slice0/u_staging.u_bank1``
5    fail 2   staging bank 2 of slice 0, ``u_slice0/u_staging.u_bank2``
6    fail 3   staging bank 3 of slice 0, ``u_slice0/u_staging.u_bank3``
7    fail 4   staging bank 0 of slice 1, ``u_slice1/u_staging.u_bank0``
8    fail 5   staging bank 1 of slice 1, ``u_slice1/u_staging.u_bank1``
9    fail 6   staging bank 2 of slice 1, ``u_slice1/u_staging.u_bank2``
10   fail 7   staging bank 3 of slice 1, ``u_slice1/u_staging.u_bank3``
11   fail 8   staging bank 0 of slice 2, ``u_slice2/u_staging.u_bank0``
12   fail 9   staging bank 1 of slice 2, ``u_slice2/u_staging.u_bank1``
13   fail 10  staging bank 2 of slice 2, ``u_slice2/u_staging.u_bank2``
14   fail 11  staging bank 3 of slice 2, ``u_slice2/u_staging.u_bank3``
15   fail 12  staging bank 0 of slice 3, ``u_slice3/u_staging.u_bank0``
16   fail 13  staging bank 1 of slice 3, ``u_slice3/u_staging.u_bank1``
17   fail 14  staging bank 2 of slice 3, ``u_slice3/u_staging.u_bank2``
18   fail 15  staging bank 3 of slice 3, ``u_slice3/u_staging.u_bank3``
19   fail 16  write-buffer bank of rank 0, ``u_write_buffer.u_bank0``
20   fail 17  write-buffer bank of rank 1, ``u_write_buffer.u_bank1``
21   fail 18  write-buffer bank of rank 2, ``u_write_buffer.u_bank2``
22   fail 19  write-buffer bank of rank 3, ``u_write_buffer.u_bank3``
23   fail 20  descriptor table, ``u_desc.u_table``
===  =======  =========================================================

A BIST run from the tester goes as follows, with ``tck`` at up to 50 MHz:

1. Hold ``trst_n`` low for 2 ``tck`` cycles, or clock 5 cycles with ``tms``
   high, and go to Run-Test/Idle. The core must be idle and out of reset.
2. Load ``MBIST_CTRL`` (1000), shift in a 1 and pass Update-DR. The request
   crosses into the core through a synchronizer.
3. Load ``MBIST_STATUS`` (1001) and read its 24 bits until ``done`` is 1,
   about 1.9 us later (100 ``tck`` cycles at 50 MHz). If ``refused`` is 1
   the core was busy and nothing ran, and the request may be repeated.
4. With ``done`` at 1, each fail bit reads 1 for a macro that failed and 0
   for one that passed.
5. Reset the core with ``rst_n`` and write the descriptor table again before
   functional use.

A start request is accepted only while the core is idle: no slice busy, every
command queue, write buffer and the drain empty. Otherwise ``refused`` is set
and nothing starts. A request that stands at a core reset, or is made during
one, is dropped and never starts a run after it, whether or not ``tck`` runs.
While BIST runs, rank beats are ignored and register
accesses to the core are held. Beats that arrive before the first two cycles
of a run have passed may still enter the staging rings. ``STAGE_FREE`` and
the rings' contents are undefined after BIST until the core reset. BIST leaves every macro's contents undefined,
so the core must be reset and the descriptor table written again before
functional use. Every clock gate is forced on while BIST runs.

Resets
------

Each reset is asserted asynchronously at its pin and released through a
synchronizer into its own domain.

=============  ==============  ===============================================================
Reset          Minimum length  Effect
=============  ==============  ===============================================================
``rst_n``      16 ``clk``      every core register, the slices, queues, done vector, CSRs and BIST
``reg_rst_n``  8 ``reg_clk``   the register port's ``reg_clk`` side
``trst_n``     2 ``tck``       the TAP, to Test-Logic-Reset
=============  ==============  ===============================================================

No port takes a transfer while the logic behind it is in reset or its reset
pipeline: rank beats are ignored, ``result_valid`` and ``reg_ack`` are 0.
``result_valid`` is 0 from the first ``clk`` edge after ``rst_n`` falls. A
slice drops rank beats in the first two cycles after its ``rst_n`` rises, and
the top passes a rank's beats while the slice's gate is open for the rank
itself (enabled, finishing its jobs after the enable is cleared, or taking a
restart), and not while reset or BIST merely forces the gate on. After reset the in-list vector is all
zeros, and ``busy`` is 0 during BIST.

A job consumes exactly ``ceil(count * w / 128)`` beats, and beats beyond the
active and pending jobs stay in the ring for later jobs.
Every clock gate is forced on while the core reset or its pipeline is active,
so each slice sees clock edges during reset.

A core reset alone clears every job, queue and result word. The descriptor
table keeps its content. A register access in flight is held and is carried
out after the reset ends. A register-port reset alone drops ``reg_ack``; an access
that had reached the core completes there, and the port takes no new request
until the core side has returned to idle. A TAP reset alone leaves a running
BIST to finish.
