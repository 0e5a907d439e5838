# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M6 and M8 both run east to west, so they meet through single-track M7
# straps. Each strap's centre lies midway between two reserved tracks, 64 nm
# clear of both obstructions; pdngen's offset gives a strap's centre, and a
# strap nearer a reserved track than the layer's spacing is dropped without a
# message. The pitch is a whole number of reserved periods, so that no strap
# or via touches a reserved track. With only a single strap column left, the
# first sign-off read 154% of drop; 28 periods (5.4 um) and an M8 pitch of
# 5.4 um keep each M7 strap within 2.7 um of an M8 strap, since the thin M7
# straps carry the current down from M8.
set block [ord::get_db_block]
set core_left [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set period $::env(RESERVED_PITCH_UM)
set first_reserved [expr {$::env(RESERVED_FIRST_UM) + ceil(($core_left - $::env(RESERVED_FIRST_UM)) / $period) * $period}]
set m7_width 0.032
set m7_offset [expr {$first_reserved + $period / 2 - $core_left}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$period - $m7_width}] -pitch [expr {28 * $period}] -offset $m7_offset

# M8 and M9 carry no signal (routing ends on M7).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Cut pitches keep the via arrays inside the deck's spacing of V6, V7 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their width. M5 straps over
# each macro join them to the core grid. The halo stays inside the rows'
# halo, since the grid refuses one that covers a row.
set halo $::env(MACRO_GRID_HALO_UM)
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo [list $halo $halo $halo $halo] -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
