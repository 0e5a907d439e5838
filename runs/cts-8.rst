.. ----------------------------------------------------------------------------
.. cts-8.rst
.. Clock trees of the repaired RTL against the release tree
.. ----------------------------------------------------------------------------

======================================================================
Run cts-8: clock trees of the repaired RTL
======================================================================

1 Setting
=========

The RTL repairs after release 1.3 (deskew store limit, status-only results
behind a held port, their order, elastic buffer pointers after close
resets) add 671 cells and 91 registers (177,768 cells, 74,548 registers).
The core keeps the outline of the frozen netlist (commit 18e5fda), and the
flow is that of release 1.3. Its layout (the flow's run, flow inputs of
commit 18e5fda, the same as 8e559d6) passes every own check but the clock
report. Figures are late latencies from the clock port at the slow corner
in ps, as ``make clock-report`` and ``make clock-tree-report`` measure them
on the extracted route, unless a row says otherwise.

To compare, a clean checkout of commit 303f85b (release 1.3) was built
again on this machine. It rebuilt the release layout byte for byte
(``3_6`` database md5 08f9adc5, final DEF md5 581dbc12) and its clock
report again gave 372.7 ps for core_clk and 378.4 ps for scan_clk.

2 The two trees
===============

The tree builder ran with the same options on both placements. The
figures of its log (``4_1_cts``), the tree stage's shaping and the route
are compared below.

=========================================  ================  ================
Figure                                     Release 1.3       Repaired RTL
=========================================  ================  ================
core_clk tree buffers                      3,027             2,398
leaf buffers                               2,792             2,222
leaves by sinks driven                     mostly 32         mostly 42 to 48
path depth from the root (cells)           8 to 11           9 to 11
builder's estimate of the latency          340.4 to 366.9    347.0 to 375.4
stages that cover no distance removed      7                 2
routed, before the repair stage            380.1             389.3
core_clk final (skew)                      372.7 (54.1)      382.6 (55.6)
scan_clk final                             378.4             388.3
median register, ungated                   344.8             357.2
99th percentile, ungated                   364.0             376.9
=========================================  ================  ================

The whole tree is later, not a few paths: the builder's shortest paths
are a level deeper, its leaves drive about half as many registers again,
and the median register is 12 ps later. Every register later than 99% of
them is within 6 ps of the latest, so more than 700 registers would have
to come earlier, by up to 8.3 ps, for scan_clk to meet 380 ps (scan_clk
runs 5.7 ps behind core_clk through its port wire and the mux's B input).

The latest register, ``u_llr_store.u_read_path.pair_word[940]``, has no
stage that covers no distance, and the routed repair tried every cell on
its path at the next two sizes: the leaf BUFx6f to BUFx10 gained 0.3 ps,
the rest made it later. The path runs 491.9 um for 257.7 um of Manhattan
distance, by stage (cell delay + wire delay, ps; distance to the next
pin, um):

==================  ==========================  ===========  ========
Stage               Cell (place, um)            Cell + wire  Distance
==================  ==========================  ===========  ========
mux                 AO22x2 SLVT (301.6, 228.3)  25.7 + 0.6   5.3
root                BUFx12f (300.2, 232.6)      19.3 + 20.4  137.5
trunk               BUFx12f (169.8, 239.1)      31.5 + 9.8   49.9
trunk               BUFx12f (126.0, 244.5)      26.9 + 7.0   55.0
trunk               BUFx24 (164.9, 261.2)       31.8 + 21.7  122.0
branch              BUFx16f (104.7, 200.5)      34.5 + 20.8  39.6
branch              BUFx12f (104.6, 239.1)      30.5 + 6.0   28.8
branch              BUFx10 (104.9, 210.7)       38.2 + 10.7  40.6
leaf                BUFx6f (108.0, 172.7)       41.6 + 3.9   9.8
==================  ==========================  ===========  ========

3 Attempts
==========

Each attempt changes the tree builder's options alone and goes through
the whole flow, judged on the extracted route. The leaf diameter was
judged at the clock tree stage only.

======================================  ================  ==============  ==============  =======================
Attempt and reason                      Builder estimate  core_clk (skew) scan_clk        Median, 99th percentile
======================================  ================  ==============  ==============  =======================
none (the release flow)                 347.0 to 375.4    382.6 (55.6)    388.3           357.2, 376.9
leaves of at most 32 registers, as in   354.6 to 380.1    385.2 (50.4)    390.9           360.3, 380.0
the release tree (2,896 leaves)
tree buffers up to 150 um apart, to     345.2 to 370.2    386.1 (56.1)    391.9           354.4, 378.5
take a level off the trunk (depth
10 to 12)
leaf slew 70 ps, which gave larger      347.8 to 369.4    388.0 (60.0)    393.5           349.4, 376.5
leaves and the depth of 8 to 11 again
leaves at most 40 um across (depth 9    346.6 to 373.0    not routed      not routed      not routed
to 13)
======================================  ================  ==============  ==============  =======================

None met 380 ps. A cap on the leaves made the tree above them a level
deeper again. The two that the builder estimated earliest ended later on
the route than the flow as it stands: the wider spacing left longer
trunk wires, and the 70 ps leaves lowered the median by 8 ps but left a
gated subtree at 388.0 ps and the skew at its limit. The builder's
estimate at the tree stage did not rank the trees as the route did, so
each had to be routed (about 12 minutes each on this machine).

4 The layout of the last repair
===============================

A review of the repairs then found that the elastic buffer's write side
could end its hold while the read pointer only passed through zero;
commit c99e49a mends it (24 registers more, 177,581 cells and 74,572
registers after synthesis). The flow, unchanged, placed that netlist
anew, and the builder made yet another tree, which meets the target:

=========================================  ================  ================
Figure                                     Repaired RTL      Commit c99e49a
                                           (18e5fda)
=========================================  ================  ================
leaf buffers                               2,222             3,151
path depth from the root (cells)           9 to 11           8 to 11
builder's estimate of the latency          347.0 to 375.4    329.2 to 361.9
routed, after the repair stage             383.3             370.9
core_clk final, slow (skew)                382.6 (55.6)      369.7 (51.8)
scan_clk final, slow                       388.3             375.4
core_clk final, fast (skew)                264.3 (49.9)      264.3 (58.3)
median register, ungated                   357.2             336.7
99th percentile, ungated                   376.9             357.0
=========================================  ================  ================

No setting of the tree changed between the two: the placement of a
slightly different netlist alone moved the latest register by 13 ps and
the median by 20 ps, which is the placement noise that runs/cts-7.rst,
section 10, measured, and larger. The target is met on this layout and
row clock-report leaves signoff/pending again; the fast corner's skew,
58.3 ps against 60 ps, has the least margin.

5 What was not tried
====================

Copies of the clock gates stay barred until a mux copy's scan input has
a fix (runs/cts-7.rst). Moving tree cells on the routed database toward
their loads was not tried, since the routed repair times its changes on
the extracted wires that a move would void, and neither was an ECO of
the repairs on the release database, which would keep its tree. The
attempts of section 3 stay out of the flow.
