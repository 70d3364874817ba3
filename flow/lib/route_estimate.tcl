source flow/lib/common.tcl

# A global route of the placed database in a session of its own, which
# saves no database. It gives the wire length, the overflow and the
# congestion map of an arrangement before the clock tree is built. The
# router fills the congestion map only in a session with the GUI, so make
# starts this one with -gui on an offscreen display.
# An error in a GUI session would leave the session waiting, so any error
# ends it with a failure.
if {[catch {
  load_stage 4_4_detail_place
  source $platform/setRC.tcl
  read_constraints
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion_place.rpt
  estimate_parasitics -global_routing

  set report $build/reports/route_estimate.txt
  file delete $report
  report_to route_estimate.txt [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  report_to route_estimate.txt [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  report_to route_estimate.txt "slack_ps startpoint endpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    report_to route_estimate.txt [format "%.1f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  gui::dump_heatmap Routing $build/reports/congestion_place.csv
  write_def $build/reports/route_estimate.def
  exec $::env(PYTHON_EXE) flow/lib/congestion_image.py $build/reports/route_estimate.def \
    $build/reports/congestion_place.csv $::env(CONGESTION_IMAGE) $tech_lef {*}$cell_lefs
} message]} {
  puts "route estimate: $message"
  exit 1
}
exit
