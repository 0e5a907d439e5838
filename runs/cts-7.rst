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

4 Designed run
==============

The designed run (trial d1, not kept) held every step of section 3: the
SLVT muxes and gates put in before the tree, the gate moves, the removal
of stages under 5 um, the gates' sizing and the wide trunk kept to M5 and
M6. The whole flow ran with eight threads on the placed database of
cts-6.

* Gate moves: 308 gates of the core tree lay more than 10 um from the
  centre of their registers on the placed database (up to 276 um) and were
  moved. The tree did not change: a run without the moves (trial d3,
  stopped after the clock tree stage) reached the same leaf latencies to
  0.1 ps. The tree builder places each gate at its registers itself: in
  cts-6, ``u_locator.u_window.clockgate$_3`` went from (103.2, 116.4) on
  the placed database to (93.5, 228.7) in the tree, and
  ``u_decoder.u_extract.g_phase[1].u_hard_gate`` from (101.5, 305.9) to
  (40.0, 96.4). The step therefore gained nothing, and the flow does not
  keep it; the detour of section 2 lies in the tree above the gates, which
  the builder clusters by region.
* Wide trunk: 867 trunk nets took the rule and were drawn at 0.12 and 0.16
  um (their wire delay fell), and the router and the route check found
  no violation. But the wider wires' capacitance slowed the cells that
  drive them more than the resistance saved. On the latest path the four
  trunk stages took 28.2 + 13.1, 41.8 + 9.9, 42.0 + 15.4 and 47.4 + 9.9 ps
  (cell + wire), 207.7 ps against 193.8 ps at the default width: wire
  48.3 ps instead of 82.7, cells 159.4 ps instead of 111.1.
* SLVT cells before the tree: the builder built another tree for them.
  The same flow without the wide trunk (trial d2) shows it: at the clock
  tree stage, on the stage's own estimate, the leaf cells' outputs of
  core_clk spread from 351.4 to 386.3 ps before the removals, against
  336.5 to 378.1 ps for the tree that the builder makes for the cells of
  synthesis (corrected run, same point of the stage).

Figures (slow corner, ps; the clock tree stage and global route on the
estimate that the reports use, the route extracted, at the repair stage's
measure before and after its upsizing):

=====================================  ==============  ==============  ==============  ==============
Figure                                 cts-6 (final)   designed (d1)   variant (d2)    corrected (d4)
=====================================  ==============  ==============  ==============  ==============
clock tree stage: core_clk, scan_clk   388.0, 403.3    416.8, 423.6    n/a             376.7, 396.3
latest
global route: core_clk, scan_clk       393.8, 412.2    405.0, 412.1    n/a             387.7, 402.6
route, before the repair: core_clk,    389.5, 396.9    407.9, 414.4    392.4, 399.2    380.1, 386.8
scan_clk
skew before the repair                 n/a             62.6, 90.3      61.0, 61.0      60.8, 60.8
route, after the repair: core_clk,     385.5, 392.8    399.6, 406.1    387.3, 394.0    373.4, 380.1
scan_clk
skew after the repair                  50.0, 54.7      59.4, 82.6      55.9, 55.9      54.1, 54.1
hold buffers of the clock tree stage   4,724           5,939           5,045           4,668
global route, first pass: gcell edges  416             363             353             277
over
global route, last pass                352             227             235             266
setup slow, hold fast at the clock     n/a             +3.3, +0.6      +0.8, +0.3      +8.0, +1.0
tree stage
=====================================  ==============  ==============  ==============  ==============

(cts-6 figures are those of its final layout: the clock tree stage and
global route read again with the reports' estimate, the route at the
repair stage's own measure as run cts-6 gives it; the clock report of
signoff-8 read 384.9 and 392.3 ps on the same layout.)

The designed run missed its aim by 30 ps and came out 14.7 ps later than
cts-6; scan_clk's skew (90.3 ps before the repair) came from the lanes'
scan_clk registers, which the scan_clk padding had aimed at a core tree
that the wide trunk then made later.

5 Corrected run
===============

The corrected run (trial d4) keeps the tree that the builder makes for
the cells of synthesis, and changes it only after it is built
(``clock_shape.tcl``, from ``cts_post.tcl``):

