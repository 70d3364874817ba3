source flow/lib/common.tcl

load_stage 4_2_scan_stitch
source $platform/setRC.tcl

# The electrical repair skips nets held constant, so it reads the constraints
# with scan_en free, or the enable's 12,000 loads stay on one unbuffered net.
read_constraints 1
set_dont_use $dont_use
estimate_parasitics -placement

# ports and electrical limits
# Neither the kit's Liberty nor the constraints bound fanout, and in runs 20
# and 21 the worst path crossed a BUFx8 driving 85 loads at 244 ps of slew
# at SS. The core's data nets are held to 48 loads, and slew and load to
# 80% of the Liberty limits, so that placement leaves margin for the wires.
set_max_fanout 48 [current_design]

# Port buffering and the electrical repair skip inputs and nets held
# constant, and the constraints hold scan_mode in both modes (low in func,
# high in shift). Left held, scan_mode stayed without a port buffer, one
# port driving four loads in the middle of the die at 503 ps of slew at SS
# on placement parasitics and over the kit's 320 ps after routing. So it is
# freed for both, as scan_en is, and held again after.
unset_case_analysis [get_ports scan_mode]
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
# Repair adds cells with their supply pins unconnected, and the grid
# analysis leaves such cells out without a warning.
global_connect
save_stage 4_3_resize
