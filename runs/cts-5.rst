.. ----------------------------------------------------------------------------
.. cts-5.rst
.. Clock tree with gate copies, SRAM buffers and a faster scan spine
.. ----------------------------------------------------------------------------

===============================================================
Run cts-5: clock gate copies, SRAM leaf buffers, scan_clk spine
===============================================================

1 Setting
=========

The clock tree stage (4_1_cts) was rerun on the placed database of the
flow of commit b3456f0, which rebuilt byte-identical to route-3 (final DEF
md5 5e13d40e). Variants ran side by side with four threads each, each in
a copy of the build folder, and were judged at the clock tree stage with
``make clock-report`` and ``make clock-tree-report`` on the stage's
database, with wires estimated from placement. The designed variant and
its corrected run were then taken through routing, the hold ECO and the
GDS with eight threads, and judged on the extracted route. The clock
report now judges the macro clock pins with the registers (commit
b4fced0). The measure is otherwise unchanged.

2 Plan
======

The figures of the starting tree below are from the tree report of its
clock tree stage, slow corner.

==============================  ==========================================
Item                            Starting tree (flow of b3456f0)
==============================  ==========================================
core_clk sinks                  73,477 registers and 26 SRAM clock pins
scan_clk sinks                  74,457 registers (with the 980 lane
                                registers) and 26 SRAM clock pins
Spread                          the whole core, 300.6 x 450.9 um, entry at
                                the middle of the east edge
Leaves                          2,792 leaf buffers, 1,895 of them with 32
                                sinks, leaf slew 60 ps
Cells from the port to a sink   8 to 11 (core_clk)
Root                            mux (AO22x2) at x 301.6 um, BUFx12f beside
                                it (33.8 ps), first branch at x 146 um
                                (73.4 ps)
Delay of one level              25 to 45 ps, up to 82 ps into an SRAM pin
Latest register                 365.9 ps, behind a message buffer gate
Latest SRAM clock pin           382.0 ps (burst map SRAM), shared leaf
==============================  ==========================================

The tree builder of this version finds its own levels and clusters; its
help gives no effect for the level count, the static layers and the
clustering exponent, and offers the leaf cluster size and diameter, the
root and tree buffers, the spacing between buffers, the load derate and
the copying of clock gates. The plan was:

* Clock gates copied by region (``-clone_clock_gates``), with copies of
  other gates left barred, so that each clock mux keeps one instance. The
  gated registers then end with the ungated ones, 361.0 ps at the latest.
* Each SRAM clock pin on a buffer of its own at leaf level, fed from the
  net above its nearest register leaf, in place of a place on a shared
  leaf. The SRAM pins then end near the leaf registers, about 350 ps.
* The scan_clk spine to the lane muxes made fast enough that the padding
  reaches its target. With LVT BUFx24 repeaters every 100 um it reached the
  lane muxes at 253 ps, against targets of 213 to 232 ps.
* Stronger root and tree buffers (BUFx24 and BUFx16f) and smaller leaf
  clusters (20 sinks within 20 um) tried for a shorter path.

The plan predicted about 361 ps for core_clk at the clock tree stage. The
aim of 355 ps needs one level fewer, which none of the options sets
directly, so the plan was expected to miss the aim by about 6 ps unless
the stronger buffers shortened the path.

3 Results at the clock tree stage
=================================

The variants are compared below at the slow corner (ps). The macro column
is the latest SRAM clock pin on core_clk.

=============================================  ===============  ==========  ===============
Variant                                        core_clk, skew   SRAM pins   scan_clk, skew
=============================================  ===============  ==========  ===============
starting tree                                  365.9, 37.4      382.0       405.3, 68.2
gate copies, root BUFx24, tree BUFx16f         398.5, 45.0      388.6       437.8, 103.6
the same with leaves of 20 sinks in 20 um      415.9, 56.7      403.5       413.8, 73.7
gate copies and SRAM buffers                   365.0, 49.7      348.9       415.8, 92.0
the same, spine of SLVT BUFx24 every 50 um     366.6, 42.1      n/a         424.8, 91.6
the same, spine of SLVT BUFx12f every 120 um   365.0, 49.7      n/a         380.3, 56.3
SRAM buffers and spine, no gate copies         365.2, 40.8      n/a         388.0, 54.9
=============================================  ===============  ==========  ===============

The gate copies raised the clock gates from 621 to 1,479, and lowered the
median register from 343.4 to 333.5 ps, but the latest register stayed at
365.0 ps. The stronger root and tree buffers made every level slower,
because each buffer's input loads the level above. The SRAM buffers
brought the SRAM pins under the registers. The scan spine's delay is set
by its stages: 50 um spacing with BUFx24 took longer than 100 um, and
BUFx12f every 120 um reached the lane muxes at 216 to 237 ps, within the
padding's reach.

4 Results on the route
======================

The designed variant (gate copies, SRAM buffers, BUFx12f spine) and the
corrected run without gate copies were routed. The extracted clock report
is compared with route-3 below (slow corner, ps).

