.. ----------------------------------------------------------------------------
.. integration.rst
.. Pasilla-LDPC integration notes for the chip top
.. ----------------------------------------------------------------------------

==============================
Pasilla-LDPC integration notes
==============================

1 Block
=======

``pasilla_ldpc`` is delivered as one flat hard block in ASAP7 with 26 SRAM
macros inside. It takes four reader lanes on their own recovered clocks
(375 to 750 MHz) at the west edge, decodes at 1.2 GHz on core_clk, and sends
hard decisions and a status word to the buffer manager at the east edge.
The register port is on the north edge and the test ports on the south
edge. Ports, registers, handshakes and status codes are specified in the
interface document (Pasilla-LDPC interface); this note gives what the top
level needs to place, supply, clock and time the block. Figures name the
run that made them; the runs are recorded in runs/.

2 Outline and pins
==================

The block's outline is given below (runs route-3 and signoff-7 to
signoff-13, which share it).

================  ========================================================
Item              Value
================  ========================================================
die               304.884 um wide, 455.220 um high (0.1388 mm2)
core              300.564 um by 450.900 um, 2.16 um inside the die
orientation       R0 as delivered, long west edge facing the lanes
signal pins       west and east edges on M4, north and south edges on M5
signal layers     M1 to M7 inside the block
supply pins       VDD and VSS on M9
================  ========================================================

The pins are placed by side as listed below. Within a side their order
follows the port lists of the interface document, section Ports; the LEF
abstract gives every pin's position.

=======  ==================================================================
Edge     Pins
=======  ==================================================================
west     rclk0 to rclk3 and lane0 to lane3 data, valid, sync and reset;
         lanes 0 and 1 (actuator 0) on the north half, lanes 2 and 3 on
         the south half
east     core_clk and scan_clk in the middle, bm_data, bm_status,
         bm_valid and bm_ready
north    reg_addr, reg_wdata, reg_write, reg_req, reg_rdata, reg_ack
south    core_rst_n, test_mode, scan_en, scan_in[31:0], scan_out[31:0]
=======  ==================================================================

3 Power
=======

The block has one supply, VDD and VSS at 0.7 V nominal (0.63 V at the slow
corner). Its grid is listed below.

=======  ==========================================================================
Layer    Grid
=======  ==========================================================================
M1, M2   rails on every row, 0.54 um pitch
M5       straps 0.12 um wide at 5.4 um, and straps over each SRAM to its M4
         supply stripes
M6       straps 0.288 um wide at 5.4 um
M7       single-track straps midway between two reserved tracks, every 5.376 um
M8       straps 1.6 um wide at 5.4 um, no signal
M9       supply pins, straps 1.6 um wide at 21.6 um (VDD and VSS alternate)
=======  ==========================================================================

The top level connects to every M9 strap along its length. The block's
own static drop, with ideal sources on its 14 M9 pin shapes of each rail,
is 1.28% of VDD on VDD and 1.13% on VSS (sign-off run
signoff-13, layout of commit 86c68ae, typical corner, activity of the aligned
workload run, SRAM power as stated in section 10). The requirements allow
3% per rail for block and top together, since their drops add. The top
level must therefore hold its own drop from the bumps to the block's M9
pins to 1.8% per rail or less.

4 Reserved M7 tracks
====================

Every third vertical M7 track is kept free for the host bus, which passes
over the block. The reserved tracks lie at x = 0.144 um + k x 0.192 um from
the die's west edge (k = 0 to 1,587, 1,588 tracks) and run over the whole
height of the die. The block has no wire, pin, via or power strap on them,
and the LEF abstract leaves them open: its M7 obstructions are strips
between the reserved tracks. The top's host-bus wires must use the M7 width
and keep the layer's spacing to the obstructions beside each track.

5 Clocks
========

Each clock enters at its own port and reaches its registers through a
clock mux that selects scan_clk in shift mode. Insertion delay is the
derated late arrival at the latest register or SRAM clock pin, counted
from the port, and skew the spread of the arrivals over the clock's
registers and SRAM pins. The figures below are from the extracted routed
block (run signoff-13 on commit 86c68ae, ``make clock-report``), in
ps.

=========  ========  ======  ===================  ===================
Clock      Period    Mode    Insertion slow/fast  Skew slow/fast
=========  ========  ======  ===================  ===================
core_clk   833       func    359.3 / 252.0        51.5 / 54.8
rclk0      1333      func    128.2 / 77.4         5.2 / 3.0
rclk1      1333      func    116.5 / 74.0         13.2 / 8.3
rclk2      1333      func    152.8 / 98.4         15.1 / 9.1
rclk3      1333      func    238.2 / 151.4        16.5 / 13.2
scan_clk   5000      shift   365.2 / 254.5        51.5 / 54.8
=========  ========  ======  ===================  ===================

Every clock meets the requirements' 380 ps and 60 ps at both corners. Each
SRAM clock pin has a buffer of its own, and the pins arrive from 321.5 to
355.7 ps at the slow corner on core_clk. Every register, SRAM and clock
gate clock pin sees its clock's own polarity (``make clock-polarity``);
the trees are built of SLVT buffers, and since release 1.3 the five clock
muxes are SLVT AO22x2 cells and the 621 clock gates SLVT ICG cells (ICGx1
to ICGx5, sized for their loads), in place of the LVT and RVT cells of
synthesis. The repair of release 1.5 changed the placement and every
clock tree (rclk3 now reaches 238.2 ps), so the port latencies in the
hand-off models changed; a top must read the models of release 1.5.
The top must not balance its own core_clk registers to the block's
insertion: the block's port budgets (section 6) count from the mean
arrival at its port registers, and the Liberty models carry each port's
clock latency.

