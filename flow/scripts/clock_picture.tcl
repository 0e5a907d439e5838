# ----------------------------------------------------------------------------
# clock_picture.tcl
# PNG of the routed clock nets
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# The die at 1600 pixels across; the area and scale go beside the picture,
# so that the latest clock paths can be drawn over it.
set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1600.0}]
set channel [open $::env(PICTURE).area w]
puts $channel "$area $resolution"
close $channel

# Clock wires and macros only
save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
