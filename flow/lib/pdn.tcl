source flow/lib/common.tcl

load_stage 3_3_pins
source flow/barwing_xtp12/pdn.tcl
save_stage 3_4_pdn
