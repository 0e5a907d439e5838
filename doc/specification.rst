.. ----------------------------------------------------------------------------
.. specification.rst
.. Pasilla-LDPC block specification
.. ----------------------------------------------------------------------------

=====================================
Pasilla-LDPC decoder block
=====================================

1 Design
========

``pasilla_ldpc`` is one flat ASAP7 block that receives four reader lanes of a
dual-actuator hard-disk read channel, combines them into two actuator
streams, detects soft bits and decodes 36,864-bit sectors with a layered
min-sum LDPC decoder and a defect locator. Hard decisions and a status word
go to the buffer manager. A four-phase register port gives access to the
configuration and the counters.

The block holds 26 single-port SRAM macros and is timed at 833 ps (1.2 GHz)
in the core. The number of check-node units (CNU count) is the sizing
parameter. The posterior word of six 256x128 macros holds exactly 96
posteriors of 8 bits, and 96 is the only value in the accepted range of 32
to 128 that also carries the throughput of section 7, so the CNU count is 96.

The requirements estimate the block at about 85,000 instances. The first
synthesis counted 235,835 cells and, after area passes on the decoder and
the detectors, 188,296 cells with 73,735 flops. With clock gates in place
of wide enable multiplexers the count is 176,509 cells with 74,456 flops.
The planned size is therefore corrected to about 177,000 cells. The Q
delay lines of the 96 CNUs alone hold about 27,000 flops, which the
throughput needs.

The RTL is frozen as of commit 7bc63c2, the last commit that changed rtl/.
The first complete sign-off runs called for no further RTL change. A later
RTL change needs a reason from a report, a review or a failing test.

The ports, registers, handshakes and status codes are specified in the
interface document (Pasilla-LDPC interface, all sections). The signals
between units are listed in the unit interface document (Pasilla-LDPC unit
interfaces).

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed below. Each SDC clock has the name of its source port.

=============  ==========  =========  ==============================================
Clock          Port        Period     Registers
=============  ==========  =========  ==============================================
core_clk       core_clk    833 ps     everything except the lane write sides
rclk0..rclk3   rclk0..3    1333 ps    lane n input registers, elastic buffer n
                                      storage and write pointer, read pointer
                                      synchronizer
scan_clk       scan_clk    5000 ps    every flop, through the clock muxes, in shift
=============  ==========  =========  ==============================================

The lane clocks run at 375 to 750 MHz, follow their reader's timing loop and
are asynchronous to core_clk and to each other. They are timed at the
fastest zone.

2.2 Modes
---------

There are two modes. In ``func`` test_mode and scan_en are 0. In ``shift``
both are 1. A clock mux at each of the five clock roots selects scan_clk
while test_mode is 1. core_clk and scan_clk enter at the middle of the east
edge, so that the farthest sink lies about 494 um from the pin and the
insertion delay stays within 380 ps.

2.3 Resets
----------

Each domain has its own active-low reset port: ``core_rst_n`` and
``lane0_rst_n`` to ``lane3_rst_n``. The reset synchronizer of a domain
asserts asynchronously and releases after two flops. Two plain flops of the
same domain follow it, and their output is the domain's reset. Every
register outside the synchronizer has a synchronous reset or none. The
domain's reset therefore asserts and releases on clock edges only, so that
no register of a held pointer sees the reset arrive between two edges. The
ASAP7 scan flop has no reset pin, which is a second reason for synchronous
resets.

A domain's reset takes effect on the third rising edge of its clock after
its port falls, and releases four to five cycles after the port rises. The
minimum reset pulse at a port is 4 ns. At power-up, core_rst_n and all four
lane resets must be low together for at least 100 ns with every clock
running, because the elastic buffer pointers are zeroed only when a lane
reset meets a core reset (section 3.1).

The effect of each reset alone is given in the interface document, section
Resets.

3 Data path
===========

3.1 Lane receive
----------------

Each lane word carries four 6-bit two's-complement samples. Sample 0, the
earliest, is in bits 5:0 and sample 3 in bits 23:18. The write side takes
one word per rclk cycle while ``laneN_valid`` is high, unless the buffer is
full. ``laneN_sync`` travels with its word as a 25th bit.

