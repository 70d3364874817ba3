source flow/lib/corners.tcl

load_corners 6_4_antenna

# fill every row
# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain filler cells.
# The filler of each threshold flavour goes beside cells of that flavour.
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage 6_5_fill
