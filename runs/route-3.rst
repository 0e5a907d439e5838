.. ----------------------------------------------------------------------------
.. route-3.rst
.. Third pass to GDS, with the scan_clk branch and SLVT clock buffers
.. ----------------------------------------------------------------------------

==================================================
Run route-3: balanced scan_clk and a faster tree
==================================================

1 Setting
=========

``make final`` and the route, clock, Gray and floorplan checks on the flow
of commit 2a89846 (RTL of commit 7bc63c2), eight threads. The same flow
was built twice, once in a scratch copy of the tree and once in the
project's own build folder, and gave the same netlist. The changes since
route-2 are listed below with what each was meant to mend.

==========================================  ===========================================
Change (commit)                             Aim
==========================================  ===========================================
power grid: M7 straps clear of the          the supply drop (154% in signoff-1 with a
reserved tracks, M8 at 5.4 um (10973d3)     single M7 column left)
clock muxes fixed at their pins, own        scan_clk reached the lane muxes 470 ps after
scan_clk branch, flow SDC with both         the core mux, and the flow repaired no
modes (f19872f)                             shift-mode hold
port buffers after the tree (b2dad6e)       6 input ports met logic with no buffer
routed hold ECO with both corners loaded    fast-corner hold buffers had taken func setup
(b2dad6e)                                   to -25.0 ps on the bm_ready paths
SLVT tree buffers, shift-mode port budgets  core_clk insertion and skew; -8.0 ps of shift
in the flow SDC (f0f718c, 2a89846)          hold at the fast corner on lane inputs
==========================================  ===========================================

2 Results
=========

All figures are routed and extracted, with propagated clocks.

==================================  ==========================================
Item                                Result
==================================  ==========================================
router violations, route and ECO    0 and 0
setup, func, slow / fast            +44.9 / +96.8 ps
hold, func, slow / fast             +25.4 / +8.8 ps
setup, shift, slow / fast           +424.5 / +613.5 ps
hold, shift, slow / fast            +25.4 / +8.4 ps
core_clk insertion / skew, slow     389.8 / 50.6 ps (380 allowed, open)
core_clk insertion / skew, fast     267.6 / 51.4 ps
scan_clk (shift), slow              396.6 / 50.6 ps (380 allowed, open)
scan_clk (shift), fast              269.8 / 51.4 ps
rclk0 to rclk3, slow                127.9 to 160.3 ps, skew 3.4 to 12.2 ps
Gray buses, slow                    spread 80.9 to 135.9 ps, worst bit 290.6 ps
Gray buses, fast                    spread 42.0 to 70.3 ps, worst bit 138.1 ps
floorplan check, routed DEF         18 of 18 (``make check-floorplan-routed``)
SLVT share                          3,140 of 219,109 cells, 1.43% (35% allowed)
reserved M7 tracks                  94,545 M7 shapes, none on a reserved track
equivalence, routed netlist         equivalent to the synthesized netlist
                                    (``make equiv-final``)
hold buffers of the ECO             6,823
clock tree                          3,173 clock buffers, 895 trunk nets on the
                                    wide rule, 8 scan_clk branch buffers
cells without fill and taps         219,135 (64.8% of the core with macros)
supply drop, flow's own report      1.38% VDD, 1.27% VSS
==================================  ==========================================

The route check passes in both modes at both corners. The clock report
misses only core_clk's and scan_clk's insertion at the slow corner, by
9.8 and 16.6 ps. The latest registers are those below the locator's clock
gates, and the root spends about 120 ps between the east pins and the
first branch in the middle of the core.

3 Attempts on the core_clk tree
===============================

The insertion target was approached three times, each attempt kept for
the next.

=========================================================  ==============  ======
Attempt                                                    Insertion (ps)  Skew
=========================================================  ==============  ======
double-width trunk, SRAM clock pins on register leaves     473.2           73.4
(route-1)
muxes fixed at their pins, 60 ps leaf slew (commit         472.9           83.1
f19872f)
SLVT tree buffers (this run)                               389.8           50.6
=========================================================  ==============  ======

In scratch sessions of the second attempt, a clock wire estimate on M5,
other cluster sizes, diameters and buffer distances, a BUFx24 root and
copies of the clock gates gave 416 to 490 ps in the tree builder's own
estimate. Upsizing slow clock buffers after the tree changed nothing on
the routed block. Moving late clock gates one level up gave 548 ps. Clock
gates and muxes on SLVT as well gave 395.1 ps and 60.6 ps of skew at the
fast corner, so they stay on their own threshold voltage.

4 Not checked
=============

The sign-off's timing, electrical, routing and equivalence checks on this
layout are in runs/signoff-4.rst; its DRC, LVS, power, IR drop and
function checks were not run on it. The scan shift simulation passed 32 of
32 chains on this layout's routed netlist once its chain trace followed
clock inverters (commit b9d57a3); before that fix it stopped on two chains
with CKINVDCx16 cells from timing repair. The floorplan checks that route-1 and route-2 reported for the routed
DEF were run through ``make check-floorplan PLACED_DEF=...``, whose rule
writes that file anew from the placed database when the placed database is
newer; so those figures may be of the placed layout. The routed DEF now has
a target of its own.
