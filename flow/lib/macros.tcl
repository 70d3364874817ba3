source flow/lib/common.tcl

load_stage 3_1_floorplan
source flow/barwing_xtp12/macros.tcl
save_stage 3_2_macros
