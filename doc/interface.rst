.. ----------------------------------------------------------------------------
.. interface.rst
.. Pasilla-LDPC ports, registers and handshakes
.. ----------------------------------------------------------------------------

=============================
Pasilla-LDPC interface
=============================

1 Ports
=======

The block's ports are listed below by edge. Lane inputs are timed against
their lane clock pin, buffer-manager ports against core_clk from the mean
clock arrival at the registers, and the register port is asynchronous.

=====================  ===  =====  =====  ==================================================
Port                   Dir  Width  Edge   Timing
=====================  ===  =====  =====  ==================================================
rclk0 .. rclk3         in   1      west   lane clocks, 375 to 750 MHz
laneN_data             in   24     west   input 100 ps min, 600 ps max at the rclkN pin
laneN_valid            in   1      west   as laneN_data
laneN_sync             in   1      west   as laneN_data
laneN_rst_n            in   1      west   asynchronous, active low
core_clk               in   1      east   833 ps
scan_clk               in   1      east   5000 ps, shift mode only
bm_data                out  128    east   output 15 ps min, 375 ps max on core_clk
bm_status              out  16     east   as bm_data
bm_valid               out  1      east   as bm_data
bm_ready               in   1      east   input 400 ps max on core_clk
reg_addr               in   12     north  asynchronous, held 2 ns before reg_req
reg_wdata              in   32     north  as reg_addr
reg_write              in   1      north  as reg_addr
reg_req                in   1      north  asynchronous, two-flop synchronizer
reg_rdata              out  32     north  asynchronous, valid while reg_ack is high
reg_ack                out  1      north  asynchronous
core_rst_n             in   1      south  asynchronous, active low
test_mode              in   1      south  0 in func, 1 in shift
scan_en                in   1      south  0 in func, 1 in shift
scan_in                in   32     south  shift mode on scan_clk
scan_out               out  32     south  shift mode on scan_clk
=====================  ===  =====  =====  ==================================================

Lanes 0 and 1 (actuator 0) lie on the north half of the west edge, lanes 2
and 3 (actuator 1) on the south half. scan_out is driven low until scan is
inserted in the layout.

2 Lane interface
================

A lane word is taken on every rising edge of rclkN with laneN_valid high.
It carries four 6-bit two's-complement samples, sample 0 (the earliest) in
bits 5:0 and sample 3 in bits 23:18. laneN_sync high on a valid word marks
its sample 0 as the frame strobe of a sector (specification, section 3.2).
The even lane of an actuator is its reference lane.

The channel front end must keep these rules, which the block does not
check:

- both lanes of an actuator mark the words taken at the same frame strobe;
- the reference lane delivers at least 36,864 samples from its mark, and
  the second lane at least 36,864 + offset samples from its mark;
- between the end of a sector's samples and the next mark there are at
  least 32 samples on each lane.

Lane input is ignored from the second rising edge of rclkN after
laneN_rst_n falls until the fifth or sixth rising edge after it rises, the
first after its release. When a lane reset and a core reset overlap, or one
port falls within six rclkN cycles after the other rises, its words are
discarded up to eleven rclkN cycles after the later of the two releases. A
word that finds the elastic buffer full is dropped and sets the lane's
overflow flag.

3 Buffer-manager interface
==========================

A beat is transferred on a rising edge of core_clk with bm_valid and
bm_ready both high. While bm_valid is high and bm_ready low, bm_data,
bm_status and bm_valid hold. A decoded sector is sent as 288 beats, beat b
holding hard decisions 128b to 128b+127 (bit n at bm_data[n mod 128]).
bm_status is 0 on every beat but the last. The last beat of a sector, and
every status-only beat, carries the status word below with bit 15 set.

The status word is laid out as follows.

=======  =============  ========================================================
Bits     Field          Meaning
=======  =============  ========================================================
15       last           1 on the last beat of a transfer
14       actuator       actuator of the sector (0 for a core-reset beat)
13:10    sequence       sector number of the actuator, modulo 16
9:8      rounds         locator rounds run (0 to 3)
7:4      iterations     iterations of the last round (0 for status-only beats)
3:0      code           outcome, below
=======  =============  ========================================================

The sector number counts every sector start of an actuator (the pairing of
its marks) since the core reset, beginning with 0. The outcome codes are
listed below.

====  ============  ====  =============================================================
Code  Name          Data  Meaning
====  ============  ====  =============================================================
0     ok            yes   the final round converged
1     failed        yes   every round ran to its iteration limit without converging
2     budget        yes   the page budget refused an iteration or a locator round; the
                          data are the last completed iteration's
3     overrun       no    no free page when a column block completed
4     lane reset    no    a lane of the actuator was reset during the sector
5     deskew slip   no    the deskew stores slipped during the sector
6     core reset    no    first beat after a core reset
====  ============  ====  =============================================================

Results leave in the order in which sectors end: decoded sectors in the
order their decode ends, aborted sectors when the abort happens. A
status-only beat is never inserted inside another sector's 288 beats. A
core reset ends a transfer early, and the core-reset beat follows the beats
already sent. When a decode ends in the cycle in which an abort's result
is queued, the abort goes first. When both actuators complete a sector in
the same cycle, actuator 0 is decoded first.

While bm_ready is low, up to eleven status-only results wait in the block:
up to three in the output stage and up to eight in the queue behind it. No
new sector is paired while the queued results and the paired sectors still
being received number more than six. A pairing is counted two cycles late,
so the other actuator can still pair in those two cycles. The lane words of
such a sector are discarded as for a disabled actuator, and it gets no
result and no sector number. A sector whose marks straddle a change of this
limit is paired or dropped whole, and sets no slip bit. So every paired
sector gets exactly one result, however long bm_ready stays low.