* the five clock muxes and the 621 clock gates take their SLVT twin;
* seven buffers of the core tree that drive one tree cell or gate within
  10 um are taken out, among them the BUFx2 before the locator window's
  gate (29.3 ps at the stage); the BUFx6f below the region buffer (section
  2) stays, since its subtree also holds early leaves that would have
  widened the spread past 45 ps;
* 29 late gates take a larger SLVT ICG (x2 to x5) where that brings their
  loads' clock earlier by 0.3 ps or more;
* the routed repair stage may grow gates and muxes as well as buffers.

No gate moves and no wide trunk: the trunk keeps its double width rule,
which the router draws at the default width, as in cts-6. The run's
figures are in the table of section 4. At the clock tree stage and at
global route neither clock read 372 ps or less (376.7 and 396.3 ps at the
stage, 387.7 and 402.6 ps at global route, against 380.1 and 386.8 ps on
the route before the repair); the designed and the corrected run were
routed without meeting that bar, because a whole run took 5 to 7 minutes
and the extracted route is the measure that counts.

6 Predicted and gained
======================

Each step's prediction of section 3 against what the runs gave, on the
extracted route at the slow corner. The corrected run's layout is the
release layout: run signoff-9 rebuilt it byte for byte from a clean
checkout up to the fill stage, and the release adds 56 M7 strap ends to
the supply grid (runs/signoff-9.rst, section 1). The figures here are
from ``make clock-report`` and ``make clock-tree-report`` on the first
run's final layout, whose signal wires are those of the release.

==============================  ===============================  ===============================================
Step                            Predicted                        Gained
==============================  ===============================  ===============================================
SLVT clock muxes                -4.5 ps on every core_clk and    mux 30.4 to 24.9 ps: -5.5 ps on every path of
                                scan_clk path                    both clocks
SLVT clock gates, sized         about -3 ps on gated paths,      on the old latest paths the gates take 19.6 to
                                under 2 ps more from the sizes   20.6 ps against 20.2 to 22.3 ps (locator window
                                                                 gate 20.2 to 20.6, where its clock pin now sees
                                                                 the slower edge of a long wire; output engine
                                                                 gate 22.2 to 17.3); 29 gates sized
gate moves                      no change on the latest paths    no change at all: the builder places the gates
                                                                 itself (section 4)
stages that cover no distance   -20 to -25 ps on the subtrees    seven removed; the locator window gate's clock
                                behind them, the latest          pin 256.6 to 222.5 ps, its latest register 384.9
                                register -5 to -10 ps            to 353.4 ps
wide trunk                      -15 to -30 ps on every path if   +13.9 ps on the four trunk stages of the latest
                                drawn                            path in the designed run: drawn, but slower
all steps kept, with the        about 372 to 378 ps without the  core_clk 384.9 to 372.7 ps, scan_clk 392.3 to
routed repair                   wide trunk                       378.4 ps; skew 49.9 to 54.1 ps and 54.7 to 54.1
                                                                 ps
==============================  ===============================  ===============================================

The old latest registers moved: ``u_locator.u_window.quad_batch[0]``
384.9 to 353.4 ps, ``u_llr_store.u_read_path.pair_word[201]`` 384.6 to
363.2 ps, ``u_output.buffer[453]`` 384.3 to 367.1 ps and
``u_output.skid_data[59]`` 383.2 to 372.7 ps. The gains beyond the mux's
on the last three come from the routed repair stage, which grew four
buffers on the paths of the latest register of the moment (the leaf
BUFx5 above ``pair_word[201]`` to BUFx6f, a leaf BUFx8 to BUFx10, the
BUFx10 below the region buffer to BUFx12f and the skid gate's first
buffer BUFx6f to BUFx8: core_clk 379.9 to 373.3 ps at the stage's own
measure); it grew no gate or mux. Once ``u_llr_store.hard_pair_q[5]``
was the latest, the upsizing tried every cell on its path that may grow,
the hard-decision gate as ICGx2 and ICGx3 among them, none brought the
clock 0.3 ps earlier, and the stage stopped for both clocks (scan_clk's
latest pin is the same).

7 Budget after
==============

On the release layout the median core_clk register is at 344.8 ps
(ungated) and 345.7 ps (gated), against 352.4 and 358.1 ps, and the 99th
percentile at 364.0 and 365.4 ps, against 373.5 and 380.0 ps. The 20
latest paths of each group (mean, ps and um):

