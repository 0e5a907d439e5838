# ----------------------------------------------------------------------------
# cts_cell_trial.tcl
# A short trial of the tree builder with one list of cells
# ----------------------------------------------------------------------------

# On the placed database, the tree builder builds the trees of the four
# lane clocks alone (-clk_nets: the nets behind the lane clock muxes), with
# the cells of TRIAL_CELLS, and writes the result to TRIAL_ODB. Built on
# the same placement and loads with buffers and with inverters, the trees
# give the delay of a level of each kind at the same load, which
# flow/scripts/clock_cells.tcl reads off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set nets {}
foreach lane {0 1 2 3} {
    set mux [$block findInst u_lane_clock_mux_$lane.u_cell]
    lappend nets [[$mux findITerm Y] getNet]
}
set names {}
foreach net $nets { lappend names [$net getName] }
puts "trial: trees on [join $names { }] with $::env(TRIAL_CELLS)"

foreach cell $::env(TRIAL_CELLS) { unset_dont_use [get_lib_cells $cell] }
clock_tree_synthesis -clk_nets $names -apply_ndr none -no_gate_clones -max_slew 60 -buf_list $::env(TRIAL_CELLS)
source $::env(ESTIMATE_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 -clocks {rclk0 rclk1 rclk2 rclk3}
write_db $::env(TRIAL_ODB)
