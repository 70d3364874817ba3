set core_period 10000
set lane_period 10000
source [file join [file dirname [info script]] barwing_xtp_common.sdc]

# shift mode
# Every chain shifts with scan_mode and scan_en held high, so the reset
# synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# functional ports
# In shift every port holds 40% of the shift period.
foreach lane $lanes {
  set lane_outside [at_mean_arrival rd${lane}_clk]
  set_input_delay {*}$lane_outside -min 0 [get_ports rd${lane}_data*]
  set_input_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports rd${lane}_data*]
}
set core_inputs [get_ports {det_data* det_valid srv_ready}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
set core_outputs [get_ports {afe_run det_ready srv_data* srv_valid}]
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs

source [file join [file dirname [info script]] barwing_xtp_scan.sdc]
