Design review
=============

Before design work the plan was worked through with concrete cases, and each
fault that could be shown is kept below with the fix now in the
specification (or the reason for none) and the run that covers it. Rows R10
to R13 came from a second reading of the finished plan, R16 from a reading
of the frozen RTL, R17 from the slice bench's peak-load run, and R18 to R22
from a reading of release 1.2's table path for codes of 1 and 2 bits
against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix (or reason for none)
     - Covered by
   * - R1
     - high
     - Slices 0 and 2 both send words to destination 3 under different tags.
       A 128-bit bank entry has no room for each word's tag and last flag,
       and granting a whole job to one slice stalls the other until its ring
       overflows.
     - Each bank is split into four 64-word queues, one per source slice, and
       a word's address gives its source. A tag FIFO per queue holds each
       job's tag and end pointer, from which the drain sets ``result_tag``
       and ``result_last``.
     - Top bench, ``+test=one_destination``.
   * - R2
     - high
     - The per-slice clock gate followed only the rank enable. A slice whose
       enable was 0 saw no clock edge in reset and woke with random state, a
       disable with a result word valid froze that word for the crossbar to
       copy, and BIST on a disabled slice never finished.
     - Every gate enable is forced on during its domain's reset and reset
       pipeline and during BIST. A disable closes the gate only once the
       slice is idle, and the top then masks its outputs. The reset's minimum
       length covers the gate and the pipeline.
     - Top bench, ``+test=resets``, ``+test=enable`` and ``+test=bist``, and
       the four-state reset simulation.
   * - R3
     - high
     - BIST started through the TAP while jobs run. Rank beats are lost,
       crossbar writes vanish, the drain sends March patterns under valid
       tags, and the next dispatch reads a zeroed descriptor.
     - A start is accepted only while the core is idle and is otherwise
       refused and flagged. Rank beats are ignored and register accesses held
       while BIST runs, and the core is reset and the descriptor table
       reloaded afterwards.
     - Top bench, ``+test=bist``, and slice bench, ``+test=bist``.
   * - R4
     - medium
     - Back-to-back in-list jobs at w = 8 with the rank streaming. Reloading
       the single in-list vector and job registers over the shared command
       bus idles the scan for 26 to 86 cycles a job, which one ring read a
       cycle never wins back, and the ring overflows after 12 to 40 jobs.
     - Job registers and the in-list vector are double-buffered and swapped
       at the job boundary. Job parameters travel with the codes, segments
       start on beat boundaries, and both predicate kinds have one pipeline
       depth.
     - Slice bench, ``+test=backtoback``, and top bench, ``+test=workload``.
   * - R5
     - medium
     - Counted from the read request and through both wrappers' registers,
       the staging read to bank write path took 11 cycles for a range job and
       12 for an in-list job, and neither counting point was stated.
     - Both counting points are defined. Read data goes straight into the
       window register, the packer fills the slice edge register, the
       crossbar ends in the write-buffer wrapper's register. The path is 10
       cycles without contention.
     - Latency assertions in the RTL, active in every bench run, and slice
       bench, ``+test=widths``.
   * - R6
     - medium
     - Four slices send 8-bit results to one destination. They write half a
       word a cycle and the drain reads as many, which fills the bank's one
       port in every cycle, and zero-filled last words or a held
       ``result_ready`` push demand past it.
     - Writes take priority and the drain reads in the other cycles. The
       queues absorb bursts, then back-pressure reaches the slices. The limit
       is stated in "Limequat-CSE plan", section "Write buffer and drain".
     - Top bench, ``+test=one_destination`` with ``result_ready`` toggling, and
       slice bench, ``+test=stall``.
   * - R7
     - medium
     - A 226 um slice under a 25 to 30 um band does not fit a 245 um die, a
       50 um column cannot stack 2 x 84 + 46.8 um of unrotatable macros with
       halos and logic, and the width left over made the channels 16 um.
     - The die is derived from the slice outline, a band of at least 25 um
       and a 70 um column running the full height, which gives about 512 x 256 um
       with 10 um channels ("Limequat-CSE plan", section "Sizes and
       margins").
     - The floorplan check script and the flow run.
   * - R8
     - low
     - The example for w = 9 gave 14 and 15 codes in alternate cycles, 130.5
       bits a cycle against the 128 delivered.
     - Corrected to 15 codes in 2 of every 9 cycles and 14 in the other 7.
     - Slice bench, ``+test=rate``, and top bench, ``+test=back_to_back``, which measure 128/9 codes a cycle.
   * - R9
     - low
     - The command bus was counted as 72 wires. It has 70 (6 address and 64
       data).
     - Corrected.
     - None needed.
   * - R10
     - high
     - Four slices send to one destination with jobs of 1,040 8-bit codes.
       Each job gives 9 words in 65 beats, the zero-filled last word
       included, so the bank must take 36 writes and 36 reads, 72 accesses,
       in 65 cycles, and its queues never empty.
     - A word whose source queue is empty passes from the crossbar straight
       to the drain and is not written to the bank, and the drain's read wins
       the bank over a crossbar write, so a backlog left by a held
       ``result_ready`` drains in about as many cycles as it holds words
       ("Limequat-CSE plan", section "Write buffer and drain").
     - Top bench, ``+test=one_destination``, with jobs of 1,040 codes.
   * - R11
     - high
     - After a staging overflow the slice loses its place in the beat
       stream. Later jobs scan beats of the wrong segment, or the active job
       waits for dropped beats and the slice hangs.
     - An overflow ends the rank's active job and every pending or later job
       with an error, and beats are ignored until a restart. The restart
       empties the ring, and the first beat after it begins the next job's
       segment ("Limequat-CSE interface", section "Staging overflow").
     - Slice bench, ``+test=overflow``.
   * - R12
     - high
     - A job was reported done while its words still waited in the write
       buffer. The host reused the tag and the words of two jobs reached the
       stream under one tag, mixing two bitmaps.
     - The done bit is set only when the job's last word transfers on the
       result stream, and a descriptor in flight cannot be queued again
       (error code 5, "Limequat-CSE interface", section "Done vector").
     - Top bench, ``+test=registers``.
   * - R13
     - medium
     - Codes of 1 to 3 bits put more codes in a beat than there are lanes. At
       16 lanes a word of a job's last beat took up to 16, 12 or 12 cycles
       from its staging read, and 11 at w = 5, against the 11 of the
       requirements, item 7 (the plan's table had counted one stage more
       than the RTL has).
     - A split step takes the codes left in the window before the read of a
       job's last beat, which brings w = 3 to 11 and w = 5 to 10. w of 1
       and 2 were at their floor of 16 and 12 cycles on the lanes and stayed
       an open item for the customer until release 1.2 took them to 9 cycles
       on the table path (run L3, rows R18 to R22, and "Limequat-CSE plan",
       section "Codes of 1 and 2 bits").
     - ``make latency`` on the RTL at every width; the run record
       runs/latency.rst.
   * - R14
     - high
     - In capture the tester pulses ``clk`` and ``reg_clk`` together, but the
       two trees are not balanced against each other (about 350 ps apart at
       SS). Words crossing the register port's synchronizers miss hold by up
       to 290 ps (run T1), so capture patterns through them fail.
     - A capture pulses one of the two clocks, never both, and a chain passes
       from ``reg_clk`` flops to ``clk`` flops only through a lockup latch.
       The tester holds ``rst_n`` and ``reg_rst_n`` high through scan test
       ("Limequat-CSE plan", section "Clocks, resets and modes").
     - Sign-off run T3, shift and capture modes; scan shift simulation of
       the final netlist.
   * - R15
     - medium
     - The top's tree builder balances each slice's clock pin by the longest
       clock path in the slice's view, so the slice's registers run 37 to
       49 ps ahead of the top's and the rank inputs, which count from the
       top's mean clock arrival, miss setup by up to 56 ps (run T2a).
     - The slice's views record its mean register arrival, and the top's ECO
       round puts delay buffers in front of each slice's clock gate until
       the two means meet ("Limequat-CSE plan", section "Clocks, resets and modes").
       With the ECO rounds on the flow's own cells the top's sign-off meets
       setup by 24.2 ps (run F2), and by 18.9 ps on the design after R17
       (run F4).
     - Routed check of run T2b, sign-off run T3, flat timing.
   * - R16
     - low
     - A reading of the frozen RTL found logic that no step can use at 16
       lanes: 4 of the unpacker's 17 byte shifts (0, 1, 3 and 7 once the
       split step of R13 is in), the lane-field terms for codes that no step
       takes, and the packer's second word of a step, which needs a step to
       run past a word's first code.
     - The unpacker builds its shifts and lane fields from constant functions
       of ``LANES`` that follow the step plan, and the packer builds the
       second-word path only where ``LANES`` does not divide 128. The slice
       synthesizes to 33,334 cells in place of 34,836. A later probe of a
       surviving mutant found 16 more byte-shift terms, below the lowest bit
       offset that steps use at shifts 5, 9 and 11, and those go too.
     - scripts/step_reach.py, which enumerates every reachable step at
       ``LANES`` of 8 to 16 and checks the built terms at both ends of each
       shift; the slice bench's sweep run, and the top bench's cover jobs
       in ``+test=mix``, which step_reach.py checks to read every built
       term; equivalence, both benches, mutants and coverage.
   * - R17
     - medium
     - The slice bench's peak-load run (4-bit codes against the in-list
       vector while the rank sends a beat every cycle) scans 13.72 codes a
       cycle in place of 16. Below 8 bits the ring fills, the scan reads
       every second cycle or so, and a read that falls in the bank the rank
       is writing waits for the write, which happens far more often than
       the plan assumed when the rank writes every cycle.
     - The read now wins its bank, and the clashing beat is written in the
       next cycle. The stream reader keeps one beat register for even and
       one for odd ring addresses, so the waiting beat stays in its own
       while the next beat fills the other. The next read and the next beat
       both fall in the following bank, so the waiting beat's bank is free
       in the next cycle, and each macro still takes one access a cycle. A
       deferred beat reaches its bank at edge 4 of the 5 allowed, and the
       unread count counts a beat when it is written. The peak-load run
       scans 15.93 codes a cycle (run W3).
     - Slice bench ``+test=workload``, which now fails below 99% of 16 codes
       a cycle (it failed at 13.72 on the earlier RTL); the stream
       reader's ``slot_empties``, the slice's ``beat_to_macro_write`` and
       ``deferred_beat_to_macro_write``; layout runs S14 to S23 and T9 to
       T11, and sign-off run F4.
   * - R18
     - high
     - At w = 1 every step of the table path completes a word. The result
       FIFO's five credits, two of which must be free for a step, and a
       credit's return in the cycle after its word leaves allow four steps
       and then a stall until cycle 9. A slice then takes 4 beats in 9
       cycles (44% of its rank) at w = 1 and 8 in 10 at w = 2 (80%), not the
       beat a cycle that the plan claimed, and a lone rank streaming 1-bit
       codes overflows its ring after about 1,840 cycles.
     - The table path is stated as a change for latency. The FIFO keeps its
       depth for area, the specification states the rate that the credits
       allow, and the host keeps segments below 8 bits within
       ``stage_free`` ("Limequat-CSE plan", section "Codes of 1 and 2
       bits"). The slice bench's rate run measures 56.9 codes a cycle at
       w = 1 (44% of the beat rate) and 51.2 at w = 2 (80%).
     - Slice bench, ``+test=rate``, at w = 1 and 2 with ``result_ready`` at
       1, which prints the codes a cycle and fails below the figures in
       "Limequat-CSE interface", section "Scan rate".
   * - R19
     - medium
     - The drain sends one word a cycle for the whole engine. Two ranks
       streaming 1-bit codes at a beat a cycle offer two words a cycle. With
       four such ranks each slice gets a quarter of a word a cycle, and every
       ring overflows after about 1,370 cycles.
     - The specification states the result stream as the engine's shared
       limit at w of 1 and 2 ("Limequat-CSE interface", section "Top-level
       ports"), and the host keeps such segments within ``stage_free``.
     - Top bench, ``+test=one_destination``, with all four slices at w = 1
       on one destination and then on four, ``result_ready`` toggling:
       every word checked against the model, no word lost, duplicated or
       reordered, no deadlock, rates printed. The four slices together take
       about 79 codes a cycle in each phase, and the stream carries one word
       a cycle while ``result_ready`` is held at 1. The ``+test=back_to_back``
       run sends jobs of w = 1 and 2 between jobs of other widths and
       predicates while the ranks stream.
   * - R20
     - medium
     - The table looks up every position of a beat, the padding too. At
       w = 1 a range job with range A = [0, 0] and 129 codes has code 128
       and 127 padding bits of 0 in its last beat, so its last word leaves
       with bits 1 to 127 set where the interface requires zeros. An in-list
       job with ``inlist[0]`` set fails the same way, and so does w = 2 for
       counts that are not a multiple of 64.
     - The packer's select stage masks the table results from the step's
       code count on, which is below a full beat only in the job's last
       beat.
     - Slice bench, ``+test=bounds``, jobs of 1, 63, 64, 65, 127,
       128, 129 and 255 codes at w = 1 and 2, range and in-list, with a
       predicate that matches code 0 and padding of zeros and of ones,
       every word checked against the model.
   * - R21
     - medium
     - At 62.5% in the frozen outline, 2,000 more cells (338 um2) would take
       the slice to 64.4%, past the 63% of the requirements, item 9, and the
       check's one point.
     - A budget of 150 um2. The lookups read the lanes' existing code
       registers, the packer's word register is shared, and the lane fields
       and byte-shift terms that only 1- and 2-bit lane steps used are no
       longer built. Otherwise the outline grows within 19,500 um2 and the
       top follows within 121,000 um2. Synthesis gives about 230 um2 and
       63.8%, within the tolerance, so the outline stays frozen
       ("Limequat-CSE plan", section "Sizes and margins").
     - The floorplan and utilization checks in CI and ``make signoff``.
   * - R22
     - low
     - At 8 lanes, which the requirements, item 2, accept, a beat of 4-bit
       codes takes 4 steps and a word 12 cycles. w = 3 and 5 miss the bound
       too.
     - The bound is claimed at the built 16 lanes only, and the
       specification says what 8 lanes would give ("Limequat-CSE plan",
       section "Latency of narrow codes").
     - ``make latency`` at 16 lanes (run L3) and the specification's table.