The elastic buffer has 8 entries of 26 bits (24 data, sync, one spare bit
held at 0). The write and read pointers are 4-bit Gray counters that only
ever move by one step. Each crosses to the other side through a two-flop
synchronizer placed next to the buffer. The core side reads one word in
every cycle in which the synchronized write pointer differs from the read
pointer, so the fill stays low. Data words cross as a qualified crossing
behind the synchronized write pointer.

A word that arrives while the buffer is full is dropped, and a sticky
overflow flag is set on the write side, where the fill is the write pointer
less the synchronized read pointer. The flag is cleared by the lane reset.
It reaches the core through a two-flop synchronizer.

The core side keeps the lowest and highest fill (write pointer as seen in
the core less read pointer, 0 to 8) since the last read of the watermark
register of that lane.

A reset of one side alone stops that side and holds its pointer. After a
core reset the read side flushes the buffer by stepping its pointer, one
entry per cycle, up to the synchronized write pointer, and discards those
words. The fill counts as 0 while it flushes.

The write side alone decides when both pointers are zeroed, so that a lane
reset and a core reset that meet leave them equal. It zeroes its pointer
while it is in reset and sees the core reset through a two-flop
synchronizer, and then holds: it takes no word until the read side reports
that it stands at 0 and sees a zero write pointer, and not before seven
lane cycles after its last zero, so that a report of an earlier hold is
never taken for this one. The read side zeroes its pointer whenever it sees
this hold and a zero write pointer. Its flush after a core reset lasts
until it has seen the write side out of the core reset for two cycles and
the hold has ended, so that a zero written at the last moment of the write
side's view is also flushed. When a lane reset meets a core reset, the
lane's words are therefore discarded up to about eleven lane cycles after
the later of the two releases.

3.2 Deskew and combine
----------------------

Lanes 0 and 1 belong to actuator 0, lanes 2 and 3 to actuator 1. The even
lane of an actuator is its reference lane. Both readers of an actuator take
their samples on the same track. The reference reader leads, and the second
reader reads the same recorded bit ``offset`` samples later, where
``offset`` (0 to 31) is programmed per actuator.

The sync mark denotes a time, not a recorded bit. The channel front end
asserts the mark of both readers of an actuator on the words taken at the
same frame strobe. Sample 0 of the marked reference word is recorded bit 0
of the sector. Sample 0 of the marked second-lane word is the sample taken
at the same instant, so recorded bit 0 of the sector appears in the second
lane ``offset`` samples after its mark. The displacement is applied once:
the reference lane is delayed by ``offset`` samples, which is done by
discarding the first ``offset`` samples of the second lane after its mark.
Sample k of the sector is then

::

    y(k) = sat6( (w0 * r(k) + w1 * s(k + offset)) >>> shift )

where r(k) is sample k counted from the reference lane's marked sample 0,
s(j) is sample j counted from the second lane's marked sample 0, w0 and w1
are 4-bit unsigned weights (0 to 15), shift is 0 to 7, ``>>>`` is an
arithmetic right shift (rounding toward minus infinity), and sat6 saturates
to -32..31.

The deskew stage holds up to 64 samples per lane. Outside a sector it
discards words on each lane until a marked word arrives, and holds the
marked word at the head of its store until the other lane's marked word has
arrived too. The two lanes are then paired, and the sector runs for exactly
36,864 combined samples, delivered in groups of four consecutive samples
(9,216 groups). After the last group both stores discard until the next
marks. A mark that arrives inside a sector is ignored.

Between the end of one sector's samples on a lane (the second lane's sector
ends ``offset`` samples after the reference lane's) and the next sync mark
there must be at least 32 samples on each lane. The channel front end keeps
this gap, which is the sector's preamble.

A slip is any of the following: while waiting to pair, one lane holds more
than 64 samples counted from its mark before the other lane's mark arrives;
during a sector, one store would exceed 64 samples. A slip flushes both
stores, sets the sticky slip bit of the actuator, aborts the sector in
progress (status "deskew slip") and returns to waiting for marks. A lane
reset of either lane of the actuator, and a core reset, also flush both
stores; a lane reset aborts the sector in progress with status "lane reset".
The words of both lanes of an actuator that are taken while either lane's
reset port is low, and up to 7 ns after it rises, are discarded.

