.. ----------------------------------------------------------------------------
.. cts-6.rst
.. Clock tree budget, inverters, a correlated estimate and a routed repair
.. ----------------------------------------------------------------------------

=====================================================================
Run cts-6: budget, inverter trial, correlated estimate, routed repair
=====================================================================

1 Setting
=========

The sixth attempt at the clock insertion target (380 ps at the slow
corner, the requirements' Clocks and Targets) starts from the routed
layout of run cts-5, corrected run (commit c10ae69, rebuilt byte for byte
by run signoff-7 on commit 02af1b5). The flow of this run rebuilt the same
synthesized netlist and the same placed database (``3_6`` database md5
08f9adc5), so that every trial below stands on one placement. Trials of
the clock tree stage ran side by side with five threads each, each in a
build folder of its own; the designed run and the corrected run ran the
whole flow with eight threads. Figures are late latencies from the clock
port at the slow corner in ps, derates included, as ``make clock-report``
and ``make clock-tree-report`` measure them, unless a row says otherwise.
The commands of the layout tool that the new steps use are in
``tools/estimate.tcl``, ``tools/cts_cell_trial.tcl`` and
``tools/clock_repair.tcl``.

2 Budget of the cts-5 layout
============================

``make clock-tree-report`` now writes, for the latest register and the
latest SRAM clock pin of each clock, each stage from the port with its
cell, place, fanout, latency at its input, stage delay (the cell and the
wire that it drives, to the next cell's input) and the wire that it
drives, by layer. On the extracted route of cts-5 (corrected run):

core_clk, latest register ``u_locator.u_window.quad_batch[7]``, 389.9 ps:

=============  =========================  =====  ======================
Stage          Cell (place, um)           Delay  Wire driven (um)
=============  =========================  =====  ======================
port to mux    port                       2.1    4.8 (M4, M5)
mux            AO22x2 LVT (301.6, 229.9)  30.6   0.7
first branch   BUFx12f (301.5, 230.4)     41.3   156.6 (M6)
trunk          BUFx12f (146.0, 230.4)     48.5   184.1 (M5 136, M6 48)
trunk          BUFx12f (111.6, 161.1)     42.6   199.7 (M6 133, M7 66)
region         BUFx16f (97.9, 146.2)      61.5   282.9 (M6 133, M7 143)
region         BUFx2 (94.0, 229.4)        30.0   0.5
clock gate     ICGx1 (94.0, 228.8)        22.3   0.8
gated subtree  BUFx6f (94.6, 229.4)       76.4   305.7 (M5 263, M6 42)
leaf           BUFx2 (108.1, 360.3)       34.5   2.8
register                                  389.9
=============  =========================  =====  ======================

core_clk, latest SRAM clock pin ``u_llr_store.g_llr_ram[1]``, 365.6 ps:
the same stages to the region buffer BUFx16f (61.4 ps), then BUFx6f 23.7
ps (1.6 um), BUFx10 36.1 ps (114.2 um), BUFx6f 45.0 ps (93.6 um) and the
SRAM pin's own BUFx16f 34.4 ps (2.1 um).

scan_clk: from its port to the core mux's B1 input 8.8 ps (10.5 um on M4
and M5, with the first buffer of the scan_clk spine on the same net), and
31.4 ps through the mux; from there the paths are those of core_clk, so
scan_clk ends 7.4 ps later: 397.3 ps at the same register, 373.0 ps at
the same SRAM pin.

The mux and the four trunk stages take 224 ps before the tree reaches the
region of the latest register, 200 um west of the port. Behind the locator
window's clock gates (ICGx1) a single buffer drives 230 to 306 um of wire
to leaves 130 um away, because each gate serves registers spread over 250
um; that one stage costs 64 to 76 ps. The ungated registers end at 384.4
ps at the latest (median 352.4, 99% 374.0), the gated ones at 389.9.

3 Inverter and buffer levels
============================

``make cts-cell-trial`` builds the four lane clock trees alone on the
placed database, once with the SLVT buffers of the flow's list and once
with the SLVT inverters INVx2 to INVx13, and reads every cell's delay
against its load (``make clock-cells``, estimate of section 4). Median
late delay in ps, count of cells in brackets:

========  ============  ============  ============
Load      0 to 10 fF    10 to 20 fF   20 to 40 fF
========  ============  ============  ============
BUFx12f   19.9 (4)      22.2 (11)     29.1 (4)
BUFx16f   24.3 (3)      21.6 (6)      31.5 (1)
BUFx6f    22.7 (6)      n/a           n/a
INVx6     12.0 (9)      17.0 (8)      n/a
INVx8     8.5 (5)       18.7 (8)      31.5 (1)
INVx11    10.4 (5)      16.4 (3)      21.4 (2)
========  ============  ============  ============

At the same load an inverter level costs 5 to 12 ps less than a buffer
level (a buffer is two inverting stages). The lane trees of inverters
ended at 187.5, 129.9, 149.6 and 210.2 ps against 212.7, 144.1, 148.3 and
173.5 ps with buffers: two lanes 15 to 25 ps earlier, one even, and one
37 ps later, where the inverter tree took another shape. With 8 to 11
levels to the latest register, a tree that kept the buffer tree's shape
with inverters would save 40 ps or more; the new tree should reach 370 ps
or less on the route, the aim of this attempt.

4 Estimate against the route
============================

The clock tree stage's database of cts-5 (corrected run) was timed with
several estimate settings and set against its extracted route (slow
corner; ungated median and 99% of core_clk beside the latest):

=====================================  =============================  ===============
Setting                                core_clk latest (median, 99%)  scan_clk latest
=====================================  =============================  ===============
extracted route                        389.9 (352.4, 374.0)           397.3
layout tool's default                  365.2 (343.6, 354.7)           388.0
default model, extraction rules read   357.4 (329.4, 343.1)           365.1
platform wire values, clock 51 ohm/um  506.9 (437.2, 491.3)           550.7
clock wires as M2 and M3               511.4 (444.6, 497.2)           556.0
clock wires as M3 and M4               436.0 (387.2, 421.1)           459.5
clock wires as M4 and M5               414.6 (380.1, 401.5)           442.7
clock wires as M5 and M6 (chosen)      388.0 (357.6, 372.9)           403.3
=====================================  =============================  ===============

With the platform's wire values and the clock nets' values taken from M5
and M6, on which the routed clock nets above the leaves mostly lie (section
2), core_clk comes within 1.9 ps of the route (median 5.2 ps, 99% 1.1 ps)
and scan_clk within 6.0 ps; scan_clk's latest estimate is a lane register,
whose padding the stage had set on the default estimate. This is the
setting of ``tools/estimate.tcl``: the stage times the tree with it once
the tree is built, and the reports use it on that stage's database.

The tree builder itself keeps the default estimate: with the chosen one
it built a deeper tree (10 to 13 levels in place of 8 to 11), which ended
later on the chosen estimate too (398.6 ps against 388.0 ps, trial t0).

The correlation does not carry to other trees: the tree of trial w3
(section 5) read 380.6 ps on the chosen estimate and 395.8 ps on its
route, where the gated subtree's long net behind a BUFx6f took 74.6 ps in
place of 64.5. The estimate prices medians well and long nets behind weak
buffers too low, so variants were judged on the route as well.

5 Variants
==========

Each variant changed the tree builder's list or options alone; stage
figures are on the chosen estimate, route figures on the extracted route
at the clock repair stage, before and after the flow's own upsizing
(section 6). The scan_clk figures at the stage depend on the lanes'
padding, which the trials set 10 ps short (w, x, y trials) or as the flow.

==========================================  ===============  ===============  =============
Variant                                     Stage core_clk,  Route core_clk,  Route
                                            scan_clk         after upsizing   scan_clk
==========================================  ===============  ===============  =============
cts-5 tree (buffers, leaf slew 60 ps)       388.0, 403.3     390.5, 385.3     397.8, 392.8
buffers, builder on the chosen estimate     398.6, 407.1     n/a              n/a
(t0)
buffers and inverters, builder on the       402.6, 411.2     n/a              n/a
chosen estimate (t2)
inverters alone (t1, u1)                    not finished     n/a              n/a
                                            after 25 min
buffers and inverters (u2, z1)              390.0, 422.3     412.4, 409.4     419.3, 416.3
inverters and BUFx12f, 16f, 24 (x1)         396.1, 410.4     n/a              n/a
buffers and inverters, leaf slew 50 (y1)    395.2, 414.9     n/a              n/a
buffers, leaf slew 75 (w1)                  stopped: the     n/a              n/a
                                            builder's own
                                            latest 377.7
                                            against 366.9
buffers, leaf slew 50 (w3)                  380.6, 409.4     395.8, 388.1     403.1, 395.5
buffers, leaf slew 45 (w6)                  409.7, 418.3     n/a              n/a
buffers, leaf slew 40 (w4)                  382.5, 398.6     n/a              n/a
gate copies by region (w2, z3)              384.4, 396.6     390.4, 383.6     397.7, 390.9
gate copies, leaf slew 50 (w5)              388.5, 414.2     n/a              n/a
==========================================  ===============  ===============  =============

With inverters in its list the builder used few of them (17 INVx2 among
2,446 cells in u2) and built slower trees: u2 routed 22 ps later than the
buffer tree, and with inverters alone it had not finished after 25
minutes (12.5 and 14 GB), against 90 seconds for the buffer list. The
level savings of section 3 therefore did not reach a whole tree; the list
stays that of buffers, and the flow handles a tree with inverters (the
SRAM clock pins' cells follow an inverting leaf, and the polarity check
of section 7 covers every clock pin). The leaf slew and the gate copies
moved the stage's figures by up to 20 ps either way without a trend, and
on the route none of them beat the cts-5 tree by more than 2 ps after the
upsizing. The layout tool's tuning of the standing tree at the stage,
after taking it over, made core_clk's skew worse (61.7 to 70.3 ps on its
own measure) and was undone for core_clk; it is not in the flow.

