# ----------------------------------------------------------------------------
# gray_report.tcl
# Arrivals of the Gray pointer bits at their synchronizers
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_load.tcl

# ----------------------------------------------------------------------------
# Pointer flops and first synchronizer stages
# ----------------------------------------------------------------------------

set launch {}
set capture {}
foreach cell [get_cells -quiet u_lane_rx_*] {
    set name [get_full_name $cell]
    if {[regexp {^u_lane_rx_(\d+)\.(write|read)_gray\[(\d+)\]} $name -> lane side bit]} {
        dict lappend launch [list $lane $side $bit] $name
    } elseif {[regexp {^u_lane_rx_(\d+)\.u_(write|read)_pointer_sync\.first_stage\[(\d+)\]} $name -> lane side bit]} {
        dict lappend capture [list $lane $side $bit] $name
    }
}

# ----------------------------------------------------------------------------
# Arrivals by bit
# ----------------------------------------------------------------------------

# A bit line holds the launch and capture clocks, the late latency at the
# launching clock pin, the earliest and latest arrival at the D pin from the
# launching clock's edge, and the late delay from clock pin to D pin.
set lines {}
set bits [lsort -unique [concat [dict keys $launch] [dict keys $capture]]]
foreach key $bits {
    lassign $key lane side bit
    set label "$lane $side $bit"

    if {![dict exists $launch $key] || [llength [dict get $launch $key]] != 1} {
        lappend lines "missing $label pointer flop not found once"
        continue
    }
    if {![dict exists $capture $key] || [llength [dict get $capture $key]] != 1} {
        lappend lines "missing $label first synchronizer stage not found once"
        continue
    }
    set launch_name [lindex [dict get $launch $key] 0]
    set capture_name [lindex [dict get $capture $key] 0]
    set launch_pin [get_pins -quiet "$launch_name/CLK"]
    set capture_clock_pin [get_pins -quiet "$capture_name/CLK"]
    set data_pin [get_pins -quiet "$capture_name/D"]
    if {$launch_pin eq "" || $capture_clock_pin eq "" || $data_pin eq ""} {
        lappend lines "missing $label clock or data pin not found"
        continue
    }

    set launch_latencies [clock_latencies $launch_pin]
    set capture_latencies [clock_latencies $capture_clock_pin]
    if {[dict size $launch_latencies] != 1 || [dict size $capture_latencies] != 1} {
        lappend lines "missing $label flops not reached by exactly one clock"
        continue
    }
    set launch_clock [lindex [dict keys $launch_latencies] 0]
    set latency_late [lindex [dict get $launch_latencies $launch_clock] 1]
    set capture_clock [lindex [dict keys $capture_latencies] 0]

    # Launched on the rising clock edge, the bit reaches the D pin rising
    # and falling.
    set data_arrivals [pin_arrivals $data_pin]
    set launched [list $launch_clock rise]
    if {![dict exists $data_arrivals $launched]} {
        lappend lines "missing $label D pin not reached from $launch_clock"
        continue
    }
    lassign [dict get $data_arrivals $launched] rise_early rise_late fall_early fall_late
    set early [lsearch -all -inline -not -exact [list $rise_early $fall_early] ""]
    set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ""]
    if {![llength $early] || ![llength $late]} {
        lappend lines "missing $label D pin has no arrival"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    set delay [expr {$latest - $latency_late}]

    lappend lines [format "bit %s %s %s %.3f %.3f %.3f %.3f %s %s" \
        $label $launch_clock $capture_clock $latency_late $earliest $latest $delay \
        $launch_name $capture_name]
}

# ----------------------------------------------------------------------------
# Results of the corner
# ----------------------------------------------------------------------------

set part $::env(REPORT_OUT).part
set out [open $part w]
report_header $out
foreach line $lines {
    puts $out $line
}
puts $out "end"
close $out
file rename -force $part $::env(REPORT_OUT)
