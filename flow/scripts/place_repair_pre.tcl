# ----------------------------------------------------------------------------
# place_repair_pre.tcl
# Barred cells before the repair after placement
# ----------------------------------------------------------------------------

# The flow's repair after placement bars no cells of its own, and would
# otherwise bring in the xp cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