6 Repair of the routed tree
===========================

A new stage (``5_3_clock``) runs between fill and the hold ECO with the
slow corner alone. It measures each clock's earliest and latest late
latency at its register and macro clock pins; where a clock ends later
than 370 ps or its skew exceeds 50 ps it runs the layout tool's tree
repair on the routed database (two rounds), then the flow's own upsizing
(``flow/scripts/clock_eco.tcl``): the latest pin's path is traced back to
the port, the cell of the longest stage is given the next larger buffer
or the one after it, and a change stands only where the clock's latest
pin comes 0.3 ps earlier or more. The new cells are legalized and their
nets routed again, and the stage writes each changed cell.

The layout tool's repair changed no cell of core_clk or scan_clk on any
routed tree of this run (on the cts-5 route with its default judging,
judged by skew alone, without the data paths, and after taking the tree
over); on the placed database it did change cells, so the routed trees
are what it leaves alone. The flow's upsizing grew four to five cells on
each tree, the locator window's gated subtree first (BUFx6f to BUFx10 on
its 306 um net), and stopped where no single cell on the latest path
gained, at 383 to 385 ps: the stages that remain are the trunk, whose
larger cells load the stage above, and the clock gates, which are ICGx1.

7 Designed run, corrected run and the flow's run
================================================

