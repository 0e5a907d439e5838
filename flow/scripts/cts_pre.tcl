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

# Trunk rule
create_ndr -name clock_trunk -width *2 -spacing *2
