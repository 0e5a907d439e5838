# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of pasilla_ldpc at the slow corner
# ----------------------------------------------------------------------------

set top        $env(DESIGN_NAME)
set platform   $env(PLATFORM_DIR)
set out_dir    $env(SYNTH_DIR)
set lib_dir    $platform/lib/NLDM

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first threshold voltage named gives the flops.
foreach vt $env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Macros come last, since the first library sets the units.
foreach macro $env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
    read_lef -library $platform/lef/$macro.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the scan swap after floorplan needs every
# plain flop to be a DFFHQN.
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep the names and values of the RTL, so that equivalence and
# sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules only for the count per unit; logic is still
# optimised across their ports.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# Enables shared by 16 bits or more become clock gates, whose test enable
# the scan swap joins to test_mode.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results

# Cells and registers are counted by the first level of the hierarchy.
# Cells outside any unit belong to the top.
set counts [dict create]
set areas [dict create]
foreach cell [all_registers -cells] {
    if {[get_property $cell is_macro]} {
        continue
    }
    set name [get_full_name $cell]
    dict incr counts "[expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}] registers"
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    set kind [expr {[get_property $cell is_macro] ? "macros" : "cells"}]
    dict incr counts "$unit $kind"
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    if {$kind eq "cells"} {
        dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
    }
}

set table [open $out_dir/units.txt w]
puts $table [format "%-24s %8s %9s %6s %12s" unit cells registers macros "area (um2)"]
set total_cells 0
set total_registers 0
set total_area 0.0
foreach unit [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
    set cells  [expr {[dict exists $counts "$unit cells"] ? [dict get $counts "$unit cells"] : 0}]
    set registers [expr {[dict exists $counts "$unit registers"] ? [dict get $counts "$unit registers"] : 0}]
    set macros [expr {[dict exists $counts "$unit macros"] ? [dict get $counts "$unit macros"] : 0}]
    set area   [dict get $areas $unit]
    puts $table [format "%-24s %8d %9d %6d %12.1f" $unit $cells $registers $macros $area]
    incr total_cells $cells
    incr total_registers $registers
    set total_area [expr {$total_area + $area}]
}
puts $table [format "%-24s %8d %9d %6s %12.1f" total $total_cells $total_registers "" $total_area]
close $table
