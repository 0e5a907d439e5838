# ----------------------------------------------------------------------------
# scan_clock_branch.tcl
# Balanced scan_clk branch to the lane clock muxes
# ----------------------------------------------------------------------------

# In shift mode scan_clk enters at the core mux on the east edge and must
# reach the four lane muxes on the west edge late enough that the short
# lane trees end level with the core tree. The branch is built after the
# trees, on a straight spine across the core, and padded lane by lane until
# each lane's registers see scan_clk when the core registers do. Arrivals
# are those of the slow corner with functional clocks propagated.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core_mux [$block findInst u_core_clock_mux.u_cell]
set lane_muxes {}
foreach lane {0 1 2 3} {
    lappend lane_muxes [$block findInst u_lane_clock_mux_$lane.u_cell]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest rise arrival of a clock at a pin, slow corner
proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set latest ""
    foreach line [split $text "\n"] {
        if {[regexp {\((\S+) \^\) r (\S+):(\S+) f} $line -> name early late]
            && $name eq $clock && [string is double -strict $late]} {
            if {$latest eq "" || $late > $latest} { set latest $late }
        }
    }
    return $latest
}

proc inst_pin {inst pin} {
    return [get_pins [get_full_name [get_cells [$inst getName]]]/$pin]
}

# Mean functional latency of a clock's registers, every step-th one of
# them, counted from the input A1 of its mux
proc tree_latency {mux clock step} {
    set total 0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[incr index] % $step} continue
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count - [rise_arrival [inst_pin $mux A1] $clock]}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set core_latency [tree_latency $core_mux core_clk 40]
set lane_latency {}
foreach lane {0 1 2 3} mux $lane_muxes {
    lappend lane_latency [tree_latency $mux rclk$lane 1]
}
puts [format "Core tree from its mux input: %.1f ps" $core_latency]

# ----------------------------------------------------------------------------
# Pin connections
# ----------------------------------------------------------------------------

# The floorplan's port buffer and repair had put two small RVT buffers
# between the scan_clk pin and the muxes, about 55 ps at the slow corner
# that core_clk does not see. Every scan_clk mux input goes back onto the
# pin's own net, and the buffers left without loads go, so that both clocks
# reach the core mux straight from their pins. The branch's first buffer
# then stands beside the pin, which thus still meets a buffer.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set old_nets {}
foreach mux [list $core_mux {*}$lane_muxes] {
    set pin [$mux findITerm B1]
    if {[$pin getNet] ne $scan_port_net} { lappend old_nets [[$pin getNet] getName] }
    $pin disconnect
    $pin connect $scan_port_net
}
set removed 0
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL" || $net eq $scan_port_net} continue
    set loads 0
    set driver "NULL"
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL" || [llength [$net getBTerms]]} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} { lappend old_nets [$input_net getName] }
}
puts "Buffers removed from the old scan_clk wiring: $removed"

set scan_net [[$core_mux findITerm B1] getNet]

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

set lane_pins {}
foreach mux $lane_muxes {
    lappend lane_pins [inst_pin $mux B1]
}

# The flow sources this file inside a procedure, so the list of branch
# cells is global.
set ::scan_branch_cells {}
proc branch_buffer {cell pins x y} {
    set name scan_branch_[llength $::scan_branch_cells]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    lappend ::scan_branch_cells [get_full_name $inst]
    [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y] getNet] setSigType CLOCK
    return $inst
}

# SLVT BUFx12f repeaters every 120 um along the row of the core mux, then
# one leg north to lanes 0 and 1 and one south to lanes 2 and 3. Each stage
# costs about its own delay, which grows with the next stage's input: LVT
# BUFx24 repeaters every 100 um took 250 ps to the lane muxes, and every
# 50 um 270 ps, so the lanes ended 50 ps after the core at the slow corner.
# The lane muxes get their own drivers from the padding below.
lassign [$core_mux getLocation] core_x core_y
set spine_y [expr {$core_y / double($dbu)}]
set core_x [expr {$core_x / double($dbu)}]
set west_x 12.0
for {set x [expr {$core_x - 4.0}]} {$x > $west_x + 60.0} {set x [expr {$x - 120.0}]} {
    branch_buffer BUFx12f_ASAP7_75t_SL $lane_pins $x $spine_y
}
branch_buffer BUFx12f_ASAP7_75t_SL $lane_pins $west_x $spine_y

set legs [list [lrange $lane_pins 0 1] [lrange $lane_muxes 0 1] [lrange $lane_pins 2 3] [lrange $lane_muxes 2 3]]
foreach {pins muxes} $legs {
    set leg_y 0.0
    foreach mux $muxes {
        lassign [$mux getLocation] x y
        set leg_y [expr {$leg_y + $y / double($dbu) / 2.0}]
    }
    branch_buffer BUFx12f_ASAP7_75t_SL $pins $west_x $leg_y
}
detailed_placement

# ----------------------------------------------------------------------------
# Delay padding
# ----------------------------------------------------------------------------

# scan_clk is created for the measurement alone. It stops at the mux
# inputs, since test_mode holds the muxes on the functional clocks.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
estimate_parasitics -placement
set core_arrival [rise_arrival [inst_pin $core_mux B1] scan_clk]

# Each padding buffer goes right before the lane mux. A lane stops at the
# first buffer that brings it within half a step of its target. On the
# routed block the core tree ends about 20 ps later than this estimate says
# and the spine about 15 ps earlier, so every target carries 30 ps more.
set routed_offset [expr {[info exists ::env(SCAN_ROUTED_OFFSET_PS)] ? $::env(SCAN_ROUTED_OFFSET_PS) : 30.0}]
foreach lane {0 1 2 3} mux $lane_muxes pin $lane_pins latency $lane_latency {
    set target [expr {$core_arrival + $core_latency - $latency + $routed_offset}]
    lassign [$mux getLocation] x y
    set x [expr {$x / double($dbu) + 1.0}]
    set y [expr {$y / double($dbu)}]
    set padding 0
    set arrival [rise_arrival $pin scan_clk]
    while {$arrival < $target && $padding < 40} {
        branch_buffer BUFx2_ASAP7_75t_L [list $pin] $x $y
        incr padding
        estimate_parasitics -placement
        set last $arrival
        set arrival [rise_arrival $pin scan_clk]
        if {$arrival >= $target || $target - $arrival < ($arrival - $last) / 2.0} break
    }
    puts [format "Lane %d: tree %.1f ps, scan_clk target %.1f ps, reached %.1f ps with %d padding buffers" \
        $lane $latency $target $arrival $padding]
}
delete_clock [get_clocks scan_clk]

detailed_placement
foreach name $::scan_branch_cells {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [[[[$block findInst $name] findITerm Y] getNet] getName]]
}
puts "scan_clk branch: [llength $::scan_branch_cells] buffers"
