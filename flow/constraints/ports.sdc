# ----------------------------------------------------------------------------
# ports.sdc
# Derates, port drivers and loads, asynchronous port bounds
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set port_driver BUFx4_ASAP7_75t_R
set port_load   4.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]

# The resets assert asynchronously and are released through reset_sync, so
# only a bound on their wire to the synchronizer is kept.
set_max_delay 833 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set register_inputs [get_ports {reg_addr* reg_wdata* reg_write}]
set register_outputs [get_ports {reg_rdata* reg_ack}]

# Address and write data are held 2 ns before reg_req rises, and the request
# crosses two flops, so the bundle only has to reach its capture flops in
# one core period.
set_max_delay 833 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# The request has no clock outside and enters a two-flop synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_ports reg_req]
set_false_path -hold -from [get_ports reg_req]

# Read data and acknowledge go to an asynchronous host, which samples the
# data only after it has seen reg_ack through its own synchronizer.
set_max_delay 833 -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs
