# ----------------------------------------------------------------------------
# clock_shape.tcl
# Stages that cover no distance, and the clock gates' size, after the tree
# ----------------------------------------------------------------------------

# Sourced by cts_post.tcl once the tree is built and the SRAM clock pins
# hang on it, before the timing repair. The clocks are propagated on the
# stage's own wire estimate.
#
# Stages that cover no distance: the tree builder leaves buffers that drive
# one other tree cell or clock gate within CLOCK_SHORT_STAGE_UM, where two
# of its levels meet at one place (run cts-7: 23 to 30 ps each, on the
# latest paths of both clocks). Such a buffer is taken out, and its load
# joins the net that fed it, where its subtree ends late: its latest leaf
# within CLOCK_SHORT_WINDOW_PS of the clock's latest, and its earliest
# leaf, earlier by the stage's delay, within CLOCK_SHORT_SPREAD_PS of the
# clock's latest leaf, so that the skew stays within its limit. Leaves are
# measured at the outputs of the cells that drive the sinks.
#
# Clock cells: the five clock muxes and every clock gate take their SLVT
# twin, and each gate whose subtree ends within the same window of its
# clock's latest takes the SLVT ICG size (x1 to x5) that brings its loads
# their clock earliest.

set ::shape_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock cells chosen at layout
# ----------------------------------------------------------------------------

# Synthesis leaves RVT or LVT clock gates (ICGx1) and LVT clock muxes
# (AO22x2), the cells that the RTL instantiates or that synthesis infers.
# Once the tree is built they take the SLVT twin of the same cell, some 15%
# faster at the slow corner; the gates' size follows below. The function
# and the pins stay, so the routed netlist is checked against the RTL as
# before. The swap comes after the tree, so that the builder makes the
# tree that it made for the cells of synthesis (with the SLVT cells in
# place before it, it built another tree, whose latest leaf was 8 ps later
# at the clock tree stage: run cts-7).
proc slvt_twin {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {_ASAP7_75t_SL} twin
    return [[ord::get_db] findMaster $twin]
}
set clock_cells_swapped 0
foreach inst [$::shape_block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name] && !([string match AO22* $name] && [string match *clock_mux* [$inst getName]])} continue
    set twin [slvt_twin $name]
    if {$twin eq "NULL"} { error "clock_shape: no SLVT twin of $name" }
    if {[$twin getName] ne $name} {
        $inst swapMaster $twin
        incr clock_cells_swapped
    }
}
puts "clock_shape: clock gates and muxes given their SLVT twin: $clock_cells_swapped"
estimate_parasitics -placement
set ::shape_micron [expr {double([$::shape_block getDbUnitsPerMicron])}]

proc shape_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} { return buffer }
    if {[string match ICG* $name]} { return gate }
    if {[string match *clock_mux* [$inst getName]]} { return mux }
    return sink
}

proc shape_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return "NULL"
}

# The clock input of a tree cell, gate or mux: the inputs that carry a clock
proc shape_clock_inputs {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set kind [shape_kind $inst]
        if {$kind eq "gate" && [[$pin getMTerm] getName] ne "CLK"} continue
        if {[[$pin getNet] getSigType] ne "CLOCK" && $kind ne "buffer"} continue
        lappend inputs $pin
    }
    return $inputs
}

# Late latency of the rise at a pin, by clock
proc shape_late {pin} {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {[catch {get_pins $name} sta_pin] || $sta_pin eq ""} { error "clock_shape: the timer finds no pin $name ($sta_pin)" }
    # With both corners loaded the slow one is read, the corner of the
    # insertion and skew limits.
    set scene {}
    if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} { set scene [list -scene [lindex $::env(CORNERS) 0]] }
    with_output_to_variable text {report_arrival {*}$scene -digits 3 $sta_pin}
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && [string is double -strict $late]} {
            if {![dict exists $found $clock] || $late > [dict get $found $clock]} { dict set found $clock $late }
        }
    }
    return $found
}

# Earliest and latest late latency, by clock, of the leaf drivers' outputs
# below each clock net: a dict of net name -> clock -> {low high}. The
# output of a cell that drives a register or macro clock pin stands for
# its sinks.
proc shape_ranges {net} {
    set name [$net getName]
    if {[info exists ::shape_range($name)]} { return $::shape_range($name) }
    set result {}
    set leaf 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set kind [shape_kind $inst]
        if {$kind eq "sink"} { set leaf 1; continue }
        set output [shape_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {$kind eq "gate" && [[$pin getMTerm] getName] ne "CLK"} continue
        set below [shape_ranges [$output getNet]]
        dict for {clock range} $below {
            lassign $range low high
            if {[dict exists $result $clock]} {
                lassign [dict get $result $clock] old_low old_high
                set low [expr {min($low, $old_low)}]
                set high [expr {max($high, $old_high)}]
            }
            dict set result $clock [list $low $high]
        }
    }
    if {$leaf} {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            dict for {clock late} [shape_late $driver] {
                set low $late
                set high $late
                if {[dict exists $result $clock]} {
                    lassign [dict get $result $clock] old_low old_high
                    set low [expr {min($low, $old_low)}]
                    set high [expr {max($high, $old_high)}]
                }
                dict set result $clock [list $low $high]
            }
        }
    }
    set ::shape_range($name) $result
    return $result
}

