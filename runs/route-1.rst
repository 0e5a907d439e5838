.. ----------------------------------------------------------------------------
.. route-1.rst
.. First pass of the full-size block to GDS
.. ----------------------------------------------------------------------------

=======================================
Run route-1: first pass to GDS
=======================================

1 Setting
=========

``make final`` on the RTL of commit 7bc63c2 with the flow of commit
e923b4b, eight threads: synthesis, placement with its repair, the clock
tree with the project's hooks and the repair after it, global and detailed
routing on M2 to M7, fill cells, the final report and the GDS merge. The
whole flow took about six minutes. The own checks of the routed block were
then run on ``6_final.odb`` (``make route-drc route-slack gray-report
clock-report``) and the floorplan check on ``6_final.def``.

2 Clock tree
============

The first tree, built by the stock settings on an earlier placement, had
core_clk latencies of 413 to 436 ps in 11 to 16 levels, mostly pairs of
BUFx12f. The SRAMs formed a branch of their own. The hooks now take the 26
SRAM clock pins off before the tree and hang each on a register leaf next
to its macro afterwards, give the 975 trunk nets a rule of double width
and spacing, and repair setup and hold with propagated clocks. Stronger
buffers, larger leaf clusters, a slew target and a root mux held at the
port were each tried on the earlier placement and did not cut the depth
(412 to 464 ps).

The repair after the tree first ended at -206 ps, on bm_ready into the
enable of the output engine's clock gate, since a gate's clock arrives
about 200 ps ahead of its registers while the port budget counts from
their mean. With bm_ready moved to the port registers' multiplexer
(commit 7bc63c2) it ended at +15.4 ps setup and +0.7 ps hold.

3 Results
=========

The figures below come from the router's log, ``build/flow/reports/slack``,
``gray.txt`` and ``clocks.txt``, all with extracted parasitics and
propagated clocks, one corner per session.

==================================  =========================================
Figure                              Value
==================================  =========================================
router violations                   0 after 9 passes
global route                        390 gcell edges over the adjusted capacity,
                                    all with free tracks
wire length, global / detailed       3.00 m / 2.51 m
cells without fill and taps         211,859 (74,457 flops, 621 clock gates)
utilization, final                  64.7 % of a 300.6 x 450.9 um core
setup, func, slow / fast            +53.2 / +98.1 ps
hold, func, slow / fast             +11.3 / -6.3 ps (TNS -100.7 ps)
setup, shift, slow / fast           +394.7 / +612.3 ps
hold, shift, slow / fast            -207.9 / -58.0 ps
core_clk insertion / skew, slow     473.2 / 73.4 ps
core_clk insertion / skew, fast     295.7 / 50.3 ps
rclk0 to rclk3, slow                133.3 to 177.5 ps, skew 8.0 to 11.9 ps
scan_clk (shift), slow              638.7 / 158.2 ps
Gray buses, slow                    spread 78.9 to 147.2 ps, worst bit 171.6 ps
Gray buses, fast                    spread 40.2 to 73.7 ps, worst bit 82.4 ps
floorplan check, routed DEF         17 of 17, reserved M7 tracks empty
                                    (65,167 M7 shapes, none on a reserved track)
==================================  =========================================

The fast-corner hold misses lie on SRAM data and address pins and on scan
inputs of the decoder, a few picoseconds each, which the hold repair left
because it ran on estimated wires. In shift mode scan_clk reaches the
four lane clock muxes on the west edge through repair buffers, about
470 ps after the core mux at the east pin, on no branch of its own; the
first flops of the lane chains and the lane side of the synchronizers
then miss hold by up to 208 ps, and the same delay sets scan_clk's
insertion and skew.

4 Open and not checked
======================

Open: core_clk insertion delay (473 ps against 380), the scan_clk branch
to the lane muxes, and the hold misses above. The next fixes are a
scan_clk branch balanced against the core tree, a clock root that spends
less than 100 ps before its first branch, and a hold ECO on the routed
database with extracted parasitics.

The GDS was merged, with the 256x32 macro's view empty as the platform
ships it. The whole sign-off on this layout is recorded in
runs/signoff-1.rst.
