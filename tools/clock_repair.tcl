# ----------------------------------------------------------------------------
# clock_repair.tcl
# Clock tree repair on the routed database, before the hold ECO
# ----------------------------------------------------------------------------

# The routed clock nets are extracted and each clock's latency at its
# register and macro clock pins is read at the slow corner, the corner of
# the insertion and skew limits. Where a clock's latest pin is later than
# CLOCK_REPAIR_LATE_PS or its skew (latest less earliest late latency) is
# over CLOCK_REPAIR_SKEW_PS, the tree is repaired in two steps. First
# the layout tool's repair_clock_tree evens the routed tree out: it resizes
# and moves tree cells, reroutes their nets and extracts them again, and
# keeps a round only where the clock gains and setup holds. Then the flow's
# own upsizing (flow/scripts/clock_eco.tcl) grows the buffers of the
# longest stages on the latest paths. The stage writes which clock cells
# it changed, and the latencies before and after.
# The session loads the slow corner alone (the make rule sets CORNERS), so
# that the latencies are not mixed with the fast ones; hold at both corners
# is repaired by the ECO that follows.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 5_3_clock_func.sdc
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set extract_args [concat $::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args

# Earliest and latest late latency of the rise at each clock's register
# and macro clock pins, as {clock earliest latest}, measured as the clock
# report measures them
proc clock_latencies {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        foreach line [split $text "\n"] {
            if {![regexp {\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late]} continue
            if {![string is double -strict $late]} continue
            if {![dict exists $found $clock]} { dict set found $clock [list $late $late] }
            lassign [dict get $found $clock] low high
            dict set found $clock [list [expr {min($low, $late)}] [expr {max($high, $late)}]]
        }
    }
    if {![dict size $found]} { error "clock_repair: no clock reaches a register clock pin" }
    set result {}
    dict for {clock range} $found { lappend result [list $clock {*}$range] }
    return $result
}

# Buffers, inverters and clock gates of the clock nets: name, cell, place
proc clock_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            lassign [$inst getLocation] x y
            dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
        }
    }
    return $cells
}

set late_limit $::env(CLOCK_REPAIR_LATE_PS)
set skew_limit $::env(CLOCK_REPAIR_SKEW_PS)
set before [clock_latencies]
set repair 0
foreach entry $before {
    lassign $entry clock early late
    set spread [expr {$late - $early}]
    puts [format "clock_repair before: %-9s earliest %6.1f ps, latest %6.1f ps, skew %5.1f ps" $clock $early $late $spread]
    if {$late > $late_limit || $spread > $skew_limit} { set repair 1 }
}

if {$repair} {
    set cells_before [clock_cells]
    remove_fillers
    if {[info exists ::env(CLOCK_REPAIR_ADOPT)] && $::env(CLOCK_REPAIR_ADOPT)} {
        clock_tree_synthesis -keep_tree -apply_ndr none -max_skew $skew_limit
    }
    repair_clock_tree -max_skew $skew_limit {*}$::env(CLOCK_REPAIR_ARGS) -extract_args $extract_args

    # The flow's own upsizing of late tree cells, with the new cells
    # legalized and their nets routed again
    global_route -start_incremental
    source $::env(FLOW_SCRIPTS)/clock_eco.tcl
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_clock_drc.rpt -verbose 1
    check_placement
    filler_placement $::env(FILL_CELLS)
    extract_parasitics {*}$extract_args

    # What the repair changed
    set cells_after [clock_cells]
    set changed 0
    dict for {name entry} $cells_after {
        lassign $entry master x y
        if {![dict exists $cells_before $name]} {
            puts [format "clock_repair added: %s %s at (%.1f, %.1f)" $name $master [expr {$x / $micron}] [expr {$y / $micron}]]
            incr changed
            continue
        }
        lassign [dict get $cells_before $name] old_master old_x old_y
        if {$old_master ne $master || $old_x != $x || $old_y != $y} {
            puts [format "clock_repair changed: %s %s -> %s, moved %.1f um" $name $old_master $master \
                [expr {(abs($x - $old_x) + abs($y - $old_y)) / $micron}]]
            incr changed
        }
    }
    dict for {name entry} $cells_before {
        if {![dict exists $cells_after $name]} {
            puts "clock_repair removed: $name [lindex $entry 0]"
            incr changed
        }
    }
    puts "clock_repair: $changed clock cells added, changed or removed"
    foreach entry [clock_latencies] {
        lassign $entry clock early late
        puts [format "clock_repair after:  %-9s earliest %6.1f ps, latest %6.1f ps, skew %5.1f ps" $clock $early $late \
            [expr {$late - $early}]]
    }
} else {
    puts "clock_repair: every clock within ${late_limit} ps and ${skew_limit} ps of skew; the tree stays"
}
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_3_clock.odb
