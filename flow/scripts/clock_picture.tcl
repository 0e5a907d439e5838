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

# Clock wires and macros only
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
