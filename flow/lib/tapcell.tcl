source flow/lib/common.tcl

load_stage 3_4_pdn
set tap TAPCELL_ASAP7_75t_[lindex $flavours 0]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# supply check
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_5_tapcell