================  =======  =====  ======  =========  =====  =====  =====  =========
Clock, group      Latency  Cells  Path    Manhattan  Ratio  Cells  Wires  Paths with
                                                            (ps)   (ps)   a short
                                                                          stage
================  =======  =====  ======  =========  =====  =====  =====  =========
core_clk gated    371.8    9.0    578.3   329.0      1.76   252.9  119.0  4
core_clk ungated  368.0    9.0    513.4   334.7      1.53   271.5  96.5   15
core_clk SRAM     346.3    9.0    464.1   231.0      2.01   258.1  88.1   20
scan_clk gated    377.5    9.0    579.5   328.9      1.76   252.0  125.5  4
scan_clk ungated  373.8    9.0    514.6   333.7      1.54   270.7  103.1  15
scan_clk SRAM     352.0    9.0    465.4   231.2      2.01   257.3  94.7   20
================  =======  =====  ======  =========  =====  =====  =====  =========

The latest register is ``u_llr_store.hard_pair_q[5]``, 372.7 ps on
core_clk (378.4 ps on scan_clk), behind the LLR store's hard-decision
gate, whose 777 registers lie from (21, 40) to (134, 393):

==================  ==========================  ===========  ==============
Stage               Cell (place, um)            Cell + wire  Distance, wire
==================  ==========================  ===========  ==============
port to mux         port                        0 + 2.3      4.8, 4.8
mux                 AO22x2 SLVT (301.8, 229.9)  24.9 + 0.2   0.8, 0.7
root                BUFx12f (301.1, 230.4)      19.2 + 21.9  156.3, 156.6
trunk               BUFx12f (145.5, 230.4)      29.9 + 18.8  104.5, 184.4
trunk               BUFx12f (111.1, 161.1)      28.9 + 18.3  68.2, 200.4
clock gate          ICGx1 SLVT (58.5, 146.2)    19.6 + 0.1   0.6, 0.5
gated subtree       BUFx12 (58.7, 146.5)        30.5 + 33.2  151.5, 246.2
gated subtree       BUFx6f (101.1, 256.1)       32.1 + 27.0  130.3, 135.1
gated subtree       BUFx2 (115.7, 372.2)        33.1 + 1.1   22.1, 22.2
leaf                BUFx2 (107.5, 358.4)        30.7 + 0.8   17.4, 26.6
==================  ==========================  ===========  ==============

The gate's clock pin is at 164.4 ps, and its subtree takes 208 ps to
registers up to 250 um from it, the path running 656 um for 318 um of
Manhattan distance. That subtree, one gate for registers spread over
the west half of the die, is what limits the tree now; a copy of the gate
for each region of its registers would shorten it, which needs gate
copies, and those stay barred until a mux copy's scan input has a fix.
The latest SRAM clock pin is ``u_llr_store.g_llr_ram[1]``, 355.8 ps
(365.8 ps before; SRAM pins 333.8 to 355.8 ps).

.. image:: ../doc/images/clock_path.png

The picture (``make clock-picture clock-path-picture``) shows the routed
clock nets of the release layout with the latest register path in yellow
and the latest SRAM path in cyan, drawn from cell to cell (straight
lines between the places of the report, not the wires). It was drawn from
the report and DEF of run signoff-9's layout with commit cabdba7's
scripts.

8 Clock power and the figures kept
==================================

``make clock-power`` sums the sign-off's power of each instance (typical
corner, aligned workload) over the clock network's cells. cts-6 is read
from run signoff-8, the new tree from the first run of signoff-9 (mW;
area in um2):

==============  =======  ======  ========  =========  =======  ======
Layout, cells   Count    Area    Internal  Switching  Leakage  Total
==============  =======  ======  ========  =========  =======  ======
cts-6 buffers   3,208    404.4   7.30      22.02      0.07     29.38
cts-6 gates     621      163.0   0.39      0.03       0.00     0.42
cts-6 muxes     5        0.7     0.00      0.00       0.00     0.01
cts-6 network   3,834    568.1   7.70      22.05      0.07     29.81
cts-6 all       n/a      n/a     203.68    63.48      3.50     270.65
cells
cts-7 buffers   3,202    403.6   7.28      22.07      0.07     29.41
cts-7 gates     621      163.4   0.60      0.03       0.02     0.64
cts-7 muxes     5        0.7     0.01      0.00       0.00     0.01
cts-7 network   3,828    567.7   7.88      22.10      0.09     30.07
cts-7 all       n/a      n/a     204.31    63.65      3.52     271.48
cells
==============  =======  ======  ========  =========  =======  ======

