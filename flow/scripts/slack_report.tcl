# ----------------------------------------------------------------------------
# slack_report.tcl
# Worst slacks of a saved layout in one mode and corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/report_load.tcl

set out [open $::env(REPORT_OUT) w]
report_header $out
puts $out [format "setup_wns  %.1f" [worst_slack -max]]
puts $out [format "setup_tns  %.1f" [total_negative_slack -max]]
puts $out [format "hold_wns   %.1f" [worst_slack -min]]
puts $out [format "hold_tns   %.1f" [total_negative_slack -min]]
puts $out "end"
close $out

# The worst paths of each kind, for the record
report_checks -path_delay max -format end -group_path_count 10 > $::env(REPORT_OUT).paths
report_checks -path_delay min -format end -group_path_count 10 >> $::env(REPORT_OUT).paths