# Roots: the nets of the ports in CLOCK_SHAPE_ROOTS. The core tree carries
# core_clk and, behind its mux, scan_clk; the lane trees stay as built.
set ::shape_roots {}
foreach port_name $::env(CLOCK_SHAPE_ROOTS) {
    set port [$::shape_block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock_shape: no clock port $port_name" }
    lappend ::shape_roots [$port getNet]
}

proc shape_clock_span {} {
    array unset ::shape_range
    set span {}
    foreach root $::shape_roots {
        dict for {clock range} [shape_ranges $root] {
            lassign $range low high
            if {[dict exists $span $clock]} {
                lassign [dict get $span $clock] old_low old_high
                set low [expr {min($low, $old_low)}]
                set high [expr {max($high, $old_high)}]
            }
            dict set span $clock [list $low $high]
        }
    }
    return $span
}

set ::shape_span [shape_clock_span]
dict for {clock range} $::shape_span {
    puts [format "clock_shape before: %-9s leaf outputs %6.1f to %6.1f ps" $clock {*}$range]
}

# ----------------------------------------------------------------------------
# Stages that cover no distance
# ----------------------------------------------------------------------------

# Walks each tree from its root, carrying what the removals above a net
# have already taken off its subtree.
set ::shape_removals {}
proc shape_walk {net taken} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set kind [shape_kind $inst]
        if {$kind eq "sink"} continue
        if {$kind eq "gate" && [[$pin getMTerm] getName] ne "CLK"} continue
        set output [shape_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set below [$output getNet]
        set loads {}
        foreach load [$below getITerms] { if {![$load isOutputSignal]} { lappend loads $load } }
        set gain 0.0
        if {$kind eq "buffer" && [llength $loads] == 1 && ![$inst isDoNotTouch] && ![string match clkbuf_sram_* [$inst getName]]} {
            set load [lindex $loads 0]
            set load_kind [shape_kind [$load getInst]]
            lassign [$output getAvgXY] found x0 y0
            lassign [$load getAvgXY] found x1 y1
            set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::shape_micron}]
            if {$load_kind in {buffer gate} && $distance < $::env(CLOCK_SHORT_STAGE_UM)} {
                # The stage's delay: from this cell's input to its load's input
                set at_input [shape_late $pin]
                set at_load [shape_late $load]
                set fits 1
                set stage 0.0
                dict for {clock range} [shape_ranges $below] {
                    if {![dict exists $at_input $clock] || ![dict exists $at_load $clock]} { set fits 0; break }
                    set stage [expr {max($stage, [dict get $at_load $clock] - [dict get $at_input $clock])}]
                    lassign $range low high
                    lassign [dict get $::shape_span $clock] clock_low clock_high
                    if {$high - $taken < $clock_high - $::env(CLOCK_SHORT_WINDOW_PS)} { set fits 0; break }
                    if {$low - $taken - ([dict get $at_load $clock] - [dict get $at_input $clock]) < $clock_high - $::env(CLOCK_SHORT_SPREAD_PS)} {
                        set fits 0
                        break
                    }
                }
                if {$fits} {
                    set gain $stage
                    if {![dict exists $::shape_removals [$inst getName]]} {
                        dict set ::shape_removals [$inst getName] [list $inst $pin $load $stage $distance]
                    }
                }
            }
        }
        shape_walk $below [expr {$taken + $gain}]
    }
}
foreach root $::shape_roots { shape_walk $root 0.0 }

dict for {name entry} $::shape_removals {
    lassign $entry inst input load stage distance
    set feed [$input getNet]
    set gone [$load getNet]
    puts [format "clock_shape: %s %s removed (%.1f um to %s, stage %.1f ps)" [$inst getName] [[$inst getMaster] getName] \
        $distance "[[$load getInst] getName]/[[$load getMTerm] getName]" $stage]
    $load disconnect
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gone
    $load connect $feed
}
puts "clock_shape: [dict size $::shape_removals] stages that cover no distance removed"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates' size
# ----------------------------------------------------------------------------

proc shape_worst {loads} {
    set worst 0.0
    foreach load $loads {
        dict for {clock late} [shape_late $load] { set worst [expr {max($worst, $late)}] }
    }
    return $worst
}

set ::shape_span [shape_clock_span]
set ::shape_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gates_sized 0
foreach inst [$::shape_block getInsts] {
    if {[shape_kind $inst] ne "gate"} continue
    set output [shape_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set late 0
    dict for {clock range} [shape_ranges [$output getNet]] {
        if {![dict exists $::shape_span $clock]} continue
        lassign [dict get $::shape_span $clock] clock_low clock_high
        if {[lindex $range 1] >= $clock_high - $::env(CLOCK_SHORT_WINDOW_PS)} { set late 1 }
    }
    if {!$late} continue
    set loads {}
    foreach load [[$output getNet] getITerms] { if {![$load isOutputSignal]} { lappend loads $load } }
    set old [$inst getMaster]
    set best [list [shape_worst $loads] $old]
    foreach size $::shape_sizes {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
        if {$master eq "NULL" || [$master getName] eq [$old getName]} continue
        $inst swapMaster $master
        set worst [shape_worst $loads]
        if {$worst < [lindex $best 0] - 0.3} { set best [list $worst $master] }
    }
    $inst swapMaster [lindex $best 1]
    if {[[lindex $best 1] getName] ne [$old getName]} {
        puts [format "clock_shape: gate %s %s -> %s, its loads' latest %.1f ps" [$inst getName] [$old getName] \
            [[lindex $best 1] getName] [lindex $best 0]]
        incr gates_sized
    }
}
puts "clock_shape: $gates_sized clock gates sized"

set ::shape_span [shape_clock_span]
dict for {clock range} $::shape_span {
    puts [format "clock_shape after:  %-9s leaf outputs %6.1f to %6.1f ps" $clock {*}$range]
}
