# ----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a layout database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_ODB) 3_place.sdc

# Taps, fill and other cells without logic stay out of the netlist.
write_verilog $::env(NETLIST_OUT)
