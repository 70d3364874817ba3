source flow/lib/common.tcl

load_stage 3_2_macros
source flow/barwing_xtp12/pins.tcl
save_stage 3_3_pins
