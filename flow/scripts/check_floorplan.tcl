# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Prints one line per check and counts the failures.
proc report_check {name faults {detail ""}} {
    if {[llength $faults]} {
        puts "FAIL $name: [llength $faults] faults, such as [lrange $faults 0 2]"
        incr ::failures
    } else {
        puts "PASS $name $detail"
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# Settings of a make file, as NAME = VALUE lines
proc read_settings {file} {
    set values {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set values $name $value
        }
    }
    close $channel
    return $values
}

set outline [read_settings $::env(OUTLINE_FILE)]
set config  [read_settings $::env(FLOW_CONFIG)]

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The utilization at the start is the synthesized cells and the macros over
# the core that the outline gave.
set start [expr {100.0 * ([dict get $outline CELL_AREA] + [dict get $outline MACRO_AREA]) / ($core_width * $core_height)}]
set target $::env(CORE_UTILIZATION_PCT)
set faults {}
if {abs($start - $target) > 1.0} {
    lappend faults [format "%.2f%% against %s%%" $start $target]
}
report_check utilization $faults [format "(%.2f%% of a %.1f x %.1f um core)" $start $core_width $core_height]

set ratio [expr {$core_width / $core_height}]
set faults {}
if {abs($ratio - 2.0 / 3.0) > 0.01} {
    lappend faults [format "width / height %.3f" $ratio]
}
report_check aspect $faults [format "(width / height %.3f)" $ratio]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

set faults {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "[$inst getName]:[$inst getOrient]"
    }
}
report_check orientation $faults "([llength $macros] macros, R0 or MY)"

set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set x [expr {[um [$box xMin]] - $core_left}]
    set y [expr {[um [$box yMin]] - $core_bottom}]
    if {abs($x / 0.054 - round($x / 0.054)) > 1e-3 || abs($y / 0.27 - round($y / 0.27)) > 1e-3} {
        lappend faults [$inst getName]
    }
}
report_check macro-grid $faults "(sites and rows)"

# Legal: placed and fixed, inside the core, and clear of every other macro
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName]:[$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName]:outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName]:overlaps [$other getName]"
        }
    }
}
report_check macro-legal $faults "(fixed, inside the core, no overlap)"

# Regions by x from the core's west edge, and decoder slices by y
set front_end_end $::env(FRONT_END_END_UM)
set llr_store_end $::env(LLR_STORE_END_UM)
set faults {}
set expected 0
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set left   [expr {[um [$box xMin]] - $core_left}]
    set right  [expr {[um [$box xMax]] - $core_left}]
    set bottom [expr {[um [$box yMin]] - $core_bottom}]
    set top    [expr {[um [$box yMax]] - $core_bottom}]
    set slice ""
    if {[regexp {g_llr_ram\[\d+\]|u_burst_map_sram} $name]} {
        set region [list $front_end_end $llr_store_end]
    } elseif {[regexp {g_post_bank\[\d\][./]g_post_macro\[(\d)\]} $name -> macro]} {
        set region [list $llr_store_end $core_width]
        set slice [expr {$macro / 2}]
    } elseif {[regexp {g_check_bank\[\d\][./]g_check_macro\[(\d)\]} $name -> macro]} {
        set region [list $llr_store_end $core_width]
        set slice $macro
    } else {
        lappend faults "$name:unknown"
        continue
    }
    incr expected
    if {$left < [lindex $region 0] - 1e-3 || $right > [lindex $region 1] + 1e-3} {
        lappend faults "$name:x=[format %.2f $left]"
    }
    if {$slice ne "" && ($bottom < $slice * $core_height / 3 - 1e-3 || $top > ($slice + 1) * $core_height / 3 + 1e-3)} {
        lappend faults "$name:slice$slice:y=[format %.2f $bottom]"
    }
}
if {$expected != 26} {
    lappend faults "found $expected of 26 macros"
}
report_check macro-regions $faults "(front end to $front_end_end um, LLR store to $llr_store_end um, three decoder slices)"

