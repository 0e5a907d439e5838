# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of pasilla_ldpc (ps, fF)
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk and every scan flop takes its
# scan input, so core_clk and rclk0..3 reach no register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 1000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

set data_inputs [get_ports {lane*_data* lane*_valid lane*_sync bm_ready}]
set data_outputs [get_ports {bm_data* bm_status* bm_valid}]
set_input_delay  {*}$outside -max 1000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 1000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs
