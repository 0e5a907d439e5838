# ----------------------------------------------------------------------------
# floorplan_pre.tcl
# Barred cells before the floorplan's timing repair
# ----------------------------------------------------------------------------

# The floorplan step repairs timing before any step has barred cells, and
# would otherwise bring in the xp cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
