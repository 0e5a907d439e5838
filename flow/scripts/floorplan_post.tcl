# ----------------------------------------------------------------------------
# floorplan_post.tcl
# Reserved tracks and scan flops after the floorplan
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reserve_tracks.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