4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase request and acknowledge handshake.
reg_addr, reg_wdata and reg_write must be stable 2 ns before reg_req rises
and stay stable until reg_ack has risen.

1. The requester sets reg_addr, reg_write and, for a write, reg_wdata, and
   then raises reg_req.
2. The block synchronizes reg_req through two flops, performs the access
   and raises reg_ack. For a read, reg_rdata is valid from the rise of
   reg_ack until reg_ack falls.
3. The requester sees reg_ack high and lowers reg_req.
4. The block sees reg_req low and lowers reg_ack.

reg_ack is low and no request is accepted while the core is in reset. A
request that is high when the core reset releases is taken as a new
request. The port takes one request at a time, so two accesses never meet
on one register. Accesses from the port and internal updates in the same
cycle are resolved as stated below the register table.

4.2 Registers
-------------

Addresses are word addresses on reg_addr. Unused addresses read 0 and
ignore writes. Writes to read-only fields are ignored. The registers are
listed below with their reset values.

=======  ===========  ======  =============  ================================================
Address  Name         Access  Reset          Fields
=======  ===========  ======  =============  ================================================
0x000    ID           RO      0x4C44_0060    block identifier, CNU count in bits 7:0
0x001    CONTROL      RW      0x0000_000B    0: actuator 0 enable, 1: actuator 1 enable,
                                             2: early stopping, 3: locator enable
0x002    DECODE       RW      0x0000_0306    3:0: iteration limit (1 to 15, 0 reads as 1),
                                             9:8: locator rounds (0 to 3)
0x003    THRESHOLD    RW      0x0000_0100    12:0: locator window threshold
0x004    BUDGET       RW      0x0000_1512    7:0: iteration_pages, 15:8: round_pages
0x010    COMBINE0     RW      0x0003_4404    4:0: offset, 11:8: w0, 15:12: w1, 18:16: shift
0x011    COMBINE1     RW      0x0003_4404    as COMBINE0, actuator 1
0x012    TARGET0      RW      0x0002_2662    3:0: h0, 7:4: h1, 11:8: h2, 15:12: h3,
                                             18:16: llr_shift
0x013    TARGET1      RW      0x0002_2662    as TARGET0, actuator 1
0x020    WATER0       RC      0x0000_0000    3:0: lowest fill, 7:4: highest fill, lane 0
0x021    WATER1       RC      0x0000_0000    lane 1
0x022    WATER2       RC      0x0000_0000    lane 2
0x023    WATER3       RC      0x0000_0000    lane 3
0x030    STATUS       RW1C    0x0000_0000    1:0: deskew slip per actuator, 5:2: overflow
                                             per lane (read only, follows the lane flag)
0x031    SECTORS      RO      0x0000_0000    sectors decoded (final results sent)
0x032    BUSY         RO      0x0000_0000    decoder busy cycles
0x033    FREE         RO      0x0000_012A    free pages
0x034    OVERRUNS     RO      0x0000_0000    sectors dropped with status overrun
=======  ===========  ======  =============  ================================================

A read of WATERn returns the lowest and highest fill since the previous
read (or the core reset) and restarts both from the current fill. Until
the first word after a restart, lowest reads 8 and highest 0 only if no
cycle has passed; in practice both follow the fill every core cycle. The
counters SECTORS, BUSY and OVERRUNS are 32 bits, wrap around and are
cleared by the core reset only. The decoder is busy in every cycle in which
it reads, computes, writes back or extracts for a sector.

A slip in the cycle of a STATUS clear stays set. A read of a counter, FREE
or WATERn returns the value before an update in the same cycle, and the
update shows at the next read.

Configuration registers are read by the data path when a sector is paired
(COMBINE, TARGET) or when its decode starts (DECODE, THRESHOLD, CONTROL bits
2 and 3); a write during a sector takes effect at the next one. BUDGET is
read at each admission test. CONTROL bits 0 and 1 act at once: a disabled
actuator discards its lanes' words and starts no sector, and a sector
already paired is finished. A sector whose marks straddle a change of the
enable is paired or dropped whole, and sets no slip bit.

5 Resets
========

The effect of each reset alone is given below. A domain's reset takes
effect on the third rising edge of its clock after its port falls, and
until that edge its ports work as before (up to three beats can still be
transferred). It releases four to five cycles after the port rises.

==================  ==================================================================
Reset               Effect
==================  ==================================================================
laneN_rst_n alone   Lane N input is ignored and its write pointer holds. The sector
                    that actuator N/2 was receiving is abandoned, its pages are freed,
                    and it is reported with status "lane reset" and no data. The
                    actuator's two lanes are paired again on their next sync marks.
                    Other lanes, the decoder and the ports continue. The lane's
                    overflow flag is cleared.
core_rst_n alone    All core state returns to idle, every page is freed and the
                    registers return to their reset values. From the third core_clk
                    edge after core_rst_n falls until the synchronizer releases,
                    bm_valid and reg_ack are low and no request is accepted. The
                    first beat after the release is a status-only "core reset"
                    beat. The read sides discard the lane words taken up to 14
                    core cycles after core_rst_n is released; later words are
                    delivered. The write sides keep running and stop when their
                    buffer is full.
all together        As core_rst_n, and every elastic buffer pointer is zeroed. This
                    is the power-up reset: all five resets low together for at least
                    100 ns with every clock running.
==================  ==================================================================

After a reset releases, the first cycle is a normal cycle: a register
request, a lane word or a bm_ready in that cycle is handled as at any other
time, except for the lane words that the core_rst_n row and the Lane
interface say are discarded.