6 Port budgets
==============

The top level must meet the budgets below at the block's pins. They are
the block's constraints (flow/constraints/func.sdc), which the block meets
at the slow and fast corners.

==============================  ==============================================================
Ports                           Budget at the pin
==============================  ==============================================================
laneN_data, laneN_valid, sync   input delay 600 ps max, 100 ps min, against the rclkN pin
bm_data, bm_status, bm_valid    output delay 375 ps max, 15 ps min on core_clk, from the mean
                                clock arrival at the block's output registers
bm_ready                        input delay 400 ps max, 0 ps min on core_clk, likewise
reg_addr, reg_wdata, reg_write  asynchronous; stable 2 ns before reg_req rises and until
                                reg_ack rises
reg_req                         asynchronous, two-flop synchronizer
reg_rdata, reg_ack              asynchronous; reg_rdata valid while reg_ack is high
core_rst_n, laneN_rst_n         asynchronous assertion, released through two-flop
                                synchronizers
test_mode, scan_en              static in each mode
scan_in, scan_out               shift mode only: 1000 ps max, 0 ps min on scan_clk
==============================  ==============================================================

Each input port drives one buffer next to its pin, and each output is
driven by a buffer. The constraints assume a BUFx4 driver at every input
and 4 fF of load at every output. The resets, the register port inputs and
reg_req reach their first flops within 833 ps, and reg_rdata and reg_ack
reach their pins within 833 ps, with no hold check.

7 Resets and modes
==================

Each domain has its own active-low reset: core_rst_n and lane0_rst_n to
lane3_rst_n. At power-up all five must be low together for at least 100 ns
with every clock running, because the elastic buffer pointers are zeroed
only when a lane reset meets a core reset. After that, any reset may be
asserted alone, for at least 4 ns, at any time, and resets may overlap in
any order; their effect on the other domains is given in the interface
document, section Resets. A domain's reset takes effect on the third
rising edge of its clock after its port falls, and releases four to five
cycles after the port rises.

While bm_ready is low, up to eleven status-only results wait in the block
(three in the output stage and eight in the queue), and no new sector is
paired while the queued results and the paired sectors still being received
number more than six (interface document, Buffer-manager interface). A
buffer manager that holds bm_ready low for long therefore loses the sectors
that arrive meanwhile without a result for them.

In functional mode test_mode and scan_en are 0. In shift mode both are 1,
every clock mux passes scan_clk (200 MHz), and every flop shifts.

8 Scan
======

The block holds 74,562 scan flops on 32 chains, stitched by location in the
layout. Chain n runs from scan_in[n] to scan_out[n]. Chains 0 to 3 hold
the write sides of lanes 0 to 3 (249 flops each), and chains 4 to 31 the
core (2,627 or 2,628 flops each). The ASAP7 scan flop has only an inverted
output, so a chain passes its data inverted where it holds an odd number
of inversions; the scan shift simulation lists each chain's polarity
(``make scan-shift``: 22 of the 32 chains inverted). A full load takes
2,628 shift cycles. The shift simulation of the routed netlist passes all
32 chains (run signoff-13 on commit 86c68ae). No ATPG patterns are
delivered, and capture mode is not constrained.

9 Hand-off views
================

``make handoff`` writes every view from the final routed database into
build/handoff/, with a manifest that gives each file's size, checksum,
contents and the commit. The views are listed below.

=========================  ==================================================================
View                       Made by
=========================  ==================================================================
pasilla_ldpc.gds           the flow's final GDS (cells, macros' abstracts, wires, filler
                           cells); no density fill is added
pasilla_ldpc.lef           abstract with every pin, obstructions by layer and the reserved
                           M7 tracks left open; checked against the netlist's ports and
                           the reserved tracks (``scripts/check_views.py``)
pasilla_ldpc_slow.lib,     timing models of functional mode, each written in a session
pasilla_ldpc_fast.lib      with its corner alone, from the functional constraints without
                           the port driver, with propagated clocks and extracted wires
pasilla_ldpc.v             final netlist with filler and tap cells
pasilla_ldpc_slow.spef,    extracted parasitics of the routed wires (grounded capacitance,
pasilla_ldpc_fast.spef     no couplings), one file a corner
pasilla_ldpc_func.sdc,     the constraints of both modes as the block's timer reads them
pasilla_ldpc_shift.sdc
=========================  ==================================================================

The Gray pointer record (runs/gray_report.rst, ``make gray-record``) and
the lane-clock sweep record (runs/lane_sweep.rst, ``make
lane-sweep-report``) are the two reports handed back with the views.

10 Estimates and open items
===========================

The SRAM macros have only a typical Liberty view, which is read at every
corner with a wider derate. The timing models, the block's slacks and the
clock arrivals at the SRAMs therefore rest on that view and are estimates.
The SRAM power is taken as 5 mW for each 256x256, 3.5 mW for each 256x128
and 1 mW for the 256x32, as the requirements state, so the power and IR
drop figures are estimates too. The timing models leave out exceptions
given with -to, so their arcs to scan_out and to the register port's
outputs are tighter than the constraints.

The item still open in signoff/pending is the cell count (177,944
synthesized cells against the planned 85,000). The views of release 1.4
do not carry release 1.5's placement and clock latencies: a top reads the
views that ``make handoff`` writes from release 1.5 (the layout of run
signoff-13, whose model and LEF checks pass).
