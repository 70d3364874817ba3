source flow/lib/corners.tcl

load_corners 4_4_detail_place
set_backend_rc
read_constraints
set_dont_use $dont_use

source flow/barwing_xtp12/clock.tcl
source flow/barwing_xtp12/spares.tcl

# The chains were stitched before the tree, so a shift often crossed from an
# early leaf into a later one, which took 865 hold buffers on scan inputs in
# runs 20 and 21. Each chain is reordered by leaf, latest first.
source flow/lib/scan_order.tcl
scan_reorder $build/reports/scan_order.txt
detailed_placement
check_placement -verbose
global_connect
save_stage 5_1_cts

# tree figures
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_slack cts
