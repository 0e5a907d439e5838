# ----------------------------------------------------------------------------
# clock_cells.tcl
# Delay of each buffer and inverter of the clock trees against its load
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_load.tcl

set block [ord::get_db_block]

# Late delay of a cell from its input to its output, the worse of the two
# edges. A buffer's output rise follows its input rise, an inverter's
# follows its input fall.
proc cell_delay {inst inverting} {
    set name [$inst getName]
    set in [pin_arrivals [get_pins $name/A]]
    set out [pin_arrivals [get_pins $name/Y]]
    set worst ""
    dict for {key out_times} $out {
        if {![dict exists $in $key]} continue
        lassign [dict get $in $key] in_rise_early in_rise_late in_fall_early in_fall_late
        lassign $out_times out_rise_early out_rise_late out_fall_early out_fall_late
        if {$inverting} {
            set pairs [list $out_rise_late $in_fall_late $out_fall_late $in_rise_late]
        } else {
            set pairs [list $out_rise_late $in_rise_late $out_fall_late $in_fall_late]
        }
        foreach {out_time in_time} $pairs {
            if {$out_time eq "" || $in_time eq ""} continue
            set delay [expr {$out_time - $in_time}]
            if {$worst eq "" || $delay > $worst} { set worst $delay }
        }
    }
    return $worst
}

# Load of a net in fF, pins and wire, from the timer's net report
proc net_load {net_name} {
    with_output_to_variable text {report_net -digits 3 [get_nets $net_name]}
    # The report gives the capacitance in the libraries' unit, fF, as a
    # single value or as a range of the corners' values.
    if {[regexp {Total capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> low range high]} {
        return [expr {$high ne "" ? max($low, $high) : $low}]
    }
    return ""
}

set out [open $::env(REPORT_OUT) w]
report_header $out
puts $out "cells: name, cell, load (fF), late delay (ps)"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set inverting [string match INV* $master]
    if {!$inverting && ![string match BUF* $master]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set delay [cell_delay $inst $inverting]
    set load [net_load [[$output getNet] getName]]
    if {$delay eq "" || $load eq ""} continue
    puts $out [format "cell %s %s %.2f %.2f" [$inst getName] $master $load $delay]
}
puts $out "end"
close $out
