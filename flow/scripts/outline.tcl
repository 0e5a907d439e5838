# ----------------------------------------------------------------------------
# outline.tcl
# Die and core size from the synthesized cell area
# ----------------------------------------------------------------------------

set platform $env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $env(CELL_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_verilog $env(NETLIST)
link_design $env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# core area = (cells + macros) / utilization, with width : height = 2 : 3
set core_area   [expr {($cell_area + $macro_area) / ($env(CORE_UTILIZATION_PCT) / 100.0)}]
set core_width  [expr {sqrt($core_area * $env(CORE_WIDTH_RATIO) / $env(CORE_HEIGHT_RATIO))}]
set core_height [expr {$core_width * $env(CORE_HEIGHT_RATIO) / $env(CORE_WIDTH_RATIO)}]

# Whole sites and rows, rounded up
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The frozen outline, where one is set
if {[llength $env(FROZEN_CORE_UM)] == 2} {
    puts [format "sized core     %10.3f x %.3f um" $core_width $core_height]
    lassign $env(FROZEN_CORE_UM) core_width core_height
}

set margin      $env(CORE_MARGIN_UM)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "cell area      %10.1f um2" $cell_area]
puts [format "macro area     %10.1f um2" $macro_area]
puts [format "core           %10.3f x %.3f um" $core_width $core_height]
puts [format "die            %10.3f x %.3f um" $die_width $die_height]
puts [format "utilization    %10.2f %%" $utilization]

set out [open $env(OUTLINE_FILE) w]
puts $out [format "DIE_AREA    = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "CORE_AREA   = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out [format "CELL_AREA   = %.1f" $cell_area]
puts $out [format "MACRO_AREA  = %.1f" $macro_area]
puts $out [format "START_UTILIZATION = %.2f" $utilization]
close $out