The network takes 11.1% of the cells' power (11.0% in cts-6): six buffers
fewer, and SLVT gates whose internal power and leakage are higher (0.64
against 0.42 mW). The block's power at the typical corner is 370.5 mW,
0.2% over 369.7 mW.

The figures that the attempt was to keep, against run signoff-8, all from
the first run of signoff-9 (commit cabdba7, the release layout's
placement and routing) unless named:

==================================  ==============================  ==============================
Figure (bound)                      signoff-8                       signoff-9
==================================  ==============================  ==============================
func setup, slow (positive; route   +34.9 ps; route check +29.2     +48.2 ps; route check +46.6
check +29 ps or better)
hold, both modes and corners        +9.5 ps FF, +23.1 ps SS         +8.3 ps FF, +22.8 ps SS
(positive)
hold buffers of the clock tree      4,724                           4,668 (-1.2%)
stage (within 10% of 4,724)
first-pass global route overflow    416 gcell edges                 277 gcell edges
(416 or fewer)
rclk0 to rclk3 insertion, skew      at most 160.4 ps, 11.8 ps       at most 152.9 ps, 11.7 ps
(380 and 60 ps)
Gray buses, worst bit and spread    269.7 ps, 130.3 ps              273.5 ps, 123.5 ps
(600 and 200 ps)
SLVT share (35% or less)            1.47%                           1.76% (3,815 of 217,191)
static IR drop (3% per rail)        1.162% VDD, 1.199% VSS          1.147% VDD, 1.168% VSS
reserved M7 tracks (empty)          empty                           empty (92,848 M7 shapes)
die area (138,790 um2)              138,789 um2                     138,789 um2
block power at TT (at most 373.4    369.7 mW                        370.5 mW
mW)
clock network power                 29.81 mW                        30.07 mW
==================================  ==============================  ==============================

9 Outcome
=========

The seventh attempt reached the requirements' target after its corrected
run: on the release layout core_clk ends at 372.7 ps and scan_clk at 378.4
ps at the slow corner (380 ps allowed; the first and the release run of
signoff-9 read it), with skew 54.1 ps for both (55 ps aimed at, 60 ps
allowed); the fast corner reads 260.8 and 263.1 ps. It
missed its own aim of 370 ps on the route by 2.7 and 8.4 ps. Of the steps,
the SLVT clock muxes (-5.5 ps on every path) and the removal of the stages
that cover no distance on late subtrees did what was predicted; the SLVT
gates gained little where their clock pin sees a slow edge; the gate
moves changed nothing, since the tree builder already places each gate at
its registers; and the wide trunk made the trunk slower, because its
capacitance cost the driving cells more than its resistance saved. Putting
the SLVT cells in before the tree made the builder build a later tree, so
they go in after it. The stage that limits the tree now is the LLR
store's hard-decision gate: one ICGx1 for 777 registers over the west
half of the die, whose subtree takes 208 ps.

10 Not checked
==============

Each run had one placement and one seed. How much of the result is the
placement's draw shows in trial p1, made to mend the sign-off's V7 fault
(run signoff-9) by running the M7 straps to the die's edge in the grid
stage: the grid's change moved the placement, and the same clock steps
ended at 385.8 and 392.4 ps before the routed repair and 384.2 and 390.8
ps after it (skew 60.8 ps), 11 ps later than the release layout. The
release layout therefore keeps its placement, and the fault is mended on
the routed database instead; the clock figures of section 6 are one
draw, with some 10 ps of placement noise around them. Trial d3 was stopped after the
clock tree stage, and trial d2 was not taken beyond the route. The
designed run and the variants were not put through the sign-off command,
the equivalence check or the scan shift simulation, since they were not
kept; the corrected run was, in the first run of signoff-9 (27 of 28
sign-off checks; DRC failed on the supply grid, since mended), and its
layout with the mended grid in the release run of signoff-9 (SIGNOFF
PASS, 28 checks). Neither clock read 372 ps
or less at the clock tree stage or at global route before the runs were
routed (section 5). The gates' sizes were judged at the clock tree stage
by their loads' arrival alone, without the change that a larger gate's
input brings to the net above it. The SRAM figures rest on
the SRAMs' typical-only timing views and are estimates.
