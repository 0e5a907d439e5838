.. ----------------------------------------------------------------------------
.. units.rst
.. Pasilla-LDPC signals between units
.. ----------------------------------------------------------------------------

===============================
Pasilla-LDPC unit interfaces
===============================

1 Hierarchy
===========

The top ``pasilla_ldpc`` instantiates the units below. Kit cells and macros
appear only inside the wrappers.

=========================  =====================  ==========================================
Instance                   Module                 Clock
=========================  =====================  ==========================================
u_core_clock_mux           clock_mux              selects scan_clk when test_mode is 1
u_lane_clock_mux_0..3      clock_mux              as above, for rclk0..3
u_core_reset_sync          reset_sync             core
u_lane_reset_sync_0..3     reset_sync             lane n
u_lane_rx_0..3             lane_rx                lane n (write side), core (read side)
u_deskew_0..1              deskew_combine         core
u_detector_0..1            map_detector           core
u_llr_store                llr_store              core
u_decoder                  ldpc_decoder           core
u_locator                  defect_locator         core
u_output                   bm_output              core
u_reg_port                 reg_port               core
=========================  =====================  ==========================================

Inside the units, the macros are instantiated with these names, which the
layout scripts use:

- ``u_llr_store/g_llr_ram[0..6].u_sram`` (sram_256x256) and
  ``u_llr_store/u_burst_map_sram`` (sram_256x32);
- ``u_decoder/g_post_bank[b].g_post_macro[k].u_sram`` (sram_256x128), bank
  b = 0 or 1, macro k = 0 to 5;
- ``u_decoder/g_check_bank[b].g_check_macro[x].u_sram`` (sram_256x128), bank
  b = 0 or 1, macro x = 0 to 2.

Each wrapper's read data is valid only in the cycle after the read, so its
user registers it in that cycle.

2 Conventions
=============

All unit ports are in the core domain unless stated. ``rst`` is the
domain's synchronous, active-high reset from reset_sync. A pulse is high
for one cycle. A valid/ready pair transfers on a cycle with both high; the
sender holds its data while valid is high and ready low. Fixed-latency
ports have no ready.

3 Wrappers
==========

=============  ==========================================================================
Module         Ports
=============  ==========================================================================
clock_mux      ``clk_func``, ``clk_scan``, ``select_scan`` in; ``clk_out`` out
clock_gate     ``clk``, ``enable``, ``test_enable`` in; ``clk_gated`` out
sync_2ff       parameter WIDTH; ``clk``, ``d[WIDTH-1:0]`` in; ``q[WIDTH-1:0]`` out
reset_sync     ``clk``, ``rst_n_async`` in; ``rst`` out (active high, synchronous to clk)
sram_256x256   ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data`` in;
               ``read_data`` out; likewise sram_256x128 and sram_256x32
=============  ==========================================================================

reset_sync holds two asynchronous-reset flops (assert on rst_n_async low,
release after two edges) followed by two plain flops, whose output is
inverted to ``rst``. sync_2ff is two plain flops per bit.

4 Lane receiver (lane_rx)
=========================

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
lane_clk            in   1      lane clock (after its clock mux)
lane_rst            in   1      lane domain reset (lane_clk)
lane_data           in   24     lane port, lane_clk
lane_valid          in   1      lane port, lane_clk
lane_sync           in   1      lane port, lane_clk
clk                 in   1      core_clk (after its clock mux)
rst                 in   1      core reset
word_valid          out  1      a word is delivered this cycle (no back-pressure)
word_data           out  24     its four samples
word_sync           out  1      its sync mark
lane_in_reset       out  1      the lane domain's reset as seen in the core (two flops)
overflow            out  1      the lane's sticky overflow flag as seen in the core
fill_low            out  4      lowest fill since the last restart
fill_high           out  4      highest fill since the last restart
watermark_restart   in   1      pulse: restart both watermarks from the current fill
==================  ===  =====  ===========================================================

No word is delivered while rst or lane_in_reset is high, nor while the read
side flushes after a core reset.

5 Deskew and combine (deskew_combine)
=====================================

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
ref_*, sec_*        in          word_valid, word_data, word_sync and lane_in_reset of the
                                reference (even) and second (odd) lane
enable              in   1      actuator enable and the LLR store's pair_room, applied when
                                the marks pair; while low, a pair of marks is dropped
