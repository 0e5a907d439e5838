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

# Place of a pin or port in microns
proc pin_place {pin} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}

# Root of the clock: the centre of its port
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set ::root_place [list [expr {[$port_box xCenter] / $micron}] [expr {[$port_box yCenter] / $micron}]]

# Back from a sink through its drivers to the port. Each stage is a clock
# cell: its input pin, cell, place, fanout, late latency at its input and
# at its output, the delay of the cell (input to output) and of the wire
# behind it (output to the next cell's input or the sink), the distance
# from its output to that next pin (Manhattan, um) and the wire of the net
# that it drives (um, by layer). The path's length is the sum of those
# distances, from the port to the sink, against the sink's Manhattan
# distance from the root. Returns {late cells length distance celldelay
# wiredelay stages}, each stage as a list.
proc path_stages {inst} {
    set is_macro [[$inst getMaster] isBlock]
    set sink_term [$inst findITerm [expr {$is_macro ? {clk} : {CLK}}]]
    set sink_pin "[$inst getName]/[expr {$is_macro ? {clk} : {CLK}}]"
    set sink_late [late_latency $sink_pin]
    set stages {}
    set next_late $sink_late
    set next_place [pin_place $sink_term]
    set net [$sink_term getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        set driver_pin "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst]; set driver_pin $pin }
        }
        lassign [net_wire $net] length layers
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} {
                lassign $::root_place x y
                set hop [expr {abs($x - [lindex $next_place 0]) + abs($y - [lindex $next_place 1])}]
                lappend stages [list "port [$net getName]" port $x $y "" 0.0 0.0 0.0 $next_late $hop $length $layers]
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
        set name "[$driver getName]/[[$input getMTerm] getName]"
        set late [late_latency $name]
        set out_late [late_latency "[$driver getName]/[[$driver_pin getMTerm] getName]"]
        if {$out_late eq ""} { error "clock_tree_report: no latency at the output of [$driver getName]" }
        set out_place [pin_place $driver_pin]
        set hop [expr {abs([lindex $out_place 0] - [lindex $next_place 0]) + abs([lindex $out_place 1] - [lindex $next_place 1])}]
        set fanout [expr {[llength [[output_net $driver] getITerms]] - 1}]
        lassign [pin_place $input] x y
        lappend stages [list $name [[$driver getMaster] getName] $x $y $fanout $late \
            [expr {$out_late - $late}] [expr {$next_late - $out_late}] $next_late $hop $length $layers]
        set next_late $late
        set next_place [list $x $y]
        set net [$input getNet]
    }
    set stages [lreverse $stages]
    set path_length 0.0
    set cell_delay 0.0
    set wire_delay 0.0
    foreach stage $stages {
        lassign $stage name cell x y fanout late cell_part wire_part next hop
        set path_length [expr {$path_length + $hop}]
        set cell_delay [expr {$cell_delay + $cell_part}]
        set wire_delay [expr {$wire_delay + $wire_part}]
    }
    # The port's own stage is wire alone: from the clock's edge to the first
    # cell's input.
    if {[llength $stages] && [lindex $stages 0 1] eq "port"} {
        set wire_delay [expr {$wire_delay + [lindex $stages 0 8]}]
    }
    lassign [pin_place $sink_term] x y
    set distance [expr {abs($x - [lindex $::root_place 0]) + abs($y - [lindex $::root_place 1])}]
    return [list $sink_late [expr {[llength $stages] - 1}] $path_length $distance $cell_delay $wire_delay $stages]
}

proc latest_path {out title inst} {
    set is_macro [[$inst getMaster] isBlock]
    set sink_pin "[$inst getName]/[expr {$is_macro ? {clk} : {CLK}}]"
    lassign [path_stages $inst] sink_late cells length distance cell_delay wire_delay stages
    puts $out "\n$title $sink_pin [format %.1f $sink_late] ps"
    lassign [pin_place [$inst findITerm [expr {$is_macro ? {clk} : {CLK}}]]] sink_x sink_y
    puts $out [format "  path %.1f um from the port against %.1f um Manhattan from the root; cells %.1f ps, wires %.1f ps" \
        $length $distance $cell_delay $wire_delay]
    puts $out [format "  sink at (%.1f, %.1f)" $sink_x $sink_y]
    puts $out "  input pin, cell, place (um), fanout, latency at the input, cell delay, wire delay (ps), distance to the next pin, wire driven (um, by layer)"
    foreach stage $stages {
        lassign $stage name cell x y fanout late cell_part wire_part next hop wire layers
        if {$cell eq "port"} {
            puts $out [format "  %-45s %-22s (%6.1f, %6.1f) %11s %7.1f %6s %6.1f %6.1f %6.1f %s" $name port $x $y "" \
                0.0 "" $wire_part $hop $wire $layers]
        } else {
            puts $out [format "  %-45s %-22s (%6.1f, %6.1f) fanout %4d %7.1f %6.1f %6.1f %6.1f %6.1f %s" $name $cell \
                $x $y $fanout $late $cell_part $wire_part $hop $wire $layers]
        }
    }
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
# The latest pins by group
# ----------------------------------------------------------------------------

# The latest PATH_COUNT register clock pins behind a clock gate, the latest
# without one, and the latest SRAM clock pins: a summary line for each
# (latency, cells, path length against the Manhattan distance from the
# root, cell and wire delay summed, the share of the wire), then each
# path's stages. Stages of a buffer or inverter whose output is less than
# SHORT_STAGE_UM from its next pin are counted as stages that cover no
# distance.
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set short_stage 5.0
set groups {gated {} ungated {} sram {}}
foreach entry $sinks {
    lassign $entry inst level gate
    set is_macro [[$inst getMaster] isBlock]
    set late [late_latency "[$inst getName]/[expr {$is_macro ? {clk} : {CLK}}]"]
    if {$late eq ""} continue
    set group [expr {$is_macro ? "sram" : ($gate eq "none" ? "ungated" : "gated")}]
    dict lappend groups $group [list $late $inst $gate]
}
foreach group {gated ungated sram} {
    set members [lrange [lsort -real -decreasing -index 0 [dict get $groups $group]] 0 [expr {$path_count - 1}]]
    puts $out "\npaths $group: the latest [llength $members]"
    puts $out "  rank, sink pin, latency (ps), cells, path (um), Manhattan from the root (um), path over Manhattan, cell delay, wire delay (ps), wire share, stages covering no distance, gate"
    set details {}
    set rank 0
    foreach member $members {
        lassign $member late inst gate
        incr rank
        set result [path_stages $inst]
        lassign $result sink_late cell_count_path length distance cell_delay wire_delay stages
        set short 0
        foreach stage $stages {
            lassign $stage name cell x y fanout stage_late cell_part wire_part next hop
            if {$cell ne "port" && ([string match BUF* $cell] || [string match INV* $cell]) && $hop < $short_stage} { incr short }
        }
        set pin_name "[$inst getName]/[expr {[[$inst getMaster] isBlock] ? {clk} : {CLK}}]"
        puts $out [format "path %-8s %2d %-50s %7.1f %3d %7.1f %7.1f %5.2f %7.1f %7.1f %5.2f %d %s" $group $rank $pin_name \
            $sink_late $cell_count_path $length $distance [expr {$distance > 0 ? $length / $distance : 0}] $cell_delay $wire_delay \
            [expr {$sink_late > 0 ? $wire_delay / $sink_late : 0}] $short $gate]
        lappend details [list $rank $inst]
    }
    foreach entry $details {
        lassign $entry rank inst
        latest_path $out "path $group $rank" $inst
    }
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
