source flow/lib/corners.tcl

load_corners 6_3_antenna

# fill every row
# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain filler cells.
set flavour [lindex $flavours 0]
filler_placement [list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour]
global_connect
check_placement -verbose
save_stage 6_4_fill
