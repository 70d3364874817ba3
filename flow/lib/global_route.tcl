source flow/lib/corners.tcl

load_corners 5_2_repair
set_backend_rc
set ::clock_tree_built 1
read_constraints

# layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Layer assignment weighs wire resistance for the nets with the least slack,
# which puts the long critical nets on M6 and M7. On run 22's repaired tree
# it took the estimate at SS from -27.9 to -19.4 ps before repair, and M7
# from 0.1% to 2.5% of its tracks.
global_route -congestion_iterations 50 -verbose -resistance_aware \
  -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_slack groute

# repair on routed wire lengths
# The route estimate reads up to 70 ps worse than placement at SS, so slew,
# setup and hold are repaired once more, and only the touched nets are
# routed again. Extraction after detailed routing read up to 8 ps of slew,
# 4 ps of setup and 7 ps of hold worse than this estimate, hence the margins.
# The electrical repair skips nets held constant, so scan_en and scan_mode
# are freed for it.
# Setup is repaired on every endpoint under its margin, as in the ECO. A
# repair of the worst endpoint alone gives up when that endpoint stops
# improving: on run 23's routed estimate in the ECO it stopped at +0.9 ps
# against a 20 ps margin, where a repair of every endpoint reached +20.3 ps.
set_dont_use $dont_use
set_max_fanout 48 [current_design]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 20
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12 -setup_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack repair

# Legalizing and routing the new cells again moves a few hold paths back
# under the margin, so hold gets a second pass on the new routes.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12 -setup_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt
estimate_parasitics -global_routing
report_slack hold
check_placement -verbose
global_connect
save_stage 6_1_global_route
