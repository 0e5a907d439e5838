# ----------------------------------------------------------------------------
# port_buffers.tcl
# A buffer between every input port and its logic
# ----------------------------------------------------------------------------

# The placement's port buffers can be bypassed by timing repair, and the
# scan stitch joins pins to port nets after them. Each input port whose net
# reaches anything but buffers and inverters gets a buffer of its own beside
# its pin, driving all the loads. Clock ports are left as they are, since
# each feeds its clock mux, the root of its tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set added {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set logic 0
    foreach load [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} { incr logic }
    }
    if {!$logic} continue

    lassign [$port getFirstPinLocation] found x y
    set name port_buffer_[llength $added]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    lappend added [$port getName]
}
puts "Port buffers added: [llength $added] ([join $added {, }])"