# Pin edges face a channel: each macro's pin edge must look at logic or at
# the pin edge of another macro, never at the back of one.
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set facing_east [expr {[$inst getOrient] eq "MY"}]
    set edge [um [expr {$facing_east ? [$box xMax] : [$box xMin]}]]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        set gap [expr {$facing_east ? [um [$other_box xMin]] - $edge : $edge - [um [$other_box xMax]]}]
        set other_faces [expr {$facing_east ? [$other getOrient] eq "R0" : [$other getOrient] eq "MY"}]
        if {$gap >= 0 && $gap < 7.9 && !$other_faces} {
            lappend faults [$inst getName]
        }
    }
}
report_check pin-channels $faults "(no pin edge against the back of a macro)"

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_ROW_HALO_X_UM) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROW_HALO_Y_UM) * $dbu)}]
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {[$box yMin] - $halo_y}]
    set x2 [expr {[$box xMax] + $halo_x}]
    set y2 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
            lappend faults "[$cell getName] at [$inst getName]"
        }
    }
}
report_check keep-outs $faults "(no cell within $::env(MACRO_ROW_HALO_X_UM) um beside or $::env(MACRO_ROW_HALO_Y_UM) um above or below a macro)"

set faults {}
foreach row [$block getRows] {
    set width [um [[$row getBBox] dx]]
    if {$width < $::env(ROW_MIN_WIDTH_UM)} {
        lappend faults "[$row getName]:[format %.2f $width]"
    }
}
report_check rows $faults "(every row $::env(ROW_MIN_WIDTH_UM) um or wider, for its taps)"

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# Fill, taps and macros are not counted as cells.
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
set faults {}
if {$share > $::env(SLVT_MAX_PCT)} {
    lappend faults [format "%.2f%% SLVT" $share]
}
report_check slvt-share $faults [format "(%d of %d cells SLVT, %.2f%%, at most %s%%)" $slvt $counted $share $::env(SLVT_MAX_PCT)]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Expected edge by port name, as the interface document gives them
proc expected_edge {name} {
    switch -regexp -- $name {
        {^(rclk\d|lane\d_.*)$}                   { return west }
        {^(core_clk|scan_clk|bm_.*)$}            { return east }
        {^reg_.*$}                               { return north }
        {^(core_rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} { return south }
    }
    return unknown
}

set layers {west M4 east M4 north M5 south M5}
set side_faults {}
set layer_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge [expected_edge $name]

    # Supply pins lie on the M9 straps, inside the die.
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend layer_faults "$name:[[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set found unknown
            if {[$box xMin] <= [$die xMin]} { set found west }
            if {[$box xMax] >= [$die xMax]} { set found east }
            if {[$box yMin] <= [$die yMin]} { set found south }
            if {[$box yMax] >= [$die yMax]} { set found north }
            if {$found ne $edge} {
                lappend side_faults "$name:$found"
            }
            set layer [[$box getTechLayer] getName]
            if {$edge ne "unknown" && $layer ne [dict get $layers $edge]} {
                lappend layer_faults "$name:$layer"
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend side_faults "$name:unplaced"
    }
}
report_check pin-sides $side_faults "($pin_count pins)"
report_check pin-layers $layer_faults "(M4 west and east, M5 north and south, supplies on M9)"

# ----------------------------------------------------------------------------
# Routing layers and reserved tracks
# ----------------------------------------------------------------------------

# Signal routes are read from the DEF text: wire segments and vias of each
# routed net, in database units.
proc routed_shapes {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0} {
        return {}
    }
    set shapes {}
    foreach line [split [string range $text $start $end] \n] {
        if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
            continue
        }
        set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
        set xs {}
        foreach {whole x y} $points {
            lappend xs [expr {$x eq "*" ? [lindex $xs end] : $x}]
        }
        set via [lindex [regexp -inline {\)\s+([A-Za-z]\S*)\s*$} $rest] 1]
        lappend shapes [list $layer $xs $via]
    }
    return $shapes
}

set routes [routed_shapes $::env(DEF_FILE)]

set faults {}
if {[dict get $config MAX_ROUTING_LAYER] ne "M7"} {
    lappend faults "MAX_ROUTING_LAYER=[dict get $config MAX_ROUTING_LAYER]"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach route $routes {
    set layer [$tech findLayer [lindex $route 0]]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend faults [lindex $route 0]
    }
}
report_check routing-layers $faults "(flow limit M7, [llength $routes] signal route pieces)"

