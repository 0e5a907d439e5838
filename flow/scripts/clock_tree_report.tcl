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
# Latest path
# ----------------------------------------------------------------------------

# Back from the latest sink through its drivers to the port, each clock
# cell's input with its place and late latency.
lassign $latest late pin_name inst
puts $out "\nlatest sink $pin_name [format %.1f $late] ps"
set path {}
set net [[$inst findITerm [expr {[[$inst getMaster] isBlock] ? {clk} : {CLK}}]] getNet]
while {$net ne "NULL"} {
    set driver "NULL"
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "NULL"} break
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
    lappend path [format "  %-45s %-22s (%6.1f, %6.1f) fanout %4d %7.1f" $name [[$driver getMaster] getName] \
        [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}] $fanout [late_latency $name]]
    set net [$input getNet]
}
foreach line [lreverse $path] { puts $out $line }
puts $out "end"
close $out