Designed run (commit of the plan, not kept): the tree of cts-5 (buffer
list, leaf slew 60 ps), the chosen estimate used from the tree onward in
the clock tree stage (the scan_clk padding and the repairs after the tree),
and the repair stage of section 6. Corrected run: the same with the
scan_clk padding 8 ps later (38 ps over the estimate's target, for the
lanes' 60.6 ps of scan_clk skew in the designed run) and the upsizing
allowed two sizes at a step. The flow's run, the final layout, keeps the
default estimate in the clock tree stage, as cts-5 did, and adds the
repair stage: its database before the repair is cts-5's, byte for byte
(``5_3_fillcell`` md5 033b3d39). Figures on the extracted route, ``make
clock-report`` (slow corner unless named), ``make route-slack`` and the
global router's log:

===========================  ==============  ==============  ==============  ==============
Figure                       cts-5           designed run    corrected run   flow's run
                             (signoff-7)                                     (final)
===========================  ==============  ==============  ==============  ==============
core_clk insertion, skew     389.9, 55.0     382.5, 46.8     383.3, 46.4     384.9, 49.9
scan_clk insertion, skew     397.3, 59.7     390.0, 60.6     390.7, 46.4     392.3, 54.7
core_clk, scan_clk fast      267.3, 269.8    264.4, 266.9    263.4, 265.9    267.0, 269.5
rclk0 to rclk3, slow         at most 160.4   at most 160.0   at most 159.7   at most 160.4
ungated registers median,    352.4, 374.0    n/a             n/a             352.4, 373.5
99%
hold buffers of the clock    4,724           7,883           7,912           4,724
tree stage
global route, first pass:    416, 419        481, 485        546, 555        416, 419
gcell edges, tracks over
global route, last pass      352, 353        271, 272        402, 402        352, 353
cells grown by the repair    n/a             5               4               4
func setup slow, hold fast   +29.2, +9.5     n/a             +32.3, +9.3     +29.2, +9.5
===========================  ==============  ==============  ==============  ==============

(The record of cts-5 gave 416 gcell edges as where its global route
ended; that is the router's first pass, and its last pass ended at 352.)

The estimate in the clock tree stage brought the trees 2 to 4 ps earlier,
but it made the stage's hold repair add 3,200 more buffers, and the
global route of the corrected run was more congested than cts-5's on both
passes. The flow therefore keeps the default estimate in its stages and
uses the chosen one in the reports on the stage's database alone. In the
final layout the repair stage grew four cells: the locator window gate's
first buffer (BUFx6f to BUFx8, 306 um of wire behind ``clockgate$_3``),
a leaf buffer of the same subtree (BUFx2 to BUFx3), a region buffer above
the llr_store registers (BUFx8 to BUFx10) and the first buffer behind an
output engine gate (BUFx4f to BUFx5); none moved. It brought core_clk from
389.5 to 385.5 ps and scan_clk from 396.9 to 392.8 ps at its own
measurement, with skew 50.0 and 54.7 ps; its incremental global route left
17 gcell edges over by 22 tracks. On the final layout ``make
equiv-final`` proves the routed netlist equivalent, ``make
clock-polarity`` finds all 150,208 register, macro and clock gate clock
pins at their clock's own polarity (0 inverted, no cell of unknown
polarity on a clock net), the route has no violation, and the Gray buses,
the floorplan checks and setup and hold pass.

Budget after (final layout, slow corner): the latest register of
core_clk is ``u_locator.u_window.quad_batch[0]``, 384.9 ps, behind the
same gate: port 2.1, mux 30.6, first branch 41.3, trunk 48.5 and 42.6,
region 61.5 and 30.0, clock gate 20.3, gated subtree BUFx8 76.6 (305.8 um,
M5 263, M6 42), leaf BUFx2 31.4. The latest SRAM pin is unchanged at 365.8
ps. scan_clk adds its 7.4 ps (392.3 ps). The stage that limits the tree
is the gated subtree behind the locator window's ICGx1 gates, one buffer
on 230 to 306 um of wire, after 224 ps of mux and trunk.

8 Clock power
=============

``make clock-power`` sums the sign-off's power of each instance (power
check, typical corner, the activity of the aligned workload) over the
cells of the clock networks that ``make clock-polarity`` lists: tree
buffers and inverters, clock gates and the five clock muxes. An
instance's switching power is that of the net it drives, so these rows
hold the clock nets' power too; the registers' and SRAMs' own clock pin
power counts with them, not here. The cts-5 layout is read from run
signoff-7, the final layout from run signoff-8 (mW; area in um2):