# Every M7 shape of the block: supply wires and vias, signal wires and vias,
# and pins
set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set half [expr {[$reserved_layer getWidth] / 2}]
set first [expr {round($::env(RESERVED_FIRST_UM) * $dbu)}]
set pitch [expr {round($::env(RESERVED_PITCH_UM) * $dbu)}]
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set x [lindex [$box getViaXY] 0]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $reserved_layer} {
                        lappend shapes [list [$net getName] [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $reserved_layer} {
                lappend shapes [list [$net getName] [$box xMin] [$box xMax]]
            }
        }
    }
}
foreach route $routes {
    lassign $route layer xs via_name
    if {$layer eq $::env(RESERVED_LAYER) && [llength $xs] == 2} {
        set x1 [tcl::mathfunc::min {*}$xs]
        set x2 [tcl::mathfunc::max {*}$xs]
        lappend shapes [list route [expr {$x1 - $half}] [expr {$x2 + $half}]]
    }
    if {$via_name ne ""} {
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
            set via [$block findVia $via_name]
        }
        set x [lindex $xs end]
        if {$via ne "NULL"} {
            foreach via_box [$via getBoxes] {
                if {[$via_box getTechLayer] eq $reserved_layer} {
                    lappend shapes [list $via_name [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}]]
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $reserved_layer} {
                lappend shapes [list [$bterm getName] [$box xMin] [$box xMax]]
            }
        }
    }
}

# A shape is on a reserved track when it overlaps the track's wire.
set faults {}
set origin [$die xMin]
foreach shape $shapes {
    lassign $shape name x1 x2
    set track [expr {$origin + $first + int(floor(double($x1 + $half - $origin - $first) / $pitch)) * $pitch}]
    foreach center [list $track [expr {$track + $pitch}]] {
        if {$x1 < $center + $half && $x2 > $center - $half} {
            lappend faults "$name at [format %.3f [um $center]]"
        }
    }
}
report_check reserved-tracks $faults "([llength $shapes] M7 shapes, none on a reserved track)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
set scan {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] || [string match DFFHQ* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDFH* $master]} {
        lappend scan $inst
    }
}
report_check scan-swap $plain "([llength $scan] scan flops, no plain flop left)"

# Chains are followed from each scan_in port through SI and QN to scan_out.
source [file dirname [info script]]/scan_domains.tcl

# Buffers, hold buffers and inverters, clock inverters among them, that
# repair may put into a chain
proc chain_cell {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The flop whose SI a net reaches, through cells that repair put in
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[chain_cell $inst]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# The scan_out port that a net reaches, through such cells
proc scan_port {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [chain_cell $inst]} {
            set found [scan_port [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set chain_faults {}
set domain_faults {}
set end_faults {}
set chained 0
set domains {}
for {set chain 0} {$chain < 32} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flop [expr {$net eq "NULL" ? "NULL" : [next_flop $net]}]
    if {$flop eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\]:unstitched"
        continue
    }
    set seen {}
    set out ""
    while {$flop ne "NULL" && [llength $seen] <= [llength $scan]} {
        lappend seen $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
        set out [scan_port $net]
        if {$out ne ""} {
            break
        }
        set flop [next_flop $net]
    }
    incr chained [llength $seen]
    if {$out ne "scan_out\[$chain\]"} {
        lappend chain_faults "scan_in\[$chain\]:ends at '$out'"
    }
    set chain_domains [lsort -unique [lmap flop $seen {scan_domains::domain $flop}]]
    if {[llength $chain_domains] != 1} {
        lappend domain_faults "chain $chain:$chain_domains"
    }
    dict lappend domains [lindex $chain_domains 0] $chain
    if {[scan_domains::first_stage [lindex $seen end] [lindex $chain_domains 0]]} {
        lappend end_faults "chain $chain:[[lindex $seen end] getName]"
    }
}
if {$chained != [llength $scan]} {
    lappend chain_faults "$chained of [llength $scan] scan flops on chains"
}
foreach lane {0 1 2 3} {
    if {![dict exists $domains lane$lane] || [llength [dict get $domains lane$lane]] != 1} {
        lappend domain_faults "lane$lane has no chain of its own"
    }
}
if {![dict exists $domains core] || [llength [dict get $domains core]] != 28} {
    lappend domain_faults "core has not 28 chains"
}
report_check scan-chains $chain_faults "(32 chains, $chained flops)"
report_check scan-domains $domain_faults "(one domain a chain, four lane chains and 28 core chains)"
report_check scan-ends $end_faults "(no chain ends on a synchronizer's first stage)"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
