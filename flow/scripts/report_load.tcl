# ----------------------------------------------------------------------------
# report_load.tcl
# One corner and one mode of a saved layout
# ----------------------------------------------------------------------------

# Several corners in one session mix their clock latencies, so each session
# reads the libraries of a single corner.
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}

set corner $::env(REPORT_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}

read_db $::env(REPORT_ODB)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Before the tree, register clock pins hang on the clock muxes and gates.
# After it, buffers or inverters drive them.
set register_clock_pins [all_registers -clock_pins]
set net_pins {}
foreach pin $register_clock_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict incr net_pins [get_full_name $net]
    }
}
set tree_driven 0
dict for {net_name count} $net_pins {
    foreach driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr tree_driven $count
        }
    }
}

# Port budgets count from the mean clock arrival at the registers, which
# the SDC's helper measures only once it knows that the tree is built. A
# trial that builds some trees alone (REPORT_PROPAGATED) propagates them.
if {2 * $tree_driven > [llength $register_clock_pins] || ([info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED) eq "1")} {
    set clock_state propagated
    set ::clock_tree_built 1
} else {
    set clock_state ideal
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$clock_state eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Estimates from placement or global routes follow the layout tool's
# setting for them (ESTIMATE_TCL), the same one that the clock tree stage
# uses, so that a report on that stage's database is what the stage saw.
if {[info exists ::env(ESTIMATE_TCL)] && $::env(ESTIMATE_TCL) ne ""} {
    source $::env(ESTIMATE_TCL)
}

set wired 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set wired 1
        break
    }
    if {[llength [$net getGuides]]} {
        set guided 1
    }
}

if {$wired} {
    set parasitics extracted
    extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
} elseif {$guided} {
    set parasitics "global routes"
    estimate_parasitics -global_routing
} else {
    set parasitics placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Arrivals at a pin by {clock edge}, each as {rise_early rise_late
# fall_early fall_late} in ps from that edge of the clock at its source. An
# entry is empty where the pin sees no such transition.
proc pin_arrivals {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set found {}
    set pattern {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)}
    foreach line [split $text "\n"] {
        if {![regexp $pattern $line -> clock mark rise_early rise_late fall_early fall_late]} {
            continue
        }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
        set times {}
        foreach value [list $rise_early $rise_late $fall_early $fall_late] {
            lappend times [expr {[string is double -strict $value] ? $value - $edge_time : ""}]
        }
        dict set found [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]] $times
    }
    return $found
}

# Latency of the rise at a clock pin, as {early late} by clock
proc clock_latencies {pin} {
    set found {}
    dict for {key times} [pin_arrivals $pin] {
        lassign $times early late
        if {$early ne "" && $late ne ""} {
            dict set found [lindex $key 0] [list $early $late]
        }
    }
    return $found
}

proc report_header {out} {
    puts $out "database   $::env(REPORT_ODB)"
    puts $out "mode       $::env(REPORT_MODE)"
    puts $out "corner     $::corner"
    puts $out "clocks     $::clock_state"
    puts $out "parasitics $::parasitics"
}
