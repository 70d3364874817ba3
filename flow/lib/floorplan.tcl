source flow/lib/common.tcl

load_stage 2_scan
file delete $build/reports/floorplan.txt
source flow/barwing_xtp12/floorplan.tcl
save_stage 3_1_floorplan
