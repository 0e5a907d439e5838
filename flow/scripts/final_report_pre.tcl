# ----------------------------------------------------------------------------
# final_report_pre.tcl
# M7 strap ends and the top supply layers' resistance before the final report
# ----------------------------------------------------------------------------

# M7 strap ends

# Each M7 strap of the grid ends at the edge of the last M8 strap that it
# crosses. At the top of the die the last M8 strap reaches 0.1 um past the
# core, and the strap's last V7 cut then had 4 nm of M7 beyond it, where
# the deck asks 11 nm on two opposite sides (V7.M7.EN.1, first run of
# signoff-9). Where a V7 cut lies closer than STRAP_END_ENCLOSURE_UM to
# the end of its M7 strap, the strap is drawn on to that enclosure. This
# is done on the routed database, before the final database and the GDS
# are written, so that placement and routing stay as they were; the router
# kept the strap's end clear, and the deck judges the result.
set strap_enclosure 0.016
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set enclosure [expr {round($strap_enclosure * $micron)}]
set m7 [[$block getTech] findLayer M7]
set extended 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        set straps {}
        set cuts {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach cut [$box getViaBoxes] {
                    if {[[$cut getTechLayer] getName] eq "V7"} {
                        lappend cuts [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
                lappend straps $box
            }
        }
        foreach box $straps {
            set top [$box yMax]
            set bottom [$box yMin]
            set new_top $top
            set new_bottom $bottom
            foreach cut $cuts {
                lassign $cut x0 y0 x1 y1
                if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < $bottom || $y1 > $top} continue
                if {$top - $y1 < $enclosure} { set new_top [expr {max($new_top, $y1 + $enclosure)}] }
                if {$y0 - $bottom < $enclosure} { set new_bottom [expr {min($new_bottom, $y0 - $enclosure)}] }
            }
            if {$new_top > $top} {
                odb::dbSBox_create $swire $m7 [$box xMin] [expr {$top - $enclosure}] [$box xMax] $new_top STRIPE
                incr extended
            }
            if {$new_bottom < $bottom} {
                odb::dbSBox_create $swire $m7 [$box xMin] $new_bottom [$box xMax] [expr {$bottom + $enclosure}] STRIPE
                incr extended
            }
        }
    }
}
puts "M7 strap ends drawn on over their last V7 cut: $extended"

# Top supply layers

# The platform gives M8 and M9 no resistance, which stops the report's
# supply analysis. They take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
