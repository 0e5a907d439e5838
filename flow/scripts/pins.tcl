# ----------------------------------------------------------------------------
# pins.tcl
# Pin placement by edge and interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width  [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

# Pins sit on tracks: M4 rows on the west and east edges, M5 columns on the
# north and south edges.
set ::track_offset 0.012
set ::track_pitch  0.048

# Spreads the pins evenly over [start, end] along one edge, in list order
# from the lower coordinate up.
proc place_pin_row {names edge start end} {
    global die_width die_height track_offset track_pitch
    set pitch [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $pitch}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.240 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.240 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.240} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.240} -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# West: lanes
# ----------------------------------------------------------------------------

# Lanes 0 and 1 (actuator 0) take the north half, lanes 2 and 3 the south
# half, each in a quarter of the edge with its clock in the middle.
set quarter [expr {$::die_height / 4}]
foreach lane {0 1 2 3} {
    set data [bus lane${lane}_data 24]
    set names [concat lane${lane}_rst_n lane${lane}_valid [lrange $data 0 11] rclk$lane [lrange $data 12 23] lane${lane}_sync]
    set bottom [expr {(3 - $lane) * $quarter}]
    place_pin_row $names west [expr {$bottom + 0.1 * $quarter}] [expr {$bottom + 0.9 * $quarter}]
}

# ----------------------------------------------------------------------------
# East: buffer manager and clocks
# ----------------------------------------------------------------------------

set middle [expr {$::die_height / 2}]
place_pin_row {scan_clk core_clk} east [expr {$middle - 1}] [expr {$middle + 1}]

set data [bus bm_data 128]
set lower [concat [lrange $data 0 63] bm_valid bm_ready]
set upper [concat [lrange $data 64 127] [bus bm_status 16]]
place_pin_row $lower east [expr {0.05 * $::die_height}] [expr {$middle - 5}]
place_pin_row $upper east [expr {$middle + 5}] [expr {0.95 * $::die_height}]

# ----------------------------------------------------------------------------
# North: register port
# ----------------------------------------------------------------------------

set names [concat [bus reg_addr 12] reg_write reg_req [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
place_pin_row $names north [expr {0.1 * $::die_width}] [expr {0.9 * $::die_width}]

# ----------------------------------------------------------------------------
# South: reset and test
# ----------------------------------------------------------------------------

set names [concat core_rst_n test_mode scan_en [bus scan_in 32] [bus scan_out 32]]
place_pin_row $names south [expr {0.1 * $::die_width}] [expr {0.9 * $::die_width}]

# ----------------------------------------------------------------------------
# Every pin placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "pin [$bterm getName] has no place on the edge plan"
    }
}
