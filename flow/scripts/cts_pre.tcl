# ----------------------------------------------------------------------------
# cts_pre.tcl
# SRAM clock pins and trunk rule before the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# SRAM clock pins

# The tree builder gives the SRAMs a branch of their own, clocked apart from
# the registers beside them. Their clock pins leave the tree here, and
# cts_post.tcl puts each back on a register leaf net near its macro.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# Clock muxes

# The builder moves a root mux towards the middle of its sinks, and scan_clk
# then needs a long wire of its own to follow it. Each mux stays beside the
# pins of its clocks, so that both clocks enter the same tree at one point.
foreach name {u_core_clock_mux.u_cell u_lane_clock_mux_0.u_cell u_lane_clock_mux_1.u_cell
              u_lane_clock_mux_2.u_cell u_lane_clock_mux_3.u_cell} {
    [$block findInst $name] setPlacementStatus FIRM
}

# SLVT clock cells

# The layout bars SLVT cells, and the tree builder applies that list after
# this hook. The tree alone may use SLVT buffers and inverters, which are
# about 15% faster than LVT at the slow corner, so the list here names
# every other SLVT cell. The cells that the tree is built of are those of
# the tree builder's list (CTS_CELLS).
set slvt_barred {}
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    if {[get_name $cell] ni $::env(CTS_CELLS)} { lappend slvt_barred [get_name $cell] }
}
foreach cell $::env(CTS_CELLS) { unset_dont_use [get_lib_cells $cell] }
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL] $slvt_barred]

# Trunk rule
create_ndr -name clock_trunk -width *2 -spacing *2
