# ----------------------------------------------------------------------------
# estimate.tcl
# Wire estimates of the layout tool for reports on the clock tree stage
# ----------------------------------------------------------------------------

# The layout tool's default estimate put core_clk 24.7 ps and scan_clk
# 9.3 ps earlier on the clock tree stage's database than the extraction of
# the same tree once routed (run cts-5, corrected run). Its clock nets
# above the leaves are routed on M5 and M6 for the most part. With the
# platform's own wire values, and the clock nets' values taken from M5 and
# M6, the stage's figures for that tree come within 1.9 ps (core_clk) and
# 6.0 ps (scan_clk) of the route (run cts-6). Reports on a database
# before routing source this file (report_load.tcl); the flow's stages
# keep the default estimate, since with this one the tree builder built
# deeper trees and the repairs after the tree added 3,200 hold buffers and
# congestion (run cts-6).
set_estimate_model openroad
set_wire_rc -clock -layers {M5 M6}
