# ----------------------------------------------------------------------------
# eco_hold.tcl
# Hold repair on the routed database with extracted wires
# ----------------------------------------------------------------------------

# The session holds both corners, so that the hold buffers added for the
# fast corner leave setup at the slow corner intact; with the fast corner
# alone they took the bm_ready paths to -25 ps of setup. The functional SDC
# is read afresh, since the flow's written one names the slow libraries,
# and the tree counts as built for its port budgets. The flow's SDC then
# frees test_mode and scan_en, so that shift-mode hold is repaired too.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_3_clock.odb 5_4_eco_func.sdc
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# SRAM data pins
# The sign-off's extraction gives the SRAM data and address pins about 6 ps
# less hold slack at the fast corner than this session's, more than at the
# register pins, and its check missed two of them by 2 ps. Their clock
# pins get a larger hold uncertainty here, so the repair leaves them that
# much more margin.
set sram_hold_ps [expr {8 + $::env(ECO_SRAM_HOLD_MARGIN_PS)}]
foreach macro [get_cells -hierarchical *u_macro] {
  set_clock_uncertainty -hold $sram_hold_ps [get_pins [get_full_name $macro]/clk]
}

# The hold repair after the tree ran on estimated wires and left misses of
# a few picoseconds at the fast corner. They are repaired here on the
# extracted wires of the routed block, with a margin for the difference
# between this extraction and the sign-off's.
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_tns -min

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_worst_slack -max
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
