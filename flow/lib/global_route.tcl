source flow/lib/corners.tcl

load_corners 5_2_repair
set_backend_rc
set ::clock_tree_built 1
read_constraints

# layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_slack groute

# repair on routed wire lengths
# The route estimate reads up to 70 ps worse than placement at SS, so setup
# and hold are repaired once more, and only the touched nets are routed again.
set_dont_use $dont_use
global_route -start_incremental
repair_timing -setup -repair_tns 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack repair
check_placement -verbose
save_stage 6_1_global_route
