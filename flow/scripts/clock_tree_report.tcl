# ----------------------------------------------------------------------------
# clock_tree_report.tcl
# Clock tree levels, gate groups and the latest path
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_load.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_name $::env(REPORT_CLOCK)
set clock_name $::clock_name

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    return "NULL"
}

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return sink }
    if {[string match ICG* $name]} { return gate }
    if {[string match BUF* $name] || [string match INV* $name]} { return buffer }
    if {[string match *DFF* $name] || [string match SDF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        return sink
    }
    return other
}

# Walk from the port: every clock cell input gets its level (cells passed)
# and the gate above it, every sink its level and gate.
set port_net [$block findNet $clock_name]
set queue [list [list $port_net 0 none]]
set sinks {}
set gates {}
set cells {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gate
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set kind [cell_kind $inst]
        set mterm [[$pin getMTerm] getName]
        if {$kind eq "sink"} {
            if {$mterm in {CLK clk}} { lappend sinks [list $inst $level $gate] }
            continue
        }
        if {$kind eq "other" && ![string match *clock_mux* [$inst getName]]} continue
        if {$kind eq "gate" && $mterm ne "CLK"} continue
        set below [output_net $inst]
        if {$below eq "NULL"} continue
        set next_gate $gate
        if {$kind eq "gate"} {
            set next_gate [$inst getName]
            dict set gates $next_gate level $level
        }
        lappend cells [list $inst $level $kind]
        lappend queue [list $below [expr {$level + 1}] $next_gate]
    }
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

proc late_latency {pin_name} {
    set latencies [clock_latencies [get_pins $pin_name]]
    if {![dict exists $latencies $::clock_name]} { return "" }
    return [lindex [dict get $latencies $::clock_name] 1]
}

set out [open $::env(REPORT_OUT) w]
report_header $out
puts $out "clock      $clock_name"

set levels {}
set latest {-1 none}
set ungated {}
set gated {}
set gate_sinks {}
set gate_late {}
foreach entry $sinks {
    lassign $entry inst level gate
    set pin_name "[$inst getName]/[expr {[[$inst getMaster] isBlock] ? {clk} : {CLK}}]"
    set late [late_latency $pin_name]
    if {$late eq ""} continue
    dict lappend levels $level $late
    if {$late > [lindex $latest 0]} { set latest [list $late $pin_name $inst] }
    if {$gate eq "none"} {
        lappend ungated $late
    } else {
        lappend gated $late
        dict lappend gate_sinks $gate $inst
        dict lappend gate_late $gate $late
    }
}

proc quantile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# Sinks by the number of clock cells between the port and the sink
puts $out "\nlevels: cells from the port, sinks, median and latest late latency (ps)"
foreach level [lsort -integer [dict keys $levels]] {
    set values [dict get $levels $level]
    puts $out [format "level %2d %6d %7.1f %7.1f" $level [llength $values] [quantile $values 0.5] [quantile $values 1.0]]
}

puts $out "\nsinks: group, count, median, 99%, latest (ps)"
foreach {group values} [list ungated $ungated gated $gated] {
    if {![llength $values]} continue
    puts $out [format "%-8s %6d %7.1f %7.1f %7.1f" $group [llength $values] [quantile $values 0.5] \
        [quantile $values 0.99] [quantile $values 1.0]]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

puts $out "\ngates with 64 sinks or more: name, sinks, span x and y (um), clock pin and latest sink late latency (ps)"
set big {}
dict for {gate members} $gate_sinks {
    if {[llength $members] < 64} continue
    set xs {}
    set ys {}
    foreach inst $members {
        set box [$inst getBBox]
        lappend xs [expr {[$box xCenter] / $micron}]
        lappend ys [expr {[$box yCenter] / $micron}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set gate_pin [late_latency "$gate/CLK"]
    lappend big [list [llength $xs] [format "gate %-40s %5d x %6.1f-%6.1f y %6.1f-%6.1f clk %7.1f latest %7.1f" $gate \
        [llength $xs] [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] $gate_pin \
        [quantile [dict get $gate_late $gate] 1.0]]]
}
foreach entry [lsort -integer -decreasing -index 0 $big] {
    puts $out [lindex $entry 1]
}

# ----------------------------------------------------------------------------
# Budget of the latest paths
# ----------------------------------------------------------------------------

# Wire of a net in microns, with its length on each layer. A routed net is
# measured on its wire; an unrouted one by the half perimeter of its pins.
proc net_wire {net} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} { return [list 0.0 "hpwl"] }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $micron}]
        return [list $length "hpwl"]
    }
    set layers {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set dx [$shape getDX]
        set dy [$shape getDY]
        set length [expr {($dx > $dy ? $dx - $dy : $dy - $dx) / $micron}]
        dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] + $length : $length}]
    }
    set total 0.0
    set text {}
    foreach layer [lsort [dict keys $layers]] {
        set total [expr {$total + [dict get $layers $layer]}]
        lappend text [format "%s:%.0f" $layer [dict get $layers $layer]]
    }
    return [list $total [join $text ,]]
}