=====================  ===============  ===============  ============  ===============
Figure                 route-3          gate copies      corrected     corrected, CTS
=====================  ===============  ===============  ============  ===============
core_clk, skew         389.8, 50.6      394.0, 60.4      389.9, 55.0   365.2, 40.8
scan_clk, skew         396.6, 50.6      401.0, 70.1      397.3, 59.7   388.0, 54.9
SRAM pins on core_clk  356.1 to 383.6   up to 368.2      338.1 to      n/a
                                                         365.6
func setup slow        +44.9            +45.5            +29.2         n/a
func hold fast         +8.8             +1.4             +9.5          n/a
=====================  ===============  ===============  ============  ===============

Routing added 24.7 ps to core_clk and 9.3 ps to scan_clk over the clock
tree stage. With gate copies the gated trees grew more on the route, and
skew failed at 60.4 and 70.1 ps, so the copies were left out and the
corrected run is the final layout. Its latest register is behind a clock
gate of the locator window::

  clkbuf_2_0__f__2361_/A                     BUFx12f_SL  (146.0, 230.4)   74.0
  clkbuf_leaf_2__2361_/A                     BUFx16f_SL  ( 97.9, 146.2)  165.0
  clkbuf_leaf_11__2361_/A                    BUFx2_SL    ( 94.0, 229.4)  226.6
  u_locator.u_window.clockgate$_3/CLK        ICGx1       ( 94.0, 228.8)  256.6
  clkbuf_0_u_locator_u_window__0872_/A       BUFx6f_SL   ( 94.6, 229.4)  279.0
  clkbuf_leaf_3_u_locator_u_window__0872_/A  BUFx2_SL    (108.1, 360.3)  355.4
  u_locator.u_window.quad_batch[7]/CLK                                   389.9

A BUFx2 drives 84 um of wire to the gate and another drives 131 um below
it, and these two stages take 61.6 and 76.4 ps on the route. The trunk
nets, which drive only tree buffers, were already on the double width and
spacing rule in route-3 and stay so (``cts_post.tcl``). Global routing of
the final layout ended with 419 tracks over on 416 gcell edges, all with
free tracks, against 318 edges in route-3.

5 Outcome
=========

The fifth attempt missed its aim at the clock tree stage (365.0 ps against
355 ps) and, after its corrected run, the target on the route: core_clk
ends at 389.9 ps and scan_clk at 397.3 ps at the slow corner, against
380 ps, with skew 55.0 and 59.7 ps. The limit is the depth of the tree (8
to 11 cells, each 25 to 45 ps) and the weak buffers that the builder puts
on long wires inside gated subtrees. The next change would bar BUFx2 to
BUFx4 from the tree's inner levels, or give clock nets longer than 60 um
the M5 to M7 layers, and copy the locator window's gates by region alone.
The SRAM buffers and the scan spine stay in the flow (commit c10ae69).

6 Later trials: upper layers and no small buffers
=================================================

After the release run signoff-7, the two next changes of section 5 were
tried on the same flow, each in a clean build of its own, and judged on
the extracted route with the clock report, the tree report and the route
check (slow corner, ps):

* upper layers: a hook before global routing set the clock nets above the
  leaves to M5 to M7 (``set_routing_layers -signal M2-M7 -clock M5-M7``),
  whose wires have about half the resistance of M2 to M4. The clock tree
  stage was the same database (md5 f1d51825).
* no BUFx2 or BUFx3: the tree builder's buffer list started at BUFx4.
* no BUFx2 to BUFx4f: the list started at BUFx5.

========================  =============  =============  =============  =============
Figure                    corrected run  upper layers   from BUFx4     from BUFx5
========================  =============  =============  =============  =============
core_clk insertion, skew  389.9, 55.0    405.0, 66.5    399.3, 63.4    401.5, 59.6
scan_clk insertion, skew  397.3, 59.7    412.5, 75.7    406.6, 74.0    408.7, 63.2
rclk0, rclk2 insertion    156.9, 137.0   155.8, 137.4   158.1, 137.8   168.9, 155.9
core_clk ungated median   352.4, 374.0   355.1, 372.7   n/a            n/a
and 99%
func setup slow           +29.2          +20.1          +35.0          +23.8
func hold fast            +9.5           +9.2           +8.0           +9.1
========================  =============  =============  =============  =============

On the upper layers the bulk of the tree moved by 3 ps at most, but the
latest register is the same one behind the locator window gate, and the
net from that gate's first buffer (BUFx6f) to the BUFx2 leaf buffer 131
um away took 91.0 ps in place of 76.4 ps, so skew failed at both corners.
Without the small buffers the latest register moved (to the locator
window's quad_last, and to the output unit's skid_data with the list from
BUFx5), and even the lane clocks, whose trees are short, ended later: the
larger leaf buffers load the levels above them, as the stronger root and
tree buffers did in section 3. None of the three was taken into the flow.
The limit stays the depth of the tree and the gated subtrees' long nets.

7 Not checked
=============

The variants other than the two routed ones were judged at the clock
tree stage only. The gate-copy layout was not put through the equivalence
check or the scan shift simulation, because it was left out. Each variant
ran once, with one placement. The SRAM figures rest on the SRAMs'
typical-only timing views and are estimates.
