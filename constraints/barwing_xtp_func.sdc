set core_period 1000
set lane_period 1250
source [file join [file dirname [info script]] barwing_xtp_common.sdc]

# functional mode
# Both test inputs are held low in functional operation. The flow's hold
# repair leaves scan_en free, so that the shift paths are repaired too.
if {![info exists ::flow_scan_en_free] || !$::flow_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# reader lanes
# Lane data is center-aligned on both edges of its forwarded clock and is
# timed from the clock pin, so no mean arrival applies.
foreach lane $lanes {
  set data [get_ports rd${lane}_data*]
  set_input_delay -clock rd${lane}_clk -min 210 $data
  set_input_delay -clock rd${lane}_clk -max 415 $data
  set_input_delay -clock rd${lane}_clk -clock_fall -min 210 -add_delay $data
  set_input_delay -clock rd${lane}_clk -clock_fall -max 415 -add_delay $data
}

# lane control
set_output_delay {*}$core_outside -min 0 [get_ports afe_run]
set_output_delay {*}$core_outside -max 400 [get_ports afe_run]

# decision stream
set det_inputs [get_ports {det_data* det_valid}]
set_input_delay {*}$core_outside -min 0 $det_inputs
set_input_delay {*}$core_outside -max 450 $det_inputs
set_output_delay {*}$core_outside -min 0 [get_ports det_ready]
set_output_delay {*}$core_outside -max 450 [get_ports det_ready]

# servo stream
set_input_delay {*}$core_outside -min 0 [get_ports srv_ready]
set_input_delay {*}$core_outside -max 550 [get_ports srv_ready]
set srv_outputs [get_ports {srv_data* srv_valid}]
set_output_delay {*}$core_outside -min 0 $srv_outputs
set_output_delay {*}$core_outside -max 550 $srv_outputs

source [file join [file dirname [info script]] barwing_xtp_scan.sdc]
