# test inputs
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_en scan_mode}]

# scan chains
# Chains 0 to 7 shift on core_clk and chains 8 to 10 on the lane clocks.
# A lane chain starts with falling-edge flops, so its input is timed from
# the falling edge.
for {set chain 0} {$chain < 8} {incr chain} {
  set_input_delay {*}$core_outside -min 0 [get_ports scan_in[$chain]]
  set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_in[$chain]]
  set_output_delay {*}$core_outside -min 0 [get_ports scan_out[$chain]]
  set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_out[$chain]]
}
foreach lane $lanes {
  set chain [expr {8 + $lane}]
  set lane_outside [at_mean_arrival rd${lane}_clk]
  set_input_delay {*}$lane_outside -clock_fall -min 0 [get_ports scan_in[$chain]]
  set_input_delay {*}$lane_outside -clock_fall -max [expr {0.4 * $lane_period}] [get_ports scan_in[$chain]]
  set_output_delay {*}$lane_outside -min 0 [get_ports scan_out[$chain]]
  set_output_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports scan_out[$chain]]
}
