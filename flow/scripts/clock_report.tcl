# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock latency at every register and macro clock pin
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_load.tcl

# ----------------------------------------------------------------------------
# Latency by clock pin
# ----------------------------------------------------------------------------

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

set sides {late_max late_min early_max early_min}
set registers {}
set macro_lines {}
set unclocked 0

# Ideal clocks have no tree to measure, and the tables fail such a session.
if {$clock_state eq "ideal"} {
    set register_clock_pins {}
}

# Every register and macro of the block samples on the rising edge of its
# clock pin, so the latency is that of the rise at the pin.
foreach pin $register_clock_pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    set reached 0
    dict for {clock times} [clock_latencies $pin] {
        lassign $times early late
        set reached 1
        if {[get_property $cell ref_name] in $macro_masters} {
            lappend macro_lines [format "macro %s %s %.3f %.3f" $clock $name $early $late]
            continue
        }
        if {![dict exists $registers $clock]} {
            dict set registers $clock count 0
            foreach side $sides {
                dict set registers $clock $side [list [expr {[string match *max $side] ? -1e9 : 1e9}] none]
            }
        }
        dict with registers $clock {
            incr count
            if {$late > [lindex $late_max 0]} { set late_max [list $late $name] }
            if {$late < [lindex $late_min 0]} { set late_min [list $late $name] }
            if {$early > [lindex $early_max 0]} { set early_max [list $early $name] }
            if {$early < [lindex $early_min 0]} { set early_min [list $early $name] }
        }
    }
    if {!$reached} {
        incr unclocked
    }
}

# ----------------------------------------------------------------------------
# Results of the mode and corner
# ----------------------------------------------------------------------------

set part $::env(REPORT_OUT).part
set out [open $part w]
report_header $out
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $registers $clock_name]} {
        puts $out "clock $clock_name 0"
        continue
    }
    set line "clock $clock_name [dict get $registers $clock_name count]"
    foreach side $sides {
        lassign [dict get $registers $clock_name $side] latency pin
        append line [format " %.3f %s" $latency $pin]
    }
    puts $out $line
}
foreach line $macro_lines {
    puts $out $line
}
puts $out "unclocked $unclocked"
puts $out "end"
close $out
file rename -force $part $::env(REPORT_OUT)
