# ----------------------------------------------------------------------------
# flow.sdc
# Both modes at once, for the layout's repairs (ps, fF)
# ----------------------------------------------------------------------------

# The layout repairs after the clock tree read this file in place of
# func.sdc. test_mode and scan_en are left free, so that their nets are
# buffered and the hold repair sees the shift paths beside the functional
# ones. The sign-off modes remain func.sdc and shift.sdc.

set constraints_dir [file dirname [info script]]

source $constraints_dir/func.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# The clock muxes pass scan_clk or the functional clocks, never both, so
# the two sets never meet on a wire.
set_clock_groups -physically_exclusive \
    -group [get_clocks {core_clk rclk0 rclk1 rclk2 rclk3}] \
    -group [get_clocks scan_clk]

# The functional clocks never run with scan_en high, so their setup checks
# stop at the scan inputs. Repair then leaves the chains alone for periods
# that they never see, and the chain trace of the scan shift check keeps
# to plain buffers.
set_false_path -setup -from [get_clocks {core_clk rclk0 rclk1 rclk2 rclk3}] \
    -through [get_pins */SI]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# func.sdc cuts the scan ports, which only shift mode uses. Here they are
# timed on scan_clk with the budgets of shift.sdc, so that hold from
# scan_in to the first flop of each chain is repaired too.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to   [get_ports scan_out*]

# The shift budgets replace the functional ones of func.sdc, which are cut
# there and would hold the chain ends to a core_clk budget that they never
# see. The functional delays are removed first, so that the new ones are
# the only ones on these ports.
foreach lane {0 1 2 3} {
    unset_input_delay  -clock rclk$lane [get_ports "scan_in\[$lane\]"]
    unset_output_delay -clock rclk$lane [get_ports "scan_out\[$lane\]"]
}
unset_input_delay  -clock core_clk [get_ports $core_scan_in]
unset_output_delay -clock core_clk [get_ports $core_scan_out]

set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 1000 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports in shift mode
# ----------------------------------------------------------------------------

# shift.sdc times the functional ports on scan_clk too. The same budgets,
# added beside the functional ones, let the hold repair see those paths.
set shift_inputs [get_ports {lane*_data* lane*_valid lane*_sync bm_ready}]
set shift_outputs [get_ports {bm_data* bm_status* bm_valid}]
set_input_delay  {*}$scan_outside -max 1000 -add_delay $shift_inputs
set_input_delay  {*}$scan_outside -min 0    -add_delay $shift_inputs
set_output_delay {*}$scan_outside -max 1000 -add_delay $shift_outputs
set_output_delay {*}$scan_outside -min 0    -add_delay $shift_outputs
