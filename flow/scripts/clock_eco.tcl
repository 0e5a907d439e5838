# ----------------------------------------------------------------------------
# clock_eco.tcl
# Upsizing of the late clock tree cells on the routed database
# ----------------------------------------------------------------------------

# Sourced by the clock repair stage, with the routed block extracted and
# the slow corner loaded. The latest register or macro clock pin of each
# clock in CLOCK_ECO_CLOCKS is traced back to the port; the tree cell
# whose stage (its own delay and that of the wire it drives) is the longest
# on that path is given the next larger buffer, inverter, clock gate or
# clock mux, or the one after it, and the change stands only if the clock's latest pin comes
# earlier by CLOCK_ECO_GAIN_PS at least. A change that is undone is not
# tried again while the same pin is the latest. Stages behind weak buffers
# on long wires, which the estimates of the clock tree stage price too
# low, are what this mends. The wires stay: the new cells are legalized
# and their nets routed again by the caller. Cells that are dont_touch
# (the scan_clk branch) stay.

set eco_block [ord::get_db_block]
set eco_ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    {AO22x1 AO22x2}
}

# Latest late latency of a clock and its pin, from the timer's report
proc eco_latest {clock} {
    with_output_to_variable text {report_clock_latency -digits 3 -clocks $clock}
    set rise 0
    set found {}
    foreach line [split $text "\n"] {
        if {[string match "rise -> rise*" [string trim $line]]} { set rise 1; continue }
        if {[string match "fall -> fall*" [string trim $line]]} { set rise 0; continue }
        # The earliest pin's line comes first, the latest pin's second.
        if {$rise && [regexp {^\s*([0-9.]+)\s+network latency (\S+)$} $line -> value pin]} {
            set found [list $value $pin]
        }
    }
    if {![llength $found]} { error "clock_eco: no latest latency of $clock in the timer's report" }
    return $found
}

proc eco_rise_late {pin_name} {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin_name]}
    set latest ""
    foreach line [split $text "\n"] {
        if {[regexp {\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && [string is double -strict $late]} {
            if {$latest eq "" || $late > $latest} { set latest $late }
        }
    }
    return $latest
}

# Cells on the path to a clock pin, each with its stage delay
proc eco_path {pin_name} {
    set block [ord::get_db_block]
    set parts [split $pin_name /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    set pin [$inst findITerm [lindex $parts end]]
    set next_late [eco_rise_late $pin_name]
    set stages {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        set input "NULL"
        foreach term [$driver getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} continue
            if {[string match AO22* $master]} {
                if {[eco_rise_late "[$driver getName]/[[$term getMTerm] getName]"] eq ""} continue
            }
            set input $term
            break
        }
        if {$input eq "NULL"} break
        set late [eco_rise_late "[$driver getName]/[[$input getMTerm] getName]"]
        if {$late eq ""} break
        lappend stages [list $driver [expr {$next_late - $late}]]
        set next_late $late
        set net [$input getNet]
    }
    return $stages
}

# The next two larger buffers, inverters, clock gates or clock muxes of the
# same threshold voltage
proc eco_larger {master} {
    global eco_ladders
    if {![regexp {^((?:BUF|INV|ICG|AO22)[^_]+)(_ASAP7_75t_\S+)$} $master -> size suffix]} { return "" }
    foreach ladder $eco_ladders {
        set index [lsearch -exact $ladder $size]
        if {$index < 0 || $index == [llength $ladder] - 1} continue
        set larger {}
        foreach name [lrange $ladder [expr {$index + 1}] [expr {$index + 2}]] {
            lappend larger [[ord::get_db] findMaster $name$suffix]
        }
        return $larger
    }
    return ""
}

set eco_changes {}
set eco_tried {}
foreach clock $::env(CLOCK_ECO_CLOCKS) {
    lassign [eco_latest $clock] latest pin
    puts [format "clock_eco %s: latest %.1f ps at %s" $clock $latest $pin]
    for {set round 0} {$round < $::env(CLOCK_ECO_ROUNDS) && $latest > $::env(CLOCK_ECO_TARGET_PS)} {incr round} {
        # The longest stage of a buffer that may still grow
        set best ""
        foreach stage [eco_path $pin] {
            lassign $stage inst delay
            set name [$inst getName]
            if {[dict exists $eco_tried "$name $pin"] || [$inst isDoNotTouch]} continue
            set master [$inst getMaster]
            if {[eco_larger [$master getName]] eq ""} continue
            if {$best eq "" || $delay > [lindex $best 1]} { set best [list $inst $delay] }
        }
        if {$best eq ""} {
            puts "clock_eco $clock: no cell left to grow on the path to $pin"
            break
        }
        lassign $best inst delay
        set old [$inst getMaster]
        dict set eco_tried "[$inst getName] $pin" 1
        # One size up first, then two
        foreach new [eco_larger [$old getName]] {
            $inst swapMaster $new
            lassign [eco_latest $clock] new_latest new_pin
            if {$new_latest <= $latest - $::env(CLOCK_ECO_GAIN_PS)} {
                puts [format "clock_eco %s: %s %s -> %s (stage %.1f ps), latest %.1f -> %.1f ps" $clock [$inst getName] \
                    [$old getName] [$new getName] $delay $latest $new_latest]
                lappend eco_changes [list [$inst getName] [$old getName] [$new getName]]
                set latest $new_latest
                set pin $new_pin
                break
            }
            $inst swapMaster $old
            puts [format "clock_eco %s: %s to %s undone, latest %.1f ps" $clock [$inst getName] [$new getName] $new_latest]
        }
    }
    puts [format "clock_eco %s: ends at %.1f ps" $clock $latest]
}
puts "clock_eco: [llength $eco_changes] cells grown"
