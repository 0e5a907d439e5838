.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the block plan and their cover
.. ----------------------------------------------------------------------------

==============================
Pasilla-LDPC design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review of the plan and the work on the
specification added the cases D1 to D4 and S1 to S3, and the work on the
tests added S4. A review of the RTL repairs after release 1.3 added P1 to
P3. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Test names are the testbench runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - Three fixed sector slots overflow when both actuators end a sector
       in the same cycle, and any extra iteration or locator round
       overruns.
     - serious
     - Paged LLR store (298 pages, peak 286). Extra iterations and locator
       scans are admitted only while free pages cover the receivers.
     - workload_aligned, workload_offset (no overrun); budget;
       full_load_locator (no overrun while the decoder catches up after
       a locator round)
   * - R2
     - At the weight-30 to weight-28 change two write-backs of one parity
       meet in one single-port bank.
     - serious
     - The four weight-30 layers are consecutive (6 to 9) and a 2-cycle
       read bubble is inserted at the change from layer 9 to layer 0.
     - model schedule check; RTL bank-port assertion
   * - R3
     - Equal shifts modulo 4 split the Tanner graph into four codes.
     - serious
     - Rule dropped; no column block in two consecutive layers instead.
     - model checks of connectivity, 4-cycles and read-after-write gaps;
       RTL pending-write assertion
   * - R4
     - Stopping on per-layer parity flags reports a wrong sector as good.
     - serious
     - Stop only after an iteration with every check satisfied and no sign
       change at any write-back; the next iteration's write-backs are held.
     - budget (its second actuator plays the stop-rule sector, compared
       beat by beat)
   * - R5
     - 128 CNUs need 1,024-bit words and 64 CNUs miss the throughput.
     - moderate
     - 96 CNUs is the only count that fits the memories and the rate.
     - first synthesis record; FIGURE sector_cycles
   * - R6
     - A short core reset zeroes the read pointer of a full elastic buffer,
       and the write pointer jumps several Gray steps.
     - serious
     - Pointers only step by one; a one-sided reset holds the pointer; the
       read side flushes; both pointers are zeroed only in a joint reset.
     - lane_reset, core_reset; Gray-step assertion; lane_sweep
   * - R7
     - After a long lane reset the deskew store slips and the readers are
       never paired again.
     - serious
     - Both stores flush and the readers pair again on the next marks.
     - lane_reset (which also holds the deskew slip)
   * - R8
     - A core reset during a stalled transfer leaves the buffer manager
       joining two sectors.
     - moderate
     - A status-only core-reset beat follows every core reset; every last
       beat carries a marker.
     - core_reset
   * - R9
     - The register count alone nears the sign-off ceiling; the outline is
       too small.
     - serious
     - Count per unit at the first synthesis; Q delay line as a shift
       register; outline from the count.
     - first synthesis record; placement utilization
   * - R10
     - A clock entry at the middle of the south edge exceeds 380 ps of
       insertion to the north corners.
     - serious
     - core_clk and scan_clk enter at the middle of the east edge.
     - clock tree report (after clock tree synthesis)
   * - R11
     - The first LLR read of iteration 1 crosses from a south LLR macro to
       the north slice in one cycle.
     - moderate
     - LLR reads are issued early and registered in the LLR store channel,
       then carried over their own pipeline.
     - placed timing at the slow corner
   * - R12
     - Buffer-manager outputs would miss 375 ps with the full insertion
       delay.
     - rejected
     - Port budgets count from the mean clock arrival at the registers.
     - sign-off port budgets for bm_*
   * - R13
     - Iteration 1 subtracts stale check messages of the previous sector.
     - serious
     - Old messages are taken as zero in iteration 1 of every round.
     - erased (a failed sector followed by a clean one on one actuator);
       gate-level runs from random memory contents
   * - R14
     - The burst map of one sector erases LLRs of the next.
     - moderate
     - The map is cleared during a sector's first decode; erasures apply
       only in locator rounds.
     - erased (failed sector followed by a clean one)
   * - R15
     - Detector LLRs come in codeword order, pages are stored by sub-word,
       and the macros have no write mask.
     - moderate
     - A 1,536-bit collection buffer per actuator.
     - first synthesis count
   * - D1
     - A wholly unreadable sector gives zero posteriors everywhere; all
       parities look even and no sign changes, so it would stop as a good
       sector of zeros.
     - serious
     - A posterior of zero is undecided: a zero read or written back
       prevents convergence.
     - erased
   * - D2
     - Under full load from both actuators a locator round that needs 95
       free pages is refused nearly always, although a shorter round fits.
     - moderate
     - Each iteration of a locator round is admitted on its own, so the
       free pages set the round's length. Decoding a waiting sector first
       is not adopted, because the locator needs the failed decode's
       posteriors and its burst map, which the other sector's decode would
       overwrite.
     - full_load_locator (both actuators stream half a sector apart; the
       burst sector's locator round is admitted for three iterations and
       refused at the fourth, status 0x8532 as the model's page timeline
       predicts, with FREE at 32 before the last admission and 16 at the
       refusal; no overrun); budget (a refusal in the first decode after
       iteration 7)
   * - D3
     - Pairing on sync marks and then applying the offset misaligns the
       readers when both marks denote the same recorded bit.
     - serious
     - The mark denotes a time (the same frame strobe on both lanes); the
       reference lane is delayed once, by discarding the first offset
       samples of the second lane.
     - all decoding runs use non-zero offsets; lane_sweep (sectors with
       offsets 0 and 31 equal to the model, every offset 0 to 31 written
       while sectors stream); offset_sweep (every offset 0 to 31 at the
       mark of a sector equal to the model)
   * - D4
     - An asynchronous reset assertion reaches a held Gray pointer between
       clock edges, so its bits split and the pointer is corrupted.
     - serious
     - Each reset passes two plain flops after the synchronizer, so both
       assertion and release are synchronous.
     - lane_reset (short pulses)
   * - S1
     - The plan gives no sector end on the lanes, so a second lane's tail
       after its offset would run into the next mark.
     - moderate
     - Sectors are exactly 36,864 samples, and at least 32 samples of gap
       separate a sector's last sample from the next mark on each lane.
     - interface document, lane rules
   * - S2
     - The plan gives no place for the sector page tables and free list.
     - minor
     - Six sector slots with page tables in flops, counted at synthesis.
     - first synthesis count; erased (all six slots in use, the last one
       decoded)
   * - S3
     - The fakeram read data is undefined in a cycle after a cycle without
       a read.
     - moderate
     - Every user registers read data in the cycle after the read.
     - gate-level runs
   * - S4
     - A word of a completed column block waits for an idle macro until
       the next block reaches its lanes (a missed write-out), so a sector
       that decodes well is dropped with status "overrun".
     - moderate
     - No fix, because the RTL is frozen. The word choice moves on in
       every cycle, also when a hard-decision write takes the port, so a
       word can lose its turn more than once. In the bench's runs at full
       load the last waiting word of a block left at lane 29 or 30 at the
       latest (two probe builds, not kept), against a miss at lane 33.
     - llr_store unit testbench (both actuators miss; status and freed
       pages checked)
   * - P1
     - A lane reset that starts just before a core reset's release zeroes
       the write pointer late. The read pointer, flushing toward the old
       write pointer, passes through zero, the write side ends its hold
       there, and the next words are dropped as full with the overflow
       flag set, losing a sector marked about 12 ns after the lane's
       release.
     - serious
     - The hold ends on the read side's report that it stands at zero
       with a zero write pointer, and not before seven lane cycles after
       the last zero (c99e49a).
     - reset_overlap (streaming pair around the release)
   * - P2
     - After such a late zero the write side held while the read side
       stepped round the whole buffer, so a sector marked 10 to 14 ns
       after the lane's release was not paired.
     - moderate
     - The read side zeroes its pointer whenever it sees the hold and a
       zero write pointer (c99e49a). The lane's words are discarded up to
       eleven lane cycles after the later release, which the interface
       states.
     - reset_overlap (idle pair around the release)
   * - P3
     - The two marks of one frame strobe reach the deskew stage some
       cycles apart. When the actuator's enable rose between them (room
       for a status-only result returning behind a held port, or a
       CONTROL write), the first mark was dropped, the second waited
       for it, and the actuator's slip bit was set although the lanes
       were aligned.
     - minor
     - The enable is applied when the marks pair. Each lane keeps its
       words from its mark, and the sector is paired or dropped whole
       with no slip bit (3e2cbe0).
     - room_straddle (room returns between the marks); enable_straddle
       (CONTROL enables and then disables the actuator between the
       marks); deskew_combine unit testbench (straddling and lone marks)
