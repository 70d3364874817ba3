source flow/lib/corners.tcl

load_corners 6_1_global_route
if {![grt::have_routes]} {
  error "6_1_global_route holds no global routes"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The router's memory grows little with its threads (38 GB at eight threads
# and 88,566 cells), so the thread count is make's ROUTE_THREADS, set from
# short routes at two and four threads.
set_thread_count $::env(ROUTE_THREADS)

# A short route ends after ROUTE_TRIAL_ITERATIONS passes and saves nothing.
# Its pin access and first passes cover the whole die, so its time and peak
# memory per pass stand for the full route's.
if {[info exists ::env(ROUTE_TRIAL_ITERATIONS)]} {
  set iterations $::env(ROUTE_TRIAL_ITERATIONS)
  set started [clock seconds]
  detailed_route -droute_end_iter $iterations -output_drc $build/reports/route_trial_drc.rpt -verbose 1
  report_to route_trial.txt [format "threads %d iterations %d violations %d wall_s %d" \
    $::env(ROUTE_THREADS) $iterations [detailed_route_num_drvs] [expr {[clock seconds] - $started}]]
  exit 0
}

detailed_route -output_drc $build/reports/6_2_route_drc.rpt -verbose 1
save_stage 6_2_detail_route
