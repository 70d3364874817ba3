source flow/lib/common.tcl

load_stage 3_5_tapcell
source $platform/setRC.tcl
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -density $place_density -timing_driven -routability_driven
save_stage 4_1_global_place
