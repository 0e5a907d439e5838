# ----------------------------------------------------------------------------
# cts_post.tcl
# SRAM clock pins, trunk rule and timing repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Buffers and inverters of the tree
proc is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

proc clock_buffer_output {inst} {
    if {![is_tree_cell $inst]} { return "NULL" }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
    return "NULL"
}

# The builder may copy a clock mux and feed each copy from its own buffers,
# so copies are found by the sources of their inputs, behind the buffers
# and inverters.
proc net_source {net} {
    while {1} {
        set driver "NULL"
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        if {$driver eq "NULL"} { return [$net getName] }
        if {![is_tree_cell $driver]} { return [$driver getName] }
        foreach pin [$driver getITerms] { if {[$pin isInputSignal]} { set net [$pin getNet] } }
    }
}

proc input_sources {inst} {
    set sources {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend sources [[$pin getMTerm] getName] [net_source [$pin getNet]]
        }
    }
    return [lsort -stride 2 $sources]
}

proc root_copies {root} {
    set nets [list $root]
    foreach pin [$root getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        set name [[$driver getMaster] getName]
        set family [string range $name 0 [string first _ASAP7 $name]]
        set sources [input_sources $driver]
        foreach copy [[ord::get_db_block] getInsts] {
            if {$copy eq $driver || ![string match $family* [[$copy getMaster] getName]]} continue
            if {[input_sources $copy] ne $sources} continue
            foreach output [$copy getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [lsort -unique $nets]
}

# SRAM clock pins

# Each pin is clocked at the level of the nearest register leaf under the
# net it left. A macro's clock pin weighs as much as some 40 flops, and on a
# shared leaf it ended 80 ps after the leaf's input, about 30 ps after the
# latest register. The pin therefore gets a buffer of its own beside its
# macro, fed from the net that feeds that leaf's driver. Where that driver
# is an inverter, the pin's own cell is an inverter too, so that the pin
# sees the leaf's polarity, which is the clock's own.
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set sram_inverter [[ord::get_db] findMaster $::env(CTS_SRAM_INVERTER)]
set used_leaves {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name root_name
    set pin [[$block findInst $inst_name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nets [root_copies [$block findNet $root_name]]
    set best "NULL"
    set best_distance inf
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set below [clock_buffer_output [$load getInst]]
            if {$below ne "NULL"} {
                lappend nets $below
            } elseif {![string match ICG* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        if {!$leaf || [dict exists $used_leaves [$net getName]]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set box [[$driver getInst] getBBox]
            set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} { error "No leaf net left for $inst_name/clk" }
    dict set used_leaves [$best getName] 1

    set feed "NULL"
    set master $sram_buffer
    foreach driver [$best getITerms] {
        if {![$driver isOutputSignal]} continue
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} { set master $sram_inverter }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
        }
    }
    if {$feed eq "NULL"} { error "No net feeds the leaf [$best getName]" }

    set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    $buffer_net setSigType CLOCK
    foreach terminal [$buffer getITerms] {
        switch [[$terminal getMTerm] getName] {
            A { $terminal connect $feed }
            Y { $terminal connect $buffer_net }
        }
    }
    $pin connect $buffer_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk on %s (%s), fed from %s, %.1f um from the leaf's driver" $inst_name $name \
        [$master getName] [$feed getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# Functional constraints

# The flow has dropped SDC_FILE by now. Sourcing the constraints again puts
# the port budgets on the built tree.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# Clock cells at layout, stages that cover no distance, the clock gates' size
source $::env(FLOW_SCRIPTS)/clock_shape.tcl

# Trunk rule

# Clock nets that drive only buffers and inverters of the tree are the
# trunk. They are routed at double width and spacing.
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set trunk 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        incr loads
        if {[clock_buffer_output [$pin getInst]] eq "NULL"} { set trunk 0; break }
    }
    if {$trunk && $loads} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "Trunk nets on the wide rule: $trunk_nets"

# Repairs use no SLVT cell
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# scan_clk branch
source $::env(FLOW_SCRIPTS)/scan_clock_branch.tcl

# Constraints of both modes

# The repairs from here on, and the stages after this one, time shift mode
# beside the functional one.
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_timing_helper

# Port buffers
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    puts [format "Worst slack at %s: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