# Back from a sink through its drivers to the port: for each clock cell its
# input pin, cell, place, fanout and late latency at the input, the delay
# of the stage (to the next cell's input or the sink) and the wire that the
# stage drives.
proc latest_path {out title inst} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set sink_pin "[$inst getName]/[expr {[[$inst getMaster] isBlock] ? {clk} : {CLK}}]"
    set sink_late [late_latency $sink_pin]
    puts $out "\n$title $sink_pin [format %.1f $sink_late] ps"
    puts $out "  input pin, cell, place (um), fanout, latency at the input, stage delay (ps), wire driven (um, by layer)"
    set path {}
    set next_late $sink_late
    set net [[$inst findITerm [expr {[[$inst getMaster] isBlock] ? {clk} : {CLK}}]] getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} {
                lassign [net_wire $net] length layers
                lappend path [format "  %-45s %-22s %-16s %11s %7.1f %6.1f %6.1f %s" "port [$net getName]" port "" "" \
                    0.0 $next_late $length $layers]
            }
            break
        }
        # A clock gate passes the clock from CLK, never from its enables.
        set input "NULL"
        foreach pin [$driver getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            if {[cell_kind $driver] eq "gate" && [[$pin getMTerm] getName] ne "CLK"} continue
            set name "[$driver getName]/[[$pin getMTerm] getName]"
            if {[late_latency $name] ne ""} { set input $pin; break }
        }
        if {$input eq "NULL"} break
        set box [$driver getBBox]
        set name "[$driver getName]/[[$input getMTerm] getName]"
        set fanout [expr {[llength [[output_net $driver] getITerms]] - 1}]
        set late [late_latency $name]
        lassign [net_wire $net] length layers
        lappend path [format "  %-45s %-22s (%6.1f, %6.1f) fanout %4d %7.1f %6.1f %6.1f %s" $name \
            [[$driver getMaster] getName] [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}] \
            $fanout $late [expr {$next_late - $late}] $length $layers]
        set next_late $late
        set net [$input getNet]
    }
    foreach line [lreverse $path] { puts $out $line }
}

# The latest register, as before, and the latest macro clock pin
lassign $latest late pin_name inst
latest_path $out "latest sink" $inst
set latest_macro {-1 none none}
foreach entry $sinks {
    lassign $entry inst level gate
    if {![[$inst getMaster] isBlock]} continue
    set late [late_latency "[$inst getName]/clk"]
    if {$late ne "" && $late > [lindex $latest_macro 0]} { set latest_macro [list $late [$inst getName] $inst] }
}
if {[lindex $latest_macro 2] ne "none"} {
    latest_path $out "latest macro" [lindex $latest_macro 2]
} else {
    puts $out "\nlatest macro none"
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------

# Count and area of the cells of this clock's network: tree buffers and
# inverters, clock gates and clock muxes, by the walk above.
set cell_count {}
set cell_area {}
foreach entry $cells {
    lassign $entry inst level kind
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    dict incr cell_count $kind
    dict set cell_area $kind [expr {[dict exists $cell_area $kind] ? [dict get $cell_area $kind] + $area : $area}]
}
puts $out "\nclock cells: kind, count, area (um2)"
foreach kind [lsort [dict keys $cell_count]] {
    puts $out [format "cells %-8s %6d %9.2f" $kind [dict get $cell_count $kind] [dict get $cell_area $kind]]
}
puts $out "end"
close $out
