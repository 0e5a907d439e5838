# ----------------------------------------------------------------------------
# macro_place.tcl
# SRAM macros in columns and slices facing their channels
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left   [expr {double([$core xMin]) / $::dbu}]
set ::core_bottom [expr {double([$core yMin]) / $::dbu}]
set ::core_right  [expr {double([$core xMax]) / $::dbu}]
set ::core_top    [expr {double([$core yMax]) / $::dbu}]
set ::core_height [expr {$::core_top - $::core_bottom}]

set ::site_width 0.054
set ::row_height 0.270
set ::m4_track_offset 0.012
set ::m4_track_pitch  0.048

# Macros face their logic with the pin edge: R0 has the pins on the west
# edge and MY on the east edge. A macro stands on a site and a row, at the
# row nearest to y (up or down) that also puts its M4 pins on M4 tracks,
# and on the next site east of x.
proc place_sram {inst x y orientation way} {
    set x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
    set pin_offset [pin_offset [$inst getMaster]]
    set step [expr {$way eq "up" ? 1 : -1}]
    set row [expr {$way eq "up" ? ceil(($y - $::core_bottom) / $::row_height - 1e-6) : floor(($y - $::core_bottom) / $::row_height + 1e-6)}]
    for {set tries 0} {$tries < 16} {incr tries} {
        set y [expr {$::core_bottom + $row * $::row_height}]
        set from_track [expr {($y + $pin_offset - $::m4_track_offset) / $::m4_track_pitch}]
        if {abs($from_track - round($from_track)) < 1e-3} {
            break
        }
        set row [expr {$row + $step}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Height of the macro's first signal pin centre above its origin
proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
        }
    }
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Macros by name
# ----------------------------------------------------------------------------

set llr_rams {}
set burst_map {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {g_llr_ram\[(\d+)\]} $name -> index]} {
        dict set llr_rams $index $inst
    } elseif {[regexp {u_burst_map_sram} $name]} {
        set burst_map $inst
    } elseif {[regexp {g_post_bank\[(\d)\][./]g_post_macro\[(\d)\]} $name -> bank macro]} {
        dict set posterior $bank $macro $inst
    } elseif {[regexp {g_check_bank\[(\d)\][./]g_check_macro\[(\d)\]} $name -> bank macro]} {
        dict set check $bank $macro $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}

# ----------------------------------------------------------------------------
# LLR store
# ----------------------------------------------------------------------------

# Two columns face a controller channel whose rows are 15 um wide after the
# row halos of both macros.
set row_halo   $::env(MACRO_ROW_HALO_X_UM)
set channel    [expr {15.0 + 2 * $row_halo}]
lassign [size_of [dict get $llr_rams 0]] llr_width llr_height
set region_left  [expr {$::core_left + $::env(FRONT_END_END_UM)}]
set region_right [expr {$::core_left + $::env(LLR_STORE_END_UM)}]
set west_column  [expr {($region_left + $region_right - $channel) / 2 - $llr_width}]
set east_column  [expr {($region_left + $region_right + $channel) / 2}]

# West column: four macros, spread from the south to the north edge
set west [lmap index {0 1 2 3} {dict get $llr_rams $index}]
set spacing [expr {($::core_height - 4 * $llr_height) / 3}]
foreach inst $west position {0 1 2 3} {
    place_sram $inst $west_column [expr {$::core_bottom + $position * ($llr_height + $spacing)}] MY [expr {$position < 2 ? "up" : "down"}]
}

# East column: three macros and the burst map at the north end
lassign [size_of $burst_map] burst_width burst_height
set east [lmap index {4 5 6} {dict get $llr_rams $index}]
set spacing [expr {($::core_height - 3 * $llr_height - $burst_height) / 3}]
foreach inst $east position {0 1 2} {
    place_sram $inst $east_column [expr {$::core_bottom + $position * ($llr_height + $spacing)}] R0 up
}
place_sram $burst_map $east_column [expr {$::core_top - $burst_height}] R0 down

# ----------------------------------------------------------------------------
# Decoder slices
# ----------------------------------------------------------------------------

# Slice i holds posterior macros 2i and 2i+1 and check macro i of both banks,
# as three pairs that face each other across an 8 um pin channel. Bank 0
# stands west (MY) and bank 1 east (R0). The row of each slice stands on its
# south edge, and the check-node units fill the strip above it.
set pin_channel 8.0
set pair_gap    2.0
set decoder_left [expr {$::core_left + $::env(LLR_STORE_END_UM)}]
foreach slice {0 1 2} {
    set y [expr {$::core_bottom + $slice * $::core_height / 3}]
    set x $decoder_left
    set pairs [list \
        [dict get $posterior 0 [expr {2 * $slice}]]     [dict get $posterior 1 [expr {2 * $slice}]] \
        [dict get $posterior 0 [expr {2 * $slice + 1}]] [dict get $posterior 1 [expr {2 * $slice + 1}]] \
        [dict get $check 0 $slice]                      [dict get $check 1 $slice]]
    foreach {west_macro east_macro} $pairs {
        lassign [size_of $west_macro] width height
        if {$x + 2 * $width + $pin_channel > $::core_right} {
            error "slice $slice does not fit east of $::env(LLR_STORE_END_UM) um in a core of [format %.1f [expr {$::core_right - $::core_left}]] um"
        }
        place_sram $west_macro $x $y MY up
        place_sram $east_macro [expr {$x + $width + $pin_channel}] $y R0 up
        set x [expr {$x + 2 * $width + $pin_channel + $pair_gap}]
    }
}