==============  =======  ======  ========  =========  =======  ======
Layout, cells   Count    Area    Internal  Switching  Leakage  Total
==============  =======  ======  ========  =========  =======  ======
cts-5 buffers   3,208    404.3   7.30      22.02      0.07     29.38
cts-5 gates     621      163.0   0.39      0.03       0.00     0.42
cts-5 muxes     5        0.7     0.00      0.00       0.00     0.01
cts-5 network   3,834    568.1   7.69      22.05      0.07     29.81
cts-5 all       n/a      n/a     203.67    63.48      3.50     270.65
cells
cts-6 buffers   3,208    404.4   7.30      22.02      0.07     29.38
cts-6 gates     621      163.0   0.39      0.03       0.00     0.42
cts-6 muxes     5        0.7     0.00      0.00       0.00     0.01
cts-6 network   3,834    568.1   7.70      22.05      0.07     29.81
cts-6 all       n/a      n/a     203.68    63.48      3.50     270.65
cells
==============  =======  ======  ========  =========  =======  ======

The clock network takes 11.0% of the cells' power in both layouts; no
inverter is in either tree. The four grown buffers add 0.1 um2 and 0.01
mW of internal power, within the rounding of the totals, so neither the
clock network's power nor the block's rises. The sign-off adds the SRAMs'
power as the requirements state it to the cells' power for its total
(run signoff-8). The designed and corrected runs, not kept,
were not measured; their 3,200 more hold buffers would have raised the
cells' power.

9 Outcome
=========

The sixth attempt missed its aim (370 ps on the route) and the target: on
the final layout core_clk ends at 384.9 ps and scan_clk at 392.3 ps at the
slow corner, against 380 ps, with skew 49.9 and 54.7 ps (the skew target
of 55 ps or less holds). The attempt gained 5.0 ps on both clocks and 5.1
ps of scan_clk skew over cts-5, through the repair of the routed tree.
Inverters cost less a level than buffers on the lane trees, but the tree
builder did not turn that into a faster whole tree; the estimate now
matches the route for the cts-5 tree, not for every tree. What limits the
tree is the stage behind the locator window's clock gates: each ICGx1
drives one buffer on up to 306 um of wire to registers spread over 250 um,
76.6 ps, after the mux and a trunk of 224 ps. Copies of those gates near
their registers (the builder's copies ended level, 383.6 ps after the
repair, section 5) or a gate cell that can drive a subtree of its own are
what remain; both change the clock gates that synthesis chose. Row
clock-report of signoff/pending keeps the best figure and the six
attempts.

10 Not checked
==============

The variants were judged on one placement with one seed each. The trials
of sections 3 and 5 ran with five threads and the flow with eight; only
the flow's runs are meant to repeat exactly. The inverter-only trees were
stopped after 25 minutes and may have finished later. The designed and
corrected runs were not put through the sign-off command, the
equivalence check (the corrected run was: equivalent) or the scan shift
simulation, because they were not kept. The SRAM figures rest on the
SRAMs' typical-only timing views and are estimates.