An actuator's enable is high while its CONTROL bit is set and the LLR store
has room for a status-only result (section 3.4). It is applied when the two
marks pair, normally at the second mark: with the enable high the sector
starts, and with it low both stores are flushed and the sector is dropped
whole, with no result and no sector number. Each lane keeps its words from
its mark whatever the enable, so a sector whose marks straddle a change of
the enable is paired or dropped whole, and sets no slip bit. A store that
would exceed 64 samples while the actuator waits outside a sector with its
enable low is flushed without a slip.

3.3 Soft detector
-----------------

Each actuator has an 8-state max-log-MAP detector for a programmable 4-tap
target h0..h3 (4-bit two's complement each, -8 to 7). Bit a(k) is 0 or 1
and its channel symbol is x(k) = +1 for a(k) = 0 and -1 for a(k) = 1. The
expected sample of a transition is

::

    e(k) = h0*x(k) + h1*x(k-1) + h2*x(k-2) + h3*x(k-3)

The state before bit k is (a(k-1), a(k-2), a(k-3)). The branch metric of a
transition is

::

    bm(k) = min( |y(k) - e(k)|, 31 )

The detector works on windows of W = 16 bits. Window j covers bits 16j to
16j+15. For its forward recursion the metrics start equal (all zero) at
bit max(0, 16j - 8) and run forward,

::

    alpha(k+1, s') = min over (s, a) -> s' of ( alpha(k, s) + bm(k, s, a) )

For the backward recursion the metrics start equal (all zero) at bit
min(36864, 16j + 24) and run backward,

::

    beta(k, s) = min over a of ( bm(k, s, a) + beta(k+1, next(s, a)) )

The warm-up length is L = 8 bits on each side. Sector bit 0 and bit 36,863
are not extended: the recursions start at the sector's ends. For bit k of
window j the LLR is

::

    D(k) = min over a(k)=1 of (alpha(k,s) + bm(k,s,1) + beta(k+1,s'))
         - min over a(k)=0 of (alpha(k,s) + bm(k,s,0) + beta(k+1,s'))

    llr(k) = sign(D) * min( |D| >> llr_shift, 7 )

so that a positive LLR favours bit 0, and the 4-bit LLR lies in -7..7.
llr_shift is 0 to 7. These are exact integer definitions. The hardware may
normalize its metrics, as long as every llr(k) equals this definition.

Four window engines of one trellis step per cycle each run the forward and
the backward recursion of one window side by side, and start windows at
least six cycles apart. Each engine carries 16 bits per 24 cycles, 2.67
bits per cycle for the detector. The metrics that one recursion reaches
before the other wait in delay lines shared by all engines, and four LLR
units, two per window parity, combine them. The groups of a window leave 28
to 31 cycles after its start. A store of 16 sample groups feeds the
engines. Both actuators at
3.0 GS/s need 2.5 bits per cycle each. The detector emits its LLRs in
codeword order, four at a time, at most one group per cycle.

3.4 LLR store
-------------

The LLR store holds channel LLRs in pages of one column block: 384 LLRs of 4
bits, 1,536 bits, six 256-bit macro words. Codeword bit n lies in column
block c = n / 384, at position j = n mod 384, and position j belongs to
sub-word w = j mod 4 and lane m = j / 4. A page image is the concatenation
of its four sub-words, sub-word w at image bits 384w to 384w+383, and lane m
of a sub-word at bits 4m to 4m+3 of the sub-word. Word i of the page (0 to
5) holds image bits 256i to 256i+255. A sub-word read therefore takes two
macro words: sub-word 0 is word 0 and the low half of word 1, sub-word 1 the
high half of word 1 and word 2, and so on.

There are 298 pages. Word i of page p has the linear index q = 6p + i
(0 to 1,787) and lies in macro q mod 7 at address q / 7. The six words of a
page lie in six different macros.

Each actuator collects the LLRs of one column block (1,536 bits) in its own
buffer, in codeword order, and writes the six words when the block is
complete. The page is taken from the free pool at that moment. A sector
that finds no free page is dropped with status "overrun": its pages are
freed and the rest of its LLRs are discarded. Detector writes wait for an
idle macro in a buffer sized from the longest run of decoder reads to one
macro.

A page table for each sector in the store maps column blocks to pages. When
the final decode of a sector ends, the pages of its column blocks 24 to 95
are freed, and the hard decisions are written into the pages of its column
blocks 0 to 23 (section 3.7). Those are freed when the last beat of the
sector has been accepted. Freed pages return to the free pool one per cycle
in which the page table is free, starting at the abort, the decode end or
the last beat.

Status-only results (abort, overrun) wait in a queue of eight entries
until bm_output takes them. Each paired sector ends either as one
status-only result or as one stored sector. A new sector is paired only
while the waiting results and the paired sectors that have not ended number
six or fewer, so the queue never overflows however long bm_ready stays
low. Each entry keeps the number of decoded results whose decode had ended
before it was queued and which have not been taken, and bm_output sends
those first, so results leave in the order their sectors ended.

The burst map macro (256x32) holds one word of 24 bits per column block,
address c, bit g for group 24c + g. Its upper eight bits are written as 0.

3.5 Code
--------

The parity-check matrix has 10 layers of 96 circulants of size 384: 288 of
the 960 circulants are nonzero, and every column block has exactly three of
them (column weight 3). Layers 0 to 5 have row weight 28 and layers 6 to 9
row weight 30. Every layer has equal numbers of even and odd column blocks.
No column block appears in two consecutive layers, counting layer 9 and
layer 0 of the next iteration as consecutive.

A circulant of shift s in layer l and column block c connects check row r
(0 to 383) of the layer with position (r + s) mod 384 of the block. The
Tanner graph is connected and has no 4-cycles. The shifts are designed by
the reference model, which also checks these properties, every
read-after-write gap and the single access per bank per cycle, and writes
the schedule ROM (rtl/ldpc_schedule_rom.sv) and the code table
(tests/cases/code.txt).

The schedule lists each layer's circulants in reading order, alternating
even and odd column blocks and starting with an even one. The position of a
circulant in this order is the edge index i (0 to d-1) of each check row of
the layer. An entry is marked "first" when its column block appears in no
earlier layer of the iteration.

3.6 Layered decoder
-------------------

Posteriors P are 8-bit two's complement and saturate to -127..127. Check
messages are a 5-bit magnitude and a sign. All arithmetic below is exact.

Check row r of a layer belongs to row group g = r mod 4 and is served by CNU
k = r / 4. A layer takes four passes of the 96 CNUs, row groups 0 to 3, and
each pass reads the d sub-words of the layer's circulants in reading order.
For a circulant of shift s, row group g reads sub-word (g + s) mod 4 of the
column block, and CNU k takes lane (k + q) mod 96 of it, with
q = ((g + s) mod 384) / 4. The forward rotator is therefore a 96-lane
cyclic shift of 8-bit posteriors, and the inverse rotator undoes it.

For edge i of a row, with P(i) the posterior as read:

::

    R_old(i) = 0                                      iteration 1 of a round
    R_old(i) = (sgn_prod ^ sgn(i)) ? -m(i) : m(i)     otherwise, with
               m(i) = (i == idx) ? min2 : min1        from the stored message
    Q(i)     = sat127( P(i) - R_old(i) )
    mag(i)   = min( |Q(i)|, 31 )

The minima are found over the edges in order, starting from min1 = min2 =
31 and idx = 0: if mag(i) < min1 then min2 = min1, min1 = mag(i), idx = i;
else if mag(i) < min2 then min2 = mag(i). The sign product is the XOR of
the edge signs sgn(i) = (Q(i) < 0). Then, for each edge,

::

    m_new(i) = (i == idx) ? min2 : min1
    R_new(i) = (sgn_prod ^ sgn(i)) ? -m_new(i) : m_new(i)
    P_new(i) = sat127( Q(i) + R_new(i) )

and P_new(i) is written back to the posterior it came from. The new message
(min1, min2, idx, sign product and the d edge signs) is stored for the next
iteration.

In iteration 1 of every decode round the old check messages are taken as
zero. In that iteration the read of each sub-word in the layer marked
"first" for its column block comes from the LLR store instead of the
posterior bank: the 4-bit LLR is sign-extended to 8 bits, and set to 0 in a
locator round where the burst map marks its group. In other rounds and
iterations the burst map is not applied.

The hard decision of a bit is 1 where P < 0 and 0 where P >= 0.

Convergence. An iteration converges when all of the following hold for
every check row of every layer in it: the XOR of the sign bits (P < 0) of
the row's d posteriors as read is 0; no posterior as read is 0; no written-back
P_new is 0; and no written-back P_new has a different sign bit from the
posterior as read. A posterior of 0 is undecided, so a sector whose LLRs are
all zero, or wholly erased, never converges.

A decode round runs iterations 1, 2, ... and ends after iteration t when:
early stopping is enabled and iteration t converged; or t equals the
iteration limit; or the next iteration is refused by the page budget
(section 3.8). The round's result is converged if its last iteration
converged. The posteriors of the last completed iteration are the round's
result. The next iteration may have started when a round ends; its
write-backs are held until the decision and cancelled if the round ends.

Memories. The posterior memory has two banks of six 256x128 macros, 768 bits
per word. Bank b holds the column blocks with c mod 2 = b at address
(c / 2) * 4 + w. Macro k of a bank holds lanes 16k to 16k+15, lane m at bits
8(m mod 16) to 8(m mod 16)+7. Every cycle one word is read and one is
written back. Reads alternate between the banks, and the read-to-write-back
latency is d + 11 cycles, which is odd, so the write-back always falls in
the other bank. At the change from a weight-30 layer to a weight-28 layer
(layer 9 to layer 0) the schedule inserts a 2-cycle read bubble. Every stall
is two cycles long to keep the bank parity.

The check-message memory has two banks of three 256x128 macros. Row groups
are numbered k = 4l + g (0 to 39) through an iteration, and bank k mod 2
holds row group k in words (k / 2) * 12 + a, a = 0 to 11. Macro x of a bank
serves CNUs 32x to 32x+31, and a row group's message of CNU 32x+j lies in
macro x as follows. Word a = 0 to 3 holds the minima of CNUs 32x+8a to
32x+8a+7, CNU 32x+8a+u in bits 16u to 16u+15: min1 in the lowest five bits,
then min2, idx and the sign product. Word 4+m (m = 0 to 7) holds edge signs
4m to 4m+3 of all 32 CNUs, sign 4m+e of CNU 32x+j in bit 4j+e. Word 11 is
used by rows of weight 30 only, and signs 30 and 31 are written as 0.

The accesses of row group k run at fixed steps from the issue of its first
edge, 12 cycles before its first Q stage. The minima words are read two
cycles apart before the row's first edge reaches the CNUs, and each sign
word is read just before its four edges, so a CNU holds only the minima and
four old signs. The new signs are written from the Q delay line as their
edges leave it, and the new minima after the row's last edge. Old messages
are not read in iteration 1 of a round. Reads of the two banks never fall
in one cycle, and neither do writes. Each bank has its own sequencer,
because the steps of row group k end before those of row group k+2 begin.

The posterior path from read address to write-back is budgeted below. It
must not exceed 12 cycles plus the row weight.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
address register and macro read                        2
bank select register                                   1
forward rotator, two pipeline stages                   2
Q = P - R(old), saturate, magnitude                    1
Q delay line while the row's minima are found          d
R(new) select and P = Q + R(new), saturate             2
inverse rotator, two pipeline stages                   2
write register                                         1
total                                                  d + 11
=====================================================  ======

Each CNU updates min1, min2 and idx in one cycle, a 5-bit compare against
both minima and a select. That loop is not pipelined. The Q delay line is a
plain shift register per CNU, with its output tap chosen by the layer's
weight, and the new edge signs are taken from it. Each stage holds 9
bits, Q and the sign of the posterior as read, which the no-sign-change
test needs.

3.7 Hard decisions, defect locator and output
---------------------------------------------

After a final result the decoder extracts the hard decisions. It reads the
four sub-words of an even column block from bank 0 and of the next odd block
from bank 1, two words a cycle, 192 cycles in all, and assembles each block's
384 hard decisions in codeword order. The LLR store writes them into the
pages of the sector's column blocks 0 to 23: page h holds the hard
decisions of column blocks 4h to 4h+3 in codeword order (block 4h+u at
image bits 384u to 384u+383).

After a failed decode the locator reads the posteriors in the same way and
sums their magnitudes ``|P|`` over groups of 16 codeword bits (group
G = n / 16, 2,304 groups, 11-bit sums). A window of 64 bits starts at every
group G = 0 to 2,300 and covers groups G to G+3. A window whose sum of the
four group sums is below the programmed threshold marks its four groups.
The marks are ORed into the burst map, so each round adds to it. The map is
cleared while the sector's first decode runs, and erasures apply only in
locator rounds, so one sector's marks never reach the next.

The sector is then decoded again from its pages with the marked LLRs
erased. There are at most three locator rounds (programmable, 0 to 3). The
status gives the number of locator rounds run and the iterations of the
last round. A sector's final result is the first converged round, or else
the last round run.

``bm_output`` sends 288 beats of 128 bits for a decoded sector, beat b
carrying hard decisions 128b to 128b+127 with bit n at bm_data bit n mod
128. The 16-bit status goes on the last beat, which carries the last-beat
marker. An aborted sector and a core reset give a status-only beat, which
carries the marker too and zero data.

3.8 Page budget
---------------

Iterations 1 to 6 of a sector's first decode are always run. Any other
iteration, and the scan that starts a locator round, is started only while
the free pages cover what both receiving sectors will need until that work
ends:

- an iteration needs ``iteration_pages`` free pages (default 18, which is
  1,152 cycles of decoding plus 208 cycles of extraction and hand-over,
  at one page per 76.8 cycles with both actuators at 3.0 GS/s);
- a locator scan needs ``round_pages`` free pages (default 21, the scan,
  one iteration and the extraction).

The test is made when the work would start. Otherwise the sector ends with
its best result and status "budget": the posteriors of the last completed
iteration of the last round run. A result whose last iteration converged is
reported "ok" even when a refusal ended its round. The status counts only
locator rounds with at least one iteration: when the scan of round r, or
iteration 1 of round r, is refused, the status gives r - 1 rounds and the
iterations of the round before, whose posteriors are the data. Because each iteration of a locator round
is admitted on its own, the free pages set the length of a round instead of
refusing it whole.

4 Ports
=======

The ports are listed in the interface document, section Ports. Pins are on
M4 for the west and east edges and on M5 for the north and south edges.
Reserved M7 tracks carry no pin.

5 Floorplan
===========

The outline is 2 wide by 3 high, with the long west edge facing the lanes.
The core is sized for 58% utilization from the measured cell area. The
frozen netlist holds 33,391 um2 of cells and 45,183 um2 of macros, so the
core is 300.564 um by 450.900 um (57.98%) and the die, with a 2.16 um
margin, 304.884 um by 455.220 um, an area of 0.1388 mm2. The plan's first
estimate was 295 um by 442 um. The outline is frozen with the RTL.

All macro pins lie on one vertical edge on M4, so macros stand upright (R0
or MY) in columns with their pins facing a logic channel. The regions are
listed below.

=================  ==========  ======================================================
Region             x (um)      Contents
=================  ==========  ======================================================
Front end          0 to 60     lane receivers at the west edge, deskew, combine and
                               detector, actuator 0 north, actuator 1 south
LLR store          60 to 145   two columns of 256x256 macros facing a 15 um
                               controller channel, four in the west column and three
                               plus the burst map in the east column
Decoder            145 to 295  three slices stacked from south to north
=================  ==========  ======================================================

Slice i holds lanes 32i to 32i+31. It contains posterior macros 2i and 2i+1
of both banks, check macro i of both banks, 32 CNUs with their Q delay lines
and the local stages of both rotators. Its six macros stand in one row as
three facing pairs with 8 um pin channels, and its CNUs fill the strip
beside that row. Only the upper rotator stages cross between slices. The
register file sits under the north edge and the output engine beside the
east pins.

Signals route on M1 to M7. Every third M7 track (pitch 192 nm, starting from
the third track of the grid) is reserved for the host bus and stays empty,
power vias included. The power grid uses M1 and M2 rails, M5 and M6 straps at
5.4 um, single-track M7 straps midway between two reserved tracks every
5.376 um, M8 straps at 5.4 um and M9 straps at 21.6 um, with the block's
supply pins on M9. M8 and M9 carry no signal. The SRAM power pins are M4
stripes, reached by M5 straps over each macro.

6 Verification
==============

A bit-accurate Python model (model/) designs the code, writes the schedule
ROM and generates the test vectors in tests/cases/. The self-checking
testbench (tb/) compares every output beat and status with the model's
vectors. Its runs are listed in the design file (design.json). Two of
them measure the sector throughput with both actuators at 3.0 GS/s, one
streams both actuators while a failed sector's locator round takes its
iterations from the free pages (full_load_locator), and one sweeps the
four lane clocks over 375 to 750 MHz for 50,000 core cycles while sectors
are decoded (lane_sweep).

The erased run holds bm_ready low from its first decoded sector until the
third sectors of both actuators have started. Four sectors then wait in the
block beside the two new ones, so all six sector slots are in use, and the
failing sector that takes the sixth slot is decoded and compared with the
model.

The lane_reset run resets every lane once inside a sector. Lane 1 is reset
200 words into a sector and lane 2 only 12 words after its mark, when the
detector has started the sector's first windows but has not yet sent an
LLR group. No group of an aborted sector may reach the LLR store after the
abort, so the later sectors of actuator 1 must carry the sector numbers of
the model. Lanes 0 and 3 are reset 200 words into the sectors that follow
the decoded ones, whose status-only results leave ahead of those decoded
sectors. Actuator 1 starts 400 ns after actuator 0, so with the deskew slip
of actuator 1 five aborts are reported in the order actuator 0, 1, 1, 0, 1,
and each must carry the status of the model.

The decoder's unit testbench (tests/unit/ldpc_decoder) presents each command,
with command_valid high, as soon as the one before it has been accepted, so
the command fields change while the decoder is busy. Every LLR read must
carry the slot and erase flag of the accepted command, and every result must
match the model. The block's locator changes the command fields only while
the decoder is idle, so the bench cannot show this.

The LLR store's unit testbench (tests/unit/llr_store) makes both actuators
miss a write-out. Decoder reads of one sub-word in every cycle keep two
macros busy, so a word of a completed column block is still waiting when
the next block overwrites its lanes. Actuator 0 misses three times, once in
its first block and twice with a single word held back, and actuator 1
misses after it has stored twelve blocks. Each miss must give one overrun
status with the actuator and its sector number, and all pages of the sector
must be freed. In the bench's runs no word is still waiting at lane 30 of
the next block, while the earliest miss comes at lane 33, so only the unit
testbench reaches this case.

Pages are kept as {row, column}, with p = 7 row + column and the column 0
to 6. Two proofs (``make proof-page-columns``, in CI) show that holding
page[2] at 0 in the hard-decision word map's comparison for column 3
changes none of the map's outputs for such a page, and that the page pool
offers only such pages while every freed page is one. The page table and
the hard-decision path store and pass pages unchanged, and no proof covers
them. Without the column rule both proofs find a counterexample
(``make test-proof-page-columns``).

The first lane's deskew store never skips, so it holds 0 to 64 samples and
the upper bound in its readable flag never decides. A proof by induction on
deskew_combine with every input free (``make proof-deskew-store``, in CI)
shows this bound, with the read pointer on a word boundary, at most one
word held outside a sector while the store is unmarked, and no mark while
the sector issues. Without the first lane's slip term the proof finds a
store that takes a word while full (``make test-proof-deskew-store``).

Each actuator's count of open sectors stays within 0 to 7, so its top bit
never decides. Two proofs (``make proof-open-sectors``, in CI) show this.
The first, on deskew_combine with every input free, shows that a pairing
is reported only after a cycle with the enable high and never in the two
cycles after another. The second, on the LLR store with the outputs of
every submodule but the status queue free, shows that under those pairings the status
queue and both counts together hold at most 8 entries and each count at
most 7. It assumes that a collector never ends more sectors than are open. The
store's assertion a_sector_open checks that in every bench run, but only
in the weaker form of a nonzero count, and no proof covers the
collectors. Without the enable and the wait for the end of a pair both
proofs find a counterexample (``make test-proof-open-sectors``).

The lane sweep applies only offsets 0 and 31 at a sector's mark. A run of
its own, offset_sweep, streams 16 sectors on each actuator under the same
lane-clock profile, and every offset from 0 to 31 stands in COMBINE at the
mark of one of them. Each of its sectors is compared with the model beat by
beat. The run is not in the design file, because it alone would exceed the
sign-off's time for the bench, so it runs through ``make offset-sweep`` and
in CI.

7 Budgets
=========

Both actuators at 3.0 GS/s deliver one 36,864-bit sector every 7,372 core
cycles. The decoder budget for one sector at six iterations is shown below.

=================================================  =======
Item                                               Cycles
=================================================  =======
six iterations of 1,152 cycles (110,592 / 96)      6,912
bubbles at the weight-30 to weight-28 change       12
pipeline fill and drain, cancelled overlap         82
hard-decision extraction                           192
final decision and page hand-over                  16
total                                              7,214
margin                                             158
=================================================  =======

8 Implementation and sign-off
=============================

The block is hardened flat, as one level with its 26 macros, so no timing
across a hierarchy is needed: sign-off times the whole block at once.

The flow places, builds the clock trees, routes on M2 to M7 and repairs
hold on the routed database with extracted wires. Each clock tree starts at
its clock mux. The SRAM clock pins are taken off before the tree is built
and join a register leaf next to their macro afterwards, so that the
macros share the latency of the registers around them. The trunk nets of
the trees carry a rule of double width and spacing. Once the tree is
built, the clock muxes and clock gates take their SLVT twins, the late
clock gates their size (ICGx1 to ICGx5), and buffers of the core tree
that drive one tree cell or gate within 10 um on a late subtree are taken
out. On the routed database, before the hold ECO, a clock repair stage
grows the tree cells, gates and muxes of the longest stages on the latest
clock paths where a clock ends later than 370 ps or has more than 50 ps
of skew at the slow corner. Before the final database is written, each M7
supply strap is drawn on past its last V7 cut where the cut lies within 16
nm of the strap's end.

The targets that the sign-off command does not measure are held by the
block's own checks, listed below.

=============================  ===============================================
Check                          Target
=============================  ===============================================
Gray report                    each of the 8 pointer buses within 200 ps bit to
                               bit and 600 ps to its first synchronizer, at the
                               slow and fast corners
clock report                   insertion delay 380 ps and skew 60 ps for every
                               clock and mode, at both corners
clock polarity                 every register, SRAM and clock gate clock pin
                               sees its clock's own polarity
clock power                    the clock network's power, count and area on
                               the sign-off's workload, reported
route checks                   no router violation; no negative extracted slack
                               in either mode at either corner
floorplan check                utilization, outline, macro orientation, pins,
                               keep-outs, reserved M7 tracks, scan chains
scan shift simulation          every chain passes a pattern at its length
four-state reset check         no control output unknown after reset
Gray record                    the Gray report per bus and bit, written to
                               runs/ from the final layout
lane-clock sweep record        each elastic buffer's lowest and highest fill,
                               the lane rates and no overflow, written to runs/
offset run record              every offset 0 to 31 in COMBINE at the mark of
                               a sector equal to the model, written to runs/
hand-off view checks           every port has a pin in the LEF, the reserved
                               M7 tracks are open, both timing models agree
=============================  ===============================================
