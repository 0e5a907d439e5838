.. ----------------------------------------------------------------------------
.. route-2.rst
.. Routed block with the hold ECO
.. ----------------------------------------------------------------------------

=====================================
Run route-2: hold ECO on the route
=====================================

1 Setting
=========

``make final`` on commit a84a70d, eight threads, then ``make route-drc
route-slack gray-report``. Against route-1 the flow adds the ECO stage on
the routed database (``flow/scripts/eco_hold.tcl``) and the scan stitch
renames the tie net that scan_out shared with a constant flop input.

2 Cause and fix
===============

route-1 left hold misses of up to 6.3 ps at the fast corner on SRAM data
and address pins and scan inputs, because the hold repair after the tree
ran on estimated wires. The ECO repairs hold on the extracted wires of the
routed block. Its first form loaded both corners in one session and read
-34.4 ps; it inserted 1,071 buffers and still left -5.4 ps in the route
check, whose sessions hold one corner each. The ECO now runs with the fast
corner alone and the same extraction as the route check. A margin of
10 ps inserted 9,006 buffers; 5 ps, which is kept, inserted 4,776.

3 Results
=========

The figures are from the route check and the Gray report, each corner in
a session of its own, with extracted parasitics.

===============================  ===============  ===============
Figure                           route-1          route-2
===============================  ===============  ===============
router violations                0                0 (route and ECO)
hold buffers of the ECO          none             4,776
setup, func, slow                +53.2 ps         +51.1 ps
hold, func, fast                 -6.3 ps          +6.0 ps
hold, func, slow                 +11.3 ps         +16.6 ps
hold, shift, slow / fast         -207.9 / -58.0   -207.8 / -58.0
Gray spread, worst               147.2 ps         148.2 ps
cells without fill and taps      211,859          216,635
utilization, final               64.7 %           65.0 %
===============================  ===============  ===============

The shift-mode hold misses are left as they were: they come from the
scan_clk branch to the lane clock muxes (runs/route-1.rst) and are not a
matter of hold buffers.

4 Not checked
=============

The clock report and the equivalence of the routed netlist were started
on this layout and stopped, to leave the machine's memory to the sign-off
run of route-1; the clock trees are those of route-1, which the ECO does
not change.
