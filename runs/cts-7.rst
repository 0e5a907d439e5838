.. ----------------------------------------------------------------------------
.. cts-7.rst
.. Clock tree geometry, stages that cover no distance, clock cells at layout
.. ----------------------------------------------------------------------------

======================================================================
Run cts-7: tree geometry, stages that cover no distance, clock cells
======================================================================

1 Setting
=========

The seventh attempt at the clock insertion target (380 ps at the slow
corner, the requirements' Clocks and Targets), aimed at 370 ps or less on
the extracted route for core_clk and scan_clk with a skew of 55 ps or
less. It starts from the release layout of run signoff-8 (commit d2f1cef,
run cts-6's final layout) and keeps its synthesized netlist and placed
database (``3_6`` database as cts-6); every change is in the clock tree
stage and after it. Figures are late latencies from the clock port at the
slow corner in ps, derates included, as ``make clock-report`` and ``make
clock-tree-report`` measure them, unless a row says otherwise. The layout
tool's commands that the new steps use are in ``tools/trunk_routing.tcl``.

2 Budget before any change
==========================

``make clock-tree-report`` now gives, for each of core_clk and scan_clk,
the 20 latest register clock pins behind a clock gate, the 20 latest
without one and the 20 latest SRAM clock pins. For each path it gives the
path's length (the Manhattan distances from each cell's output to the
next cell's input, summed from the port) against the sink's Manhattan
distance from the clock port, the cells' delay (input to output) and the
wires' delay (output to the next input) summed, and the stages that cover
no distance (a buffer whose output is less than 5 um from its next pin);
then each path's stages. On the extracted route of run signoff-8 (mean
over each group of 20, ps and um):

================  =======  =====  ======  =========  =====  =====  =====  =========
Clock, group      Latency  Cells  Path    Manhattan  Ratio  Cells  Wires  Paths with
                                                            (ps)   (ps)   a short
                                                                          stage
================  =======  =====  ======  =========  =====  =====  =====  =========
core_clk gated    383.7    9.3    501.4   296.0      1.69   267.4  116.3  19
core_clk ungated  383.4    9.0    441.7   228.1      1.94   283.4  100.0  20
core_clk SRAM     353.3    9.1    469.8   228.9      2.05   264.9  88.4   20
scan_clk gated    391.1    9.3    502.6   295.7      1.70   268.1  123.0  19
scan_clk ungated  390.8    9.0    443.0   227.1      1.95   284.2  106.6  20
scan_clk SRAM     360.7    9.1    471.1   229.1      2.06   265.7  95.0   20
================  =======  =====  ======  =========  =====  =====  =====  =========

The cells take 70 to 75% of each latest path and the wires 25 to 30%; the
paths run 1.7 to 2.1 times the Manhattan distance. The latest gated
register (``u_locator.u_window.quad_batch[0]``, 384.9 ps, path 529.3 um
for 331.2 um) and the latest ungated one
(``u_llr_store.u_read_path.pair_word[201]``, 384.6 ps, 442.9 um for 232.5
um) share the trunk; by stage (cell delay + wire delay, ps; distance to
the next pin and wire driven, um):

==================================  ==========================  ===========  ==============
Stage                               Cell (place, um)            Cell + wire  Distance, wire
==================================  ==========================  ===========  ==============
port to mux                         port                        0 + 2.1      4.8, 4.8
mux                                 AO22x2 LVT (301.8, 229.9)   30.4 + 0.2   0.8, 0.7
root                                BUFx12f (301.1, 230.4)      19.6 + 21.7  156.3, 156.6
trunk                               BUFx12f (145.5, 230.4)      29.7 + 18.7  104.5, 184.1
trunk                               BUFx12f (111.1, 161.1)      28.8 + 13.8  29.3, 199.7
region                              BUFx16f (97.3, 146.2)       33.0 + 28.5  87.4, 282.9
gated: before the gate              BUFx2 (93.9, 229.4)         29.9 + 0.1   0.7, 0.5
gated: clock gate                   ICGx1 LVT (94.0, 228.8)     20.2 + 0.1   0.7, 0.8
gated: gated subtree                BUFx8 (94.3, 229.4)         35.2 + 41.3  142.3, 305.8
gated: leaf                         BUFx2 (106.1, 360.3)        31.3 + 2.5   2.6, 3.8
ungated: below the region           BUFx6f (97.4, 232.6)        23.5 + 0.2   1.7, 1.6
ungated: branch                     BUFx10 (97.8, 231.0)        29.9 + 6.4   24.3, 114.2
ungated: branch                     BUFx6f (83.0, 222.1)        39.9 + 4.5   21.9, 93.6
ungated: leaf                       BUFx5 (95.2, 212.1)         48.5 + 5.4   12.3, 46.9
==================================  ==========================  ===========  ==============

The trunk turns south at (145.5, 230.4) to a branch point at (111.1,
161.1) and a region buffer at (97.3, 146.2), whose seven loads lie from
(32, 89) to (145, 226); the latest registers are reached back north, at
y 212 to 360. The trunk's wire delay (82.7 ps over four stages) is the
larger share of the root stage alone (21.7 against 19.6 ps), close to
half of the region stage (28.5 against 33.0 ps), and a third of the other
two. The tree builder routed the trunk nets with the default width: every
segment of the trunk in the DEF is marked TAPER, so the double width
rule of the earlier runs (``*2``, 64 nm on M6, not in M6's width table of
32, 160, 288 nm and up) was not drawn. Two stages cover no distance on
the latest paths: the BUFx2 before the locator window's gate (29.9 ps)
and the BUFx6f below the region buffer (23.5 ps), above the output
engine's and the LLR store's latest registers; 19 and 20 of the 20 latest
gated and ungated paths hold at least one such stage. The gates on the
latest paths already lie at the centre of their registers
(``u_locator.u_window.clockgate$_3`` at (94.0, 228.8), its registers from
y 100 to 360).

3 Steps and what each should gain
=================================

Predicted from the figures of section 2, before the run that tries them:

1. Clock cells chosen at layout (``cts_pre.tcl``): the five clock muxes
   and every clock gate take their SLVT twin before the tree is built. At
   the slow corner SLVT cells are about 15% faster than LVT (cts-3), so
   the mux's 30.4 ps falls by about 4.5 ps on every core_clk and scan_clk
   path, and an ICGx1's 20.2 ps by about 3 ps on the gated ones. After the
   tree each gate on a late subtree takes the SLVT ICG size (x1 to x5)
   that brings its loads their clock earliest (``clock_shape.tcl``); most
   gates drive one buffer within 1 um, so sizes above x1 should gain under
   2 ps. The routed repair stage may also grow gates and muxes.
   Predicted: -4.5 ps on every path, -7 ps on gated paths.
2. Topology (``cts_pre.tcl``, ``clock_shape.tcl``): each gate of the core
   tree that lies more than 10 um from the centre of its registers moves
   there before the tree is built, so that the tree above it leads to its
   registers. The gates of the latest paths already lie there, so this
   should not move the latest figure; it shortens the gated subtrees of
   the gates that the placement left far from their registers. After the
   tree, buffers of the core tree that drive one tree cell or gate within
   5 um are taken out where their subtree ends within 25 ps of the latest
   leaf and its earliest leaf stays within 45 ps of that, so that skew
   does not grow. On the latest paths that takes out the two stages of
   section 2: about -20 to -25 ps on the subtrees behind them, which hold
   the 40 latest registers. The next latest registers then lie on other
   subtrees: the 99th percentile of the ungated registers is 373.5 ps and
   of the gated ones 380.0 ps, so the latest should fall by 5 to 10 ps,
   not by the stages' full delay.
3. Wire (``cts_pre.tcl``, ``cts_post.tcl``, ``tools/trunk_routing.tcl``):
   trunk nets, which drive only tree buffers, get a rule of 0.12 um on M5
   and 0.16 um on M6 (the second entries of their width tables) at 0.072
   um spacing, and are kept to M5 and M6 so that no wide wire crosses
   M7's reserved tracks. At a fifth of the resistance, the wire delay of
   the four trunk stages (82.7 ps) should fall by half or more, while the
   larger capacitance adds to the cells' delay: -15 to -30 ps on every
   path, if the router draws the rule.

Together: from 384.9 to about 355 to 365 ps on core_clk and 7.4 ps more on
scan_clk if the wide trunk is drawn, and about 372 to 378 ps without it.
