# ----------------------------------------------------------------------------
# clock_polarity.tcl
# Polarity of every clock pin, and the cells of the clock networks
# ----------------------------------------------------------------------------

# From each clock port the walk passes buffers, inverters, clock gates (CLK
# to GCLK) and the clock muxes, and counts the inverters up to each register
# and macro clock pin and each clock gate's CLK pin. Each such pin must see
# an even count, the clock's own polarity. A cell of another kind on a
# clock net fails the check, since its polarity is not known. The cells
# passed are listed with their area, for the clock power table.

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set clocks {core_clk rclk0 rclk1 rclk2 rclk3 scan_clk}

# A bad input for the check's own test: one register's clock pin gets an
# inverter of its own, in this session only.
if {[info exists ::env(POLARITY_TEST_INVERT)] && $::env(POLARITY_TEST_INVERT)} {
    set net [$block findNet core_clk]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]] || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_SL] polarity_test_inverter]
        set inverted [odb::dbNet_create $block polarity_test_net]
        $pin disconnect
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        $pin connect $inverted
        puts "test: inverter put before [$inst getName]/CLK"
        break
    }
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    return "NULL"
}

set sink_pins {CLK clk}
set counts {}
set fails {}
set cells {}
foreach clock $clocks {
    set port_net [$block findNet $clock]
    if {$port_net eq "NULL"} { lappend fails "clock $clock: no net at the port"; continue }
    set queue [list [list $port_net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {[dict exists $seen [$net getName]]} {
            if {[dict get $seen [$net getName]] != $parity} { lappend fails "net [$net getName] reached with both polarities" }
            continue
        }
        dict set seen [$net getName] $parity
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [$inst getMaster]
            set name [$master getName]
            set mterm [[$pin getMTerm] getName]
            set kind ""
            if {[$master isBlock] || [string match *DFF* $name] || [string match SDF* $name] || [string match DLL* $name] || [string match DHL* $name]} {
                if {$mterm in $sink_pins} {
                    dict incr counts "$clock [expr {$parity ? {inverted} : {true}}]"
                    if {$parity} { lappend fails "$clock inverted at [$inst getName]/$mterm" }
                } else {
                    dict incr counts "$clock data pins"
                }
                continue
            } elseif {[string match ICG* $name]} {
                if {$mterm ne "CLK"} { dict incr counts "$clock data pins"; continue }
                dict incr counts "$clock gate [expr {$parity ? {inverted} : {true}}]"
                if {$parity} { lappend fails "$clock inverted at [$inst getName]/CLK" }
                set kind gate
                set next $parity
            } elseif {[string match BUF* $name]} {
                set kind buffer
                set next $parity
            } elseif {[string match INV* $name]} {
                set kind inverter
                set next [expr {1 - $parity}]
            } elseif {[string match *clock_mux* [$inst getName]] && [string match AO22* $name]} {
                set kind mux
                set next $parity
            } else {
                lappend fails "$clock reaches [$inst getName]/$mterm ($name), whose polarity is not known"
                continue
            }
            set below [output_net $inst]
            if {$below eq "NULL"} continue
            if {![dict exists $cells [$inst getName]]} {
                dict set cells [$inst getName] [list $name $kind \
                    [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]]
            }
            lappend queue [list $below $next]
        }
    }
}

set out [open $::env(REPORT_OUT) w]
puts $out "database $::env(REPORT_ODB)"
foreach key [lsort [dict keys $counts]] {
    puts $out [format "count %-28s %7d" $key [dict get $counts $key]]
}
dict for {name entry} $cells {
    puts $out "cell $name [join $entry { }]"
}
foreach fail $fails { puts $out "FAIL $fail" }
set true_pins 0
dict for {key count} $counts { if {[string match "* true" $key]} { incr true_pins $count } }
if {$true_pins == 0} { lappend fails "no clock pin reached" ; puts $out "FAIL no clock pin reached" }
puts $out "clock-polarity: [expr {[llength $fails] ? {FAIL} : {PASS}}], $true_pins clock pins of the clock's own polarity, [llength $fails] faults"
close $out
puts "clock-polarity: [expr {[llength $fails] ? {FAIL} : {PASS}}], $true_pins clock pins, [llength $fails] faults"
