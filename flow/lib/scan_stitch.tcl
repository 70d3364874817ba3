source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage 4_1_global_place
set chains [scan_stitch core_clk $scan_core_chains $scan_lane_clocks $build/reports/scan_chains.txt]
puts "scan: $chains chains stitched"

# Only the stitched netlist has every scan input driven, so the constraints
# are checked here.
read_constraints
check_constraints

save_stage 4_2_scan_stitch