offset              in   5      sampled at pairing
weight0, weight1    in   4      sampled at pairing
shift               in   3      sampled at pairing
sample_valid        out  1      valid/ready: a group of four combined samples
sample_ready        in   1
sample_data         out  24     sample 4t+i in bits 6i+5:6i (two's complement)
sample_first        out  1      with the first group of a sector
sector_abort        out  1      pulse: the sector in progress is abandoned
abort_code          out  4      with sector_abort: 4 lane reset, 5 deskew slip
slip                out  1      pulse: a slip (also outside a sector), for the sticky bit
sector_paired       out  1      pulse, a cycle after the two lanes' marks are paired
==================  ===  =====  ===========================================================

A sector is in progress from its first group until its 9,216th group has
been accepted. sector_abort comes only while a sector is in progress, and
no group of that sector follows it.

6 Soft detector (map_detector)
==============================

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
sample_*            in          from deskew_combine (sample_ready is an output here)
sector_abort        in   1      from deskew_combine
abort_code          in   4      from deskew_combine
taps                in   16     h0 in 3:0 .. h3 in 15:12, sampled with sample_first
llr_shift           in   3      sampled with sample_first
llr_valid           out  1      a group of four LLRs (no back-pressure)
llr_data            out  16     LLR of bit 4t+i in bits 4i+3:4i (two's complement)
llr_first           out  1      with the first group of a sector
llr_abort           out  1      pulse: the sector is abandoned
llr_abort_code      out  4      with llr_abort
==================  ===  =====  ===========================================================

Groups leave in codeword order, 9,216 per sector. After llr_abort no group
of that sector follows. An abort that reaches the detector after the
deskew stage finished the sector cannot happen, so every sector that was
not aborted delivers all its groups.

7 LLR store (llr_store)
=======================

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
llr_*[a]            in          from detector a (a = 0, 1), as listed above
ready_valid         out  1      valid/ready: a sector has all 96 column blocks stored
ready_ready         in   1
ready_slot          out  3      its sector slot
ready_actuator      out  1
ready_sequence      out  4      its sector number
abort_valid         out  1      valid/ready: a status-only result for an aborted or
abort_ready         in   1      overrun sector
abort_status        out  16     status word without bit 15
abort_behind        out  1      a decoded result whose decode ended before this abort
                                was queued has not been taken yet
sector_paired       in   2      from the deskew stages
pair_room           out  1      registered: a new sector may be paired
results_ended       in   2      from the locator
result_taken        in   1      bm_output takes a decoded result
free_pages          out  9      free pages now
read_valid          in   1      decoder LLR read of one sub-word (fixed latency)
read_slot           in   3
read_block          in   7      column block c
read_subword        in   2      sub-word w
read_erase          in   1      apply the burst map
read_data           out  384    lane m in bits 4m+3:4m, five cycles after read_valid
hard_valid          in   1      hard decisions of column blocks 2j and 2j+1 (at most one
hard_slot           in   3      every four cycles, always accepted)
hard_pair           in   6      j
hard_bits           in   768    block 2j in 383:0, block 2j+1 in 767:384, codeword order
map_valid           in   1      valid/ready: burst map access from the locator
map_ready           out  1
map_write           in   1
map_block           in   7
map_write_data      in   24
map_read_data       out  24     two cycles after an accepted read
release_valid       in   1      pulse: free the pages of column blocks 24 to 95 of
release_slot        in   3      this slot (final decode ended)
out_read_valid      in   1      valid/ready: bm_output reads hard-decision word i (0 to 143)
out_read_ready      out  1
out_read_slot       in   3
out_read_word       in   8      page i / 6 of the slot, word i mod 6
out_data_valid      out  1      read data, in request order
out_data            out  256
out_release_valid   in   1      pulse: free the slot and its remaining 24 pages
out_release_slot    in   3
overrun             out  1      pulse: an overrun result has been taken, for OVERRUNS
test_enable         in   1      test_mode, to the test pin of the store's clock gates
==================  ===  =====  ===========================================================

Status-only results wait in a queue of eight entries. The store counts,
per actuator, the sectors paired and not yet ended as a status-only result
or a stored sector, and pair_room is low while those and the waiting
entries number more than six. Each entry keeps results_ended, less a result
taken in the same cycle, and counts it down with result_taken;
abort_behind is that count of the head entry, not zero.

There are six sector slots. A slot is taken at a sector's first group and
given back when all its pages are free (after its last beat, or at an abort
or overrun). The sector number of each actuator counts sector starts since
the core reset. Decoder reads have priority over every other macro access,
so read_data has a fixed latency. A read of column block c and sub-word w
takes the macros of its two page words and, with read_erase, the burst map
word c. The burst-map port must accept an access in every cycle in which
no decoder read with read_erase is made, because the locator's marking
needs one map access per cycle during a scan.

8 Decoder (ldpc_decoder)
========================

==================  ===  =====  ===========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================================
command_valid       in   1      valid/ready: one operation
command_ready       out  1
command_op          in   2      0 decode round, 1 locator scan, 2 hard-decision extraction
command_slot        in   3      sector slot
command_erase       in   1      decode round: apply the burst map in iteration 1
command_limit       in   4      decode round: iteration limit (1 to 15)
command_free        in   4      decode round: iterations 1 to command_free need no
                                admission (6 in a first decode, 0 in a locator round)
command_early_stop  in   1      decode round: stop after a converged iteration
iteration_admit     in   1      level: an iteration that needs admission may start now
done_valid          out  1      pulse: the operation has ended
done_converged      out  1      decode round: its last iteration converged
done_iterations     out  4      decode round: iterations completed
done_refused        out  1      decode round: an iteration was refused
group_valid         out  1      locator scan: group sums of column blocks 2j and 2j+1
group_pair          out  6      j
group_sums          out  528    group 48j+g in bits 11g+10:11g (g = 0 to 47)
hard_*              out         to llr_store, extraction
read_*              out         LLR reads to llr_store
read_data           in   384    from llr_store
busy                out  1      level, for the busy counter
test_enable         in   1      test_mode, to the test pin of the decoder's clock gates
==================  ===  =====  ===========================================================

The decoder takes the command fields in the cycle of the transfer. They may
change while it is busy, for example to present the next command. The
decoder samples iteration_admit in the cycle in which it would issue the
first read of an iteration that needs admission. A refused iteration ends
the round with done_refused. An operation's done_valid comes after its last
write-back, group sum or hard-decision word.

9 Defect locator (defect_locator)
=================================

The locator is the sector controller. It takes ready sectors from the LLR
store in order, runs the first decode with the burst map cleared alongside
(96 writes of zero), then the locator rounds (scan with marking, decode
round with erasures), then the extraction, then releases the data pages and
passes the result to bm_output.

==================  ======  =====  ===========================================================
Port                Dir     Width  Meaning
==================  ======  =====  ===========================================================
ready_*             in             from llr_store
free_pages          in      9      from llr_store
command_*           out            to the decoder
iteration_admit     out     1      free_pages >= iteration_pages
done_*, group_*     in             from the decoder
map_*               out/in         to llr_store
release_valid/slot  out            to llr_store
result_valid        out     1      valid/ready: a decoded sector for bm_output
result_ready        in      1
result_slot         out     3
result_status       out     16     status word without bit 15
results_ended       out     2      decoded results whose final decode has ended and which
                                   bm_output has not taken (0 to 2)
iteration_limit     in      4      DECODE register
locator_rounds      in      2      DECODE register
early_stop          in      1      CONTROL bit 2
locator_enable      in      1      CONTROL bit 3
threshold           in      13     THRESHOLD register
iteration_pages     in      8      BUDGET register
round_pages         in      8      BUDGET register
==================  ======  =====  ===========================================================

10 Output (bm_output)
=====================

==================  ======  =====  ===========================================================
Port                Dir     Width  Meaning
==================  ======  =====  ===========================================================
result_*            in             from the locator
abort_*             in             from llr_store, abort_behind included
out_read_*          out/in         to llr_store
out_release_*       out            to llr_store
bm_data             out     128    block port
bm_status           out     16     block port
bm_valid            out     1      block port
bm_ready            in      1      block port
sector_sent         out     1      pulse: the last beat of a decoded sector was accepted
==================  ======  =====  ===========================================================

After the core reset the first beat is the status-only core-reset beat
(code 6, actuator 0, sequence 0). When a result and an abort are both
waiting, the abort goes first unless abort_behind is high.

11 Register port (reg_port)
===========================

reg_port takes the block's reg_* ports through its two-flop synchronizer,
holds the registers of the interface document and passes configuration
out and counters in. Its configuration outputs are named by register field
(actuator_enable, early_stop, locator_enable, iteration_limit,
locator_rounds, threshold, iteration_pages, round_pages, and per actuator
offset, weight0, weight1, shift, taps and llr_shift). Its inputs are the
lane receivers' fill_low, fill_high and overflow, the deskew slip pulses,
and the pulses sector_sent and overrun and the level busy for the
counters. It sends watermark_restart to a lane receiver in the cycle in
which a read of its WATERn register captures the watermarks.

The per-actuator detector ports of llr_store (llr_valid, llr_data,
llr_first, llr_abort, llr_abort_code) are packed arrays indexed by
actuator.
