# ----------------------------------------------------------------------------
# report_place.tcl
# Slack, area and utilization of the placed design
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_ODB) 3_place.sdc
estimate_parasitics -placement

set report $::env(PLACE_REPORT)
set out [open $report w]
puts $out "Placement of $::env(DESIGN_NAME), wires estimated from placement, clocks ideal"
puts $out ""
foreach corner $::env(CORNERS) {
    puts $out [format "%-32s %10.1f ps" "worst setup slack ($corner)" [worst_slack -max -corner $corner]]
    puts $out [format "%-32s %10.1f ps" "total negative slack ($corner)" [total_negative_slack -max -corner $corner]]
    puts $out [format "%-32s %10.1f ps" "worst hold slack ($corner)" [worst_slack -min -corner $corner]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out [format "%-32s %10d" "instances" [llength [$block getInsts]]]
puts $out [format "%-32s %10.1f um2" "cell area, taps included" $cell_area]
puts $out [format "%-32s %10.1f um2" "macro area" $macro_area]
puts $out [format "%-32s %10.1f %%" "utilization of the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out ""
close $out

report_checks -path_delay max -corner slow -format end -group_path_count 5 >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
